module async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 8,
  parameter int WRITE_HOLD = 5,
  parameter int READ_HOLD = 3
) (
  input  logic             wr_clk,
  input  logic [2:0]       wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic [2:0]       rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             wr_mismatch,
  output logic             rd_mismatch
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_BITS + 1;
  localparam logic [POINTER_WIDTH-1:0] FULL_PATTERN = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};

  function automatic logic [POINTER_WIDTH-1:0] gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH-1:0] slot(input logic [INDEX_BITS-1:0] index);
    return DEPTH'(1) << index;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_WIDTH-1:0] wr_pointer;
  logic [POINTER_WIDTH-1:0] wr_pointer_next;
  logic [POINTER_WIDTH-1:0] wr_pointer_following;
  logic [DEPTH-1:0]         wr_select;
  logic [POINTER_WIDTH-1:0] wr_staged;
  logic [2:0][POINTER_WIDTH-1:0] rd_gray_copies;
  logic [POINTER_WIDTH-1:0] rd_gray_synced;
  logic                     rd_gray_split;
  logic                     wr_pointer_mismatch;
  logic                     wr_publish_mismatch;
  logic                     wr_accept;
  logic                     wr_store;
  logic                     wr_load;
  logic [2:0]               wr_halted;
  logic                     wr_stopped;
  logic                     wr_running_synced;
  logic [WRITE_HOLD-3:0]    wr_running_history;
  logic                     wr_freeze;

  logic [POINTER_WIDTH-1:0] rd_pointer;
  logic [POINTER_WIDTH-1:0] rd_pointer_following;
  logic [DEPTH-1:0]         rd_select;
  logic [WIDTH-1:0]         rd_word;
  logic [POINTER_WIDTH-1:0] rd_staged;
  logic [2:0][POINTER_WIDTH-1:0] wr_gray_copies;
  logic [POINTER_WIDTH-1:0] wr_gray_synced;
  logic                     wr_gray_split;
  logic                     rd_state_mismatch;
  logic                     rd_publish_mismatch;
  logic                     rd_available;
  logic                     rd_load;
  logic                     rd_valid_following;
  logic                     rd_valid_copy;
  logic                     rd_head_load;
  logic [POINTER_WIDTH:0]   rd_state;
  logic [POINTER_WIDTH:0]   rd_state_next;
  logic                     rd_state_load;
  logic [2:0]               rd_halted;
  logic                     rd_stopped;
  logic                     rd_running_synced;
  logic [READ_HOLD-3:0]     rd_running_history;
  logic                     rd_freeze;

  // writer halted, set at once by any reset copy and cleared one edge after release
  for (genvar copy = 0; copy < 3; copy++) begin : wr_halt
    logic halted;

    always_ff @(posedge wr_clk or negedge wr_rst_n[copy]) begin
      if (!wr_rst_n[copy]) begin
        halted <= 1'b1;
      end else begin
        halted <= 1'b0;
      end
    end

    assign wr_halted[copy] = halted;
  end

  assign wr_stopped = |wr_halted | wr_clear;

  // write pointer
  assign wr_full = wr_stopped | (gray(wr_pointer) == (rd_gray_synced ^ FULL_PATTERN));
  assign wr_accept = wr_push & ~wr_full;
  assign wr_load = wr_clear | wr_accept;
  assign wr_pointer_next = wr_clear ? '0 : wr_pointer + 1'b1;
  assign wr_pointer_following = wr_load ? wr_pointer_next : wr_pointer;

  tmr_reg #(.WIDTH(POINTER_WIDTH)) u_wr_pointer (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .load(wr_load),
    .d(wr_pointer_next),
    .q(wr_pointer),
    .mismatch(wr_pointer_mismatch)
  );

  // slot select and gray pointer, registered from the vote
  always_ff @(posedge wr_clk) begin
    wr_select <= slot(wr_pointer_following[INDEX_BITS-1:0]);
    wr_staged <= gray(wr_pointer_following);
  end

  // The storage enables fan out over the whole array, so they are formed from the registered
  // copies rather than the vote. They agree with wr_accept unless a copy is upset, which then
  // costs one word and leaves the pointers intact. A write during a clear is harmless because
  // the reader is then in reset, so only the writer's own reset blocks it.
  assign wr_store = wr_push & ~|wr_halted & (wr_staged != (rd_gray_synced ^ FULL_PATTERN));

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (wr_store && wr_select[i]) begin
        storage[i] <= wr_data;
      end
    end
  end

  // published write pointer
  // A reset of the writer or a clear freezes the published pointer for WRITE_HOLD write cycles
  // before it falls back to zero. The reader's clear comes through a synchronizer of its own and
  // must be active first, so the hold must exceed three read clock periods.
  sync_bit #(.WIDTH(1)) u_sync_wr_running (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(~wr_stopped),
    .q(wr_running_synced)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_stopped) begin
      wr_running_history <= (WRITE_HOLD - 2)'({wr_running_history, wr_running_synced});
    end else begin
      wr_running_history <= '1;
    end
  end

  assign wr_freeze = wr_stopped && (wr_running_synced || (|wr_running_history));

  // Three published copies, each with its own synchronizer and voted after them, so that an
  // upset in one register or synchronizer stage never shows the reader a pointer it has not
  // reached. The first copy is staged in wr_staged. wr_freeze can rise anywhere in the cycle,
  // which is safe while a staged copy and its published copy differ in one bit.
  for (genvar copy = 0; copy < 3; copy++) begin : wr_publish
    logic [POINTER_WIDTH-1:0] staged;
    logic [POINTER_WIDTH-1:0] gray_copy;

    if (copy == 0) begin : shared
      assign staged = wr_staged;
    end else begin : own
      (* keep *)
      always_ff @(posedge wr_clk) begin
        staged <= gray(wr_pointer_following);
      end
    end

    (* keep *)
    always_ff @(posedge wr_clk) begin
      if (!wr_freeze) begin
        gray_copy <= staged;
      end
    end

    sync_bit #(.WIDTH(POINTER_WIDTH)) u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n[copy]),
      .d(gray_copy),
      .q(wr_gray_copies[copy])
    );
  end

  tmr_vote #(.WIDTH(POINTER_WIDTH)) u_wr_gray_vote (
    .a(wr_gray_copies[0]),
    .b(wr_gray_copies[1]),
    .c(wr_gray_copies[2]),
    .y(wr_gray_synced),
    .mismatch(wr_gray_split)
  );

  // reader halted
  for (genvar copy = 0; copy < 3; copy++) begin : rd_halt
    logic halted;

    always_ff @(posedge rd_clk or negedge rd_rst_n[copy]) begin
      if (!rd_rst_n[copy]) begin
        halted <= 1'b1;
      end else begin
        halted <= 1'b0;
      end
    end

    assign rd_halted[copy] = halted;
  end

  assign rd_stopped = |rd_halted | rd_clear;

  // read state
  assign rd_valid = rd_state[POINTER_WIDTH];
  assign rd_pointer = rd_state[POINTER_WIDTH-1:0];
  assign rd_available = gray(rd_pointer) != wr_gray_synced;
  assign rd_load = ~rd_stopped & rd_available & (~rd_valid | rd_pop);
  assign rd_state_load = rd_clear | rd_load | rd_pop;

  always_comb begin
    rd_state_next = '0;
    if (rd_load) begin
      rd_state_next = {1'b1, rd_pointer + 1'b1};
    end else if (!rd_clear) begin
      rd_state_next = {1'b0, rd_pointer};
    end
  end

  assign rd_pointer_following = rd_state_load ? rd_state_next[POINTER_WIDTH-1:0] : rd_pointer;
  assign rd_valid_following = rd_state_load ? rd_state_next[POINTER_WIDTH] : rd_valid;

  tmr_reg #(.WIDTH(POINTER_WIDTH + 1)) u_rd_state (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .load(rd_state_load),
    .d(rd_state_next),
    .q(rd_state),
    .mismatch(rd_state_mismatch)
  );

  // slot select, gray pointer and valid, registered from the vote
  always_ff @(posedge rd_clk) begin
    rd_select <= slot(rd_pointer_following[INDEX_BITS-1:0]);
    rd_staged <= gray(rd_pointer_following);
    rd_valid_copy <= rd_valid_following;
  end

  // registered head, loaded like the write storage from the copies
  // An extra load while stopped is harmless because the head is then not valid.
  always_comb begin
    rd_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_word = rd_word | (storage[i] & {WIDTH{rd_select[i]}});
    end
  end

  assign rd_head_load = (rd_staged != wr_gray_synced) & (~rd_valid_copy | rd_pop);

  always_ff @(posedge rd_clk) begin
    if (rd_head_load) begin
      rd_data <= rd_word;
    end
  end

  // published read pointer, held like the write pointer
  sync_bit #(.WIDTH(1)) u_sync_rd_running (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(~rd_stopped),
    .q(rd_running_synced)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_stopped) begin
      rd_running_history <= (READ_HOLD - 2)'({rd_running_history, rd_running_synced});
    end else begin
      rd_running_history <= '1;
    end
  end

  assign rd_freeze = rd_stopped && (rd_running_synced || (|rd_running_history));

  for (genvar copy = 0; copy < 3; copy++) begin : rd_publish
    logic [POINTER_WIDTH-1:0] staged;
    logic [POINTER_WIDTH-1:0] gray_copy;

    if (copy == 0) begin : shared
      assign staged = rd_staged;
    end else begin : own
      (* keep *)
      always_ff @(posedge rd_clk) begin
        staged <= gray(rd_pointer_following);
      end
    end

    (* keep *)
    always_ff @(posedge rd_clk) begin
      if (!rd_freeze) begin
        gray_copy <= staged;
      end
    end

    sync_bit #(.WIDTH(POINTER_WIDTH)) u_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n[copy]),
      .d(gray_copy),
      .q(rd_gray_copies[copy])
    );
  end

  tmr_vote #(.WIDTH(POINTER_WIDTH)) u_rd_gray_vote (
    .a(rd_gray_copies[0]),
    .b(rd_gray_copies[1]),
    .c(rd_gray_copies[2]),
    .y(rd_gray_synced),
    .mismatch(rd_gray_split)
  );

  // disagreement of the synchronized copies
  // Copies of one crossing may resolve a changing bit a cycle apart, so only a disagreement
  // in two successive cycles is counted.
  logic wr_gray_split_previous;
  logic rd_gray_split_previous;

  always_ff @(posedge rd_clk) begin
    wr_gray_split_previous <= wr_gray_split;
  end

  always_ff @(posedge wr_clk) begin
    rd_gray_split_previous <= rd_gray_split;
  end

  assign rd_publish_mismatch = wr_gray_split & wr_gray_split_previous;
  assign wr_publish_mismatch = rd_gray_split & rd_gray_split_previous;

  assign wr_mismatch = wr_pointer_mismatch | wr_publish_mismatch;
  assign rd_mismatch = rd_state_mismatch | rd_publish_mismatch;

endmodule
