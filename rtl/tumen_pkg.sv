package tumen_pkg;

  // sizes
  localparam int LINKS = 6;
  localparam int UPLINKS = 6;
  localparam int LANES = 3;
  localparam int WORDS_PER_PACKET = 40;
  localparam int POSITIONS = LINKS * WORDS_PER_PACKET;
  localparam int GROUPS = POSITIONS / LANES;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;
  localparam int RECORDS = BANKS * BANK_WORDS;
  localparam int DESCRIPTORS = 16;
  localparam int FIFO_DEPTH = 8;
  localparam int L1A_DEPTH = 8;

  // widths
  localparam int RECORD_BITS = 26;
  localparam int CHECK_BITS = 6;
  localparam int POINTER_BITS = 13;
  localparam int ADDRESS_BITS = 12;
  localparam int EVENT_BITS = 12;
  localparam int BUNCH_BITS = 12;
  localparam int COUNT_BITS = 8;
  localparam int OCCUPANCY_BITS = 13;

  // link packet
  localparam logic [7:0] LINK_MARKER = 8'hA5;
  localparam logic [31:0] IDLE_WORD = 32'h3C3C3C3C;
  localparam int BUNCHES_PER_ORBIT = 3564;

  // uplink packet
  localparam logic [7:0] PACKET_MARKER = 8'h5A;
  localparam int HEADER_WORDS = 3;

  // crc-32/mpeg-2
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // configuration defaults
  localparam logic [5:0] LINK_ENABLE_RESET = 6'h3F;
  localparam logic [2:0] UPLINK_COUNT_RESET = 3'd6;
  localparam logic [3:0] WINDOW_RESET = 4'd12;
  localparam logic [3:0] WINDOW_MAX = 4'd12;
  localparam logic [31:0] ID_VALUE = 32'h7D0C_0101;

  // ingest fifo word kinds
  localparam logic [1:0] KIND_CHANNEL = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_TRAILER = 2'b10;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] data;
  } link_word_t;

  typedef struct packed {
    logic [EVENT_BITS-1:0] event_number;
    logic [BUNCH_BITS-1:0] bunch;
  } l1a_entry_t;

  typedef struct packed {
    logic [EVENT_BITS-1:0] event_number;
    logic [BUNCH_BITS-1:0] bunch;
    logic [LINKS-1:0] absent;
    logic [LINKS-1:0] crc_error;
    logic truncated;
    logic mismatch;
    logic [POINTER_BITS-1:0] start;
    logic [COUNT_BITS-1:0] count;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  // one 32-bit word, most significant bit first, no reflection
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      if (value[31] ^ data[i]) begin
        value = (value << 1) ^ CRC_POLY;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

endpackage
