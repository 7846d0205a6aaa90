module lane_fifo
  import es_pkg::*;
(
  input  logic                  clk_write,
  input  logic                  rst_write_n,
  input  logic                  clk_read,
  input  logic                  rst_read_n,
  input  logic                  read_active,
  input  logic                  scan_mode,
  input  logic                  scan_enable,
  input  logic                  word_valid,
  input  logic                  word_is_end,
  input  logic [HIT_WIDTH-1:0]  word_body,
  output logic                  head_valid,
  output logic                  head_is_end,
  output logic [HIT_WIDTH-1:0]  head_body,
  input  logic                  head_pop,
  output logic                  full,
  output logic [STAT_WIDTH-1:0] drop_count_gray,
  output logic [STAT_WIDTH-1:0] lost_end_count_gray
);

  localparam int ENTRY_WIDTH = HIT_WIDTH + 1;
  localparam int INDEX_WIDTH = FIFO_POINTER_WIDTH - 1;

  logic [ENTRY_WIDTH-1:0]        entries [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]         entry_clk;

  logic [FIFO_POINTER_WIDTH-1:0] write_gray;
  logic [FIFO_POINTER_WIDTH-1:0] write_binary;
  logic [FIFO_POINTER_WIDTH-1:0] write_next;
  logic [FIFO_POINTER_WIDTH-1:0] read_gray_sync;
  logic                          write_full;
  logic                          hold_valid;
  logic                          hold_overflow;
  logic [SLICE_NUMBER_WIDTH-1:0] hold_number;
  logic                          overflow;
  logic                          incoming_hit;
  logic                          incoming_end;
  logic                          write_enable;
  logic [ENTRY_WIDTH-1:0]        write_entry;
  logic                          drop_hit;
  logic                          lost_end;
  logic                          end_accepted;
  logic                          hold_load;
  logic                          drop_clk;
  logic                          lost_end_clk;

  logic [FIFO_POINTER_WIDTH-1:0] read_gray;
  logic [FIFO_POINTER_WIDTH-1:0] read_binary;
  logic [FIFO_POINTER_WIDTH-1:0] read_next;
  logic [FIFO_POINTER_WIDTH-1:0] write_gray_sync;
  logic                          empty;
  logic                          head_load;

  // write pointer state
  assign write_binary = FIFO_POINTER_WIDTH'(gray_to_binary(16'(write_gray)));
  assign write_next = write_binary + 1'b1;
  assign write_full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  // write decisions
  assign incoming_hit = word_valid & ~word_is_end;
  assign incoming_end = word_valid & word_is_end;
  assign write_enable = ~write_full & (hold_valid | word_valid);
  assign drop_hit = incoming_hit & (hold_valid | write_full);
  assign lost_end = incoming_end & hold_valid & write_full;
  assign hold_load = incoming_end & (hold_valid ^ write_full);
  assign end_accepted = incoming_end & ~lost_end;

  // an end-of-slice carries the overflow flag of its slice in body bit 29
  always_comb begin
    if (hold_valid) begin
      write_entry = {1'b1, hold_overflow, 13'd0, hold_number};
    end else if (word_is_end) begin
      write_entry = {1'b1, overflow, 13'd0, word_body[SLICE_NUMBER_WIDTH-1:0]};
    end else begin
      write_entry = {1'b0, word_body};
    end
  end

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_gray <= '0;
      hold_valid <= 1'b0;
      hold_overflow <= 1'b0;
      hold_number <= '0;
      overflow <= 1'b0;
    end else begin
      if (write_enable) begin
        write_gray <= FIFO_POINTER_WIDTH'(binary_to_gray(16'(write_next)));
      end
      hold_valid <= hold_load | (hold_valid & write_full);
      if (hold_load) begin
        hold_overflow <= overflow | write_full;
        hold_number <= word_body[SLICE_NUMBER_WIDTH-1:0];
      end
      overflow <= ~end_accepted & (overflow | drop_hit | lost_end);
    end
  end

  // storage
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk_write),
      .enable      (write_enable && write_binary[INDEX_WIDTH-1:0] == i),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_entry;
    end

    assign entries[i] = stored;
  end

  // drop counters, clocked in reset as well so that a reset without an edge still clears them
  clock_gate u_drop_gate (
    .clk         (clk_write),
    .enable      (~rst_write_n | drop_hit),
    .scan_enable (scan_enable),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_write_n) begin
    if (!rst_write_n) begin
      drop_count_gray <= '0;
    end else begin
      drop_count_gray <= binary_to_gray(gray_to_binary(drop_count_gray) + 16'd1);
    end
  end

  clock_gate u_lost_end_gate (
    .clk         (clk_write),
    .enable      (~rst_write_n | lost_end),
    .scan_enable (scan_enable),
    .gated_clk   (lost_end_clk)
  );

  always_ff @(posedge lost_end_clk or negedge rst_write_n) begin
    if (!rst_write_n) begin
      lost_end_count_gray <= '0;
    end else begin
      lost_end_count_gray <= binary_to_gray(gray_to_binary(lost_end_count_gray) + 16'd1);
    end
  end

  // pointer crossings
  sync_cell #(
    .WIDTH (FIFO_POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk       (clk_write),
    .rst_n     (rst_write_n),
    .clear     (1'b0),
    .scan_mode (scan_mode),
    .d         (read_gray),
    .q         (read_gray_sync)
  );

  sync_cell #(
    .WIDTH (FIFO_POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk       (clk_read),
    .rst_n     (rst_read_n),
    .clear     (~read_active),
    .scan_mode (scan_mode),
    .d         (write_gray),
    .q         (write_gray_sync)
  );

  // read side, a binary copy of the pointer keeps the decode out of the pop path
  assign read_next = read_binary + 1'b1;
  assign empty = write_gray_sync == read_gray;
  assign full = write_gray_sync == {~read_gray[4:3], read_gray[2:0]};
  assign head_load = ~empty & (~head_valid | head_pop);

  // the lane's clear acts on a clock edge, so that every path from it is timed
  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_gray <= '0;
      read_binary <= '0;
      head_valid <= 1'b0;
      head_is_end <= 1'b0;
    end else if (!read_active) begin
      read_gray <= '0;
      read_binary <= '0;
      head_valid <= 1'b0;
      head_is_end <= 1'b0;
    end else begin
      if (head_load) begin
        read_gray <= FIFO_POINTER_WIDTH'(binary_to_gray(16'(read_next)));
        read_binary <= read_next;
        head_is_end <= entries[read_binary[INDEX_WIDTH-1:0]][HIT_WIDTH];
      end
      head_valid <= head_load | (head_valid & ~head_pop);
    end
  end

  // head payload needs no reset because head_valid qualifies it
  always_ff @(posedge clk_read) begin
    if (head_load) begin
      head_body <= entries[read_binary[INDEX_WIDTH-1:0]][HIT_WIDTH-1:0];
    end
  end

endmodule
