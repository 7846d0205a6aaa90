package es_pkg;

  // sizing
  localparam int REGIONS = 16;
  localparam int LANES = 4;
  localparam int CONDITIONS = 24;
  localparam int SLOTS = 32;

  // region geometry
  localparam int REGION_SPAN = 16;
  localparam int REGION_WIDTH = 4;
  localparam int REGION_CHANNELS = 32;
  localparam int SLOT_WIDTH = 5;
  localparam int OCCUPANCY_WIDTH = 6;
  localparam int BANKS = 4;
  localparam int REGIONS_PER_BANK = 4;

  // lane words
  localparam int LANE_WIDTH = 16;
  localparam int WORD_WIDTH = 32;
  localparam int CHANNEL_WIDTH = 9;
  localparam int PAYLOAD_WIDTH = 21;
  localparam int HIT_WIDTH = CHANNEL_WIDTH + PAYLOAD_WIDTH;
  localparam logic [1:0] WORD_HIT = 2'b01;
  localparam logic [1:0] WORD_END = 2'b10;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_POINTER_WIDTH = 5;

  // slice interface
  localparam int SLICE_NUMBER_WIDTH = 16;
  localparam int HIT_COUNT_WIDTH = 10;
  localparam int CLOSE_FLAG_WIDTH = 3;
  localparam int BEAT_WIDTH = 128;
  localparam int BEATS = 4;
  localparam int STAT_WIDTH = 16;

  // memories
  localparam int SRAM_ADDRESS_WIDTH = 8;
  localparam int SRAM_DATA_WIDTH = 32;
  localparam int BUFFER_LINES = 256;

  // conditions
  localparam int MASK_WIDTH = LANES * REGION_SPAN;
  localparam int THRESHOLD_WIDTH = 12;

  // stream and host link
  localparam int AXIS_DATA_WIDTH = 128;
  localparam int AXIS_KEEP_WIDTH = 16;
  localparam int STREAM_LANE_WIDTH = 2;
  localparam int HOST_LINK_WIDTH = 130;

  // configuration
  localparam int AXIL_ADDRESS_WIDTH = 12;
  localparam int AXIL_DATA_WIDTH = 32;
  localparam logic [31:0] BLOCK_ID = 32'h4553_0002;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + LANES * PARTITION_CHAINS;

  // gray code, up to 16 bits, narrower values zero-extended
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [15:0] binary_to_gray(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

endpackage
