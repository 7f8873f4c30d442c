module event_builder
  import tumen_pkg::*;
(
  input  logic                   clk,
  input  logic [2:0]             rst_n,
  input  logic                   clear,
  input  link_word_t [LINKS-1:0] link_word,
  input  logic [LINKS-1:0]       link_valid,
  output logic [LINKS-1:0]       link_pop,
  input  l1a_entry_t             l1a_entry,
  input  logic                   l1a_valid,
  output logic                   l1a_pop,
  input  logic [LINKS-1:0]       link_enable,
  input  logic [3:0]             window,
  input  logic                   zs_enable,
  input  logic [4:0]             desc_level,
  input  logic                   descriptor_push,
  output logic                   event_open,
  output logic                   threshold_read,
  output logic [5:0]             threshold_address,
  output logic                   group_valid,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][17:0] lane_word,
  output logic [7:0]             group_position,
  output logic                   suppress,
  output logic                   event_end,
  output descriptor_t            event_info,
  output logic                   event_mismatch,
  output logic                   event_absent,
  output logic [15:0]            zs_cycles,
  output logic [15:0]            lost_events,
  output logic                   voter_mismatch
);

  function automatic int common_divisor(input int a, input int b);
    int x;
    int y;
    int z;
    x = a;
    y = b;
    while (y != 0) begin
      z = x % y;
      x = y;
      y = z;
    end
    return x;
  endfunction

  function automatic int link_of(input int phase, input int lane);
    return (phase * LANES + lane) % LINKS;
  endfunction

  localparam int PHASES = LINKS / common_divisor(LINKS, LANES);
  localparam int PHASE_BITS = PHASES > 1 ? $clog2(PHASES) : 1;
  localparam logic [7:0] LAST_GROUP = 8'(POSITIONS - LANES);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] ISSUE = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  typedef struct packed {
    logic [1:0]            step;
    logic                  lost;
    logic [3:0]            window_left;
    logic [LINKS-1:0]      enabled;
    logic [LINKS-1:0]      seen;
    logic [LINKS-1:0]      decided;
    logic [LINKS-1:0]      present;
    logic [LINKS-1:0]      cut;
    logic [LINKS-1:0]      finished;
    logic [LINKS-1:0]      crc_error;
    logic [EVENT_BITS-1:0] event_number;
    logic [BUNCH_BITS-1:0] bunch;
    logic                  suppress;
    logic [7:0]            position;
    logic [PHASE_BITS-1:0] phase;
    logic [LINKS-1:0]      draining;
    logic [LINKS-1:0]      dropping;
    logic [EVENT_BITS-1:0] drain_number;
    logic                  pairing;
    logic                  paired;
    logic                  bunch_differs;
    logic [1:0]            pending;
    logic [15:0]           lost_events;
  } control_t;

  control_t                   control;
  control_t                   next;
  logic                       control_mismatch;

  logic [LINKS-1:0]           header;
  logic [LINKS-1:0]           channel;
  logic [LINKS-1:0]           later;
  logic [LINKS-1:0]           stale;
  logic [LINKS-1:0]           candidate;
  logic [LINKS-1:0]           same_event;
  logic [LINKS-1:0]           trailer_bad;
  logic [LINKS-1:0]           active;
  logic [LINKS-1:0]           effective;
  logic [LINKS-1:0]           arrive;
  logic [LINKS-1:0]           present_next;
  logic [LINKS-1:0]           decided_next;
  logic [LINKS-1:0]           broken;
  logic [LINKS-1:0]           waiting;
  logic [EVENT_BITS+BUNCH_BITS-1:0] first_header;
  logic [LANES-1:0][LINKS-1:0] lane_link;
  logic [LANES-1:0]           lane_used;
  logic [LANES-1:0]           lane_ready;
  logic [LANES-1:0][17:0]     lane_data;
  logic [LINKS-1:0]           group_links;
  logic                       issue;
  logic                       starved;
  logic                       close;
  logic                       lose;
  logic [EVENT_BITS-1:0]      distance;
  logic [7:0]                 read_position;
  logic [7:0]                 busy_count;

  // link heads
  for (genvar link = 0; link < LINKS; link++) begin : head
    logic [EVENT_BITS-1:0] ahead;

    assign header[link] = link_valid[link] && link_word[link].kind == KIND_HEADER;
    assign channel[link] = link_valid[link] && link_word[link].kind == KIND_CHANNEL;
    assign ahead = link_word[link].data[EVENT_BITS-1:0] - control.drain_number;
    assign later[link] = ahead != '0 && !ahead[EVENT_BITS-1];
    assign stale[link] = control.draining[link] && !later[link];
    assign candidate[link] = header[link] && !stale[link];
    assign same_event[link] = link_word[link].data[EVENT_BITS-1:0] == control.event_number;
    assign trailer_bad[link] = link_word[link].data[0];
  end

  assign active = control.step == IDLE ? link_enable : control.enabled;
  assign effective = control.present & ~control.cut;

  // lane to link map of the current group
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_map
    always_comb begin
      lane_link[lane] = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (control.phase == PHASE_BITS'(phase)) begin
          lane_link[lane] = LINKS'(1) << link_of(phase, lane);
        end
      end
    end

    always_comb begin
      logic [17:0] data;
      data = '0;
      for (int link = 0; link < LINKS; link++) begin
        data = data | ({18{lane_link[lane][link]}} & link_word[link].data[17:0]);
      end
      lane_data[lane] = data;
    end

    assign lane_used[lane] = |(lane_link[lane] & effective);
    assign lane_ready[lane] = |(lane_link[lane] & (~effective | channel));
  end

  always_comb begin
    group_links = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_links = group_links | lane_link[lane];
    end
  end

  assign issue = control.step == ISSUE && &lane_ready && !clear;
  assign starved = |(group_links & effective & ~link_valid);
  assign lose = {1'b0, desc_level} + {4'd0, control.pending} >= 6'(DESCRIPTORS);
  assign distance = control.event_number - l1a_entry.event_number;

  // the lowest link with a header gives the event its numbers
  always_comb begin
    first_header = '0;
    for (int link = LINKS - 1; link >= 0; link--) begin
      if (candidate[link] && link_enable[link]) begin
        first_header = link_word[link].data[EVENT_BITS+BUNCH_BITS-1:0];
      end
    end
  end

  // Keep these link sets out of the state process. As its variables, set in some branches only, they feed their
  // own held value back in synthesis and show as false combinational loops.
  assign arrive = control.enabled & ~control.decided & candidate & (control.window_left != 4'd1 ? '1 : control.seen);
  assign present_next = control.present | (arrive & same_event);
  assign decided_next = control.decided | arrive;
  assign broken = effective & group_links & link_valid & ~channel;
  assign waiting = effective & ~control.finished & link_valid;

  always_comb begin
    next = control;
    link_pop = '0;
    l1a_pop = 1'b0;
    close = 1'b0;

    // disabled links are drained continuously
    link_pop = link_valid & ~active;
    next.draining = control.draining & active;
    next.dropping = control.dropping & active;

    // absent links drop words up to a header of a later event
    link_pop = link_pop | (control.draining & active & link_valid & ~candidate);
    next.draining = next.draining & ~candidate;

    // links that showed another event number drop that packet up to their next header
    link_pop = link_pop | (control.dropping & active & link_valid & ~header);
    next.dropping = next.dropping & ~header;

    case (control.step)
      IDLE: begin
        link_pop = link_pop | (link_enable & ~control.draining & link_valid & ~header);
        if (|(candidate & link_enable) && !clear) begin
          next.step = COLLECT;
          next.lost = lose;
          next.window_left = window == '0 ? 4'd1 : window;
          next.enabled = link_enable;
          next.seen = candidate & link_enable;
          next.decided = '0;
          next.present = '0;
          next.cut = '0;
          next.finished = '0;
          next.crc_error = '0;
          next.suppress = zs_enable;
          next.position = '0;
          next.phase = '0;
          next.pairing = 1'b1;
          next.paired = 1'b0;
          next.bunch_differs = 1'b0;
          next.event_number = first_header[EVENT_BITS-1:0];
          next.bunch = first_header[EVENT_BITS+BUNCH_BITS-1:EVENT_BITS];
          if (lose && control.lost_events != '1) begin
            next.lost_events = control.lost_events + 16'd1;
          end
        end
      end

      // headers within the window, whose last cycle takes only links seen at the start
      // A header of another event number is popped at once and its link drops the rest of that packet, so the
      // wrong packet cannot open the next event. Only links without a header take the drain by event number.
      COLLECT: begin
        link_pop = link_pop | arrive;
        next.dropping = next.dropping | (arrive & ~same_event);
        link_pop = link_pop | (control.enabled & ~control.decided & ~control.draining & link_valid & ~header);
        next.present = present_next;
        next.decided = decided_next;
        next.window_left = control.window_left - 4'd1;
        if (control.window_left == 4'd1 || &(decided_next | ~control.enabled)) begin
          next.step = ISSUE;
          next.draining = next.draining | (control.enabled & ~decided_next);
          next.drain_number = control.event_number;
        end
      end

      // a present link whose packet was cut shows its bad trailer in place of a channel word
      ISSUE: begin
        link_pop = link_pop | broken;
        next.cut = control.cut | broken;
        next.crc_error = control.crc_error | broken;
        if (issue) begin
          link_pop = link_pop | (group_links & effective);
          next.position = control.position + 8'(LANES);
          next.phase = control.phase == PHASE_BITS'(PHASES - 1) ? '0 : control.phase + 1'b1;
          if (control.position == LAST_GROUP) begin
            next.step = TRAILER;
          end
        end
      end

      // trailers of present links
      default: begin
        link_pop = link_pop | waiting;
        next.finished = control.finished | waiting;
        next.crc_error = control.crc_error | (waiting & trailer_bad);
        close = &(next.finished | ~control.present | control.cut);
      end
    endcase

    // pairing with the l1a queue by event number
    // Pairing ends once the queue is empty, so an entry that arrives while the event is built is kept for a later
    // event. Across a jump of the event number such an entry would otherwise count as older and be discarded.
    if (control.pairing && !clear) begin
      if (!l1a_valid) begin
        next.pairing = 1'b0;
      end else if (distance == '0) begin
        l1a_pop = 1'b1;
        next.pairing = 1'b0;
        next.paired = 1'b1;
        next.bunch_differs = l1a_entry.bunch != control.bunch;
      end else if (!distance[EVENT_BITS-1]) begin
        l1a_pop = 1'b1;
      end else begin
        next.pairing = 1'b0;
      end
    end

    // a link-side reset closes the open event
    if (clear) begin
      close = control.step != IDLE;
      next.draining = '0;
      next.dropping = '0;
      next.pairing = 1'b0;
      link_pop = '0;
    end

    if (close) begin
      next.step = IDLE;
      next.pairing = 1'b0;
      next.lost = 1'b0;
    end

    next.pending = control.pending + 2'(close && !control.lost) - 2'(descriptor_push);
  end

  tmr_reg #(.WIDTH($bits(control_t))) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b1),
    .d(next),
    .q(control),
    .mismatch(control_mismatch)
  );

  // threshold word of the first group while headers are collected, then of the next group at each issue
  assign event_open = control.step != IDLE && !control.lost;
  assign threshold_read = (control.step == COLLECT || issue) && !control.lost;
  assign read_position = control.step == ISSUE ? control.position + 8'(LANES) : control.position;
  assign threshold_address = 6'((read_position + 8'(LANES - 1)) >> 2);

  // lanes into zero suppression
  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      group_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      group_valid <= issue && !control.lost;
      lane_valid <= lane_used & {LANES{issue && !control.lost}};
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= lane_data;
    group_position <= control.position;
    suppress <= control.suppress;
  end

  // closed event
  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      event_end <= 1'b0;
      event_mismatch <= 1'b0;
      event_absent <= 1'b0;
      event_info <= '0;
      voter_mismatch <= 1'b0;
    end else begin
      event_end <= close && !control.lost;
      event_mismatch <= close && !control.lost && (!next.paired || next.bunch_differs);
      event_absent <= close && !control.lost && (clear || |(control.enabled & ~control.present));
      voter_mismatch <= control_mismatch;
      if (close && !control.lost) begin
        event_info.event_number <= control.event_number;
        event_info.bunch <= control.bunch;
        event_info.absent <= clear ? control.enabled : control.enabled & ~control.present;
        event_info.crc_error <= next.crc_error;
        event_info.truncated <= clear;
        event_info.mismatch <= !next.paired || next.bunch_differs;
      end
    end
  end

  // cycles of the last event from its first to its last issue, except those starved by a fifo
  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      busy_count <= '0;
      zs_cycles <= '0;
    end else begin
      if (control.step == IDLE) begin
        busy_count <= '0;
      end else if (control.step == ISSUE && !starved && (issue || busy_count != '0)) begin
        busy_count <= busy_count + 8'd1;
      end
      if (issue && !control.lost && control.position == LAST_GROUP) begin
        zs_cycles <= 16'(busy_count) + 16'd1;
      end
    end
  end

  assign lost_events = control.lost_events;

endmodule
