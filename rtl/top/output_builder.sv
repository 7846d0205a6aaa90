module output_builder
  import es_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,

  input  logic                                  copy_start,
  input  logic [SLICE_NUMBER_WIDTH-1:0]         copy_number,
  input  logic [CONDITIONS-1:0]                 copy_results,
  input  logic [LANES-1:0][HIT_COUNT_WIDTH-1:0] copy_hits,
  input  logic [LANES-1:0][3:0]                 copy_flags,
  input  logic [LANES-1:0]                      copy_lanes,
  output logic                                  copy_ready,
  output logic [LANES-1:0]                      copy_done,

  input  logic [LANES-1:0]                      word_valid,
  input  logic [LANES-1:0]                      word_last,
  input  logic [LANES-1:0][HIT_WIDTH-1:0]       word_data,
  output logic                                  copy_hold,

  output logic [AXIS_DATA_WIDTH-1:0]            axis_tdata,
  output logic [AXIS_KEEP_WIDTH-1:0]            axis_tkeep,
  output logic                                  axis_tlast,
  output logic                                  axis_tvalid,
  input  logic                                  axis_tready
);

  localparam int LINE_WORDS = AXIS_DATA_WIDTH / WORD_WIDTH;
  localparam int STAGE_LINES = 6;
  localparam int STAGE_WORDS = STAGE_LINES * LINE_WORDS;
  localparam int STAGE_POINTER_WIDTH = 5;
  localparam int STAGE_LINE_WIDTH = 3;
  localparam int HOLD_ROUND_TRIP = 4;
  localparam int HOLD_LINE_WRITES = HOLD_ROUND_TRIP / 2;
  localparam int STAGE_HOLD = (HOLD_LINE_WRITES + 1) * LINE_WORDS;
  localparam int BUFFER_COUNT_WIDTH = SRAM_ADDRESS_WIDTH + 1;
  localparam int BUFFER_RESERVE = 16;
  localparam int TOTAL_HITS_WIDTH = HIT_COUNT_WIDTH + 2;
  localparam int HIT_LINES_WIDTH = TOTAL_HITS_WIDTH - 1;
  localparam int DESCRIPTOR_DEPTH = 4;
  localparam int DESCRIPTOR_WIDTH = HIT_LINES_WIDTH + 2;

  // copy bookkeeping
  logic                           copy_active;
  logic                           header_pending;
  logic [LANES-1:0]               lane_pending;
  logic [LANES-1:0]               lane_end;
  logic                           copy_finish;
  logic [STAGE_POINTER_WIDTH-1:0] stage_count;
  logic                           descriptor_full;

  assign lane_end = word_valid & word_last & lane_pending;
  assign copy_ready = ~copy_active & ~descriptor_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      lane_pending <= '0;
      copy_done <= '0;
    end else begin
      if (copy_start) begin
        copy_active <= 1'b1;
      end else if (copy_finish) begin
        copy_active <= 1'b0;
      end
      for (int k = 0; k < LANES; k++) begin
        if (copy_start) begin
          lane_pending[k] <= copy_hits[k] != '0;
        end else if (lane_end[k]) begin
          lane_pending[k] <= 1'b0;
        end
        copy_done[k] <= (copy_start & (copy_hits[k] == '0)) | lane_end[k];
      end
    end
  end

  // header line
  logic [AXIS_DATA_WIDTH-1:0] header_line;
  logic                       header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (copy_start),
    .scan_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_line <= '0;
    end else begin
      header_line <= {28'd0, copy_lanes, copy_flags, copy_hits, copy_results, copy_number};
    end
  end

  // packet descriptors
  logic [TOTAL_HITS_WIDTH-1:0] total_hits;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_in;

  always_comb begin
    total_hits = '0;
    for (int k = 0; k < LANES; k++) begin
      total_hits = total_hits + TOTAL_HITS_WIDTH'(copy_hits[k]);
    end
  end

  assign descriptor_in = {HIT_LINES_WIDTH'((total_hits + TOTAL_HITS_WIDTH'(3)) >> 2), total_hits[1:0]};

  logic [DESCRIPTOR_DEPTH-1:0][DESCRIPTOR_WIDTH-1:0] descriptor;
  logic [1:0]                                        descriptor_head;
  logic [1:0]                                        descriptor_tail;
  logic [2:0]                                        descriptor_count;
  logic                                              descriptor_pop;
  logic [HIT_LINES_WIDTH-1:0]                        packet_lines;
  logic [1:0]                                        packet_last_words;

  assign descriptor_full = descriptor_count == 3'(DESCRIPTOR_DEPTH);
  assign {packet_lines, packet_last_words} = descriptor[descriptor_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor <= '0;
      descriptor_head <= '0;
      descriptor_tail <= '0;
      descriptor_count <= '0;
    end else begin
      if (copy_start) begin
        descriptor[descriptor_tail] <= descriptor_in;
        descriptor_tail <= descriptor_tail + 1'b1;
      end
      if (descriptor_pop) begin
        descriptor_head <= descriptor_head + 1'b1;
      end
      descriptor_count <= descriptor_count + 3'(copy_start) - 3'(descriptor_pop);
    end
  end

  // word staging
  logic [STAGE_WORDS-1:0][WORD_WIDTH-1:0]   stage_word;
  logic [STAGE_POINTER_WIDTH-1:0]           stage_tail;
  logic [STAGE_LINE_WIDTH-1:0]              stage_head;
  logic [LANES-1:0][STAGE_POINTER_WIDTH-1:0] stage_slot;
  logic [STAGE_POINTER_WIDTH-1:0]           arrivals;
  logic                                     line_full;
  logic                                     flush;
  logic                                     write_grant;
  logic [STAGE_LINE_WIDTH-1:0]              head_next;
  logic [STAGE_POINTER_WIDTH-1:0]           tail_next;

  always_comb begin
    arrivals = '0;
    for (int k = 0; k < LANES; k++) begin
      stage_slot[k] = stage_tail + arrivals;
      if (stage_slot[k] >= STAGE_POINTER_WIDTH'(STAGE_WORDS)) begin
        stage_slot[k] = stage_slot[k] - STAGE_POINTER_WIDTH'(STAGE_WORDS);
      end
      arrivals = arrivals + STAGE_POINTER_WIDTH'(word_valid[k]);
    end
  end

  assign line_full = stage_count >= STAGE_POINTER_WIDTH'(LINE_WORDS);
  assign flush = copy_active & ~header_pending & (lane_pending == '0) & (stage_count != '0) & ~line_full;
  assign copy_finish = ~header_pending & (lane_pending == '0) & (stage_count == '0);
  assign head_next = (stage_head == STAGE_LINE_WIDTH'(STAGE_LINES - 1)) ? '0 : stage_head + 1'b1;
  assign tail_next = (stage_tail + arrivals >= STAGE_POINTER_WIDTH'(STAGE_WORDS)) ? stage_tail + arrivals - STAGE_POINTER_WIDTH'(STAGE_WORDS) : stage_tail + arrivals;

  for (genvar line = 0; line < STAGE_LINES; line++) begin : g_stage_line
    logic [LINE_WORDS-1:0] word_load;
    logic [LINE_WORDS-1:0][WORD_WIDTH-1:0] word_next;
    logic [LINE_WORDS-1:0][WORD_WIDTH-1:0] word_held;
    logic line_clk;

    always_comb begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        word_load[w] = 1'b0;
        word_next[w] = word_held[w];
        for (int k = 0; k < LANES; k++) begin
          if (word_valid[k] && stage_slot[k] == STAGE_POINTER_WIDTH'(LINE_WORDS * line + w)) begin
            word_load[w] = 1'b1;
            word_next[w] = {STREAM_LANE_WIDTH'(k), word_data[k]};
          end
        end
      end
    end

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (|word_load),
      .scan_enable (scan_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_held <= '0;
      end else begin
        word_held <= word_next;
      end
    end

    assign stage_word[LINE_WORDS*line +: LINE_WORDS] = word_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_tail <= '0;
      stage_head <= '0;
    end else begin
      if (write_grant && !header_pending && flush) begin
        stage_count <= '0;
        stage_tail <= STAGE_POINTER_WIDTH'(LINE_WORDS * head_next);
        stage_head <= head_next;
      end else if (write_grant && !header_pending) begin
        stage_count <= stage_count + arrivals - STAGE_POINTER_WIDTH'(LINE_WORDS);
        stage_tail <= tail_next;
        stage_head <= head_next;
      end else begin
        stage_count <= stage_count + arrivals;
        stage_tail <= tail_next;
      end
    end
  end

  // output buffer access, writes and reads alternate under load
  logic [BUFFER_COUNT_WIDTH-1:0] buffer_count;
  logic [SRAM_ADDRESS_WIDTH-1:0] write_address;
  logic [SRAM_ADDRESS_WIDTH-1:0] read_address;
  logic [1:0]                    read_pending;
  logic                          handshake;
  logic                          write_request;
  logic                          read_request;
  logic                          read_grant;
  logic                          last_was_read;
  logic [AXIS_DATA_WIDTH-1:0]    buffer_write_data;
  logic [AXIS_DATA_WIDTH-1:0]    stage_line;

  assign handshake = axis_tvalid & axis_tready;
  assign write_request = (buffer_count != BUFFER_COUNT_WIDTH'(BUFFER_LINES)) & (header_pending | line_full | flush);

  // the read credit leaves the stream's ready out of the buffer access, which keeps the port delay off the macro pins
  assign read_request = (buffer_count != '0) & (read_pending != 2'd2);
  assign write_grant = write_request & (~read_request | last_was_read);
  assign read_grant = read_request & ~write_grant;

  always_comb begin
    stage_line = '0;
    for (int line = 0; line < STAGE_LINES; line++) begin
      if (stage_head == STAGE_LINE_WIDTH'(line)) begin
        stage_line = stage_word[LINE_WORDS*line +: LINE_WORDS];
      end
    end
  end

  assign buffer_write_data = header_pending ? header_line : stage_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      buffer_count <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= '0;
      last_was_read <= 1'b0;
    end else begin
      if (copy_start) begin
        header_pending <= 1'b1;
      end else if (write_grant) begin
        header_pending <= 1'b0;
      end
      buffer_count <= buffer_count + BUFFER_COUNT_WIDTH'(write_grant) - BUFFER_COUNT_WIDTH'(read_grant);
      if (write_grant) begin
        write_address <= write_address + 1'b1;
      end
      if (read_grant) begin
        read_address <= read_address + 1'b1;
      end
      read_pending <= read_pending + 2'(read_grant) - 2'(handshake);
      if (write_grant | read_grant) begin
        last_was_read <= read_grant;
      end
    end
  end

  logic [AXIS_DATA_WIDTH-1:0]    read_data;
  logic                          buffer_enable;
  logic [SRAM_ADDRESS_WIDTH-1:0] buffer_address;

  assign buffer_enable = write_grant | read_grant;
  assign buffer_address = write_grant ? write_address : read_address;

  sram_256x32 u_buf0 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_grant),
    .address    (buffer_address),
    .write_data (buffer_write_data[31:0]),
    .read_data  (read_data[31:0])
  );

  sram_256x32 u_buf1 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_grant),
    .address    (buffer_address),
    .write_data (buffer_write_data[63:32]),
    .read_data  (read_data[63:32])
  );

  sram_256x32 u_buf2 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_grant),
    .address    (buffer_address),
    .write_data (buffer_write_data[95:64]),
    .read_data  (read_data[95:64])
  );

  sram_256x32 u_buf3 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_grant),
    .address    (buffer_address),
    .write_data (buffer_write_data[127:96]),
    .read_data  (read_data[127:96])
  );

  // the hold takes two registers to stop the partitions' words and two more before the last of them
  // arrives, so four cycles of words follow it and the same four cycles pass before words return.
  // released below STAGE_HOLD, the staging still fills the two line writes of that time, and held
  // from STAGE_HOLD + 3 it takes the 16 words on the way less those two lines.
  assign copy_hold = (stage_count >= STAGE_POINTER_WIDTH'(STAGE_HOLD)) | (buffer_count > BUFFER_COUNT_WIDTH'(BUFFER_LINES - BUFFER_RESERVE));

  // checked from a count in range, so that a random start state before the first reset is left alone
  staging_bound : assert property (@(posedge clk) disable iff (!rst_n || $isunknown(stage_count))
    stage_count <= STAGE_POINTER_WIDTH'(STAGE_WORDS) |=> stage_count <= STAGE_POINTER_WIDTH'(STAGE_WORDS));

  // line tags from the packet descriptor
  logic                       read_in_header;
  logic [HIT_LINES_WIDTH-1:0] read_hit_line;
  logic                       tag_last;
  logic [AXIS_KEEP_WIDTH-1:0] tag_keep;

  always_comb begin
    if (read_in_header) begin
      tag_last = packet_lines == '0;
      tag_keep = '1;
    end else begin
      tag_last = read_hit_line == packet_lines - 1'b1;
      tag_keep = '1;
      if (tag_last) begin
        case (packet_last_words)
          2'd1:    tag_keep = 16'h000F;
          2'd2:    tag_keep = 16'h00FF;
          2'd3:    tag_keep = 16'h0FFF;
          default: tag_keep = 16'hFFFF;
        endcase
      end
    end
  end

  assign descriptor_pop = read_grant & tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_header <= 1'b1;
      read_hit_line <= '0;
    end else if (read_grant) begin
      if (tag_last) begin
        read_in_header <= 1'b1;
        read_hit_line <= '0;
      end else if (read_in_header) begin
        read_in_header <= 1'b0;
      end else begin
        read_hit_line <= read_hit_line + 1'b1;
      end
    end
  end

  // read pipeline
  logic                       flight_valid;
  logic                       flight_last;
  logic [AXIS_KEEP_WIDTH-1:0] flight_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_last <= 1'b0;
      flight_keep <= '0;
    end else begin
      flight_valid <= read_grant;
      if (read_grant) begin
        flight_last <= tag_last;
        flight_keep <= tag_keep;
      end
    end
  end

  // capture at the buffer pins
  logic                       capture_valid;
  logic [AXIS_DATA_WIDTH-1:0] capture_data;
  logic                       capture_last;
  logic [AXIS_KEEP_WIDTH-1:0] capture_keep;
  logic                       capture_clk;
  logic                       capture_move;

  assign capture_move = capture_valid & (~axis_tvalid | axis_tready);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (flight_valid),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_last <= 1'b0;
      capture_keep <= '0;
    end else begin
      capture_data <= read_data;
      capture_last <= flight_last;
      capture_keep <= flight_keep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= flight_valid | (capture_valid & ~capture_move);
    end
  end

  // stream registers
  logic stream_clk;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (capture_move),
    .scan_enable (scan_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tdata <= '0;
      axis_tkeep <= '0;
      axis_tlast <= 1'b0;
    end else begin
      axis_tdata <= capture_data;
      axis_tkeep <= capture_keep;
      axis_tlast <= capture_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
    end else begin
      axis_tvalid <= capture_move | (axis_tvalid & ~axis_tready);
    end
  end

endmodule
