module ingest
  import tumen_pkg::*;
(
  input  logic       clk_link,
  input  logic [2:0] rst_link_n,
  input  logic       link_clear,
  input  logic [7:0] link_data,
  output logic       aligned,
  output logic       crc_error,
  output logic       align_loss,
  output logic       overflow,
  input  logic       clk_core,
  input  logic [2:0] rst_core_n,
  input  logic       core_clear,
  input  logic       pop,
  output link_word_t word,
  output logic       valid,
  output logic       link_mismatch,
  output logic       core_mismatch
);

  localparam logic [7:0] IDLE_BYTE = IDLE_WORD[7:0];
  localparam logic [2:0] IDLE_BYTES_TO_LOCK = 3'd4;

  localparam logic [1:0] OUTSIDE = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] DROPPING = 2'd2;

  typedef struct packed {
    logic       aligned;
    logic [2:0] idle_count;
    logic [1:0] phase;
    logic [1:0] packet;
    logic [5:0] word_count;
    logic       write_request;
    logic       trailer_due;
  } frame_t;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      if (value[31] ^ data[i]) begin
        value = (value << 1) ^ CRC_POLY;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

  logic [7:0]  byte_in;
  logic [31:0] byte_history;
  logic [31:0] assembled;
  logic [31:0] crc;
  frame_t      frame;
  frame_t      frame_next;
  logic        frame_mismatch;
  logic        fifo_mismatch;
  logic        fifo_full;
  link_word_t  write_word;

  logic word_end;
  logic in_packet;
  logic trailer;
  logic lock;
  logic header_word;
  logic idle_word;
  logic crc_match;
  logic refused;
  logic cut;
  logic lost_lock;
  logic header_write;
  logic trailer_push;
  logic push;

  // port register and byte history
  always_ff @(posedge clk_link or negedge rst_link_n[0]) begin
    if (!rst_link_n[0]) begin
      byte_in <= '0;
      byte_history <= '0;
    end else begin
      byte_in <= link_data;
      byte_history <= {byte_history[23:0], byte_in};
    end
  end

  assign assembled = {byte_history[23:0], byte_in};

  // word classification
  assign word_end = frame.aligned && frame.phase == 2'd3;
  assign in_packet = frame.packet != OUTSIDE;
  assign trailer = in_packet && frame.word_count == 6'(WORDS_PER_PACKET);
  assign lock = !frame.aligned && frame.idle_count == IDLE_BYTES_TO_LOCK && byte_in == LINK_MARKER;
  assign header_word = assembled[31:24] == LINK_MARKER;
  assign idle_word = assembled == IDLE_WORD;
  assign crc_match = assembled == crc;

  // a word finds no room while the fifo is full or a bad trailer still waits for it
  assign refused = frame.write_request && (fifo_full || frame.trailer_due);
  assign header_write = frame.packet == WRITING && frame.word_count == '0;
  assign trailer_push = frame.trailer_due && !fifo_full;
  assign push = trailer_push || (frame.write_request && !frame.trailer_due);

  // a refused word or a core-side clear drops the rest of the packet
  assign cut = frame.packet == WRITING && (link_clear || refused);

  always_comb begin
    frame_next = frame;
    frame_next.write_request = 1'b0;
    lost_lock = 1'b0;

    // byte hunt
    if (!frame.aligned) begin
      if (lock) begin
        frame_next.aligned = 1'b1;
        frame_next.phase = 2'd1;
      end else if (byte_in == IDLE_BYTE) begin
        if (frame.idle_count != IDLE_BYTES_TO_LOCK) begin
          frame_next.idle_count = frame.idle_count + 3'd1;
        end
      end else begin
        frame_next.idle_count = '0;
      end
    end else begin
      frame_next.phase = frame.phase + 2'd1;
    end

    if (cut) begin
      frame_next.packet = DROPPING;
    end

    // A packet cut after its header written is ended by a trailer marked bad as soon as the fifo has room,
    // so the core does not wait for the dropped words. The clear empties the fifo, so nothing is owed then.
    if (link_clear) begin
      frame_next.trailer_due = 1'b0;
    end else if (refused && !header_write) begin
      frame_next.trailer_due = 1'b1;
    end else if (trailer_push) begin
      frame_next.trailer_due = 1'b0;
    end

    // word boundary
    if (word_end) begin
      if (!in_packet) begin
        if (header_word) begin
          frame_next.packet = link_clear ? DROPPING : WRITING;
          frame_next.word_count = '0;
          frame_next.write_request = !link_clear;
        end else if (!idle_word) begin
          frame_next.aligned = 1'b0;
          frame_next.idle_count = '0;
          lost_lock = 1'b1;
        end
      end else begin
        frame_next.write_request = frame.packet == WRITING && !link_clear;
        if (trailer) begin
          frame_next.packet = OUTSIDE;
        end else begin
          frame_next.word_count = frame.word_count + 6'd1;
        end
      end
    end
  end

  tmr_reg #(.WIDTH($bits(frame_t))) u_frame (
    .clk(clk_link),
    .rst_n(rst_link_n),
    .load(1'b1),
    .d(frame_next),
    .q(frame),
    .mismatch(frame_mismatch)
  );

  // packet crc, one byte a cycle
  always_ff @(posedge clk_link) begin
    if (!frame.aligned || (frame.phase == 2'd0 && !in_packet)) begin
      crc <= crc_byte(CRC_INIT, byte_in);
    end else if (!trailer) begin
      crc <= crc_byte(crc, byte_in);
    end
  end

  // fifo word, written in the cycle after the word ends while the history still holds it
  always_comb begin
    write_word.kind = KIND_CHANNEL;
    write_word.data = byte_history;
    if (frame.trailer_due) begin
      write_word.kind = KIND_TRAILER;
      write_word.data = 32'd1;
    end else if (!in_packet) begin
      write_word.kind = KIND_TRAILER;
      write_word.data = {31'd0, crc_error};
    end else if (frame.word_count == '0) begin
      write_word.kind = KIND_HEADER;
    end
  end

  // each side holds its published pointer for more than three periods of the other clock
  async_fifo #(.WIDTH($bits(link_word_t)), .DEPTH(FIFO_DEPTH), .WRITE_HOLD(5), .READ_HOLD(3)) u_fifo (
    .wr_clk(clk_link),
    .wr_rst_n(rst_link_n),
    .wr_clear(link_clear),
    .wr_push(push),
    .wr_data(write_word),
    .wr_full(fifo_full),
    .rd_clk(clk_core),
    .rd_rst_n(rst_core_n),
    .rd_clear(core_clear),
    .rd_pop(pop),
    .rd_data(word),
    .rd_valid(valid),
    .wr_mismatch(fifo_mismatch),
    .rd_mismatch(core_mismatch)
  );

  // status
  always_ff @(posedge clk_link or negedge rst_link_n[0]) begin
    if (!rst_link_n[0]) begin
      crc_error <= 1'b0;
      align_loss <= 1'b0;
      overflow <= 1'b0;
    end else begin
      crc_error <= word_end && trailer && !crc_match;
      align_loss <= lost_lock;
      overflow <= refused && !link_clear;
    end
  end

  assign aligned = frame.aligned;
  assign link_mismatch = frame_mismatch | fifo_mismatch;

endmodule
