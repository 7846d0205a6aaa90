module es_port_checker (
  input logic clk_core,
  input logic clk_cfg,
  input logic rst_core_n,
  input logic rst_cfg_n,
  input logic armed,
  input logic [127:0] axis_tdata,
  input logic [15:0] axis_tkeep,
  input logic axis_tlast,
  input logic axis_tvalid,
  input logic axis_tready,
  input logic axil_awvalid,
  input logic axil_awready,
  input logic axil_wvalid,
  input logic axil_wready,
  input logic [1:0] axil_bresp,
  input logic axil_bvalid,
  input logic axil_bready,
  input logic axil_arvalid,
  input logic axil_arready,
  input logic [31:0] axil_rdata,
  input logic [1:0] axil_rresp,
  input logic axil_rvalid,
  input logic axil_rready
);
  timeunit 1ns;
  timeprecision 1ps;

  int core_reset_cycles;
  int cfg_reset_cycles;
  int core_reset_cfg_cycles;
  int writes_open;
  int write_addresses;
  int write_data;
  int reads_open;
  int unknown_reports;
  int failures;

  initial begin
    core_reset_cycles = 0;
    cfg_reset_cycles = 0;
    core_reset_cfg_cycles = 0;
    writes_open = 0;
    write_addresses = 0;
    write_data = 0;
    reads_open = 0;
    unknown_reports = 0;
    failures = 0;
  end

  // stream rules
  property stream_held;
    @(posedge clk_core) disable iff (!armed || !rst_core_n)
      (axis_tvalid && !axis_tready) |=> axis_tvalid && $stable(axis_tdata) && $stable(axis_tkeep) && $stable(axis_tlast);
  endproperty
  assert property (stream_held)
    else begin
      $error("axis payload or tvalid changed while stalled");
      failures++;
    end

  property stream_quiet_in_reset;
    @(posedge clk_core) disable iff (!armed)
      (core_reset_cycles >= 2) |-> !axis_tvalid;
  endproperty
  assert property (stream_quiet_in_reset)
    else begin
      $error("axis_tvalid high during core reset");
      failures++;
    end

  // AXI4-Lite rules
  property write_response_held;
    @(posedge clk_cfg) disable iff (!armed || !rst_cfg_n)
      (axil_bvalid && !axil_bready) |=> axil_bvalid && $stable(axil_bresp);
  endproperty
  assert property (write_response_held)
    else begin
      $error("bvalid or bresp changed before bready");
      failures++;
    end

  property read_response_held;
    @(posedge clk_cfg) disable iff (!armed || !rst_cfg_n)
      (axil_rvalid && !axil_rready) |=> axil_rvalid && $stable(axil_rdata) && $stable(axil_rresp);
  endproperty
  assert property (read_response_held)
    else begin
      $error("rvalid, rdata or rresp changed before rready");
      failures++;
    end

  // the counters hold the edges before this one, so 1 is edge 2 and 2 is edge 3 after the fall
  property no_accept_in_reset;
    @(posedge clk_cfg) disable iff (!armed)
      (cfg_reset_cycles >= 1 || core_reset_cfg_cycles >= 2) |-> !axil_awready && !axil_wready && !axil_arready;
  endproperty
  assert property (no_accept_in_reset)
    else begin
      $error("AXI4-Lite ready high during reset");
      failures++;
    end

  property no_response_in_reset;
    @(posedge clk_cfg) disable iff (!armed)
      (cfg_reset_cycles >= 2) |-> !axil_bvalid && !axil_rvalid;
  endproperty
  assert property (no_response_in_reset)
    else begin
      $error("AXI4-Lite response valid during configuration reset");
      failures++;
    end

  // reset lengths seen at each clock
  always @(posedge clk_core)
    core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;

  always @(posedge clk_cfg) begin
    cfg_reset_cycles <= rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    core_reset_cfg_cycles <= rst_core_n ? 0 : core_reset_cfg_cycles + 1;
  end

  // responses only for accepted requests
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      writes_open <= 0;
      write_addresses <= 0;
      write_data <= 0;
      reads_open <= 0;
    end
    else if (armed) begin
      int addresses;
      int data;
      int complete;
      addresses = write_addresses + int'(axil_awvalid && axil_awready);
      data = write_data + int'(axil_wvalid && axil_wready);
      complete = (addresses < data) ? addresses : data;
      if (axil_bvalid && writes_open == 0) begin
        $error("bvalid with no write accepted");
        failures++;
      end
      if (axil_rvalid && reads_open == 0) begin
        $error("rvalid with no read accepted");
        failures++;
      end
      write_addresses <= addresses - complete;
      write_data <= data - complete;
      writes_open <= writes_open + complete - int'(axil_bvalid && axil_bready);
      reads_open <= reads_open + int'(axil_arvalid && axil_arready) - int'(axil_rvalid && axil_rready);
    end
  end

  // no unknown control after reset
  always @(negedge clk_core) begin
    if (armed && rst_core_n && rst_cfg_n && core_reset_cycles == 0 && unknown_reports < 10) begin
      if ($isunknown({axis_tvalid, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
        $error("unknown value on a control output");
        unknown_reports++;
        failures++;
      end
      if (axis_tvalid && $isunknown({axis_tdata, axis_tkeep, axis_tlast})) begin
        $error("unknown stream payload while tvalid");
        unknown_reports++;
        failures++;
      end
      if (axil_bvalid && $isunknown(axil_bresp)) begin
        $error("unknown bresp while bvalid");
        unknown_reports++;
        failures++;
      end
      if (axil_rvalid && $isunknown({axil_rresp, axil_rdata})) begin
        $error("unknown read response while rvalid");
        unknown_reports++;
        failures++;
      end
    end
  end
endmodule
