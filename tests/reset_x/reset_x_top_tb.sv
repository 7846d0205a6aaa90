`timescale 1ns/10ps

module reset_x_top_tb;

  localparam real CORE_HALF = 6.6665 / 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int LANES = 4;

  logic          clk_core = 1'b0;
  logic          clk_cfg = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_cfg_n = 1'b0;
  logic [LANES-1:0] lclk = '0;
  logic [15:0]   lane_data [LANES];
  logic [LANES-1:0] lane_frame = '0;

  logic [127:0]  axis_tdata;
  logic [15:0]   axis_tkeep;
  logic          axis_tlast;
  logic          axis_tvalid;
  logic          axis_tready = 1'b1;

  logic [11:0]   axil_awaddr = '0;
  logic          axil_awvalid = 1'b0;
  logic          axil_awready;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  logic          axil_wvalid = 1'b0;
  logic          axil_wready;
  logic [1:0]    axil_bresp;
  logic          axil_bvalid;
  logic          axil_bready = 1'b0;
  logic [11:0]   axil_araddr = '0;
  logic          axil_arvalid = 1'b0;
  logic          axil_arready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_rvalid;
  logic          axil_rready = 1'b0;

  logic [129:0]  host_link_in = {2'b10, {32{4'h5}}};
  logic [129:0]  host_link_out;
  logic [19:0]   scan_out;

  initial begin
    foreach (lane_data[lane]) begin
      lane_data[lane] = '0;
    end
  end

  event_select dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out),
    .lclk0         (lclk[0]),
    .lclk1         (lclk[1]),
    .lclk2         (lclk[2]),
    .lclk3         (lclk[3]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane0_frame   (lane_frame[0]),
    .lane1_frame   (lane_frame[1]),
    .lane2_frame   (lane_frame[2]),
    .lane3_frame   (lane_frame[3]),
    .axis_tdata    (axis_tdata),
    .axis_tkeep    (axis_tkeep),
    .axis_tlast    (axis_tlast),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .host_link_in  (host_link_in),
    .host_link_out (host_link_out)
  );

  // clk_cfg edge aligned at half the rate, lane clocks each at their own rate and phase
  always #(CORE_HALF) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  always #20.0 scan_clk = ~scan_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(1.3 + 4.1 * lane);
      forever #(10.0 * (1.0 + 0.002 * (lane - 1.5))) lclk[lane] = ~lclk[lane];
    end
  end

  // checking starts once both resets are first released
  logic checking = 1'b0;
  int   unknowns = 0;
  int   packets = 0;

  task automatic unknown(string name, logic [129:0] value);
    if (unknowns < 20) begin
      $display("%t: %s is %0h after reset", $realtime, name, value);
    end
    unknowns++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(axis_tvalid)) unknown("axis_tvalid", axis_tvalid);
      if ($isunknown(axis_tlast)) unknown("axis_tlast", axis_tlast);
      if ($isunknown(axil_awready)) unknown("axil_awready", axil_awready);
      if ($isunknown(axil_wready)) unknown("axil_wready", axil_wready);
      if ($isunknown(axil_bvalid)) unknown("axil_bvalid", axil_bvalid);
      if ($isunknown(axil_arready)) unknown("axil_arready", axil_arready);
      if ($isunknown(axil_rvalid)) unknown("axil_rvalid", axil_rvalid);
      if ($isunknown(host_link_out)) unknown("host_link_out", host_link_out);
      if (axis_tvalid === 1'b1 && $isunknown({axis_tdata, axis_tkeep})) unknown("axis_tdata or tkeep", axis_tdata);
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) unknown("axil_bresp", axil_bresp);
      if (axil_rvalid === 1'b1 && $isunknown({axil_rdata, axil_rresp})) unknown("axil_rdata or rresp", axil_rdata);
      if (axis_tvalid === 1'b1 && axis_tready && axis_tlast === 1'b1) packets++;
    end
  end

  // axi4-lite master, one transfer at a time on clk_cfg
  task automatic lite_write(logic [11:0] address, logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    #0.5;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    cycles = 0;
    while ((axil_awvalid || axil_wvalid || axil_bready) && cycles < 100) begin
      @(posedge clk_cfg);
      if (axil_awready === 1'b1) axil_awvalid <= 1'b0;
      if (axil_wready === 1'b1) axil_wvalid <= 1'b0;
      if (axil_bvalid === 1'b1) axil_bready <= 1'b0;
      cycles++;
    end
    if (cycles >= 100) begin
      $error("axi4-lite write of %h did not complete", address);
    end
    #0.5;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic lite_read(logic [11:0] address);
    int cycles;
    @(posedge clk_cfg);
    #0.5;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    cycles = 0;
    while ((axil_arvalid || axil_rready) && cycles < 100) begin
      @(posedge clk_cfg);
      if (axil_arready === 1'b1) axil_arvalid <= 1'b0;
      if (axil_rvalid === 1'b1) axil_rready <= 1'b0;
      cycles++;
    end
    if (cycles >= 100) begin
      $error("axi4-lite read of %h did not complete", address);
    end
    #0.5;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // one word on a lane, high half on the rising edge, each half valid 5 ns either side of its edge
  task automatic send_word(int lane, logic [31:0] word);
    @(negedge lclk[lane]);
    #5.0;
    lane_data[lane] = word[31:16];
    lane_frame[lane] = 1'b1;
    @(posedge lclk[lane]);
    #5.0;
    lane_data[lane] = word[15:0];
    @(negedge lclk[lane]);
    #5.0;
    lane_frame[lane] = 1'b0;
    lane_data[lane] = '0;
  endtask

  task automatic send_slice(int lane, logic [15:0] number, int hits);
    for (int hit = 0; hit < hits; hit++) begin
      send_word(lane, {2'b01, 4'((hit + lane) % 16), 5'(hit), 21'(hit * 5 + lane)});
    end
    send_word(lane, {2'b10, 14'b0, number});
  endtask

  task automatic send_slices(logic [15:0] first, int count);
    for (int lane = 0; lane < LANES; lane++) begin
      fork
        automatic int this_lane = lane;
        for (int slice = 0; slice < count; slice++) begin
          send_slice(this_lane, first + 16'(slice), (slice * 3 + this_lane) % 7);
        end
      join_none
    end
    wait fork;
  endtask

  initial begin
    // both resets at their minimum lengths, from an unknown start
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.5;
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #0.5;
        rst_cfg_n = 1'b1;
      end
    join
    checking = 1'b1;

    // condition 0 takes any hit, then every lane is enabled
    lite_write(12'h100, 32'hffff_ffff);
    lite_write(12'h104, 32'hffff_ffff);
    lite_write(12'h108, 32'h8000_0001);
    lite_write(12'h00c, 32'h1);
    lite_write(12'h008, 32'hf);
    lite_read(12'h000);
    send_slices(16'd20, 4);
    repeat (100) @(posedge clk_core);

    // configuration reset alone, in mid-traffic
    fork
      send_slices(16'd24, 3);
      begin
        repeat (30) @(posedge clk_cfg);
        #0.5;
        rst_cfg_n = 1'b0;
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #0.5;
        rst_cfg_n = 1'b1;
        lite_read(12'h010);
        lite_write(12'h008, 32'hf);
      end
    join
    send_slices(16'd27, 3);
    repeat (100) @(posedge clk_core);

    // core reset alone, in mid-traffic
    fork
      send_slices(16'd30, 3);
      begin
        repeat (40) @(posedge clk_core);
        #0.5;
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.5;
        rst_core_n = 1'b1;
        lite_read(12'h010);
      end
    join
    send_slices(16'd33, 3);
    repeat (200) @(posedge clk_core);

    $display("%0d packets seen on the stream", packets);
    if (unknowns > 0) begin
      $error("reset_x: %0d unknown values on the top's outputs after reset", unknowns);
    end else if (packets == 0) begin
      $error("reset_x: no packet left on the stream, so the outputs were never exercised");
    end else begin
      $display("PASS reset_x event_select");
    end
    $finish;
  end

endmodule
