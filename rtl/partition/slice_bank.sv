module slice_bank
  import es_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_enable,
  input  logic                                        write_valid,
  input  logic [1:0]                                  write_bank,
  input  logic [SRAM_ADDRESS_WIDTH-1:0]               write_address,
  input  logic [HIT_WIDTH-1:0]                        write_data,
  input  logic [2*REGION_SPAN*OCCUPANCY_WIDTH-1:0]    occupancy,
  input  logic                                        copy_valid,
  input  logic                                        copy_half,
  output logic                                        word_valid,
  output logic [HIT_WIDTH-1:0]                        word_data,
  output logic                                        word_last,
  input  logic                                        word_pop
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_POINTER_WIDTH = 3;
  localparam int ENTRY_WIDTH = HIT_WIDTH + 1;

  logic                           active;
  logic                           active_half;
  logic [REGION_WIDTH-1:0]        cursor_region;
  logic [SLOT_WIDTH-1:0]          cursor_slot;

  logic                           search_half;
  logic [REGION_SPAN-1:0]         region_filled;
  logic [REGION_SPAN-1:0]         above_cursor;
  logic [REGION_SPAN-1:0]         search_mask;
  logic [REGION_SPAN-1:0]         candidates;
  logic                           region_found;
  logic [REGION_WIDTH-1:0]        next_region;
  logic [OCCUPANCY_WIDTH-1:0]     region_count;
  logic                           region_done;
  logic                           read_conflict;
  logic                           credit_available;
  logic                           read_issue;
  logic                           read_last;
  logic [SRAM_ADDRESS_WIDTH-1:0]  read_address;

  logic                           pending_valid;
  logic [1:0]                     pending_bank;
  logic                           pending_last;
  logic [HIT_WIDTH-1:0]           captured [BANKS];
  logic                           captured_valid;
  logic [1:0]                     captured_bank;
  logic                           captured_last;

  logic [ENTRY_WIDTH-1:0]         queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]         queue_clk;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_write;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_read;
  logic [QUEUE_POINTER_WIDTH-1:0] credits_used;

  // next filled region, from the start or after the cursor
  assign search_half = active ? active_half : copy_half;

  for (genvar r = 0; r < REGION_SPAN; r++) begin : g_search
    assign region_filled[r] = occupancy[(search_half*REGION_SPAN + r)*OCCUPANCY_WIDTH +: OCCUPANCY_WIDTH] != '0;
  end

  assign above_cursor = ~((REGION_SPAN'(2) << cursor_region) - 1'b1);
  assign search_mask = active ? above_cursor : '1;

  assign candidates = region_filled & search_mask;
  assign region_found = candidates != '0;

  always_comb begin
    next_region = '0;
    for (int r = REGION_SPAN - 1; r >= 0; r--) begin
      if (candidates[r]) begin
        next_region = REGION_WIDTH'(r);
      end
    end
  end

  // read issue, writes take the bank first
  assign region_count = occupancy[{active_half, cursor_region} * OCCUPANCY_WIDTH +: OCCUPANCY_WIDTH];
  assign region_done = {1'b0, cursor_slot} + 1'b1 == region_count;
  assign read_conflict = write_valid & (write_bank == cursor_region[REGION_WIDTH-1 -: 2]);
  assign credit_available = credits_used != QUEUE_POINTER_WIDTH'(QUEUE_DEPTH);
  assign read_issue = active & credit_available & ~read_conflict;
  assign read_last = region_done & ~region_found;
  assign read_address = {active_half, cursor_region[1:0], cursor_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_half <= 1'b0;
      cursor_region <= '0;
      cursor_slot <= '0;
    end else begin
      if (!active) begin
        if (copy_valid && region_found) begin
          active <= 1'b1;
          active_half <= copy_half;
          cursor_region <= next_region;
          cursor_slot <= '0;
        end
      end else if (read_issue) begin
        if (!region_done) begin
          cursor_slot <= cursor_slot + 1'b1;
        end else if (region_found) begin
          cursor_region <= next_region;
          cursor_slot <= '0;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // memories
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0]              bank_enable;
  logic [SRAM_ADDRESS_WIDTH-1:0] bank_address [BANKS];
  logic [SRAM_DATA_WIDTH-1:0]    bank_read_data [BANKS];
  logic [SRAM_DATA_WIDTH-1:0]    bank_write_data;
  logic [BANKS-1:0]              capture_clk;

  assign bank_write_data = {2'b00, write_data};

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign bank_write[k] = write_valid && write_bank == k;
    assign bank_enable[k] = bank_write[k] | (read_issue && cursor_region[REGION_WIDTH-1 -: 2] == k);
    assign bank_address[k] = bank_write[k] ? write_address : read_address;

    // capture straight at the pins, the 5.19 ns clock-to-output leaves no room for logic
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (pending_valid && pending_bank == k),
      .scan_enable (scan_enable),
      .gated_clk   (capture_clk[k])
    );

    logic [HIT_WIDTH-1:0] capture;

    always_ff @(posedge capture_clk[k]) begin
      capture <= bank_read_data[k][HIT_WIDTH-1:0];
    end

    assign captured[k] = capture;
  end

  sram_256x32 u_sram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x32 u_sram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  sram_256x32 u_sram2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  sram_256x32 u_sram3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  // read pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bank <= '0;
      pending_last <= 1'b0;
      captured_valid <= 1'b0;
      captured_bank <= '0;
      captured_last <= 1'b0;
    end else begin
      pending_valid <= read_issue;
      pending_bank <= cursor_region[REGION_WIDTH-1 -: 2];
      pending_last <= read_last;
      captured_valid <= pending_valid;
      captured_bank <= pending_bank;
      captured_last <= pending_last;
    end
  end

  // word queue, credits cover the reads in flight
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (captured_valid && queue_write[1:0] == i),
      .scan_enable (scan_enable),
      .gated_clk   (queue_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= {captured_last, captured[captured_bank]};
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      credits_used <= '0;
    end else begin
      if (captured_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (word_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      credits_used <= credits_used + QUEUE_POINTER_WIDTH'(read_issue) - QUEUE_POINTER_WIDTH'(word_pop);
    end
  end

  assign word_valid = queue_write != queue_read;
  assign word_data = queue[queue_read[1:0]][HIT_WIDTH-1:0];
  assign word_last = queue[queue_read[1:0]][HIT_WIDTH];

endmodule
