module slice_bitmap
  import es_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_enable,
  input  logic [1:0]                                  clear_half,
  input  logic                                        set_valid,
  input  logic                                        set_half,
  input  logic [REGION_WIDTH-1:0]                     set_region,
  input  logic [SLOT_WIDTH-1:0]                       set_channel,
  output logic [2*REGION_SPAN*REGION_CHANNELS-1:0]    bitmap,
  output logic [2*REGION_SPAN*OCCUPANCY_WIDTH-1:0]    occupancy
);

  // no reset: a half that is not closed is cleared on every cycle of a lane or core reset
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < REGION_SPAN; r++) begin : g_region
      localparam int INDEX = h * REGION_SPAN + r;

      if (r < REGIONS) begin : g_used
        logic                         region_set;
        logic                         region_clk;
        logic [REGION_CHANNELS-1:0]   channels;
        logic [OCCUPANCY_WIDTH-1:0]   count;

        assign region_set = set_valid && set_half == h && set_region == r && !count[OCCUPANCY_WIDTH-1];

        clock_gate u_region_gate (
          .clk         (clk),
          .enable      (region_set | clear_half[h]),
          .scan_enable (scan_enable),
          .gated_clk   (region_clk)
        );

        always_ff @(posedge region_clk) begin
          if (clear_half[h]) begin
            channels <= '0;
            count <= '0;
          end else begin
            channels[set_channel] <= 1'b1;
            count <= count + 1'b1;
          end
        end

        assign bitmap[INDEX*REGION_CHANNELS +: REGION_CHANNELS] = channels;
        assign occupancy[INDEX*OCCUPANCY_WIDTH +: OCCUPANCY_WIDTH] = count;
      end else begin : g_unused
        assign bitmap[INDEX*REGION_CHANNELS +: REGION_CHANNELS] = '0;
        assign occupancy[INDEX*OCCUPANCY_WIDTH +: OCCUPANCY_WIDTH] = '0;
      end
    end
  end

endmodule
