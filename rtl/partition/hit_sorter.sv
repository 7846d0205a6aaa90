module hit_sorter
  import es_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        lane_active,
  input  logic                                        scan_enable,
  input  logic                                        head_valid,
  input  logic                                        head_is_end,
  input  logic [HIT_WIDTH-1:0]                        head_body,
  input  logic                                        fifo_full,
  output logic                                        head_pop,
  input  logic [2*REGION_SPAN*OCCUPANCY_WIDTH-1:0]    occupancy,
  input  logic                                        release_valid,
  input  logic                                        release_half,
  output logic [1:0]                                  clear_half,
  output logic                                        set_valid,
  output logic                                        set_half,
  output logic [REGION_WIDTH-1:0]                     set_region,
  output logic [SLOT_WIDTH-1:0]                       set_channel,
  output logic                                        write_valid,
  output logic [1:0]                                  write_bank,
  output logic [SRAM_ADDRESS_WIDTH-1:0]               write_address,
  output logic [HIT_WIDTH-1:0]                        write_data,
  output logic                                        close_valid,
  output logic [SLICE_NUMBER_WIDTH-1:0]               close_number,
  output logic                                        close_half,
  output logic                                        close_nohalf,
  output logic                                        close_first,
  output logic [HIT_COUNT_WIDTH-1:0]                  close_hits,
  output logic [CLOSE_FLAG_WIDTH-1:0]                 close_flags,
  output logic                                        region_drop,
  output logic                                        slot_drop,
  output logic                                        nohalf_drop
);

  logic [1:0]                  closed;
  logic                        open_valid;
  logic                        open_half;
  logic                        last_half;
  logic                        aligned;
  logic [HIT_COUNT_WIDTH-1:0]  hit_count;
  logic                        slot_overflow;
  logic                        nohalf_overflow;

  logic                        head_hit;
  logic                        head_end;
  logic [REGION_WIDTH-1:0]     region;
  logic                        region_ok;
  logic                        preferred_half;
  logic                        half;
  logic                        half_available;
  logic [OCCUPANCY_WIDTH-1:0]  slot_count;
  logic                        slot_full;
  logic                        hit_accept;
  logic                        close_into_half;
  logic [1:0]                  release_hit;
  logic                        write_clk;

  // field decode
  assign head_hit = head_valid & ~head_is_end;
  assign head_end = head_valid & head_is_end;
  assign region = head_body[HIT_WIDTH-1 -: REGION_WIDTH];

  if (REGIONS < REGION_SPAN) begin : g_region_check
    assign region_ok = region < REGION_WIDTH'(REGIONS);
  end else begin : g_region_all
    assign region_ok = 1'b1;
  end

  // the open half stays fixed from the first stored hit to the close
  assign preferred_half = ~last_half;
  assign half = open_valid ? open_half : (closed[preferred_half] ? last_half : preferred_half);
  assign half_available = open_valid | ~closed[half];
  assign slot_count = occupancy[{half, region} * OCCUPANCY_WIDTH +: OCCUPANCY_WIDTH];
  assign slot_full = slot_count[OCCUPANCY_WIDTH-1];

  // hit decisions
  assign region_drop = aligned & head_hit & ~region_ok;
  assign nohalf_drop = aligned & head_hit & region_ok & ~half_available & fifo_full;
  assign slot_drop = aligned & head_hit & region_ok & half_available & slot_full;
  assign hit_accept = aligned & head_hit & region_ok & half_available & ~slot_full;
  assign head_pop = head_end | (head_hit & (~aligned | ~region_ok | half_available | fifo_full));

  // bitmap update, the bitmap applies its own slot limit to keep the occupancy mux off its gate enables
  assign set_valid = aligned & head_hit & region_ok & half_available;
  assign set_half = half;
  assign set_region = region;
  assign set_channel = head_body[HIT_WIDTH-REGION_WIDTH-1 -: SLOT_WIDTH];

  // close event
  assign close_into_half = head_end & half_available;
  assign close_valid = head_end;
  assign close_number = head_body[SLICE_NUMBER_WIDTH-1:0];
  assign close_half = half;
  assign close_nohalf = ~half_available;
  assign close_first = ~aligned;
  assign close_hits = hit_count;
  assign close_flags = {nohalf_overflow, slot_overflow, head_body[HIT_WIDTH-1]};

  // release, and clearing of the open half while the lane is held
  // the clear is registered for its fanout, and the half is marked free at the same edge as it is cleared
  logic [1:0] half_kept;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign release_hit[h] = release_valid & (release_half == 1'(h)) & closed[h];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_kept <= 2'b00;
    end else begin
      half_kept <= ~release_hit & (closed | {2{lane_active}});
    end
  end

  assign clear_half = ~half_kept;

  // half ownership survives a lane reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (clear_half[h]) begin
          closed[h] <= 1'b0;
        end else if (close_into_half && half == 1'(h)) begin
          closed[h] <= 1'b1;
        end
      end
    end
  end

  // slice state, cleared with the lane on a clock edge so that every path from the clear is timed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_half <= 1'b0;
      last_half <= 1'b1;
      aligned <= 1'b0;
      hit_count <= '0;
      slot_overflow <= 1'b0;
      nohalf_overflow <= 1'b0;
    end else if (!lane_active) begin
      open_valid <= 1'b0;
      open_half <= 1'b0;
      last_half <= 1'b1;
      aligned <= 1'b0;
      hit_count <= '0;
      slot_overflow <= 1'b0;
      nohalf_overflow <= 1'b0;
    end else begin
      if (head_end) begin
        open_valid <= 1'b0;
        aligned <= 1'b1;
        hit_count <= '0;
        slot_overflow <= 1'b0;
        nohalf_overflow <= 1'b0;
      end else begin
        if (hit_accept) begin
          open_valid <= 1'b1;
          open_half <= half;
          hit_count <= hit_count + 1'b1;
        end
        if (slot_drop) begin
          slot_overflow <= 1'b1;
        end
        if (nohalf_drop) begin
          nohalf_overflow <= 1'b1;
        end
      end
      if (close_into_half) begin
        last_half <= half;
      end
    end
  end

  // bank write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lane_active & hit_accept;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hit_accept),
    .scan_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= region[REGION_WIDTH-1 -: 2];
    write_address <= {half, region[1:0], slot_count[SLOT_WIDTH-1:0]};
    write_data <= head_body;
  end

endmodule
