module async_fifo_lane #(
  parameter string NAME = "ingest",
  parameter int WIDTH = 34,
  parameter int DEPTH = 8,
  parameter int WRITE_HOLD = 5,
  parameter int READ_HOLD = 3,
  parameter int WRITE_PERIOD_PS = 6250,
  parameter int READ_PERIOD_PS = 8695
) (
  output logic done,
  output int   errors
);

  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;
  localparam real WRITE_PERIOD = WRITE_PERIOD_PS / 1000.0;
  localparam real READ_PERIOD = READ_PERIOD_PS / 1000.0;
  localparam real SLOW_PERIOD = WRITE_PERIOD > READ_PERIOD ? WRITE_PERIOD : READ_PERIOD;

  // A freed slot reaches wr_full through the reader's Gray register and three write cycles of
  // synchronizer. A written word reaches rd_valid through the writer's Gray register, three
  // read cycles of synchronizer and the registered head.
  localparam real FULL_LATENCY = READ_PERIOD + 3 * WRITE_PERIOD + 0.1;
  localparam real EMPTY_LATENCY = WRITE_PERIOD + 4 * READ_PERIOD + 0.1;

  // A reset copy held low stops its side for up to two cycles, which delays the crossings.
  localparam real GLITCH_DELAY = FULL_LATENCY + EMPTY_LATENCY;
  localparam real QUIET_TIME = 20 * SLOW_PERIOD;
  localparam real RESET_PULSE = 75.0;
  localparam int HELD_CYCLES = 16;
  localparam int REPORTS_PER_TRIAL = 4;

  typedef enum int {
    WRITE_STAGED,
    WRITE_PUBLISHED,
    WRITE_STAGE_A,
    WRITE_STAGE_B,
    READ_STAGED,
    READ_PUBLISHED,
    READ_STAGE_A,
    READ_STAGE_B
  } site_t;

  typedef enum int {
    TRAFFIC,
    UPSET,
    HELD_UPSET,
    WRITE_GLITCH,
    READ_GLITCH,
    WRITE_RESET,
    READ_RESET
  } disturbance_t;

  typedef enum int {
    EMPTY,
    FULL,
    STREAM
  } situation_t;

  typedef struct {
    disturbance_t disturbance;
    situation_t   situation;
    site_t        site;
    int           copy;
    bit           slow_clear;
    int           position;
  } trial_t;

  typedef struct {
    logic [WIDTH-1:0] data;
    int               epoch;
    real              accepted;
  } entry_t;

  logic             wr_clk;
  logic [2:0]       wr_rst_n;
  logic             wr_clear;
  logic             wr_push;
  logic [WIDTH-1:0] wr_data;
  logic             wr_full;
  logic             rd_clk;
  logic [2:0]       rd_rst_n;
  logic             rd_clear;
  logic             rd_pop;
  logic [WIDTH-1:0] rd_data;
  logic             rd_valid;
  logic             wr_mismatch;
  logic             rd_mismatch;

  async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .WRITE_HOLD(WRITE_HOLD),
    .READ_HOLD(READ_HOLD)
  ) dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_clear(wr_clear),
    .wr_push(wr_push),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_clear(rd_clear),
    .rd_pop(rd_pop),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .wr_mismatch(wr_mismatch),
    .rd_mismatch(rd_mismatch)
  );

  // clocks, started at a random phase
  initial begin
    wr_clk = 1'b0;
    #1;
    #($urandom_range(WRITE_PERIOD_PS) / 1000.0);
    forever #(WRITE_PERIOD / 2) wr_clk = ~wr_clk;
  end

  initial begin
    rd_clk = 1'b0;
    #1;
    #($urandom_range(READ_PERIOD_PS) / 1000.0);
    forever #(READ_PERIOD / 2) rd_clk = ~rd_clk;
  end

  // domain resets and the clears that each side takes from the other
  // Each side's clear is the other side's synchronized reset, two stages, or three for a slowed
  // clear. Its own reset also sets it, so it covers the first cycles after that reset.
  logic       write_reset_pin;
  logic       read_reset_pin;
  logic [1:0] write_reset_stages;
  logic [1:0] read_reset_stages;
  logic       write_reset_sync;
  logic       read_reset_sync;
  logic [2:0] write_peer_stages;
  logic [2:0] read_peer_stages;
  logic       slow_clear;
  logic [2:0] write_glitch;
  logic [2:0] read_glitch;

  always @(posedge wr_clk or negedge write_reset_pin) begin
    if (!write_reset_pin) begin
      write_reset_stages <= '0;
    end else begin
      write_reset_stages <= {write_reset_stages[0], 1'b1};
    end
  end

  always @(posedge rd_clk or negedge read_reset_pin) begin
    if (!read_reset_pin) begin
      read_reset_stages <= '0;
    end else begin
      read_reset_stages <= {read_reset_stages[0], 1'b1};
    end
  end

  assign write_reset_sync = write_reset_stages[1];
  assign read_reset_sync = read_reset_stages[1];

  always @(posedge wr_clk or negedge write_reset_sync) begin
    if (!write_reset_sync) begin
      write_peer_stages <= '0;
    end else begin
      write_peer_stages <= {write_peer_stages[1:0], read_reset_sync};
    end
  end

  always @(posedge rd_clk or negedge read_reset_sync) begin
    if (!read_reset_sync) begin
      read_peer_stages <= '0;
    end else begin
      read_peer_stages <= {read_peer_stages[1:0], write_reset_sync};
    end
  end

  assign wr_clear = slow_clear ? !write_peer_stages[2] : !write_peer_stages[1];
  assign rd_clear = slow_clear ? !read_peer_stages[2] : !read_peer_stages[1];
  assign wr_rst_n = {3{write_reset_sync}} & ~write_glitch;
  assign rd_rst_n = {3{read_reset_sync}} & ~read_glitch;

  // scoreboard state
  entry_t sent[$];
  int     write_epoch;
  int     push_rate;
  int     pop_rate;
  int     written;
  int     read;
  int     serial;
  int     trial_reports;
  bit     checking;
  real    last_pop;
  real    read_running_since;
  real    last_disturbance;
  real    last_glitch;
  bit     upset_active;
  bit     write_mismatch_seen;
  bit     read_mismatch_seen;
  int     read_position;

  task automatic report(input string message);
    if (!checking) begin
      return;
    end
    errors++;
    trial_reports++;
    if (trial_reports <= REPORTS_PER_TRIAL) begin
      $display("%s: error at %0.3f ns: %s", NAME, $realtime, message);
    end
  endtask

  // Loads of the current epoch's words into the output register, by time. A load is seen one
  // read edge after it happens, when the word shows at rd_data.
  int  accepted;
  int  popped;
  int  loads_seen;
  int  loads_old;
  real load_times[$];

  function automatic int loads_before(input real limit);
    while (load_times.size() > 0 && load_times[0] <= limit) begin
      void'(load_times.pop_front());
      loads_old++;
    end
    return loads_old;
  endfunction

  function automatic bit quiet();
    return !upset_active && ($realtime - last_disturbance > QUIET_TIME);
  endfunction

  // write side
  bit write_stopped;
  bit write_was_stopped;
  bit write_glitch_seen;
  int write_recovery;

  always @(posedge wr_clk) begin
    logic [63:0] word;
    int pending;

    write_stopped = !write_reset_sync || wr_clear;
    if (write_stopped && !write_was_stopped) begin
      write_epoch++;
      accepted = 0;
      popped = 0;
      loads_seen = 0;
      loads_old = 0;
      load_times.delete();
    end
    write_was_stopped = write_stopped;

    if (wr_rst_n != 3'b111 || wr_clear || write_glitch_seen) begin
      write_recovery = 2;
      write_glitch_seen = 1'b0;
      if (!wr_full) begin
        report("wr_full low while the writer is in reset or clear");
      end
    end else if (write_recovery > 0) begin
      write_recovery--;
    end

    // Full is due when DEPTH words were written and not loaded as the reader's pointer of
    // FULL_LATENCY ago shows. While the reader is in reset the writer sees a pointer that
    // falls back before its own clear, and any word it takes then is lost anyway.
    pending = accepted - loads_before($realtime - FULL_LATENCY);
    if (!read_stopped && write_recovery == 0 && $realtime - last_glitch > GLITCH_DELAY && wr_full && pending < DEPTH) begin
      report($sformatf("wr_full with %0d words pending", pending));
    end

    if (wr_push && !wr_full) begin
      sent.push_back('{data: wr_data, epoch: write_epoch, accepted: $realtime});
      accepted++;
      written++;
    end

    if (wr_mismatch) begin
      write_mismatch_seen = 1'b1;
      if (quiet()) begin
        report("wr_mismatch raised with no upset");
      end
    end

    word = {$urandom, $urandom};
    word[15:0] = serial[15:0];
    serial++;
    wr_data <= word[WIDTH-1:0];
    wr_push <= $urandom_range(99) < push_rate;
  end

  // read side
  bit read_stopped;
  bit read_was_stopped;
  bit read_glitch_seen;
  int read_recovery;

  always @(posedge rd_clk) begin
    real since;
    bit  head_current;

    read_stopped = !read_reset_sync || rd_clear;
    if (read_stopped) begin
      read_was_stopped = 1'b1;
      read_position = 0;
    end else if (read_was_stopped) begin
      read_was_stopped = 1'b0;
      while (sent.size() > 0 && sent[0].epoch != write_epoch) begin
        void'(sent.pop_front());
      end
    end

    if (rd_rst_n != 3'b111 || rd_clear || read_glitch_seen) begin
      read_recovery = 2;
      read_glitch_seen = 1'b0;
    end else if (read_recovery > 0) begin
      read_recovery--;
      read_running_since = $realtime;
    end

    head_current = rd_valid && sent.size() > 0 && sent[0].epoch == write_epoch;
    if (popped + head_current > loads_seen) begin
      load_times.push_back($realtime - READ_PERIOD);
      loads_seen++;
    end

    if (rd_valid) begin
      if (rd_rst_n == 3'b000) begin
        report("rd_valid while the reader is in reset");
      end
      if (sent.size() == 0) begin
        report($sformatf("word %h shown while the FIFO holds none", rd_data));
      end else if (rd_data !== sent[0].data) begin
        report($sformatf("word %h shown, %h expected", rd_data, sent[0].data));
      end
      if (rd_pop) begin
        if (head_current) begin
          popped++;
        end
        if (sent.size() > 0) begin
          void'(sent.pop_front());
        end
        read++;
        read_position++;
        last_pop = $realtime;
      end
    end else if (read_recovery == 0 && sent.size() > 0 && sent[0].epoch == write_epoch) begin
      since = sent[0].accepted;
      if (last_pop > since) begin
        since = last_pop;
      end
      if (read_running_since > since) begin
        since = read_running_since;
      end
      if ($realtime - since > EMPTY_LATENCY && $realtime - last_glitch > GLITCH_DELAY) begin
        report($sformatf("word %h held back for %0.1f ns", sent[0].data, $realtime - since));
      end
    end

    if (rd_mismatch) begin
      read_mismatch_seen = 1'b1;
      if (quiet()) begin
        report("rd_mismatch raised with no upset");
      end
    end

    rd_pop <= $urandom_range(99) < pop_rate;
  end

  // upsets of the published copies and their synchronizers
  // A single upset inverts the flop in place, and its next edge reloads it. A held upset forces
  // one published copy for several cycles, which the vote must hide and the mismatch must show.
  site_t                    upset_site;
  int                       upset_copy;
  bit                       upset_held;
  logic [POINTER_WIDTH-1:0] upset_value;
  logic [POINTER_WIDTH-1:0] upset_mask;
  real                      upset_length;
  event                     upset_start;

  for (genvar copy = 0; copy < 3; copy++) begin : inject
    always @(upset_start) begin
      if (upset_copy == copy && upset_held) begin
        if (upset_site == WRITE_PUBLISHED) begin
          upset_value = dut.wr_publish[copy].gray_copy;
          force dut.wr_publish[copy].gray_copy = upset_value ^ upset_mask;
          #(upset_length);
          release dut.wr_publish[copy].gray_copy;
        end else begin
          upset_value = dut.rd_publish[copy].gray_copy;
          force dut.rd_publish[copy].gray_copy = upset_value ^ upset_mask;
          #(upset_length);
          release dut.rd_publish[copy].gray_copy;
        end
      end else if (upset_copy == copy) begin
        case (upset_site)
          WRITE_STAGED: dut.wr_publish[copy].staged = dut.wr_publish[copy].staged ^ upset_mask;
          WRITE_PUBLISHED: dut.wr_publish[copy].gray_copy = dut.wr_publish[copy].gray_copy ^ upset_mask;
          WRITE_STAGE_A: dut.wr_publish[copy].u_sync.stage_a = dut.wr_publish[copy].u_sync.stage_a ^ upset_mask;
          WRITE_STAGE_B: dut.wr_publish[copy].u_sync.stage_b = dut.wr_publish[copy].u_sync.stage_b ^ upset_mask;
          READ_STAGED: dut.rd_publish[copy].staged = dut.rd_publish[copy].staged ^ upset_mask;
          READ_PUBLISHED: dut.rd_publish[copy].gray_copy = dut.rd_publish[copy].gray_copy ^ upset_mask;
          READ_STAGE_A: dut.rd_publish[copy].u_sync.stage_a = dut.rd_publish[copy].u_sync.stage_a ^ upset_mask;
          READ_STAGE_B: dut.rd_publish[copy].u_sync.stage_b = dut.rd_publish[copy].u_sync.stage_b ^ upset_mask;
          default: begin
          end
        endcase
      end
    end
  end

  function automatic bit write_clocked(input site_t site);
    return site inside {WRITE_STAGED, WRITE_PUBLISHED, READ_STAGE_A, READ_STAGE_B};
  endfunction

  task automatic upset(input site_t site, input int copy, input bit held);
    real period;
    real offset;

    period = write_clocked(site) ? WRITE_PERIOD : READ_PERIOD;
    if (write_clocked(site)) begin
      @(posedge wr_clk);
    end else begin
      @(posedge rd_clk);
    end
    offset = 0.1 + (period - 0.3) * $urandom_range(1000) / 1000.0;
    #(offset);

    upset_site = site;
    upset_copy = copy;
    upset_held = held;
    upset_mask = POINTER_WIDTH'(1) << $urandom_range(POINTER_WIDTH - 1);
    upset_length = held ? HELD_CYCLES * period - offset - 0.1 : period - offset;
    upset_active = 1'b1;
    ->upset_start;
    #(upset_length + 0.2);
    upset_active = 1'b0;
    last_disturbance = $realtime;
  endtask

  // one reset copy low for less than a cycle, the other two high
  task automatic glitch(input bit write_side, input int copy);
    real period;

    period = write_side ? WRITE_PERIOD : READ_PERIOD;
    #(period * $urandom_range(1000) / 1000.0);
    upset_active = 1'b1;
    if (write_side) begin
      write_glitch[copy] = 1'b1;
      write_glitch_seen = 1'b1;
    end else begin
      read_glitch[copy] = 1'b1;
      read_glitch_seen = 1'b1;
    end
    #(0.2 + (period - 0.3) * $urandom_range(1000) / 1000.0);
    write_glitch = '0;
    read_glitch = '0;
    upset_active = 1'b0;
    last_disturbance = $realtime;
    last_glitch = $realtime;
  endtask

  // one side reset alone, at a random point and for 75 to 150 ns
  task automatic domain_reset(input bit write_side, input bit slow);
    slow_clear = slow;
    #($urandom_range(int'(SLOW_PERIOD * 1000.0)) / 1000.0);
    if (write_side) begin
      write_reset_pin = 1'b0;
    end else begin
      read_reset_pin = 1'b0;
    end
    #(RESET_PULSE + $urandom_range(75000) / 1000.0);
    write_reset_pin = 1'b1;
    read_reset_pin = 1'b1;
    repeat (8) @(posedge wr_clk);
    repeat (8) @(posedge rd_clk);
    slow_clear = 1'b0;
  endtask

  task automatic write_cycles(input int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic read_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  // traffic around each disturbance
  task automatic settle(input situation_t situation);
    case (situation)
      EMPTY: begin
        push_rate = 0;
        pop_rate = 100;
        read_cycles(int'(EMPTY_LATENCY / READ_PERIOD) + 4);
        for (int cycle = 0; cycle < 400 && (sent.size() > 0 || rd_valid); cycle++) begin
          @(posedge rd_clk);
        end
        read_cycles($urandom_range(2, 20));
      end
      FULL: begin
        push_rate = 100;
        pop_rate = 0;
        write_cycles(3 * DEPTH + 12);
        if (sent.size() != DEPTH + 1 || !wr_full) begin
          report($sformatf("full FIFO holds %0d words, %0d expected", sent.size(), DEPTH + 1));
        end
        write_cycles($urandom_range(2, 20));
      end
      default: begin
        push_rate = $urandom_range(20, 100);
        pop_rate = $urandom_range(20, 100);
        read_cycles($urandom_range(5, 40));
      end
    endcase
  endtask

  task automatic resume(input situation_t situation);
    if (situation == EMPTY) begin
      read_cycles(20);
      if (sent.size() != 0 || rd_valid) begin
        report("idle FIFO is not empty after the disturbance");
      end
    end else if (situation == FULL) begin
      write_cycles(20);
    end
    push_rate = $urandom_range(20, 100);
    pop_rate = $urandom_range(20, 100);
    read_cycles(60);
  endtask

  task automatic drain(input int read_before);
    push_rate = 0;
    pop_rate = 100;
    for (int cycle = 0; cycle < 400 && (sent.size() > 0 || rd_valid); cycle++) begin
      @(posedge rd_clk);
    end
    read_cycles(20);
    if (sent.size() > 0) begin
      report($sformatf("%0d words never came out", sent.size()));
    end
    if (read == read_before) begin
      report("no word passed during the trial");
    end
  endtask

  // both sides reset together after a failed trial, so that the next trial starts clean
  task automatic recover();
    checking = 1'b0;
    push_rate = 0;
    pop_rate = 0;
    write_reset_pin = 1'b0;
    read_reset_pin = 1'b0;
    #(2 * RESET_PULSE);
    write_reset_pin = 1'b1;
    read_reset_pin = 1'b1;
    read_cycles(12);
    write_cycles(12);
    sent.delete();
    last_disturbance = $realtime;
    checking = 1'b1;
  endtask

  function automatic string describe(input trial_t trial);
    string text;
    string clear;
    clear = "";
    if (trial.slow_clear) begin
      clear = " with slowed clear";
    end
    case (trial.disturbance)
      UPSET: text = $sformatf("upset %s copy %0d", trial.site.name(), trial.copy);
      HELD_UPSET: text = $sformatf("held upset %s copy %0d", trial.site.name(), trial.copy);
      WRITE_GLITCH: text = $sformatf("write reset copy %0d glitch", trial.copy);
      READ_GLITCH: text = $sformatf("read reset copy %0d glitch", trial.copy);
      WRITE_RESET: text = $sformatf("write reset%s at read position %0d", clear, trial.position);
      READ_RESET: text = $sformatf("read reset%s at read position %0d", clear, trial.position);
      default: text = "traffic";
    endcase
    return {text, " while ", trial.situation.name()};
  endfunction

  task automatic run_trial(input trial_t trial);
    int read_before;
    bit expected_seen;

    read_before = read;
    if (trial.disturbance != WRITE_RESET && trial.disturbance != READ_RESET) begin
      settle(trial.situation);
    end

    case (trial.disturbance)
      UPSET: begin
        upset(trial.site, trial.copy, 1'b0);
      end
      HELD_UPSET: begin
        write_mismatch_seen = 1'b0;
        read_mismatch_seen = 1'b0;
        upset(trial.site, trial.copy, 1'b1);
        expected_seen = trial.site == WRITE_PUBLISHED ? read_mismatch_seen : write_mismatch_seen;
        if (!expected_seen) begin
          report($sformatf("%s stayed low while one published copy was held wrong", trial.site == WRITE_PUBLISHED ? "rd_mismatch" : "wr_mismatch"));
        end
      end
      WRITE_GLITCH, READ_GLITCH: begin
        glitch(trial.disturbance == WRITE_GLITCH, trial.copy);
      end
      WRITE_RESET, READ_RESET: begin
        push_rate = 100;
        pop_rate = trial.situation == FULL ? 100 : $urandom_range(50, 100);
        for (int cycle = 0; cycle < 200 && (read_position + rd_valid) % (2 * DEPTH) != trial.position; cycle++) begin
          @(posedge rd_clk);
        end
        if (trial.situation == FULL) begin
          pop_rate = 0;
          write_cycles(3 * DEPTH + 12);
        end
        domain_reset(trial.disturbance == WRITE_RESET, trial.slow_clear);
      end
      default: begin
      end
    endcase

    resume(trial.situation);
    drain(read_before);
  endtask

  trial_t trials[$];
  int     failed;

  initial begin
    trial_t trial;
    int positions[2 * DEPTH];
    int errors_before;

    done = 1'b0;
    errors = 0;
    checking = 1'b1;
    push_rate = 0;
    pop_rate = 0;
    wr_push = 1'b0;
    rd_pop = 1'b0;
    wr_data = '0;
    slow_clear = 1'b0;
    write_glitch = '0;
    read_glitch = '0;
    write_reset_pin = 1'b0;
    read_reset_pin = 1'b0;
    last_disturbance = 0.0;
    last_glitch = 0.0;

    // trial list
    for (int site = WRITE_STAGED; site <= READ_STAGE_B; site++) begin
      for (int copy = 0; copy < 3; copy++) begin
        for (int situation = EMPTY; situation <= STREAM; situation++) begin
          trials.push_back('{UPSET, situation_t'(situation), site_t'(site), copy, 1'b0, 0});
        end
      end
    end
    for (int copy = 0; copy < 3; copy++) begin
      trials.push_back('{HELD_UPSET, EMPTY, WRITE_PUBLISHED, copy, 1'b0, 0});
      trials.push_back('{HELD_UPSET, EMPTY, READ_PUBLISHED, copy, 1'b0, 0});
      for (int situation = EMPTY; situation <= STREAM; situation++) begin
        trials.push_back('{WRITE_GLITCH, situation_t'(situation), WRITE_STAGED, copy, 1'b0, 0});
        trials.push_back('{READ_GLITCH, situation_t'(situation), WRITE_STAGED, copy, 1'b0, 0});
      end
    end
    for (int side = 0; side < 2; side++) begin
      foreach (positions[i]) begin
        positions[i] = i;
      end
      positions.shuffle();
      foreach (positions[i]) begin
        trials.push_back('{side == 0 ? WRITE_RESET : READ_RESET, i % 4 < 2 ? STREAM : FULL, WRITE_STAGED, 0, i % 2 == 1, positions[i]});
      end
    end
    for (int count = 0; count < 4; count++) begin
      trials.push_back('{TRAFFIC, STREAM, WRITE_STAGED, 0, 1'b0, 0});
    end
    trials.shuffle();

    // power-up reset
    #(2 * RESET_PULSE);
    write_reset_pin = 1'b1;
    read_reset_pin = 1'b1;
    read_cycles(12);
    write_cycles(12);

    foreach (trials[index]) begin
      errors_before = errors;
      trial_reports = 0;
      run_trial(trials[index]);
      if (errors != errors_before) begin
        failed++;
        $display("%s: trial %0d failed, %s: %0d errors", NAME, index, describe(trials[index]), errors - errors_before);
        recover();
      end
    end

    $display("%s: %0d trials, %0d failed, %0d words written, %0d read, %0d errors", NAME, trials.size(), failed, written, read, errors);
    done = 1'b1;
  end

endmodule

module async_fifo_tb;
  import tumen_pkg::*;

  logic [2:0] done;
  int         errors[3];

  // link to core, as in the ingest units and the L1A queue, and core to link, as in the uplinks
  async_fifo_lane #(
    .NAME("ingest"),
    .WIDTH($bits(link_word_t)),
    .DEPTH(FIFO_DEPTH),
    .WRITE_HOLD(5),
    .READ_HOLD(3),
    .WRITE_PERIOD_PS(6250),
    .READ_PERIOD_PS(8695)
  ) ingest (
    .done(done[0]),
    .errors(errors[0])
  );

  async_fifo_lane #(
    .NAME("l1a_queue"),
    .WIDTH($bits(l1a_entry_t)),
    .DEPTH(L1A_DEPTH),
    .WRITE_HOLD(5),
    .READ_HOLD(3),
    .WRITE_PERIOD_PS(6250),
    .READ_PERIOD_PS(8695)
  ) l1a_queue (
    .done(done[1]),
    .errors(errors[1])
  );

  async_fifo_lane #(
    .NAME("uplink"),
    .WIDTH(33),
    .DEPTH(FIFO_DEPTH),
    .WRITE_HOLD(3),
    .READ_HOLD(5),
    .WRITE_PERIOD_PS(8695),
    .READ_PERIOD_PS(6250)
  ) uplink (
    .done(done[2]),
    .errors(errors[2])
  );

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    wait (&done);
    if (errors.sum() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors.sum());
    end
    $finish;
  end

endmodule
