// the configuration registers and their mutant, in which condition 21's active enable is not
// cleared by the reset, on clk_cfg at half the rate of clk_core and rising with it. The engine's
// local copy of that enable is written as coincidence_engine has it, and is compared wherever an
// evaluation reads it. The sequencer evaluates only while a lane is enabled, since it stops
// otherwise, so evaluate is free but for that. Every other output is compared in every step.
module active_enable_miter (
  input rst_cfg_n,
  input evaluate,
  input scan_enable,
  input core_rst_n,
  input [11:0] axil_awaddr,
  input axil_awvalid,
  input [31:0] axil_wdata,
  input [3:0] axil_wstrb,
  input axil_wvalid,
  input axil_bready,
  input [11:0] axil_araddr,
  input axil_arvalid,
  input axil_rready,
  input commit_grant,
  input [3:0] lanes_aligned,
  input sequencer_running,
  input [15:0] next_expected,
  input [31:0] slices_decided,
  input [31:0] slices_selected,
  input [31:0] halves_released,
  input [31:0] parts_missing,
  input [31:0] closes_dropped,
  input [31:0] slices_vetoed,
  input [4*7*16-1:0] lane_counters
);

  (* gclk *) wire global_clock;

  // clk_core and clk_cfg, rising together every second clk_core edge
  reg [1:0] phase = 2'd0;
  always @(posedge global_clock)
    phase <= phase + 2'd1;
  wire clk_core = phase[0];
  wire clk_cfg = (phase == 2'd1) | (phase == 2'd2);

  wire cfg_rst_n;

  reset_sync u_rst_cfg_sync (
    .clk            (clk_cfg),
    .rst_n_in       (rst_cfg_n),
    .scan_mode      (1'b0),
    .rst_n_out      (),
    .rst_n_sync_out (cfg_rst_n)
  );

  wire reference_axil_awready;
  wire reference_axil_wready;
  wire [1:0] reference_axil_bresp;
  wire reference_axil_bvalid;
  wire reference_axil_arready;
  wire [31:0] reference_axil_rdata;
  wire [1:0] reference_axil_rresp;
  wire reference_axil_rvalid;
  wire [3:0] reference_lane_enable;
  wire [24*64-1:0] reference_active_mask;
  wire [24*12-1:0] reference_active_threshold;
  wire [23:0] reference_active_enable;
  wire [23:0] reference_active_veto;
  wire reference_active_update;
  wire reference_commit_pending;

  wire mutant_axil_awready;
  wire mutant_axil_wready;
  wire [1:0] mutant_axil_bresp;
  wire mutant_axil_bvalid;
  wire mutant_axil_arready;
  wire [31:0] mutant_axil_rdata;
  wire [1:0] mutant_axil_rresp;
  wire mutant_axil_rvalid;
  wire [3:0] mutant_lane_enable;
  wire [24*64-1:0] mutant_active_mask;
  wire [24*12-1:0] mutant_active_threshold;
  wire [23:0] mutant_active_enable;
  wire [23:0] mutant_active_veto;
  wire mutant_active_update;
  wire mutant_commit_pending;

  config_regs u_reference (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .scan_enable       (scan_enable),
    .core_rst_n        (core_rst_n),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (reference_axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (reference_axil_wready),
    .axil_bresp        (reference_axil_bresp),
    .axil_bvalid       (reference_axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (reference_axil_arready),
    .axil_rdata        (reference_axil_rdata),
    .axil_rresp        (reference_axil_rresp),
    .axil_rvalid       (reference_axil_rvalid),
    .axil_rready       (axil_rready),
    .lane_enable       (reference_lane_enable),
    .active_mask       (reference_active_mask),
    .active_threshold  (reference_active_threshold),
    .active_enable     (reference_active_enable),
    .active_veto       (reference_active_veto),
    .active_update     (reference_active_update),
    .commit_pending    (reference_commit_pending),
    .commit_grant      (commit_grant),
    .lanes_aligned     (lanes_aligned),
    .sequencer_running (sequencer_running),
    .next_expected     (next_expected),
    .slices_decided    (slices_decided),
    .slices_selected   (slices_selected),
    .halves_released   (halves_released),
    .parts_missing     (parts_missing),
    .closes_dropped    (closes_dropped),
    .slices_vetoed     (slices_vetoed),
    .lane_counters     (lane_counters)
  );

  config_regs_mutant u_mutant (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .scan_enable       (scan_enable),
    .core_rst_n        (core_rst_n),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (mutant_axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (mutant_axil_wready),
    .axil_bresp        (mutant_axil_bresp),
    .axil_bvalid       (mutant_axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (mutant_axil_arready),
    .axil_rdata        (mutant_axil_rdata),
    .axil_rresp        (mutant_axil_rresp),
    .axil_rvalid       (mutant_axil_rvalid),
    .axil_rready       (axil_rready),
    .lane_enable       (mutant_lane_enable),
    .active_mask       (mutant_active_mask),
    .active_threshold  (mutant_active_threshold),
    .active_enable     (mutant_active_enable),
    .active_veto       (mutant_active_veto),
    .active_update     (mutant_active_update),
    .commit_pending    (mutant_commit_pending),
    .commit_grant      (commit_grant),
    .lanes_aligned     (lanes_aligned),
    .sequencer_running (sequencer_running),
    .next_expected     (next_expected),
    .slices_decided    (slices_decided),
    .slices_selected   (slices_selected),
    .halves_released   (halves_released),
    .parts_missing     (parts_missing),
    .closes_dropped    (closes_dropped),
    .slices_vetoed     (slices_vetoed),
    .lane_counters     (lane_counters)
  );

  // the engine's local copy of condition 21's enable
  wire threshold_clk;
  reg  reference_enable_local;
  reg  mutant_enable_local;

  clock_gate u_threshold_gate (
    .clk         (clk_core),
    .enable      (reference_active_update),
    .scan_enable (scan_enable),
    .gated_clk   (threshold_clk)
  );

  always @(posedge threshold_clk) begin
    reference_enable_local <= reference_active_enable[21];
    mutant_enable_local <= mutant_active_enable[21];
  end

  always @* begin
    assume (!evaluate || reference_lane_enable != 4'd0);
    assert (!evaluate || reference_enable_local == mutant_enable_local);
    assert (reference_active_enable[20:0] == mutant_active_enable[20:0]);
    assert (reference_active_enable[23:22] == mutant_active_enable[23:22]);
    assert (reference_axil_awready == mutant_axil_awready);
    assert (reference_axil_wready == mutant_axil_wready);
    assert (reference_axil_bresp == mutant_axil_bresp);
    assert (reference_axil_bvalid == mutant_axil_bvalid);
    assert (reference_axil_arready == mutant_axil_arready);
    assert (reference_axil_rdata == mutant_axil_rdata);
    assert (reference_axil_rresp == mutant_axil_rresp);
    assert (reference_axil_rvalid == mutant_axil_rvalid);
    assert (reference_lane_enable == mutant_lane_enable);
    assert (reference_active_mask == mutant_active_mask);
    assert (reference_active_threshold == mutant_active_threshold);
    assert (reference_active_veto == mutant_active_veto);
    assert (reference_active_update == mutant_active_update);
    assert (reference_commit_pending == mutant_commit_pending);
  end

endmodule
