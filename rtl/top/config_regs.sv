module config_regs
  import es_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_enable,
  input  logic                                        core_rst_n,

  input  logic [AXIL_ADDRESS_WIDTH-1:0]               axil_awaddr,
  input  logic                                        axil_awvalid,
  output logic                                        axil_awready,
  input  logic [AXIL_DATA_WIDTH-1:0]                  axil_wdata,
  input  logic [AXIL_DATA_WIDTH/8-1:0]                axil_wstrb,
  input  logic                                        axil_wvalid,
  output logic                                        axil_wready,
  output logic [1:0]                                  axil_bresp,
  output logic                                        axil_bvalid,
  input  logic                                        axil_bready,
  input  logic [AXIL_ADDRESS_WIDTH-1:0]               axil_araddr,
  input  logic                                        axil_arvalid,
  output logic                                        axil_arready,
  output logic [AXIL_DATA_WIDTH-1:0]                  axil_rdata,
  output logic [1:0]                                  axil_rresp,
  output logic                                        axil_rvalid,
  input  logic                                        axil_rready,

  output logic [LANES-1:0]                            lane_enable,
  output logic [CONDITIONS-1:0][MASK_WIDTH-1:0]       active_mask,
  output logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0]  active_threshold,
  output logic [CONDITIONS-1:0]                       active_enable,
  output logic [CONDITIONS-1:0]                       active_veto,
  output logic                                        active_update,
  output logic                                        commit_pending,
  input  logic                                        commit_grant,

  input  logic [LANES-1:0]                            lanes_aligned,
  input  logic                                        sequencer_running,
  input  logic [SLICE_NUMBER_WIDTH-1:0]               next_expected,
  input  logic [31:0]                                 slices_decided,
  input  logic [31:0]                                 slices_selected,
  input  logic [31:0]                                 halves_released,
  input  logic [31:0]                                 parts_missing,
  input  logic [31:0]                                 closes_dropped,
  input  logic [31:0]                                 slices_vetoed,
  input  logic [LANES-1:0][6:0][STAT_WIDTH-1:0]       lane_counters
);

  localparam int WORD_INDEX_WIDTH = AXIL_ADDRESS_WIDTH - 2;
  localparam int STROBES = AXIL_DATA_WIDTH / 8;
  localparam int CONDITION_BASE = 'h100 >> 2;
  localparam int LANE_COUNTER_BASE = 'h040 >> 2;

  // every register here takes its reset on a clock edge, so that a configuration reset reaches the core timed
  logic accept;

  // the core reset is sampled here first, because the ready outputs leave no time for a core path
  always_ff @(posedge clk) begin
    accept <= rst_n & core_rst_n;
  end

  // write address and data
  logic                          aw_held;
  logic [WORD_INDEX_WIDTH-1:0]   aw_index;
  logic                          w_held;
  logic [AXIL_DATA_WIDTH-1:0]    w_data;
  logic [STROBES-1:0]            w_strobe;
  logic                          write_execute;

  // the readies also take the configuration reset, so no transfer is accepted on the edge that clears the handshake
  assign axil_awready = accept & rst_n & ~aw_held & ~axil_bvalid;
  assign axil_wready = accept & rst_n & ~w_held & ~axil_bvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      aw_index <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strobe <= '0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_held <= 1'b1;
        aw_index <= axil_awaddr[AXIL_ADDRESS_WIDTH-1:2];
      end else if (write_execute) begin
        aw_held <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        w_held <= 1'b1;
        w_data <= axil_wdata;
        w_strobe <= axil_wstrb;
      end else if (write_execute) begin
        w_held <= 1'b0;
      end
    end
  end

  // write decode
  logic                             write_is_condition;
  logic [4:0]                       write_condition;
  logic [1:0]                       write_field;
  logic                             write_mapped;
  logic                             write_lane_enable;
  logic                             write_commit;
  logic                             commit_apply;

  always_comb begin
    write_is_condition = 1'b0;
    write_condition = '0;
    write_field = aw_index[1:0];
    for (int c = 0; c < CONDITIONS; c++) begin
      if (aw_index[WORD_INDEX_WIDTH-1:2] == (WORD_INDEX_WIDTH-2)'(CONDITION_BASE / 4 + c)) begin
        write_is_condition = 1'b1;
        write_condition = 5'(c);
      end
    end
  end

  assign write_lane_enable = aw_index == WORD_INDEX_WIDTH'('h008 >> 2);
  assign write_commit = aw_index == WORD_INDEX_WIDTH'('h00C >> 2);
  assign write_mapped = write_lane_enable | write_commit | (write_is_condition & (write_field != 2'd3));

  // condition writes wait while a commit is pending
  assign write_execute = aw_held & w_held & ~axil_bvalid & ~(write_is_condition & commit_pending);

  logic write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_execute) begin
      axil_bvalid <= 1'b1;
      write_error <= ~write_mapped;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  assign axil_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  // lane enables, applied at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else if (write_execute && write_lane_enable && w_strobe[0]) begin
      lane_enable <= w_data[LANES-1:0];
    end
  end

  // commit request, with the grant ignored while the core is in reset for the same reason as the core reads below
  assign commit_apply = commit_pending & commit_grant & core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      active_update <= 1'b1;
    end else begin
      if (write_execute && write_commit && w_strobe[0] && w_data[0]) begin
        commit_pending <= 1'b1;
      end else if (commit_apply) begin
        commit_pending <= 1'b0;
      end
      active_update <= commit_apply;
    end
  end

  // shadow and active condition sets
  logic [CONDITIONS-1:0][MASK_WIDTH-1:0]      shadow_mask;
  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] shadow_threshold;
  logic [CONDITIONS-1:0]                      shadow_enable;
  logic [CONDITIONS-1:0]                      shadow_veto;

  // mask bits of regions at or above REGIONS are not stored
  logic [MASK_WIDTH-1:0] region_exists;

  always_comb begin
    for (int bit_index = 0; bit_index < MASK_WIDTH; bit_index++) begin
      region_exists[bit_index] = (bit_index % REGION_SPAN) < REGIONS;
    end
  end

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
    logic                       write_here;
    logic [MASK_WIDTH-1:0]      mask;
    logic [THRESHOLD_WIDTH-1:0] threshold;
    logic                       enable;
    logic                       veto;
    logic                       active_clk;
    logic [MASK_WIDTH-1:0]      active_mask_held;
    logic [THRESHOLD_WIDTH-1:0] active_threshold_held;
    logic                       active_enable_held;
    logic                       active_veto_held;

    assign write_here = write_execute & write_is_condition & (write_condition == 5'(c));

    // one clock gate per written byte, so the strobes need no merge
    for (genvar m = 0; m < MASK_WIDTH / 8; m++) begin : g_mask_byte
      logic       byte_clk;
      logic [7:0] byte_held;

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (~rst_n | (write_here & (write_field == 2'(m / STROBES)) & w_strobe[m % STROBES])),
        .scan_enable (scan_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_n) begin
          byte_held <= '0;
        end else begin
          byte_held <= w_data[8*(m % STROBES) +: 8] & region_exists[8*m +: 8];
        end
      end

      assign mask[8*m +: 8] = byte_held;
    end

    for (genvar m = 0; m < 2; m++) begin : g_threshold_byte
      localparam int WIDTH = (m == 0) ? 8 : THRESHOLD_WIDTH - 8;
      logic             byte_clk;
      logic [WIDTH-1:0] byte_held;

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (~rst_n | (write_here & (write_field == 2'd2) & w_strobe[m])),
        .scan_enable (scan_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_n) begin
          byte_held <= '0;
        end else begin
          byte_held <= w_data[8*m +: WIDTH];
        end
      end

      assign threshold[8*m +: WIDTH] = byte_held;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        veto <= 1'b0;
      end else if (write_here && write_field == 2'd2 && w_strobe[3]) begin
        enable <= w_data[31];
        veto <= w_data[30];
      end
    end

    assign shadow_mask[c] = mask;
    assign shadow_threshold[c] = threshold;
    assign shadow_enable[c] = enable;
    assign shadow_veto[c] = veto;

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (~rst_n | commit_apply),
      .scan_enable (scan_enable),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_mask_held <= '0;
        active_threshold_held <= '0;
        active_enable_held <= 1'b0;
        active_veto_held <= 1'b0;
      end else begin
        active_mask_held <= shadow_mask[c];
        active_threshold_held <= threshold;
        active_enable_held <= enable;
        active_veto_held <= veto;
      end
    end

    assign active_mask[c] = active_mask_held;
    assign active_threshold[c] = active_threshold_held;
    assign active_enable[c] = active_enable_held;
    assign active_veto[c] = active_veto_held;
  end

  // read address
  logic                        ar_held;
  logic [WORD_INDEX_WIDTH-1:0] ar_index;

  assign axil_arready = accept & rst_n & ~ar_held & ~axil_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      ar_index <= '0;
    end else if (axil_arvalid && axil_arready) begin
      ar_held <= 1'b1;
      ar_index <= axil_araddr[AXIL_ADDRESS_WIDTH-1:2];
    end else begin
      ar_held <= 1'b0;
    end
  end

  // read decode
  logic [AXIL_DATA_WIDTH-1:0] read_value;
  logic                       read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (ar_index)
      WORD_INDEX_WIDTH'('h000 >> 2): read_value = BLOCK_ID;
      WORD_INDEX_WIDTH'('h004 >> 2): read_value = {13'd0, 3'(LANES), 3'd0, 5'(CONDITIONS), 3'd0, 5'(REGIONS)};
      WORD_INDEX_WIDTH'('h008 >> 2): read_value = {28'd0, lane_enable};
      WORD_INDEX_WIDTH'('h00C >> 2): read_value = {31'd0, commit_pending};
      WORD_INDEX_WIDTH'('h010 >> 2): read_value = {next_expected, 10'd0, ~core_rst_n, sequencer_running, lanes_aligned};
      WORD_INDEX_WIDTH'('h020 >> 2): read_value = slices_decided;
      WORD_INDEX_WIDTH'('h024 >> 2): read_value = slices_selected;
      WORD_INDEX_WIDTH'('h028 >> 2): read_value = halves_released;
      WORD_INDEX_WIDTH'('h02C >> 2): read_value = parts_missing;
      WORD_INDEX_WIDTH'('h030 >> 2): read_value = closes_dropped;
      WORD_INDEX_WIDTH'('h034 >> 2): read_value = slices_vetoed;
      default: read_mapped = 1'b0;
    endcase
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 7; i++) begin
        if (ar_index == WORD_INDEX_WIDTH'(LANE_COUNTER_BASE + 8 * k + i)) begin
          read_value = {16'd0, lane_counters[k][i]};
          read_mapped = 1'b1;
        end
      end
    end
    for (int c = 0; c < CONDITIONS; c++) begin
      if (ar_index[WORD_INDEX_WIDTH-1:2] == (WORD_INDEX_WIDTH-2)'(CONDITION_BASE / 4 + c)) begin
        read_mapped = 1'b1;
        case (ar_index[1:0])
          2'd0:    read_value = shadow_mask[c][31:0];
          2'd1:    read_value = shadow_mask[c][63:32];
          2'd2:    read_value = {shadow_enable[c], shadow_veto[c], 18'd0, shadow_threshold[c]};
          default: read_value = '0;
        endcase
      end
    end
  end

  // status and counters of the core read as their reset values while the core reset is asserted, STATUS with bit 5
  // set. registers without the asynchronous reset can take a partial value on the clk_core edge that first samples
  // the fall, but the core reset here leaves the synchronizer on that edge too, because the fall reaches its first
  // stage sooner.
  logic                       read_from_core;
  logic                       read_status;
  logic [AXIL_DATA_WIDTH-1:0] read_answer;
  logic                       read_error;

  assign read_from_core = ar_index >= WORD_INDEX_WIDTH'('h010 >> 2) && ar_index < WORD_INDEX_WIDTH'(CONDITION_BASE);
  assign read_status = ar_index == WORD_INDEX_WIDTH'('h010 >> 2);

  always_comb begin
    if (!read_mapped) begin
      read_answer = '0;
    end else if (read_from_core && !core_rst_n) begin
      read_answer = {26'd0, read_status, 5'd0};
    end else begin
      read_answer = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      read_error <= 1'b0;
    end else if (ar_held) begin
      axil_rvalid <= 1'b1;
      axil_rdata <= read_answer;
      read_error <= ~read_mapped;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  assign axil_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

endmodule
