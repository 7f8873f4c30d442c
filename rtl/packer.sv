module packer
  import tumen_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    rst_n,
  input  logic                          clear,
  input  logic [2:0]                    uplink_count,
  input  logic                          desc_valid,
  input  descriptor_t                   desc,
  output logic                          desc_pop,
  output logic [BANKS-1:0]              read_enable,
  output logic [BANKS-1:0][8:0]         read_address,
  input  logic [BANKS-1:0][31:0]        read_data,
  output logic [POINTER_BITS-1:0]       read_pointer,
  input  logic [OCCUPANCY_BITS-1:0]     occupancy,
  input  logic [7:0]                    lost_events,
  output logic [UPLINKS-1:0]            up_push,
  output logic [UPLINKS-1:0][32:0]      up_word,
  input  logic [UPLINKS-1:0]            up_full,
  output logic                          packet_busy,
  output logic                          packet_sent,
  output logic [15:0]                   packets,
  output logic [1:0]                    sram_corrected,
  output logic [1:0]                    sram_detected,
  output logic                          voter_mismatch
);

  // six rows of three words cover the seven cycles from a read issue to the return of its
  // credit at 2.4 words a cycle, so reads run at three records a cycle while the uplinks take them.
  localparam int BUFFER_ROWS = 6;
  localparam int BUFFER_WORDS = 3 * BUFFER_ROWS;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  typedef struct packed {
    logic [1:0]  phase;
    logic [15:0] number;
  } control_t;

  control_t control;
  control_t control_next;

  logic                         accept;
  logic                         running;
  logic [2:0][31:0]             headers;
  logic [6:0]                   mismatches;

  logic [1:0]                   issue_count;
  logic                         issue_last;
  logic [2:0]                   issue_rotation;
  logic [2:0][RECORD_BITS-1:0]  records;
  logic [1:0]                   record_count;
  logic                         record_last;
  logic [2:0][31:0]             packed_words;
  logic [1:0]                   packed_count;
  logic                         packed_done;
  logic [2:0][31:0]             crc_words;
  logic [1:0]                   crc_count;
  logic [31:0]                  crc;
  logic                         trailer_push;
  logic [2:0][31:0]             push_words;
  logic [1:0]                   push_count;
  logic [2:0][31:0]             bank_words;
  logic [1:0]                   pop_bank;
  logic [COUNT_BITS-1:0]        pushed;
  logic [1:0]                   pop_count;
  logic                         trailer_sent;

  // packet control
  assign accept = control.phase == IDLE && desc_valid && !clear;
  assign running = control.phase == RUN;

  always_comb begin
    control_next = control;
    case (control.phase)
      IDLE: begin
        if (accept) begin
          control_next.phase = RUN;
        end
      end
      RUN: begin
        if (clear) begin
          control_next.phase = IDLE;
        end else if (trailer_sent) begin
          control_next.phase = DONE;
        end
      end
      DONE: begin
        control_next.phase = IDLE;
        control_next.number = control.number + 1'b1;
      end
      default: begin
        control_next.phase = IDLE;
      end
    endcase
  end

  tmr_reg #(.WIDTH($bits(control_t))) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b1),
    .d(control_next),
    .q(control),
    .mismatch(mismatches[0])
  );

  assign desc_pop = accept;
  assign packet_busy = accept || running;
  assign packet_sent = control.phase == DONE;
  assign packets = control.number;

  // header words, formed as the descriptor is popped
  assign headers[0] = {PACKET_MARKER, desc.event_number, desc.count, desc.truncated, desc.mismatch, 2'b00};
  assign headers[1] = {desc.bunch, desc.absent, desc.crc_error, lost_events};
  // H2[31:29]: the uplink count that the writer takes for this packet at the same edge
  assign headers[2] = {uplink_count, occupancy, control.number};

  // read issue
  packer_issue #(.BUFFER_WORDS(BUFFER_WORDS)) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .start(accept),
    .first_record(desc.start),
    .record_count(desc.count),
    .run(running),
    .clear(clear),
    .returned(pop_count),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_pointer(read_pointer),
    .issue_count(issue_count),
    .issue_last(issue_last),
    .issue_rotation(issue_rotation),
    .mismatch(mismatches[1])
  );

  // crossbar and correction
  packer_correct u_correct (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .issue_count(issue_count),
    .issue_last(issue_last),
    .issue_rotation(issue_rotation),
    .read_data(read_data),
    .records(records),
    .record_count(record_count),
    .record_last(record_last),
    .corrected_count(sram_corrected),
    .detected_count(sram_detected),
    .mismatch(mismatches[2])
  );

  // packing
  packer_pack u_pack (
    .clk(clk),
    .rst_n(rst_n),
    .start(accept),
    .clear(clear),
    .records(records),
    .record_count(record_count),
    .record_last(record_last),
    .words(packed_words),
    .word_count(packed_count),
    .done(packed_done),
    .mismatch(mismatches[3])
  );

  // trailer crc over the headers and the data words
  assign crc_words = accept ? headers : packed_words;
  assign crc_count = accept ? 2'(HEADER_WORDS) : packed_count;

  packer_crc u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .start(accept),
    .clear(clear),
    .words(crc_words),
    .word_count(crc_count),
    .last(packed_done),
    .crc(crc),
    .trailer_push(trailer_push),
    .mismatch(mismatches[4])
  );

  // word buffer
  always_comb begin
    push_words = crc_words;
    push_count = crc_count;
    if (trailer_push) begin
      push_words[0] = crc;
      push_count = 2'd1;
    end
  end

  packer_buffer #(.ROWS(BUFFER_ROWS)) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .start(accept),
    .push_words(push_words),
    .push_count(push_count),
    .pop_count(pop_count),
    .bank_words(bank_words),
    .pop_bank(pop_bank),
    .pushed(pushed),
    .mismatch(mismatches[5])
  );

  // striping
  packer_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .start(accept),
    .uplink_count(uplink_count),
    .record_count(desc.count),
    .run(running),
    .clear(clear),
    .bank_words(bank_words),
    .pop_bank(pop_bank),
    .pushed(pushed),
    .up_full(up_full),
    .up_push(up_push),
    .up_word(up_word),
    .pop_count(pop_count),
    .trailer_sent(trailer_sent),
    .mismatch(mismatches[6])
  );

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      voter_mismatch <= 1'b0;
    end else begin
      voter_mismatch <= |mismatches;
    end
  end

endmodule
