module event_select_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import es_pkg::*;
  import es_tb_pkg::*;

  // core cycles from the decision register to the header on the stream
  localparam int DECISION_TO_HEADER = 5;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_SLICES_DECIDED = 12'h020;
  localparam logic [11:0] REG_SLICES_SELECTED = 12'h024;
  localparam logic [11:0] REG_HALVES_RELEASED = 12'h028;
  localparam logic [11:0] REG_PARTS_MISSING = 12'h02C;
  localparam logic [11:0] REG_CLOSES_DROPPED = 12'h030;
  localparam logic [11:0] REG_SLICES_VETOED = 12'h034;

  localparam int STAT_IDLE = 0;
  localparam int STAT_FRAME = 1;
  localparam int STAT_FIFO = 2;
  localparam int STAT_LOST_END = 3;
  localparam int STAT_REGION = 4;
  localparam int STAT_SLOT = 5;
  localparam int STAT_NOHALF = 6;

  // run selection
  string test_name;
  int seed;
  real period_ns;
  realtime drive_delay;
  realtime watchdog_ns;
  bit bench_ready;
  bit verbose;

  // ports
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_enable;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic lclk [LANES];
  logic [15:0] lane_data [LANES];
  logic lane_frame [LANES];
  logic [127:0] axis_tdata;
  logic [15:0] axis_tkeep;
  logic axis_tlast;
  logic axis_tvalid;
  logic axis_tready;
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;
  logic [129:0] host_link_in;
  logic [129:0] host_link_out;

  event_select dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lclk0(lclk[0]),
    .lclk1(lclk[1]),
    .lclk2(lclk[2]),
    .lclk3(lclk[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_frame(lane_frame[0]),
    .lane1_frame(lane_frame[1]),
    .lane2_frame(lane_frame[2]),
    .lane3_frame(lane_frame[3]),
    .axis_tdata(axis_tdata),
    .axis_tkeep(axis_tkeep),
    .axis_tlast(axis_tlast),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .host_link_in(host_link_in),
    .host_link_out(host_link_out)
  );

  logic armed;

  es_port_checker u_checker (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .armed(armed),
    .axis_tdata(axis_tdata),
    .axis_tkeep(axis_tkeep),
    .axis_tlast(axis_tlast),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready)
  );

  // bench state
  es_model model;
  es_scoreboard scoreboard;
  es_condition_set shadow;
  int errors;
  int commits;
  logic [3:0] lane_enable_value;

  realtime lane_period [LANES];
  realtime lane_phase [LANES];
  realtime lane_skew [LANES];
  bit lane_run [LANES];
  es_stimulus stimulus;

  realtime grid_origin;
  realtime grid_period;
  logic [15:0] grid_first;

  int tready_mode;
  int tready_percent;
  realtime last_beat_time;

  int write_accept_cycle;
  int write_response_cycle;
  int read_accept_cycle;
  event write_accepted;
  event read_accepted;
  bit poll_enable;

  logic [129:0] host_sent [$];
  int host_errors;

  function automatic void step(string text);
    if (verbose)
      $display("%0t %s", $realtime, text);
  endfunction

  function automatic void bench_error(string text);
    $display("BENCH ERROR %0t bench: %s", $realtime, text);
    errors++;
  endfunction

  // start-up values, set before any clock runs because a random start state also fills bench variables
  initial begin
    rst_core_n = 0;
    rst_cfg_n = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_enable = 0;
    scan_in = '0;
    axis_tready = 0;
    axil_awaddr = '0;
    axil_awvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_araddr = '0;
    axil_arvalid = 0;
    axil_rready = 0;
    host_link_in = '0;
    armed = 0;
    errors = 0;
    commits = 0;
    host_errors = 0;
    lane_enable_value = '0;
    write_accept_cycle = 0;
    write_response_cycle = 0;
    read_accept_cycle = 0;
    poll_enable = 0;
    tready_mode = 0;
    tready_percent = 100;
    last_beat_time = 0;
    grid_origin = 0;
    grid_period = 1000;
    grid_first = '0;
    host_sent.delete();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.667;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    drive_delay = period_ns / 4.0;
    watchdog_ns = 2.0e6;

    // lane clocks up to 1% fast or slow, phases spread
    lane_period[0] = 20.0;
    lane_period[1] = 19.8;
    lane_period[2] = 20.2;
    lane_period[3] = 20.1;
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] = 1.0 + 3.7 * k + 0.001 * $urandom_range(0, 4000);
      lane_skew[k] = 0.001 * $urandom_range(0, 30000);
      lane_run[k] = 1;
    end

    model = new();
    for (int k = 0; k < LANES; k++)
      model.lane_period[k] = lane_period[k];
    scoreboard = new(model);
    scoreboard.core_period = period_ns;
    scoreboard.decision_to_header = DECISION_TO_HEADER;
    shadow = new("shadow");
    stimulus = new();
    bench_ready = 1;
  end

  // clk_cfg at half the rate, rising with clk_core
  initial begin
    clk_core = 0;
    clk_cfg = 0;
    wait (bench_ready);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // lane transmitters, high half on the rising edge
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    initial begin
      lane_item_t item;
      lclk[k] = 0;
      lane_data[k] = '0;
      lane_frame[k] = 0;
      wait (bench_ready);
      #(lane_phase[k]);
      forever begin
        if (!lane_run[k]) begin
          lclk[k] = 0;
          lane_frame[k] = 0;
          wait (lane_run[k]);
        end
        item = stimulus.next(k);
        lane_data[k] = item.word[31:16];
        lane_frame[k] = item.frame[1];
        #(lane_period[k] / 4.0);
        lclk[k] = 1;
        #(lane_period[k] / 4.0);
        lane_data[k] = item.word[15:0];
        lane_frame[k] = item.frame[0];
        #(lane_period[k] / 4.0);
        lclk[k] = 0;
        lane_sampled(k, item);
        #(lane_period[k] / 4.0);
      end
    end
  end

  function automatic void lane_sampled(int k, lane_item_t item);
    if (item.frame == 2'b11)
      model.lane_word(k, item.word);
    else if (item.frame != 2'b00)
      model.frame_error(k);
  endfunction

  // host link, two cycles in every state
  always @(posedge clk_core) begin
    #(drive_delay);
    host_link_in = {$urandom, $urandom, $urandom, $urandom, 2'($urandom)};
    host_sent.push_back(host_link_in);
    if (host_sent.size() > 4)
      void'(host_sent.pop_front());
  end

  always @(negedge clk_core) begin
    if (host_sent.size() >= 3 && host_link_out !== host_sent[host_sent.size() - 3]) begin
      host_errors++;
      if (host_errors <= 5)
        bench_error($sformatf("host_link_out %h, sent two cycles earlier %h", host_link_out, host_sent[host_sent.size() - 3]));
    end
  end

  // stream sink
  always @(posedge clk_core) begin
    #(drive_delay);
    case (tready_mode)
      0: axis_tready = 1;
      2: axis_tready = 0;
      default: axis_tready = ($urandom_range(0, 99) < tready_percent);
    endcase
  end

  logic [127:0] packet_beats [$];
  realtime header_time;
  bit header_seen;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      packet_beats.delete();
      header_seen = 0;
    end
    else if (armed) begin
      if (axis_tvalid && !header_seen && packet_beats.size() == 0) begin
        header_seen = 1;
        header_time = $realtime - period_ns / 2.0;
      end
      if (axis_tvalid && axis_tready) begin
        if (packet_beats.size() == 0 && axis_tkeep != 16'hFFFF)
          bench_error($sformatf("header beat tkeep %h", axis_tkeep));
        if (!axis_tlast && axis_tkeep != 16'hFFFF)
          bench_error($sformatf("tkeep %h on a beat before tlast", axis_tkeep));
        if (axis_tlast && !(axis_tkeep inside {16'h000F, 16'h00FF, 16'h0FFF, 16'hFFFF}))
          bench_error($sformatf("tkeep %h on the last beat", axis_tkeep));
        packet_beats.push_back(axis_tdata);
        last_beat_time = $realtime;
        if (axis_tlast) begin
          scoreboard.check_packet(packet_beats, axis_tkeep, header_time);
          scoreboard.packet_end();
          packet_beats.delete();
          header_seen = 0;
        end
      end
    end
  end

  // AXI4-Lite master, driven a quarter core cycle after the edge and sampled at the last core falling edge
  function automatic int cfg_cycle();
    return int'($floor($realtime / (2.0 * period_ns)));
  endfunction

  task automatic cfg_sample();
    do
      @(negedge clk_core);
    while (clk_cfg);
  endtask

  task automatic write_abort();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
  endtask

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp, output bit ok);
    bit address_open;
    bit data_open;
    int waited;
    ok = 0;
    resp = 2'b11;
    @(posedge clk_cfg);
    #(drive_delay);
    axil_awaddr = address;
    axil_awvalid = 1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1;
    address_open = 1;
    data_open = 1;
    waited = 0;
    while (address_open || data_open) begin
      bit take_address;
      bit take_data;
      cfg_sample();
      if (!rst_cfg_n) begin
        write_abort();
        return;
      end
      take_address = address_open && axil_awready;
      take_data = data_open && axil_wready;
      @(posedge clk_cfg);
      if (take_address)
        address_open = 0;
      if (take_data)
        data_open = 0;
      if (!address_open && !data_open) begin
        write_accept_cycle = cfg_cycle();
        -> write_accepted;
      end
      #(drive_delay);
      if (!address_open)
        axil_awvalid = 0;
      if (!data_open)
        axil_wvalid = 0;
      if (++waited > 3000) begin
        bench_error($sformatf("write to %h never accepted", address));
        write_abort();
        return;
      end
    end
    axil_bready = 1;
    forever begin
      cfg_sample();
      if (!rst_cfg_n) begin
        write_abort();
        return;
      end
      if (axil_bvalid)
        break;
      if (++waited > 6000) begin
        bench_error($sformatf("write to %h got no response", address));
        write_abort();
        return;
      end
    end
    resp = axil_bresp;
    @(posedge clk_cfg);
    write_response_cycle = cfg_cycle();
    #(drive_delay);
    axil_bready = 0;
    ok = 1;
  endtask

  task automatic read_abort();
    axil_arvalid = 0;
    axil_rready = 0;
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int waited;
    ok = 0;
    data = '0;
    resp = 2'b11;
    @(posedge clk_cfg);
    #(drive_delay);
    axil_araddr = address;
    axil_arvalid = 1;
    waited = 0;
    forever begin
      cfg_sample();
      if (!rst_cfg_n) begin
        read_abort();
        return;
      end
      if (axil_arready)
        break;
      if (++waited > 3000) begin
        bench_error($sformatf("read of %h never accepted", address));
        read_abort();
        return;
      end
    end
    @(posedge clk_cfg);
    read_accept_cycle = cfg_cycle();
    -> read_accepted;
    #(drive_delay);
    axil_arvalid = 0;
    axil_rready = 1;
    forever begin
      cfg_sample();
      if (!rst_cfg_n) begin
        read_abort();
        return;
      end
      if (axil_rvalid)
        break;
      if (++waited > 6000) begin
        bench_error($sformatf("read of %h got no response", address));
        read_abort();
        return;
      end
    end
    data = axil_rdata;
    resp = axil_rresp;
    @(posedge clk_cfg);
    #(drive_delay);
    axil_rready = 0;
    ok = 1;
  endtask

  // one process per channel carries every transfer, and callers queue requests, so that
  // the simulator does not copy the handshake into every call site
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int id;
  } request_t;

  request_t write_requests [$];
  request_t read_requests [$];
  int write_next;
  int write_done;
  logic [1:0] write_resp;
  bit write_ok;
  int read_next;
  int read_done;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_ok;

  initial begin
    request_t request;
    write_next = 0;
    write_done = 0;
    wait (bench_ready);
    forever begin
      while (write_requests.size() == 0)
        @(posedge clk_cfg);
      request = write_requests.pop_front();
      write_transfer(request.address, request.data, request.strobe, write_resp, write_ok);
      write_done = request.id;
    end
  end

  initial begin
    request_t request;
    read_next = 0;
    read_done = 0;
    wait (bench_ready);
    forever begin
      while (read_requests.size() == 0)
        @(posedge clk_cfg);
      request = read_requests.pop_front();
      read_transfer(request.address, read_data, read_resp, read_ok);
      read_done = request.id;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp, output bit ok);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = ++write_next;
    write_requests.push_back(request);
    wait (write_done == request.id);
    resp = write_resp;
    ok = write_ok;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.id = ++read_next;
    read_requests.push_back(request);
    wait (read_done == request.id);
    data = read_data;
    resp = read_resp;
    ok = read_ok;
  endtask

  // shadow registers as the bench wrote them
  function automatic bit is_condition(logic [11:0] address);
    return address >= 12'h100 && address < 12'h100 + 12'(16 * CONDITIONS) && address[3:2] != 2'd3;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit ok;
    axil_write(address, data, strobe, resp, ok);
    if (!ok)
      return;
    if (resp != RESP_OKAY)
      bench_error($sformatf("write %h to %h: response %b", data, address, resp));
    else if (is_condition(address))
      shadow.write({address[11:2], 2'b00}, data, strobe);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output bit ok);
    logic [1:0] resp;
    axil_read(address, data, resp, ok);
    if (ok && resp != RESP_OKAY)
      bench_error($sformatf("read of %h: response %b", address, resp));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    bit ok;
    reg_read(address, data, ok);
    if (ok && (data & mask) != (expected & mask))
      bench_error($sformatf("register %h reads %h, expected %h", address, data & mask, expected & mask));
  endtask

  task automatic write_condition(int c, logic [63:0] mask, logic [11:0] threshold, bit enable, bit veto = 0);
    logic [11:0] base = 12'h100 + 12'(16 * c);
    reg_write(base, mask[31:0]);
    reg_write(base + 12'h4, mask[63:32]);
    reg_write(base + 12'h8, {enable, veto, 18'b0, threshold});
  endtask

  task automatic commit();
    logic [31:0] value;
    bit ok;
    int polls;
    commits++;
    step($sformatf("commit %0d", commits));
    model.commit_begin(shadow.copy($sformatf("commit%0d", commits)));
    reg_write(REG_COMMIT, 32'h1);
    polls = 0;
    value = 32'h1;
    do begin
      reg_read(REG_COMMIT, value, ok);
      polls++;
    end while (ok && value[0] && polls < 300);
    if (ok && value[0])
      bench_error("commit still pending after 300 polls");
    model.commit_end();
  endtask

  // 0: one condition that always holds; 1: that and 23 random; 2: random and selective; 3: any hit selects
  task automatic load_conditions(int kind);
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [63:0] mask;
      logic [11:0] threshold;
      bit enable;
      if (c == 0 && kind <= 1) begin
        mask = '1;
        threshold = '0;
        enable = 1;
      end
      else if (c == 0 && kind == 3) begin
        mask = '1;
        threshold = 12'd1;
        enable = 1;
      end
      else if (kind == 0 || kind == 3) begin
        if (shadow.enable[c] || shadow.mask[c] != '0 || shadow.threshold[c] != '0)
          write_condition(c, '0, '0, 0);
        continue;
      end
      else begin
        mask = {$urandom, $urandom} & {$urandom, $urandom};
        threshold = (kind == 2) ? 12'($urandom_range(4, 48)) : 12'($urandom_range(1, 40));
        enable = ($urandom_range(0, 9) < 8);
      end
      write_condition(c, mask, threshold, enable);
    end
  endtask

  task automatic set_lanes(logic [3:0] value);
    logic [1:0] resp;
    bit ok;
    step($sformatf("lane enables %b", value));
    axil_write(REG_LANE_ENABLE, {28'b0, value}, 4'hF, resp, ok);
    if (!ok)
      return;
    if (resp != RESP_OKAY)
      bench_error($sformatf("lane enable write: response %b", resp));
    for (int k = 0; k < LANES; k++)
      model.lane_enable(k, value[k], 1);
    lane_enable_value = value;
  endtask

  // resets, driven a quarter core cycle after an edge
  task automatic core_reset_pulse(int cycles);
    step($sformatf("core reset for %0d cycles", cycles));
    @(posedge clk_core);
    #(drive_delay);
    rst_core_n = 0;
    scoreboard.reset_window(1);
    model.core_reset_assert();
    repeat (cycles)
      @(posedge clk_core);
    #(drive_delay);
    rst_core_n = 1;
    model.core_reset_release();
  endtask

  task automatic cfg_reset_pulse(int cycles);
    @(posedge clk_cfg);
    #(drive_delay);
    rst_cfg_n = 0;
    scoreboard.reset_window(0);
    model.cfg_reset_assert();
    shadow = new("shadow");
    lane_enable_value = '0;
    repeat (cycles)
      @(posedge clk_cfg);
    #(drive_delay);
    rst_cfg_n = 1;
  endtask

  task automatic all_resets_pulse();
    @(posedge clk_cfg);
    #(drive_delay);
    rst_core_n = 0;
    rst_cfg_n = 0;
    scoreboard.reset_window(1);
    model.core_reset_assert();
    model.cfg_reset_assert();
    shadow = new("shadow");
    lane_enable_value = '0;
    repeat (8)
      @(posedge clk_cfg);
    #(drive_delay);
    rst_core_n = 1;
    rst_cfg_n = 1;
    model.core_reset_release();
  endtask

  function automatic realtime slowest_lane();
    realtime slowest = 0;
    for (int k = 0; k < LANES; k++)
      if (lane_period[k] > slowest)
        slowest = lane_period[k];
    return slowest;
  endfunction

  task automatic traffic(logic [15:0] first, int count, int hits, int pattern, logic [3:0] lanes);
    grid_period = (hits + 3) * slowest_lane() + 2.0 * 30.0;
    grid_origin = $realtime + 100.0;
    grid_first = first;
    stimulus.queue_traffic(first, count, hits, pattern, lanes, grid_origin, grid_period, lane_skew);
  endtask

  task automatic at_slice(logic [15:0] number, real fraction);
    realtime target = grid_origin + (es_model::signed_difference(number, grid_first) + fraction) * grid_period;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic wait_lanes_empty();
    while (stimulus.queued() > 0)
      #100;
  endtask

  task automatic drain(realtime quiet = 2000.0);
    realtime start;
    realtime lanes_done;
    wait_lanes_empty();
    lanes_done = $realtime;
    start = $realtime;
    while (($realtime - last_beat_time < quiet || $realtime - lanes_done < quiet) && $realtime - start < 400000.0)
      #100;
  endtask

  // first end of slice on each lane, in the order given, after the guard
  task automatic align_lanes(logic [15:0] number [LANES], int order [LANES], realtime spacing);
    stimulus.queue_alignment(number, order, lane_enable_value, $realtime + 300.0, spacing);
    wait_lanes_empty();
    #100;
  endtask

  task automatic align_all(logic [15:0] number);
    logic [15:0] numbers [LANES];
    int order [LANES];
    for (int k = 0; k < LANES; k++) begin
      numbers[k] = number;
      order[k] = k;
    end
    align_lanes(numbers, order, 40.0);
  endtask

  task automatic bring_up(logic [15:0] align_number, int kind);
    load_conditions(kind);
    commit();
    set_lanes(4'hF);
    align_all(align_number);
  endtask

  // SLICES_VETOED against the model
  task automatic check_vetoed(output logic [31:0] value);
    int least;
    int most;
    bit ok;
    scoreboard.vetoed_range(least, most);
    if (!model.counters_exact)
      least = 0;
    reg_read(REG_SLICES_VETOED, value, ok);
    if (ok && (value < 32'(least) || value > 32'(most)))
      bench_error($sformatf("SLICES_VETOED %0d, model %0d to %0d", value, least, most));
  endtask

  // counters and status against the model
  task automatic check_counters(bit lossy = 0);
    logic [31:0] value;
    bit ok;
    reg_read(REG_SLICES_DECIDED, value, ok);
    // a slice that a reset may have taken before its decision is neither a packet nor a decision
    if (ok && model.counters_exact && (value > 32'(model.slices_decided) || value < 32'(model.slices_decided - scoreboard.optional_pending())))
      bench_error($sformatf("SLICES_DECIDED %0d, model %0d with %0d slices that a reset may have taken", value, model.slices_decided, scoreboard.optional_pending()));
    if (ok && !model.counters_exact && value > 32'(model.slices_decided))
      bench_error($sformatf("SLICES_DECIDED %0d above the model's %0d", value, model.slices_decided));
    reg_check(REG_SLICES_SELECTED, 32'(scoreboard.packets_since_reset));
    if (model.counters_exact) begin
      reg_check(REG_HALVES_RELEASED, 32'(model.halves_released));
      reg_check(REG_PARTS_MISSING, 32'(model.parts_missing + scoreboard.lossy_missing));
      reg_check(REG_CLOSES_DROPPED, 32'(scoreboard.lossy_missing));
    end
    check_vetoed(value);
    for (int k = 0; k < LANES; k++) begin
      logic [11:0] base = 12'h040 + 12'(32 * k);
      logic [31:0] drops [7];
      if (!model.lane_counters_exact[k])
        continue;
      for (int i = 0; i < 7; i++) begin
        reg_read(base + 12'(4 * i), drops[i], ok);
        if (ok && drops[i][31:16] != '0)
          bench_error($sformatf("lane %0d counter %0d upper half %h", k, i, drops[i][31:16]));
      end
      if (drops[STAT_IDLE][15:0] != 16'(model.idle_words[k]))
        bench_error($sformatf("lane %0d idle words %0d, model %0d", k, drops[STAT_IDLE][15:0], model.idle_words[k]));
      if (drops[STAT_FRAME][15:0] != 16'(model.frame_errors[k]))
        bench_error($sformatf("lane %0d frame errors %0d, model %0d", k, drops[STAT_FRAME][15:0], model.frame_errors[k]));
      if (drops[STAT_LOST_END][15:0] != 16'(model.lost_ends[k]))
        bench_error($sformatf("lane %0d lost %0d end-of-slice words, model %0d", k, drops[STAT_LOST_END][15:0], model.lost_ends[k]));
      if (drops[STAT_REGION][15:0] != 16'(model.region_drops[k]))
        bench_error($sformatf("lane %0d region drops %0d, model %0d", k, drops[STAT_REGION][15:0], model.region_drops[k]));
      if (lossy) begin
        int dropped = int'(drops[STAT_FIFO][15:0]) + int'(drops[STAT_NOHALF][15:0]) + int'(drops[STAT_SLOT][15:0]) + int'(drops[STAT_REGION][15:0]);
        int lost = model.hits_seen[k] - scoreboard.delivered[k];
        $display("lane %0d: %0d hits sent, %0d delivered, drops fifo %0d no-half %0d slot %0d", k, model.hits_seen[k],
                 scoreboard.delivered[k], drops[STAT_FIFO][15:0], drops[STAT_NOHALF][15:0], drops[STAT_SLOT][15:0]);
        if (dropped != lost)
          bench_error($sformatf("lane %0d lost %0d hits but counted %0d drops", k, lost, dropped));
      end
      else begin
        if (drops[STAT_SLOT][15:0] != 16'(model.slot_drops[k]))
          bench_error($sformatf("lane %0d slot drops %0d, model %0d", k, drops[STAT_SLOT][15:0], model.slot_drops[k]));
        if (drops[STAT_FIFO][15:0] != 16'(model.fifo_drops[k]) || drops[STAT_NOHALF][15:0] != 16'(model.nohalf_drops[k]))
          bench_error($sformatf("lane %0d dropped hits (fifo %0d, no-half %0d), model %0d and %0d", k,
                                drops[STAT_FIFO][15:0], drops[STAT_NOHALF][15:0], model.fifo_drops[k], model.nohalf_drops[k]));
      end
    end
  endtask

  task automatic check_status();
    logic [31:0] value;
    bit ok;
    reg_read(REG_STATUS, value, ok);
    if (!ok)
      return;
    if (value[3:0] != model.aligned_lanes() || value[4] != model.running || value[5] != 0)
      bench_error($sformatf("STATUS %h: aligned %b running %b, model %b %b", value, value[3:0], value[4], model.aligned_lanes(), model.running));
    if (model.running && value[31:16] != model.expected_number)
      bench_error($sformatf("STATUS next slice %0d, model %0d", value[31:16], model.expected_number));
  endtask

  // background reads during traffic
  initial begin
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    logic [11:0] address;
    wait (bench_ready);
    forever begin
      if (poll_enable && rst_cfg_n) begin
        case ($urandom_range(0, 3))
          0: address = REG_ID;
          1: address = REG_STATUS;
          2: address = REG_SLICES_DECIDED;
          default: address = 12'h040;
        endcase
        axil_read(address, value, resp, ok);
        if (ok && (resp != RESP_OKAY || (address == REG_ID && value != BLOCK_ID)))
          bench_error($sformatf("background read of %h: %h response %b", address, value, resp));

        // leave the channel free for a cycle so that the run's own reads get through
        repeat (2)
          @(posedge clk_cfg);
      end
      else
        @(posedge clk_cfg);
    end
  end

  // runs
  task automatic run_workload();
    tready_mode = 0;
    bring_up(16'd99, 1);
    scoreboard.measuring = 1;
    scoreboard.measure_first = 16'd100;
    scoreboard.measure_count = 24;
    traffic(16'd100, 24, 96, 4, 4'hF);
    drain();
    $display("FIGURE throughput_mhits_per_s %0.1f", 1000.0 * scoreboard.measured_hits / (24.0 * 96.0 * 20.0));
    $display("FIGURE decision_latency_cycles %0d", scoreboard.latency_max);
    check_counters();
    check_status();
  endtask

  task automatic run_resets();
    tready_mode = 1;
    tready_percent = 90;
    bring_up(16'd9, 1);
    traffic(16'd10, 30, 60, 2, 4'hF);

    // core reset alone, then a read in the first cycle after it
    at_slice(16'd12, 0.3);
    core_reset_pulse(16 + $urandom_range(0, 16));
    reg_check(REG_ID, BLOCK_ID);

    // configuration reset alone, then a write in the first cycle after it
    at_slice(16'd16, 0.3);
    cfg_reset_pulse(8 + $urandom_range(0, 8));
    reg_write(12'h100, 32'hFFFF_FFFF);
    load_conditions(0);
    commit();
    reg_check(REG_LANE_ENABLE, 32'h0);
    at_slice(16'd18, 0.3);
    set_lanes(4'hF);

    // each lane alone, by its enable
    for (int k = 0; k < LANES; k++) begin
      at_slice(16'(21 + 2 * k), 0.25);
      set_lanes(4'hF & ~(4'b1 << k));
      repeat (8 + $urandom_range(0, 6))
        @(posedge lclk[k]);
      set_lanes(4'hF);
      reg_check(REG_LANE_ENABLE, 32'hF);
    end
    drain();
    check_counters();
    check_status();
  endtask

  task automatic run_reset_min();
    logic [15:0] number;
    tready_mode = 0;
    bring_up(16'd99, 0);
    number = 16'd100;

    // core reset at its minimum, in each cycle of a counter read crossing from the core
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      bit ok;
      traffic(number, 4, 36, 0, 4'hF);
      at_slice(number + 16'd1, 0.2);
      fork
        reg_read(REG_SLICES_DECIDED, value, ok);
        begin
          @(read_accepted);
          repeat (offset)
            @(posedge clk_core);
          core_reset_pulse(16);
        end
      join
      if (!ok)
        bench_error("counter read lost across a core reset");
      wait_lanes_empty();
      number += 16'd4;
    end
    drain(1000.0);
    check_status();

    // configuration reset at its minimum, in each cycle of a commit crossing to the core
    for (int offset = 0; offset < 8; offset++) begin
      traffic(number, 5, 36, 0, 4'hF);
      at_slice(number + 16'd1, 0.1);
      reg_write(12'h118, {1'b1, 19'b0, 12'($urandom_range(1, 20))});
      fork
        reg_write(REG_COMMIT, 32'h1);
        begin
          @(write_accepted);
          repeat (offset)
            @(posedge clk_cfg);
          cfg_reset_pulse(8);
        end
      join
      reg_check(REG_COMMIT, 32'h0);
      reg_check(12'h118, 32'h0);
      load_conditions(0);
      commit();
      at_slice(number + 16'd3, 0.3);
      set_lanes(4'hF);
      wait_lanes_empty();
      number += 16'd5;
    end
    drain(1000.0);
    check_status();

    // lane reset at its minimum, in each cycle of a word crossing into the core
    for (int offset = 0; offset < 8; offset++) begin
      int k = offset % LANES;
      traffic(number, 3, 36, 0, 4'hF);
      at_slice(number, 0.25);
      @(negedge lclk[k]);
      repeat (offset)
        @(posedge clk_core);
      set_lanes(4'hF & ~(4'b1 << k));
      repeat (8)
        @(posedge lclk[k]);
      set_lanes(4'hF);
      wait_lanes_empty();
      number += 16'd3;
    end
    drain(1000.0);
    check_status();

    // every reset together, in each cycle of a read
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] value;
      bit ok;
      traffic(number, 5, 36, 0, 4'hF);
      at_slice(number + 16'd1, 0.1);
      fork
        reg_read(REG_SLICES_DECIDED, value, ok);
        begin
          @(read_accepted);
          repeat (offset)
            @(posedge clk_core);
          all_resets_pulse();
        end
      join
      load_conditions(0);
      commit();
      at_slice(number + 16'd3, 0.3);
      set_lanes(4'hF);
      wait_lanes_empty();
      number += 16'd5;
    end
    drain();
    check_counters();
    check_status();
  endtask

  task automatic run_align();
    logic [15:0] number = 16'd1000;
    tready_mode = 0;
    load_conditions(1);
    commit();
    set_lanes(4'hF);
    for (int p = 0; p < 24; p++) begin
      int order [LANES];
      int pool [$];
      int code = p;
      logic [15:0] numbers [LANES];
      bit late = (p % 3 == 2);

      // permutation p of the four lanes
      pool = {0, 1, 2, 3};
      for (int r = 0; r < LANES; r++) begin
        int base = 1;
        for (int f = 2; f < LANES - r; f++)
          base *= f;
        order[r] = pool[code / base];
        pool.delete(code / base);
        code = code % base;
      end

      // power-up alignment or alignment after lane enable
      if (p % 2 == 0)
        core_reset_pulse(16 + $urandom_range(0, 8));
      else begin
        set_lanes(4'h0);
        #200;
        set_lanes(4'hF);
      end
      for (int k = 0; k < LANES; k++)
        numbers[k] = number;
      if (late)
        numbers[order[LANES - 1]] = number + 16'd1;
      align_lanes(numbers, order, 80.0);
      traffic(number + 16'd1, 3, 20, 0, 4'hF);
      drain(1000.0);
      if (p % 2 == 0)
        check_counters();
      check_status();
      number += 16'd10;
    end
  endtask

  task automatic run_backpressure();
    tready_mode = 1;
    tready_percent = 75;
    bring_up(16'd199, 0);
    traffic(16'd200, 30, 96, 4, 4'hF);
    model.lossy_from = grid_origin + 3 * grid_period;
    model.lossy_to = grid_origin + 23 * grid_period;
    at_slice(16'd203, 0.0);
    tready_mode = 2;
    at_slice(16'd211, 0.0);
    tready_mode = 0;
    drain();
    check_counters(1);
    check_status();
  endtask

  task automatic register_rules();
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    logic [11:0] unmapped [$] = '{12'h014, 12'h01C, 12'h038, 12'h03C, 12'h05C, 12'h0C0, 12'h0FC, 12'h280, 12'hFFC};
    logic [11:0] read_only [$] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_SLICES_DECIDED, REG_CLOSES_DROPPED, REG_SLICES_VETOED, 12'h040, 12'h0B8, 12'h10C, 12'h17C};

    reg_check(REG_ID, 32'h4553_0002);
    reg_check(REG_PARAMS, {13'b0, 3'(LANES), 3'b0, 5'(CONDITIONS), 3'b0, 5'(REGIONS)});
    reg_check(REG_LANE_ENABLE, 32'h0);
    reg_check(REG_COMMIT, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h0000_003F);
    reg_check(12'h10C, 32'h0);
    reg_check(12'h17C, 32'h0);

    // unmapped reads and writes, and writes to read-only registers
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], value, resp, ok);
      if (ok && (resp != RESP_SLVERR || value != '0))
        bench_error($sformatf("read of unmapped %h: %h response %b", unmapped[i], value, resp));
      axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp, ok);
      if (ok && resp != RESP_SLVERR)
        bench_error($sformatf("write to unmapped %h: response %b", unmapped[i], resp));
    end
    foreach (read_only[i]) begin
      axil_write(read_only[i], 32'h5A5A_5A5A, 4'hF, resp, ok);
      if (ok && resp != RESP_SLVERR)
        bench_error($sformatf("write to read-only %h: response %b", read_only[i], resp));
    end
    reg_check(REG_ID, BLOCK_ID);
    reg_check(REG_STATUS, 32'h0, 32'h0000_003F);
    reg_check(REG_SLICES_DECIDED, 32'h0);
    reg_check(REG_SLICES_VETOED, 32'h0);
    reg_check(12'h10C, 32'h0);

    // byte strobes and unused bits
    reg_write(12'h120, 32'hFFFF_FFFF);
    reg_write(12'h120, 32'h1234_5678, 4'b0101);
    reg_check(12'h120, 32'hFF34_FF78);
    reg_write(12'h128, 32'hFFFF_FFFF);
    reg_check(12'h128, 32'hC000_0FFF);
    reg_write(12'h128, 32'h0000_0000, 4'b0011);
    reg_check(12'h128, 32'hC000_0000);

    // the veto bit shares byte 3 with the enable, and is read back on its own
    reg_write(12'h128, 32'h4000_0000, 4'b1000);
    reg_check(12'h128, 32'h4000_0000);
    reg_write(12'h128, 32'hBFFF_FFFF, 4'b1000);
    reg_check(12'h128, 32'h8000_0000);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFF0);
    reg_check(REG_LANE_ENABLE, 32'h0);
    reg_write(REG_COMMIT, 32'h0);
    reg_check(REG_COMMIT, 32'h0);

    // address bits 1 and 0 are ignored
    for (int offset = 1; offset < 4; offset++) begin
      reg_check(REG_ID + 12'(offset), BLOCK_ID);
      reg_check(12'h120 + 12'(offset), 32'hFF34_FF78);
      axil_read(12'h014 + 12'(offset), value, resp, ok);
      if (ok && (resp != RESP_SLVERR || value != '0))
        bench_error($sformatf("read of unmapped %h: %h response %b", 12'h014 + 12'(offset), value, resp));
      axil_write(REG_ID + 12'(offset), 32'h5A5A_5A5A, 4'hF, resp, ok);
      if (ok && resp != RESP_SLVERR)
        bench_error($sformatf("write to read-only %h: response %b", REG_ID + 12'(offset), resp));
    end
    reg_write(REG_LANE_ENABLE + 12'h1, 32'h0000_000F);
    reg_check(REG_LANE_ENABLE, 32'h0000_000F);
    reg_write(REG_LANE_ENABLE + 12'h3, 32'h0000_0000);
    reg_check(REG_LANE_ENABLE, 32'h0000_0000);
    reg_write(12'h159, 32'h8000_0021);
    reg_check(12'h158, 32'h8000_0021);
    reg_write(12'h15A, 32'h0000_0000);
    reg_check(12'h158, 32'h0000_0000);

    write_condition(2, '0, '0, 0);
  endtask

  // a read and a write of one register started in the same cycle
  task automatic same_register_access(int c);
    logic [11:0] address = 12'h100 + 12'(16 * c);
    logic [31:0] old_value = shadow.read(address);
    logic [31:0] new_value = $urandom;
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    fork
      reg_write(address, new_value);
      axil_read(address, value, resp, ok);
    join
    if (!ok || resp != RESP_OKAY)
      bench_error("read beside a write failed");
    else if (read_accept_cycle <= write_accept_cycle && value != old_value)
      bench_error($sformatf("read accepted with the write returned %h, old value %h", value, old_value));
    else if (read_accept_cycle > write_response_cycle && value != new_value)
      bench_error($sformatf("read after the write returned %h, new value %h", value, new_value));
    else if (value != old_value && value != new_value)
      bench_error($sformatf("read beside a write returned %h", value));
  endtask

  // a condition write while a commit is pending waits for the commit
  task automatic held_write();
    logic [31:0] value;
    bit ok;
    int pending_cycle = -1;
    int polls = 0;
    int response_cycle = -1;
    commits++;
    model.commit_begin(shadow.copy($sformatf("commit%0d", commits)));
    reg_write(REG_COMMIT, 32'h1);
    fork
      begin
        reg_write(12'h138, {1'b1, 19'b0, 12'd2});
        response_cycle = write_response_cycle;
      end
      begin
        do begin
          reg_read(REG_COMMIT, value, ok);
          if (ok && value[0])
            pending_cycle = read_accept_cycle;
          polls++;
        end while (ok && value[0] && polls < 300);
      end
    join
    model.commit_end();
    if (response_cycle <= pending_cycle)
      bench_error($sformatf("condition write answered in cycle %0d while the commit was pending in cycle %0d", response_cycle, pending_cycle));
  endtask

  task automatic run_config();
    tready_mode = 1;
    tready_percent = 85;
    register_rules();
    load_conditions(1);
    commit();
    set_lanes(4'hF);
    stimulus.noise = 1;
    stimulus.end_word_garbage = 1;
    stimulus.overflow_lane = 1;
    stimulus.overflow_number = 16'd520;
    align_all(16'd499);
    traffic(16'd500, 26, 40, 2, 4'hF);

    // shadow writes without a commit change nothing
    at_slice(16'd502, 0.1);
    for (int c = 1; c <= 8; c++)
      write_condition(c, {$urandom, $urandom}, 12'($urandom_range(1, 30)), 1);

    // selective set, committed in mid-traffic
    at_slice(16'd505, 0.1);
    write_condition(0, '1, 12'd60, 1);
    for (int c = 9; c < CONDITIONS; c++)
      write_condition(c, {$urandom, $urandom} & {$urandom, $urandom}, 12'($urandom_range(4, 40)), $urandom_range(0, 1));
    commit();

    at_slice(16'd510, 0.1);
    held_write();
    at_slice(16'd514, 0.1);
    same_register_access(7);
    at_slice(16'd516, 0.1);
    commit();
    drain();
    check_counters();
    check_status();

    // veto bits switched with the rest of the set in mid-traffic
    config_veto_switch(16'd526);
  endtask

  task automatic run_numbers();
    logic [15:0] numbers [LANES];
    int order [LANES] = '{0, 1, 2, 3};
    logic [31:0] value;
    bit ok;
    int polls;
    logic [15:0] number;
    int start_errors;
    tready_mode = 0;
    bring_up(16'd59999, 3);

    // one lane loses an end of slice; slice 60001 is decided only at that lane's next close,
    // so the other lanes can run out of halves in the slice after and drop hits, with flags
    stimulus.omit_end[2].push_back(16'd60001);
    traffic(16'd60000, 4, 30, 0, 4'hF);
    model.lossy_from = grid_origin + 2 * grid_period;
    model.lossy_to = grid_origin + 4 * grid_period;
    drain(1000.0);
    check_counters(1);

    // every lane jumps ahead, then the numbers wrap with lost ends on two lanes
    traffic(16'd65533, 1, 30, 0, 4'hF);
    wait_lanes_empty();
    polls = 0;
    do begin
      #2000;
      reg_read(REG_STATUS, value, ok);
      polls++;
    end while (ok && value[31:16] != 16'd65534 && polls < 500);
    stimulus.omit_end[1].push_back(16'd65535);
    stimulus.omit_end[3].push_back(16'd0);
    stimulus.omit_end[3].push_back(16'd1);
    traffic(16'd65534, 7, 30, 0, 4'hF);
    model.lossy_from = grid_origin + 2 * grid_period;
    model.lossy_to = grid_origin + 7 * grid_period;
    drain(1000.0);
    check_counters(1);
    check_status();

    // all lanes off, then back at a number far behind in signed terms
    set_lanes(4'h0);
    #300;
    set_lanes(4'hF);
    numbers = '{16'd40000, 16'd40000, 16'd40001, 16'd40000};
    align_lanes(numbers, order, 60.0);
    traffic(16'd40001, 3, 30, 0, 4'hF);
    drain(1000.0);
    check_status();

    // and again with first numbers on both sides of the wrap
    set_lanes(4'h0);
    #300;
    set_lanes(4'hF);
    numbers = '{16'd0, 16'd65535, 16'd65535, 16'd65535};
    align_lanes(numbers, order, 60.0);
    traffic(16'd0, 3, 30, 0, 4'hF);
    drain();
    check_counters();
    check_status();

    // an end of slice held and one lost at a full FIFO
    start_errors = review_error_count();
    number = 16'd100;
    review_fifo_lost_end(number);
    review_result("fifo_lost_end", start_errors);

    // an end of slice held at a full FIFO with none of its hits dropped
    start_errors = review_error_count();
    review_fifo_held_end(number);
    review_result("fifo_held_end", start_errors);

    // an empty slice's end of slice arriving as the held one leaves the register
    start_errors = review_error_count();
    review_fifo_emptying(number);
    review_result("fifo_emptying", start_errors);
  endtask

  task automatic run_dead_lane();
    logic [31:0] value;
    bit ok;
    tready_mode = 0;
    bring_up(16'd299, 1);
    traffic(16'd300, 12, 50, 0, 4'hF);

    // lane 3 clock stops in the middle of slice 303
    at_slice(16'd303, 0.4);
    lane_run[3] = 0;
    stimulus.lane_queue[3].delete();
    at_slice(16'd304, 0.3);
    reg_read(REG_STATUS, value, ok);
    if (ok && value[31:16] != 16'd303)
      bench_error($sformatf("slice 303 should wait for the dead lane, next slice reads %0d", value[31:16]));

    // disabling it lets slice 303 close
    at_slice(16'd304, 0.5);
    set_lanes(4'h7);

    // the lane comes back and aligns on slice 307
    at_slice(16'd307, 0.0);
    for (int i = 7; i < 12; i++)
      stimulus.queue_slice(3, 16'd300 + 16'(i), 50, 0, grid_origin + i * grid_period + lane_skew[3]);
    lane_run[3] = 1;
    at_slice(16'd307, 0.4);
    set_lanes(4'hF);
    drain();
    check_counters();
    check_status();
  endtask

  task automatic run_cfg_reset();
    tready_mode = 1;
    tready_percent = 90;
    bring_up(16'd699, 1);
    traffic(16'd700, 32, 80, 2, 4'hF);
    poll_enable = 1;
    for (int i = 0; i < 5; i++) begin
      logic [15:0] number = 16'd702 + 16'(6 * i);
      at_slice(number, 0.001 * $urandom_range(0, 999));
      step($sformatf("configuration reset in slice %0d", number));
      cfg_reset_pulse(8 + $urandom_range(0, 30));
      at_slice(number + 16'd2, 0.05);
      load_conditions(0);
      commit();
      at_slice(number + 16'd2, 0.4);
      set_lanes(4'hF);
    end
    poll_enable = 0;
    drain();
    check_counters();
    check_status();
  endtask

  // a stretched low phase of the lane clock puts the sample of one end of slice at an exact time
  task automatic end_word_at(int k, logic [15:0] number, realtime sample_time);
    realtime start = sample_time - 0.75 * lane_period[k];
    if (start - 1.1 * lane_period[k] < $realtime || stimulus.lane_queue[k].size() != 0) begin
      bench_error($sformatf("lane %0d end of slice %0d cannot be placed at %0t", k, number, sample_time));
      return;
    end
    #(start - 1.1 * lane_period[k] - $realtime);
    lane_run[k] = 0;
    #(start - $realtime);
    stimulus.push_word(k, stimulus.end_word(number), 2'b11, 0);
    lane_run[k] = 1;
  endtask

  task automatic wait_lane_idle(int k);
    while (stimulus.lane_queue[k].size() != 0)
      @(negedge lclk[k]);
    @(negedge lclk[k]);
  endtask

  function automatic realtime slice_time(logic [15:0] number);
    return grid_origin + es_model::signed_difference(number, grid_first) * grid_period;
  endfunction

  task automatic rules_result(string name, int start_errors);
    int now = errors + model.errors + scoreboard.errors + u_checker.failures;
    $display("rules %s: %0d errors", name, now - start_errors);
  endtask

  task automatic status_running(logic [3:0] aligned);
    logic [31:0] value;
    bit ok;
    reg_read(REG_STATUS, value, ok);
    if (ok && (!value[4] || value[3:0] != aligned))
      bench_error($sformatf("STATUS %h, expected running with lanes %b aligned", value, aligned));
  endtask

  // lane 3 aligns on n while lanes 0 to 2 close n + 1, 6 to 14 cycles late
  task automatic rules_late_align(inout logic [15:0] number);
    tready_mode = 0;
    #400;
    set_lanes(4'h7);
    #400;
    traffic(number, 9 * 6 + 1, 20, 0, 4'h7);
    for (int offset = 6; offset <= 14; offset++) begin
      logic [15:0] first = number + 16'(6 * (offset - 6));
      logic [15:0] late = first + 16'd1;
      realtime last_close;
      logic [3:0] no_regions [$];

      at_slice(first, 0.1);
      set_lanes(4'hF);
      for (int i = 0; i < 3; i++)
        stimulus.push_word(3, stimulus.hit_word(3, late, i, 0, no_regions), 2'b11, (i == 0) ? $realtime + 250.0 : 0);

      while (model.signed_difference(model.expected_number, late + 16'd2) < 0)
        @(negedge lclk[0] or negedge lclk[1] or negedge lclk[2]);
      last_close = model.last_close[0];
      for (int k = 1; k < 3; k++)
        if (model.last_close[k] > last_close)
          last_close = model.last_close[k];
      step($sformatf("lane 3 aligns on %0d, %0d cycles after the close of %0d", late, offset, late + 16'd1));
      end_word_at(3, late, last_close + offset * period_ns);
      stimulus.queue_slice(3, late + 16'd1, 4, 0, 0);
      for (int i = 2; i < 4; i++)
        stimulus.queue_slice(3, late + 16'(i), 20, 0, slice_time(late + 16'(i)) + lane_skew[3]);
      #300;
      status_running(4'hF);

      at_slice(first + 16'd5, 0.6);
      set_lanes(4'h7);
    end
    drain(1000.0);
    check_counters();
    check_status();
    core_reset_pulse(16);
    number += 16'(9 * 6 + 1);
  endtask

  // one write moves the only enabled lane from 0 to 1, whose numbers are far behind
  task automatic rules_hand_over(inout logic [15:0] number);
    logic [31:0] released_before;
    logic [31:0] released_after;
    int model_before;
    bit ok;
    tready_mode = 0;
    set_lanes(4'h1);
    #400;
    reg_read(REG_HALVES_RELEASED, released_before, ok);
    model_before = model.halves_released;
    traffic(number, 8, 40, 0, 4'h1);
    for (int i = 0; i < 8; i++)
      stimulus.queue_slice(1, number - 16'd700 + 16'(i), 40, 0, slice_time(number + 16'(i)) + lane_skew[1]);
    at_slice(number + 16'd3, 0.35);
    set_lanes(4'h2);
    drain(1000.0);
    reg_read(REG_HALVES_RELEASED, released_after, ok);
    if (ok && released_after - released_before > 2)
      bench_error($sformatf("hand-over released %0d halves", released_after - released_before));
    if (ok && released_after - released_before != 32'(model.halves_released - model_before))
      bench_error($sformatf("hand-over released %0d halves, model %0d", released_after - released_before, model.halves_released - model_before));
    check_counters();
    check_status();
    core_reset_pulse(16);
    number += 16'd8;
  endtask

  // lane 2 alone is disabled in each core cycle around the grant of its slice, with a second close queued
  task automatic rules_disable_after_grant(inout logic [15:0] number);
    localparam int LANE = 2;
    localparam int OTHER = 0;
    logic [3:0] no_regions [$];
    realtime cfg_period = 2.0 * period_ns;
    int drop_counters [2] = '{STAT_FIFO, STAT_NOHALF};
    logic [31:0] drops;
    bit ok;
    tready_mode = 0;
    #400;
    set_lanes(4'h0);
    #400;
    for (int cycle = 0; cycle < 24; cycle++) begin
      realtime accept_planned;
      realtime accept_seen;
      realtime sample_time;
      int lead;
      logic [1:0] resp;

      set_lanes(4'(1 << LANE));
      for (int i = 0; i < 2; i++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, number, i, 0, no_regions), 2'b11, (i == 0) ? $realtime + 230.0 : 0);
      stimulus.push_word(LANE, stimulus.end_word(number), 2'b11, 0);
      for (int i = 0; i < 8; i++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, number + 16'd1, i, 0, no_regions), 2'b11, 0);
      wait_lane_idle(LANE);

      // the write is accepted on the clk_cfg edge three cycles after it is queued
      @(posedge clk_cfg);
      lead = int'($ceil(((cycle + 0.4) * period_ns + 2.0 * lane_period[LANE]) / cfg_period));
      accept_planned = $realtime + (lead + 3) * cfg_period;
      sample_time = accept_planned - (cycle + 0.4) * period_ns;
      step($sformatf("lane %0d disabled %0d cycles after its end of slice %0d", LANE, cycle, number + 16'd1));
      fork
        begin
          end_word_at(LANE, number + 16'd1, sample_time);
          for (int i = 0; i < 2; i++)
            stimulus.push_word(LANE, stimulus.hit_word(LANE, number + 16'd2, i, 0, no_regions), 2'b11, 0);
          stimulus.push_word(LANE, stimulus.end_word(number + 16'd2), 2'b11, 0);
        end
        begin
          #(lead * cfg_period + 1.0);
          fork
            begin
              @(write_accepted);
              accept_seen = $realtime;
            end
            axil_write(REG_LANE_ENABLE, 32'h0, 4'hF, resp, ok);
          join
        end
      join
      if (accept_seen - accept_planned > 1.0 || accept_planned - accept_seen > 1.0)
        bench_error($sformatf("disable accepted at %0t, planned %0t", accept_seen, accept_planned));
      if (ok && resp != RESP_OKAY)
        bench_error($sformatf("lane enable write: response %b", resp));
      scoreboard.reset_window(0);
      model.lane_enable(LANE, 0, 0);
      lane_enable_value = 4'h0;
      #400;
      number += 16'd3;
    end

    // one held half makes the lane drop hits while the other lane closes late
    begin
      logic [15:0] numbers [LANES];
      int order [LANES] = '{0, 1, 2, 3};
      set_lanes(4'((1 << LANE) | (1 << OTHER)));
      for (int k = 0; k < LANES; k++)
        numbers[k] = number;
      align_lanes(numbers, order, 40.0);
      grid_period = 43 * slowest_lane() + 60.0;
      grid_origin = $realtime + 100.0;
      grid_first = number + 16'd1;
      for (int i = 1; i <= 5; i++) begin
        stimulus.queue_slice(LANE, number + 16'(i), 40, 0, slice_time(number + 16'(i)));
        stimulus.queue_slice(OTHER, number + 16'(i), 4, 0, slice_time(number + 16'(i)) + 1100.0);
      end
      drain(1000.0);
      foreach (drop_counters[i]) begin
        reg_read(12'h040 + 12'(32 * LANE + 4 * drop_counters[i]), drops, ok);
        if (ok && drops != 0)
          bench_error($sformatf("lane %0d counter %0d reads %0d after the disables", LANE, drop_counters[i], drops));
      end
      check_counters();
      check_status();
      core_reset_pulse(16);
      number += 16'd6;
    end
  endtask

  // core reset at its minimum with the lanes sending throughout
  task automatic rules_reset_start(inout logic [15:0] number);
    real fractions [4] = '{0.2, 0.45, 0.7, 0.9};
    logic [3:0] no_regions [$];
    tready_mode = 0;
    #400;
    set_lanes(4'hF);
    align_all(number);
    foreach (fractions[r]) begin
      traffic(number + 16'd1, 2, 24, 0, 4'hF);
      at_slice(number + 16'd2, fractions[r]);
      for (int k = 0; k < LANES; k++) begin
        stimulus.lane_queue[k].delete();
        for (int i = 0; i < 14; i++)
          stimulus.push_word(k, stimulus.hit_word(k, number + 16'd2, i, 0, no_regions), 2'b11, 0);
      end
      core_reset_pulse(16);
      for (int k = 0; k < LANES; k++)
        stimulus.push_word(k, stimulus.end_word(number + 16'd5), 2'b11, $realtime + 250.0);
      traffic(number + 16'd6, 3, 24, 0, 4'hF);
      drain(1000.0);
      check_counters();
      check_status();
      number += 16'd8;
    end
  endtask

  task automatic run_rules();
    logic [15:0] number = 16'd3000;
    int start_errors;
    load_conditions(0);
    commit();
    set_lanes(4'hF);
    align_all(number - 16'd1);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    rules_late_align(number);
    rules_result("late_align", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    rules_hand_over(number);
    rules_result("hand_over", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    rules_disable_after_grant(number);
    rules_result("disable_after_grant", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    rules_reset_start(number);
    rules_result("reset_start", start_errors);
  endtask

  `include "es_tests_review.svh"
  `include "es_tests_mutants.svh"
  `include "es_tests_veto.svh"
  `include "es_tests_rate.svh"

  // watchdog
  initial begin
    wait (bench_ready);
    #(watchdog_ns);
    $display("BENCH ERROR %0t watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // power-up reset with every clock running, then the run
  initial begin
    int total;
    wait (bench_ready);
    repeat (8)
      @(posedge clk_core);
    armed = 1;
    repeat (24)
      @(posedge clk_core);
    #(drive_delay);
    rst_cfg_n = 1;
    rst_core_n = 1;
    model.core_reset_release();
    repeat (8)
      @(posedge clk_core);

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "align": run_align();
      "backpressure": run_backpressure();
      "config": run_config();
      "numbers": run_numbers();
      "dead_lane": run_dead_lane();
      "cfg_reset": run_cfg_reset();
      "rules": begin
        run_rules();
        drain();
        all_resets_pulse();
        run_review();
      end
      default: begin
        bit known;
        run_review_test(test_name, known);
        if (!known)
          run_mutant_test(test_name, known);
        if (!known)
          run_rate_test(test_name, known);
        if (!known)
          bench_error($sformatf("unknown test %s", test_name));
      end
    endcase

    scoreboard.final_check();
    total = errors + model.errors + scoreboard.errors + u_checker.failures;
    $display("run %s seed %0d: %0d packets, %0d slices decided by the model, %0d errors", test_name, seed,
             scoreboard.packets, model.slices_decided, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // stop early once errors pile up
  always @(negedge clk_core) begin
    if (errors + model.errors + scoreboard.errors > 30) begin
      $display("BENCH FAIL");
      $finish;
    end
  end
endmodule
