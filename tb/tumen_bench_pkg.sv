package tumen_bench_pkg;

  import tumen_pkg::*;
  import tumen_model_pkg::*;

  localparam real LINK_PERIOD_NS = 6.25;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int CFG_TIMEOUT_CYCLES = 2000;
  localparam int MAX_MESSAGES = 40;

  // An uplink that carries a packet sends its H0 within this time of uplink 0, because that H0 is already in
  // its FIFO, behind at most eight words of the previous packet, when uplink 0 starts.
  localparam real PART_SPREAD_NS = 400.0;

  typedef enum int {
    SEND_NORMAL,
    SEND_NONE,
    SEND_CRC,
    SEND_MARKER,
    SEND_NUMBER
  } send_t;


  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
    real request_ns;
  } counter_read_t;

  typedef struct {
    bit ocr;
    bit bcr;
    bit ecr;
    bit l1a;
  } fast_request_t;

  int failures = 0;
  int unsigned random_state = 32'h9E37_79B9;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_MESSAGES) begin
      $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void collect_macro_violations();
    while (tumen_macro_pkg::violations.size() > 0) begin
      fail(tumen_macro_pkg::violations.pop_front());
    end
  endfunction

  function automatic void collect_model_errors(tumen_model model);
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  function automatic void random_seed(int seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  // link bytes and strobes change 1 ns after each clk_link edge, so the block samples them at the next edge
  class link_driver;
    virtual tumen_dc_if port;
    tumen_model model;
    longint cycle_count;
    real first_edge_ns;
    int phase[LINKS];
    bit dead[LINKS];
    bit noise;
    bit hold_bcr;
    int l1a_burst;
    int bcr_burst;
    logic [31:0] slot_words[longint];
    fast_request_t requests[$];

    function new(virtual tumen_dc_if port, tumen_model model);
      this.port = port;
      this.model = model;
      cycle_count = 0;
      first_edge_ns = 0.0;
      noise = 0;
      hold_bcr = 0;
      l1a_burst = 0;
      bcr_burst = 0;
      for (int j = 0; j < LINKS; j++) begin
        phase[j] = random_range(0, 3);
        dead[j] = 0;
      end
    endfunction

    function real edge_ns(longint cycle);
      return first_edge_ns + real'(cycle - 1) * LINK_PERIOD_NS;
    endfunction

    function longint slot_key(longint slot, int link);
      return slot * LINKS + link;
    endfunction

    // next free slot
    function longint slot_after(real time_ns);
      longint cycle;
      cycle = longint'((time_ns - first_edge_ns) / LINK_PERIOD_NS) + 8;
      if (cycle < cycle_count + 8) begin
        cycle = cycle_count + 8;
      end
      return cycle / 4 + 1;
    endfunction

    function real slot_ns(longint slot);
      return edge_ns(4 * slot);
    endfunction

    function logic [47:0] link_bytes(longint cycle);
      logic [47:0] bytes;
      for (int k = 0; k < LINKS; k++) begin
        longint offset;
        longint slot;
        int index;
        logic [31:0] word;
        offset = cycle - phase[k];
        slot = offset < 0 ? -1 : offset / 4;
        index = offset < 0 ? 0 : int'(offset % 4);
        if (offset < 0) begin
          word = IDLE_WORD;
        end else if (slot_words.exists(slot_key(slot, k))) begin
          word = slot_words[slot_key(slot, k)];
          if (index == 3) begin
            slot_words.delete(slot_key(slot, k));
          end
        end else if (dead[k]) begin
          word = '0;
        end else if (noise) begin
          word = noise_word();
        end else begin
          word = IDLE_WORD;
        end
        bytes[8 * k +: 8] = word[31 - 8 * index -: 8];
      end
      return bytes;
    endfunction

    // mixed idle and other bytes with no marker, so that a hunting link never locks
    function logic [31:0] noise_word();
      logic [31:0] word;
      word = random32();
      for (int i = 0; i < 4; i++) begin
        if (word[8 * i + 7]) begin
          word[8 * i +: 8] = IDLE_WORD[7:0];
        end
      end
      return word;
    endfunction

    // an L1A waits for the middle of a bunch, so that its bunch number does not depend on the prescaler phase
    function void drive_fast_commands(longint cycle);
      fast_request_t request;
      port.fc_l1a = 1'b0;
      port.fc_bcr = 1'b0;
      port.fc_ecr = 1'b0;
      port.fc_ocr = 1'b0;
      if (hold_bcr) begin
        port.fc_bcr = 1'b1;
        return;
      end

      // a burst only meets a full queue, so the bunch of its L1As never matters
      if (requests.size() == 0 && l1a_burst > 0 && cycle % 2 == 0) begin
        port.fc_l1a = 1'b1;
        model.fast_command(0, 0, 0, 1, cycle, edge_ns(cycle));
        l1a_burst--;
        return;
      end
      if (requests.size() == 0 && bcr_burst > 0 && cycle % 2 == 0) begin
        port.fc_bcr = 1'b1;
        model.fast_command(0, 1, 0, 0, cycle, edge_ns(cycle));
        bcr_burst--;
        return;
      end
      if (requests.size() == 0) begin
        return;
      end
      request = requests[0];
      if (request.l1a && !request.bcr && model.bunch_known && (cycle - model.bcr_cycle) % 4 != 2) begin
        return;
      end
      void'(requests.pop_front());
      port.fc_l1a = request.l1a;
      port.fc_bcr = request.bcr;
      port.fc_ecr = request.ecr;
      port.fc_ocr = request.ocr;
      model.fast_command(request.ocr, request.bcr, request.ecr, request.l1a, cycle, edge_ns(cycle));
    endfunction

    task run();
      port.link_data = {LINKS{IDLE_WORD[7:0]}};
      port.fc_l1a = 1'b0;
      port.fc_bcr = 1'b0;
      port.fc_ecr = 1'b0;
      port.fc_ocr = 1'b0;
      ->port.update;
      forever begin
        @(posedge port.clk_link);
        cycle_count++;
        if (cycle_count == 1) begin
          first_edge_ns = $realtime;
        end
        #1.0;
        port.link_data = link_bytes(cycle_count + 1);
        drive_fast_commands(cycle_count + 1);
        ->port.update;
      end
    endtask

    task fast_command(bit ocr, bit bcr, bit ecr, bit l1a);
      fast_request_t request;
      request.ocr = ocr;
      request.bcr = bcr;
      request.ecr = ecr;
      request.l1a = l1a;
      requests.push_back(request);
      while (requests.size() > 0) begin
        @(posedge port.clk_link);
      end
      @(posedge port.clk_link);
    endtask

    // front ends stop
    function void cut(longint from_slot);
      longint stale[$];
      foreach (slot_words[key]) begin
        if (key / LINKS >= from_slot) begin
          stale.push_back(key);
        end
      end
      foreach (stale[i]) begin
        slot_words.delete(stale[i]);
      end
    endfunction
  endclass

  class uplink_stream;
    logic [7:0] bytes[$];
    real times[$];
  endclass

  // uplink capture on the falling edge
  class uplink_monitor;
    virtual tumen_dc_if port;
    uplink_stream stream[UPLINKS];
    bit capture[UPLINKS];
    bit hunting[UPLINKS];
    int epoch[UPLINKS];
    int settle[UPLINKS];

    function new(virtual tumen_dc_if port);
      this.port = port;
      for (int k = 0; k < UPLINKS; k++) begin
        stream[k] = new();
        capture[k] = 0;
        hunting[k] = 1;
        epoch[k] = 0;
        settle[k] = 0;
      end
    endfunction

    task run();
      forever begin
        @(negedge port.clk_link);
        for (int k = 0; k < UPLINKS; k++) begin
          uplink_stream lane;
          lane = stream[k];
          if (capture[k]) begin
            lane.bytes.push_back(port.up_data[8 * k +: 8]);
            lane.times.push_back($realtime);
          end
        end
      end
    endtask

    // zeros may still come for a few bytes after a link reset, while its synchronizer releases
    function void flush(bit capture_on, int zero_bytes = 0);
      for (int k = 0; k < UPLINKS; k++) begin
        uplink_stream lane;
        lane = stream[k];
        lane.bytes.delete();
        lane.times.delete();
        hunting[k] = 1;
        capture[k] = capture_on;
        settle[k] = zero_bytes;
        epoch[k]++;
      end
    endfunction

    task pop_byte(int k, output logic [7:0] value, output real seen_ns);
      uplink_stream lane;
      lane = stream[k];
      while (lane.bytes.size() == 0) begin
        @(negedge port.clk_link);
      end
      value = lane.bytes.pop_front();
      seen_ns = lane.times.pop_front();
    endtask

    task pop_word(int k, output logic [31:0] word);
      logic [7:0] value;
      real seen_ns;
      word = '0;
      for (int i = 0; i < 4; i++) begin
        pop_byte(k, value, seen_ns);
        word = {word[23:0], value};
      end
    endtask

    // A part opens with H0, found by its marker, and holds the words that H0's record count gives its uplink.
    // Idle words are skipped only while no part is open, because a record word can take the idle value.
    task wait_part_start(int k, output logic [31:0] h0, output real seen_ns);
      logic [7:0] value;
      logic [31:0] word;
      real byte_ns;
      real first_ns;
      int start_epoch;
      forever begin
        start_epoch = epoch[k];
        if (hunting[k]) begin
          pop_byte(k, value, byte_ns);
          if (settle[k] > 0) begin
            settle[k]--;
            if (value == 8'h00) begin
              continue;
            end
          end
          if (start_epoch != epoch[k] || value == IDLE_WORD[7:0]) begin
            continue;
          end
          if (value != PACKET_MARKER) begin
            fail($sformatf("uplink %0d: byte %02h outside a packet", k, value));
            continue;
          end
          word = {value, 24'h0};
          first_ns = byte_ns;
          for (int i = 2; i >= 0; i--) begin
            pop_byte(k, value, byte_ns);
            word[8 * i +: 8] = value;
          end
          if (start_epoch != epoch[k]) begin
            continue;
          end
          hunting[k] = 0;
          h0 = word;
          seen_ns = first_ns;
          return;
        end
        for (int i = 3; i >= 0; i--) begin
          pop_byte(k, value, byte_ns);
          word[8 * i +: 8] = value;
          if (i == 3) begin
            first_ns = byte_ns;
          end
        end
        if (start_epoch != epoch[k] || word == IDLE_WORD) begin
          continue;
        end
        if (word[31:24] == PACKET_MARKER) begin
          h0 = word;
          seen_ns = first_ns;
          return;
        end
        fail($sformatf("uplink %0d: word %08h between packets", k, word));
      end
    endtask

    // popped through a local handle, because Verilator empties the whole queue on void'(stream[k].bytes.pop_front())
    function void drop_bytes(int k, int count);
      uplink_stream lane;
      logic [7:0] value;
      real seen_ns;
      lane = stream[k];
      repeat (count) begin
        value = lane.bytes.pop_front();
        seen_ns = lane.times.pop_front();
      end
    endfunction

    // Whether uplink k opens its next part with h0 before limit_ns. Idle ahead of the part is taken off as
    // wait_part_start would, and the part is left for it.
    task opens_with(input int k, input logic [31:0] h0, input real limit_ns, output bit found);
      uplink_stream lane;
      logic [31:0] word;
      lane = stream[k];
      forever begin
        if (hunting[k]) begin
          while (lane.bytes.size() > 0 && (lane.bytes[0] == IDLE_WORD[7:0] || (settle[k] > 0 && lane.bytes[0] == 8'h00))) begin
            if (settle[k] > 0) begin
              settle[k]--;
            end
            drop_bytes(k, 1);
          end
        end else begin
          while (lane.bytes.size() >= 4 && {lane.bytes[0], lane.bytes[1], lane.bytes[2], lane.bytes[3]} == IDLE_WORD) begin
            drop_bytes(k, 4);
          end
        end
        if (lane.bytes.size() > 0 && lane.times[0] > limit_ns) begin
          found = 0;
          return;
        end
        if (lane.bytes.size() >= 4) begin
          word = {lane.bytes[0], lane.bytes[1], lane.bytes[2], lane.bytes[3]};
          found = word == h0;
          return;
        end
        if ($realtime > limit_ns + 4.0 * LINK_PERIOD_NS) begin
          found = 0;
          return;
        end
        @(negedge port.clk_link);
      end
    endtask

    function void check_idle();
      for (int k = 0; k < UPLINKS; k++) begin
        uplink_stream lane;
        int extra;
        lane = stream[k];
        extra = 0;
        foreach (lane.bytes[i]) begin
          if (lane.bytes[i] != IDLE_WORD[7:0] && !(i < settle[k] && lane.bytes[i] == 8'h00)) begin
            extra++;
          end
        end
        if (extra > 0) begin
          fail($sformatf("uplink %0d: %0d bytes that belong to no packet", k, extra));
        end
        lane.bytes.delete();
        lane.times.delete();
      end
    endfunction
  endclass

  // register port host
  class cfg_host;
    virtual tumen_dc_if port;
    tumen_model model;
    bit lock;
    real active_request_ns;
    bit expect_silent;
    bit shifting;
    logic [31:0] hold_rdata;
    logic hold_err;
    logic previous_ack;
    logic previous_req;

    function new(virtual tumen_dc_if port, tumen_model model);
      this.port = port;
      this.model = model;
      lock = 0;
      active_request_ns = 1.0e12;
      expect_silent = 0;
      hold_rdata = '0;
      hold_err = 0;
      previous_ack = 0;
      previous_req = 0;
      port.cfg_req = 1'b0;
      port.cfg_we = 1'b0;
      port.cfg_addr = '0;
      port.cfg_wdata = '0;
      ->port.update;
    endfunction

    task access(input bit write, input logic [15:0] address, input logic [31:0] data,
                output logic [31:0] rdata, output bit err, output real request_ns, output real ack_ns);
      int waited;
      while (lock) begin
        @(posedge port.clk_cfg);
      end
      lock = 1;
      @(posedge port.clk_cfg);
      #1.0;
      port.cfg_req = 1'b1;
      port.cfg_we = write;
      port.cfg_addr = address;
      port.cfg_wdata = write ? data : random32();
      ->port.update;
      request_ns = $realtime;
      active_request_ns = request_ns;
      waited = 0;
      do begin
        @(negedge port.clk_cfg);
        waited++;
      end while (!port.cfg_ack && waited < CFG_TIMEOUT_CYCLES);
      if (!port.cfg_ack) begin
        fail($sformatf("register port: no acknowledge for %s of %04h", write ? "write" : "read", address));
      end
      rdata = port.cfg_rdata;
      err = port.cfg_err;
      ack_ns = $realtime;
      @(posedge port.clk_cfg);
      #1.0;
      port.cfg_req = 1'b0;
      port.cfg_we = 1'(random32());
      port.cfg_addr = 16'(random32());
      port.cfg_wdata = random32();
      ->port.update;
      waited = 0;
      do begin
        @(negedge port.clk_cfg);
        waited++;
      end while (port.cfg_ack && waited < CFG_TIMEOUT_CYCLES);
      if (port.cfg_ack) begin
        fail($sformatf("register port: acknowledge of %04h never falls", address));
      end
      if ((write || err) && rdata != 0) begin
        fail($sformatf("register port: rdata %08h on a %s of %04h", rdata, err ? "refused access" : "write", address));
      end
      active_request_ns = 1.0e12;
      lock = 0;
    endtask

    // handshake watch
    task monitor();
      forever begin
        @(negedge port.clk_cfg);
        // scan shift moves chain data through the port's output registers until the next reset
        if (shifting) begin
          previous_ack = port.cfg_ack;
          previous_req = port.cfg_req;
          continue;
        end
        if (port.rst_cfg_n && port.cfg_ack && !previous_ack && !port.cfg_req) begin
          fail("register port: cfg_ack rose without a request");
        end
        if (port.cfg_ack && previous_ack && previous_req && (port.cfg_rdata != hold_rdata || port.cfg_err != hold_err)) begin
          fail("register port: answer changed while the request was held");
        end
        if (expect_silent && port.cfg_ack) begin
          fail("register port: acknowledge while clk_cfg is in reset");
        end
        previous_ack = port.cfg_ack;
        previous_req = port.cfg_req;
        hold_rdata = port.cfg_rdata;
        hold_err = port.cfg_err;
      end
    endtask

    task write(logic [15:0] address, logic [31:0] data, bit expect_err = 0);
      logic [31:0] rdata;
      bit err;
      real request_ns;
      real ack_ns;
      access(1'b1, address, data, rdata, err, request_ns, ack_ns);
      if (err != expect_err) begin
        fail($sformatf("write %08h to %04h answered %s, expected %s", data, address,
                       err ? "cfg_err" : "ok", expect_err ? "cfg_err" : "ok"));
      end
      model.register_write(address, data, request_ns, ack_ns, err);
    endtask

    // write refused by the map
    task write_checked(logic [15:0] address, logic [31:0] data);
      write(address, data, model.write_refused(address, data));
    endtask

    task read(input logic [15:0] address, output logic [31:0] value, output bit err,
              output real request_ns, output real ack_ns);
      access(1'b0, address, '0, value, err, request_ns, ack_ns);
      if (err) begin
        model.register_read_error();
      end
    endtask

    // read against the model
    task check(logic [15:0] address, string name);
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      expect_t expected;
      // The expected value is taken once the port is free, so that a write queued ahead of this read on
      // another thread is already in the model. access() takes the port without a time step in between.
      while (lock) begin
        @(posedge port.clk_cfg);
      end
      expected = model.expect_read(address);
      read(address, value, err, request_ns, ack_ns);
      if (err != expected.err) begin
        fail($sformatf("read of %s (%04h) answered %s", name, address, err ? "cfg_err" : "ok"));
      end else if (value < expected.low || value > expected.high) begin
        if (expected.low == expected.high) begin
          fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, value, expected.low));
        end else begin
          fail($sformatf("%s (%04h) reads %08h, expected %08h to %08h", name, address, value, expected.low, expected.high));
        end
      end
    endtask

    task expect_value(logic [15:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      read(address, value, err, request_ns, ack_ns);
      if (err) begin
        fail($sformatf("read of %s (%04h) answered cfg_err", name, address));
      end else if (value != expected) begin
        fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, value, expected));
      end
    endtask

    task refused(logic [15:0] address, string name);
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      read(address, value, err, request_ns, ack_ns);
      if (!err) begin
        fail($sformatf("read of %s (%04h) was not refused", name, address));
      end
    endtask
  endclass

  // scoreboard
  class packet_checker;
    tumen_model model;
    uplink_monitor uplinks;
    cfg_host cfg;
    bit allow_loss;
    int record_tolerance[int];
    int lost_seen[$];
    int packet_in_progress;
    real packet_seen_ns;
    bit waiting;
    string state;
    logic [31:0] words[$];
    expected_packet current;
    int idle_openings;
    logic [UPLINKS-1:0] carriers;
    int uplink_changes_met;
    logic [31:0] seen_h0[int];
    logic [31:0] seen_h1[int];
    real seen_at[int];

    function new(tumen_model model, uplink_monitor uplinks, cfg_host cfg);
      this.model = model;
      this.uplinks = uplinks;
      this.cfg = cfg;
      allow_loss = 0;
      packet_in_progress = 0;
      packet_seen_ns = 0.0;
      waiting = 1;
      state = "idle";
      idle_openings = 0;
      carriers = '0;
      uplink_changes_met = 0;
    endfunction

    // truncation by a full buffer
    function bit truncation_allowed(expected_packet expected, logic [31:0] h0);
      return allow_loss && h0[3] && !expected.prefix_only;
    endfunction

    // kept records, in order
    function void kept_records(expected_packet expected, int count, string name, ref logic [RECORD_BITS-1:0] records[$]);
      logic [RECORD_BITS-1:0] seen[$];
      int next;
      unpack_records(words, HEADER_WORDS, count, seen);
      next = 0;
      foreach (seen[r]) begin
        while (next < expected.record.size() && expected.record[next] != seen[r]) begin
          next++;
        end
        if (next == expected.record.size()) begin
          fail($sformatf("%s: record %0d (%07h) is not among the event's records in order", name, r, seen[r]));
          records.delete();
          for (int i = 0; i < count; i++) begin
            records.push_back(expected.record[i]);
          end
          return;
        end
        records.push_back(seen[r]);
        next++;
      end
      note($sformatf("%s: truncated to %0d of %0d records", name, count, expected.record.size()));
    endfunction

    function string packet_name(expected_packet expected, int sequence_number);
      return $sformatf("packet %0d (event %0d, number %03h)", sequence_number, expected.event_index, expected.event_number);
    endfunction

    // join the uplink parts
    task gather(logic [31:0] h0, int uplink_count, int total);
      logic [31:0] h0_copy;
      logic [31:0] word;
      real seen_ns;
      words.delete();
      words.push_back(h0);
      for (int k = 1; k < uplink_count; k++) begin
        state = $sformatf("waiting for H0 on uplink %0d", k);
        uplinks.wait_part_start(k, h0_copy, seen_ns);
        if (h0_copy != h0) begin
          fail($sformatf("uplink %0d opens with %08h, uplink 0 with %08h", k, h0_copy, h0));
        end
      end
      for (int i = 1; i < total; i++) begin
        state = $sformatf("waiting for word %0d of %0d on uplink %0d", i, total, i % uplink_count);
        uplinks.pop_word(i % uplink_count, word);
        words.push_back(word);
      end
    endtask

    function void check(expected_packet expected, int uplink_count, real seen_ns);
      int sequence_number;
      int count;
      int low;
      int high;
      int tolerance;
      int mismatched_words;
      logic [31:0] expected_words[$];
      logic [RECORD_BITS-1:0] seen_records[$];
      logic [RECORD_BITS-1:0] records[$];
      logic [31:0] h1;
      logic [31:0] h2;
      logic [31:0] crc;
      string name;
      int choices[$];
      string written;
      bit allowed;

      if (model.sequence_open) begin
        model.settle_sequence(words[2][15:0]);
      end
      sequence_number = model.packets_checked;
      name = packet_name(expected, sequence_number);
      count = words[0][11:4];
      if (expected.prefix_only || truncation_allowed(expected, words[0])) begin
        if (count > expected.record.size()) begin
          fail($sformatf("%s: truncated event carries %0d records, only %0d were sent", name, count, expected.record.size()));
          count = expected.record.size();
        end
      end else begin
        count = expected.record.size();
      end
      if (expected.prefix_only) begin
        note($sformatf("%s: closed by the link reset after %0d of %0d records", name, count, expected.record.size()));
      end
      if (truncation_allowed(expected, words[0]) && words.size() == HEADER_WORDS + data_words(count) + 1) begin
        kept_records(expected, count, name, records);
      end else begin
        for (int r = 0; r < count; r++) begin
          records.push_back(expected.record[r]);
        end
      end

      // striping, H2[31:29] and the uplink count written
      model.uplink_choices(seen_ns, choices);
      written = "";
      allowed = 0;
      foreach (choices[i]) begin
        written = {written, i == 0 ? "" : " or ", $sformatf("%0d", choices[i])};
        allowed |= choices[i] == uplink_count;
      end
      if (words[2][31:29] != uplink_count) begin
        fail($sformatf("%s: H2[31:29] is %0d, H0 is on %0d uplinks", name, words[2][31:29], uplink_count));
      end
      if (carriers != UPLINKS'((1 << uplink_count) - 1)) begin
        fail($sformatf("%s: H0 on uplinks %06b, which leaves a gap (H2[31:29] is %0d)", name, carriers, words[2][31:29]));
      end
      if (!allowed) begin
        fail($sformatf("%s: H2[31:29] and the striping give %0d uplinks, CONTROL.uplink_count was %s", name,
                       uplink_count, written));
      end
      if (choices.size() > 1) begin
        uplink_changes_met++;
        note($sformatf("%s: uplink count %s at the packet start, %0d taken", name, written, uplink_count));
      end

      // the lost-event figure and the occupancy depend on timing, so any value within their bounds is taken
      h1 = words[1];
      h2 = words[2];
      seen_h1[expected.event_index] = h1;
      if (allow_loss) begin
        lost_seen.push_back(h1[7:0]);
        if (h1[7:0] < model.lost_events % 256) begin
          fail($sformatf("%s: H1 reports %0d lost events, %0d were lost before it", name, h1[7:0], model.lost_events));
        end
      end else begin
        h1[7:0] = model.lost_events % 256;
      end
      model.occupancy_bounds(count, seen_ns, low, high);
      if (h2[28:16] < low || h2[28:16] > high) begin
        fail($sformatf("%s: occupancy %0d outside %0d to %0d", name, h2[28:16], low, high));
        h2[28:16] = low;
      end
      h2 = expected.h2(uplink_count, h2[28:16], sequence_number);
      expected_words.push_back(expected.h0(count));
      if (expected.mismatch_free) begin
        expected_words[0][2] = words[0][2];
      end
      if (truncation_allowed(expected, words[0])) begin
        expected_words[0][3] = 1'b1;
      end
      expected_words.push_back(expected.h1(h1[7:0]));
      expected_words.push_back(h2);
      pack_records(records, expected_words);
      if (words.size() != expected_words.size() + 1) begin
        fail($sformatf("%s: gathered %0d words for %0d records", name, words.size(), count));
        return;
      end

      // a record with a double upset is sent as read, so each such upset may change one record of its event
      tolerance = record_tolerance.exists(expected.event_index) ? record_tolerance[expected.event_index] : 0;
      if (tolerance > 0) begin
        unpack_records(words, HEADER_WORDS, count, seen_records);
        for (int r = 0; r < count; r++) begin
          if (seen_records[r] != records[r] && tolerance > 0 && $countones(seen_records[r] ^ records[r]) <= 2) begin
            tolerance--;
            note($sformatf("%s: record %0d sent as read, %07h for %07h", name, r, seen_records[r], records[r]));
            for (int b = 0; b < RECORD_BITS; b++) begin
              int index;
              index = HEADER_WORDS * 32 + r * RECORD_BITS + (RECORD_BITS - 1 - b);
              expected_words[index / 32][31 - index % 32] = seen_records[r][b];
            end
          end
        end
      end
      crc = crc_words(expected_words, 0, expected_words.size() - 1);
      expected_words.push_back(crc);

      mismatched_words = 0;
      for (int i = 0; i < words.size(); i++) begin
        if (words[i] != expected_words[i]) begin
          mismatched_words++;
          if (mismatched_words <= 4) begin
            fail($sformatf("%s: word %0d on uplink %0d is %08h, expected %08h", name, i, i % uplink_count, words[i], expected_words[i]));
          end
        end
      end
      if (mismatched_words > 4) begin
        fail($sformatf("%s: %0d words differ in all", name, mismatched_words));
      end

      // highest uplink opening with H0 and then an idle-valued record word
      if (mismatched_words == 0 && uplink_count - 1 >= HEADER_WORDS && uplink_count < words.size() &&
          words[uplink_count - 1] == IDLE_WORD) begin
        idle_openings++;
        note($sformatf("%s: uplink %0d sends H0, then record word %08h", name, uplink_count - 1, words[uplink_count - 1]));
      end
      model.packet_seen(expected, words[0][2], words[0][3], count);
    endfunction

    task run();
      expected_packet expected;
      logic [31:0] h0;
      real seen_ns;
      int uplink_count;
      int count;
      bit carried;
      forever begin
        waiting = 1;
        current = null;
        state = "waiting for an event";
        while (!model.pending()) begin
          @(negedge uplinks.port.clk_link);
        end
        state = $sformatf("waiting for H0 of event %0d on uplink 0", model.next_event);
        uplinks.wait_part_start(0, h0, seen_ns);
        waiting = 0;
        packet_in_progress = model.packets_checked;
        packet_seen_ns = seen_ns;
        while (model.pending() && cfg.lock && cfg.active_request_ns < model.events[model.next_event].start_ns) begin
          @(negedge uplinks.port.clk_link);
        end
        if (!model.pending()) begin
          fail($sformatf("packet %08h with no event left to send", h0));
          continue;
        end
        expected = model.next_packet();
        current = expected;
        collect_model_errors(model);
        while (allow_loss && expected != null && expected.event_number != h0[23:12]) begin
          note($sformatf("event %0d (number %03h) lost", expected.event_index, expected.event_number));
          model.event_lost();
          expected = model.next_packet();
        end
        if (expected == null) begin
          fail($sformatf("packet %08h matches no event", h0));
          continue;
        end
        seen_h0[expected.event_index] = h0;
        seen_at[expected.event_index] = seen_ns;
        if (expected.cut_link >= 0) begin
          if (expected.cut_to(h0[11:4])) begin
            note($sformatf("%s: link %0d cut after %0d of %0d records", packet_name(expected, model.packets_checked),
                           expected.cut_link, expected.cut_kept, expected.cut_sent));
          end else begin
            fail($sformatf("%s: %0d records, which leave %0d of the %0d records of cut link %0d, not a prefix up to a cut",
                           packet_name(expected, model.packets_checked), h0[11:4], expected.cut_kept,
                           expected.cut_sent, expected.cut_link));
          end
        end
        state = $sformatf("looking for H0 %08h on uplinks 1 to %0d", h0, UPLINKS - 1);
        carriers = 1;
        for (int k = 1; k < UPLINKS; k++) begin
          uplinks.opens_with(k, h0, seen_ns + PART_SPREAD_NS, carried);
          carriers[k] = carried;
        end
        uplink_count = $countones(carriers);
        count = expected.prefix_only || truncation_allowed(expected, h0) ? int'(h0[11:4]) : expected.record.size();
        if (count > expected.record.size()) begin
          count = expected.record.size();
        end
        gather(h0, uplink_count, HEADER_WORDS + data_words(count) + 1);
        check(expected, uplink_count, seen_ns);
        collect_model_errors(model);
      end
    endtask

    // packet in progress closed by a link reset, once this checker's process has been stopped
    function void close_packet();
      if (waiting) begin
        fail("bench: a link reset meant for a packet in progress found none");
        return;
      end
      if (current == null) begin
        current = model.next_packet();
      end
      note($sformatf("%s closed by the link reset", packet_name(current, model.packets_checked)));
      model.packet_closed(current);
      current = null;
      waiting = 1;
    endfunction

    // drain
    task drain(real timeout_ns);
      real limit;
      limit = $realtime + timeout_ns;
      while ((model.pending() || !waiting) && $realtime < limit) begin
        @(negedge uplinks.port.clk_link);
      end
      if (model.pending() || !waiting) begin
        fail($sformatf("packets still missing after %0.0f ns: %s", timeout_ns, state));
      end
    endtask

    // lost-event reports
    function void check_lost_reports();
      for (int i = 0; i < lost_seen.size(); i++) begin
        if (i > 0 && lost_seen[i] < lost_seen[i - 1]) begin
          fail($sformatf("lost-event count falls from %0d to %0d in packet %0d", lost_seen[i - 1], lost_seen[i], i));
        end
        if (lost_seen[i] > model.lost_events) begin
          fail($sformatf("packet %0d reports %0d lost events of %0d", i, lost_seen[i], model.lost_events));
        end
      end
      if (lost_seen.size() > 0 && lost_seen[lost_seen.size() - 1] != model.lost_events % 256) begin
        fail($sformatf("last packet reports %0d lost events, %0d were lost", lost_seen[lost_seen.size() - 1], model.lost_events));
      end
    endfunction
  endclass

  // runs
  class tumen_bench;
    virtual tumen_dc_if port;
    tumen_model model;
    link_driver links;
    uplink_monitor uplinks;
    cfg_host cfg;
    packet_checker scoreboard;
    process scoreboard_process;
    string test_name;
    int seed;
    real core_period_ns;
    real watchdog_ns;

    // event plans
    send_t plan_send[LINKS];
    int plan_delay[LINKS];
    int plan_offset[LINKS];
    bit plan_quiet;
    logic [31:0] plan_words[int];
    bit lock_expected[LINKS];
    longint next_slot;
    int event_number;
    logic [BUNCH_BITS-1:0] l1a_bunch[int];
    real traffic_start_ns;
    real traffic_end_ns;

    // register traffic
    bit background_on;
    bit background_running;
    counter_read_t counter_reads[$];
    int zs_cycles_max;
    bit rewriting;

    function new(virtual tumen_dc_if port, real core_period_ns);
      this.port = port;
      this.core_period_ns = core_period_ns;
      test_name = "workload";
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_seed(seed);
      model = new(core_period_ns);
      links = new(port, model);
      uplinks = new(port);
      cfg = new(port, model);
      scoreboard = new(model, uplinks, cfg);
      plan_quiet = 0;
      next_slot = 0;
      event_number = 0;
      traffic_start_ns = 0.0;
      traffic_end_ns = 0.0;
      background_on = 0;
      background_running = 0;
      zs_cycles_max = 0;
      rewriting = 0;
      for (int j = 0; j < LINKS; j++) begin
        lock_expected[j] = 0;
      end
      case (test_name)
        "workload": watchdog_ns = 150000.0;
        "truncate": watchdog_ns = 120000.0;
        "errors": watchdog_ns = 400000.0;
        "capture": watchdog_ns = 150000.0;
        "reset_core": watchdog_ns = 300000.0;
        // up to four bursts of uplink_count writes (uplink_count_burst)
        "one_uplink", "striping": watchdog_ns = 150000.0;
        default: watchdog_ns = 80000.0;
      endcase
    endfunction

    task wait_until(real time_ns);
      if (time_ns > $realtime) begin
        #(time_ns - $realtime);
      end
    endtask

    // plans

    function void plan_clear();
      for (int j = 0; j < LINKS; j++) begin
        plan_send[j] = SEND_NORMAL;
        plan_delay[j] = 0;
        plan_offset[j] = 7;
      end
      plan_words.delete();
    endfunction

    // random skew within a limit
    function void plan_random_skew(int limit_cycles);
      int reference;
      reference = 0;
      for (int j = 0; j < LINKS; j++) begin
        if (links.phase[j] < links.phase[reference]) begin
          reference = j;
        end
      end
      for (int j = 0; j < LINKS; j++) begin
        int room;
        room = (limit_cycles - (links.phase[j] - links.phase[reference])) / 4;
        plan_delay[j] = room > 0 ? random_range(0, room) : 0;
      end
    endfunction

    function void plan_random_crc(int percent);
      for (int j = 0; j < LINKS; j++) begin
        if (plan_send[j] == SEND_NORMAL && random_range(0, 99) < percent) begin
          plan_send[j] = SEND_CRC;
        end
      end
    endfunction

    // skew behind the earliest link
    function int plan_skew(int j);
      int earliest;
      earliest = 1 << 30;
      for (int k = 0; k < LINKS; k++) begin
        if (k != j && plan_send[k] != SEND_NONE) begin
          int start;
          start = links.phase[k] + 4 * plan_delay[k];
          if (start < earliest) begin
            earliest = start;
          end
        end
      end
      return links.phase[j] + 4 * plan_delay[j] - earliest;
    endfunction

    // skew at a limit
    function void plan_at_limit(int j, int limit_cycles);
      plan_delay[j] = 0;
      while (plan_skew(j) + 4 <= limit_cycles) begin
        plan_delay[j]++;
      end
    endfunction

    // channel word
    function logic [31:0] channel_word(int position);
      logic [31:0] word;
      logic [15:0] limit;
      if (plan_words.exists(position)) begin
        return plan_words[position];
      end
      word = random32();
      limit = model.threshold_register[position];
      if (plan_quiet) begin
        word[15:0] = 16'(random_range(0, int'(limit) - 1));
        return word;
      end
      case (random_range(0, 19))
        0: word[15:0] = limit;
        1: word[15:0] = limit - 16'd1;
        2: word[15:0] = limit + 16'd1;
        3: word = IDLE_WORD;
        4: word[31:24] = LINK_MARKER;
        5, 6, 7, 8, 9, 10, 11, 12, 13: word[15:0] = 16'(random_range(0, 'h0FFF));
        default: ;
      endcase
      return word;
    endfunction

    // Channel words that make the first record word after H0 on the highest uplink the idle word. The survivors
    // are given by position, the idle word is laid over their packed records, and every other position up to the
    // last survivor is kept below its threshold. Only five or six uplinks can show it, because below that the
    // word is a header word, and at four uplinks the second record would need a position above 239.
    function void plan_idle_opening(int uplink_count, int survivors[$]);
      logic [RECORD_BITS-1:0] records[$];
      logic [RECORD_BITS-1:0] forced[$];
      logic [31:0] packed_words[$];
      logic [LINKS-1:0] enabled;
      int target;
      int next;

      // survivors above every threshold, then the idle word laid over them
      foreach (survivors[r]) begin
        records.push_back({8'(survivors[r]), 2'(random32()), 3'b111, 13'(random32())});
      end
      pack_records(records, packed_words);
      target = uplink_count - 1 - HEADER_WORDS;
      if (target < 0 || target >= packed_words.size()) begin
        fail($sformatf("bench: %0d survivors give no record word %0d", survivors.size(), target));
        return;
      end
      packed_words[target] = IDLE_WORD;
      unpack_records(packed_words, 0, records.size(), forced);

      enabled = control_fields(model.control_register).link_enable;
      next = 0;
      for (int q = 0; q <= survivors[survivors.size() - 1]; q++) begin
        logic [15:0] limit;
        limit = model.threshold_register[q];
        if (!enabled[q % LINKS]) begin
          continue;
        end
        if (next < survivors.size() && q == survivors[next]) begin
          if (forced[next][25:18] != 8'(q) || forced[next][15:0] < limit) begin
            fail($sformatf("bench: survivor %0d cannot carry the idle word (record %07h)", q, forced[next]));
          end
          plan_words[q] = {14'(random32()), forced[next][17:0]};
          next++;
        end else begin
          plan_words[q] = {16'(random32()), 16'(random_range(0, int'(limit) - 1))};
        end
      end
      if (next != survivors.size()) begin
        fail($sformatf("bench: %0d of %0d survivors lie on enabled links", next, survivors.size()));
      end
    endfunction

    function logic [31:0] without_idle_bytes(logic [31:0] word);
      for (int i = 0; i < 4; i++) begin
        if (word[8 * i +: 8] == IDLE_WORD[7:0]) begin
          word[8 * i +: 8] = 8'h3D;
        end
      end
      return word;
    endfunction

    // event onto the links
    function event_record schedule_event(longint base, logic [EVENT_BITS-1:0] number, logic [BUNCH_BITS-1:0] bunch);
      event_record record;
      real start_ns;
      record = model.new_event();
      start_ns = 1.0e12;
      for (int j = 0; j < LINKS; j++) begin
        link_packet packet;
        logic [31:0] words[$];
        longint first;
        if (plan_send[j] == SEND_NONE) begin
          continue;
        end
        packet = new(plan_send[j] == SEND_NUMBER ? number + EVENT_BITS'(plan_offset[j]) : number, bunch);
        for (int k = 0; k < WORDS_PER_PACKET; k++) begin
          packet.channel[k] = channel_word(LINKS * k + j);
        end
        if (plan_send[j] == SEND_CRC) begin
          packet.crc_flip = 32'h1 << random_range(0, 31);
        end

        // a broken marker drops the word lock, so nothing in that packet may look like idle bytes and a marker
        if (plan_send[j] == SEND_MARKER) begin
          packet.marker = LINK_MARKER ^ (8'h1 << random_range(0, 7));
          for (int k = 0; k < WORDS_PER_PACKET; k++) begin
            packet.channel[k] = without_idle_bytes(packet.channel[k]);
          end
          model.align_loss[j]++;
        end
        packet.words(words);
        if (plan_send[j] == SEND_MARKER) begin
          words[LINK_PACKET_WORDS - 1] = without_idle_bytes(words[LINK_PACKET_WORDS - 1]);
        end

        first = base + plan_delay[j];
        if (links.phase[j] + 4 * first <= links.cycle_count + 2) begin
          fail($sformatf("bench: event %0d link %0d scheduled in the past", record.index, j));
        end
        for (longint s = first - 1; s <= first + LINK_PACKET_WORDS; s++) begin
          if (links.slot_words.exists(links.slot_key(s, j))) begin
            fail($sformatf("bench: event %0d link %0d packets too close", record.index, j));
          end
        end
        foreach (words[i]) begin
          links.slot_words[links.slot_key(first + i, j)] = words[i];
        end
        record.packet[j] = packet;
        record.header_ns[j] = links.edge_ns(links.phase[j] + 4 * first + 3);
        lock_expected[j] = plan_send[j] != SEND_MARKER;
        if (plan_send[j] != SEND_MARKER && record.header_ns[j] < start_ns) begin
          start_ns = record.header_ns[j];
        end
      end
      record.start_ns = start_ns;
      model.count_link_errors(record);
      return record;
    endfunction

    // packet of no event on one link, which the block must drain
    function void schedule_stray(int link, logic [EVENT_BITS-1:0] number, longint first);
      link_packet packet;
      logic [31:0] words[$];
      packet = new(number, BUNCH_BITS'(random32()));
      for (int k = 0; k < WORDS_PER_PACKET; k++) begin
        packet.channel[k] = channel_word(LINKS * k + link);
      end
      packet.words(words);
      if (links.phase[link] + 4 * first <= links.cycle_count + 2) begin
        fail($sformatf("bench: stray packet on link %0d scheduled in the past", link));
      end
      for (longint s = first - 1; s <= first + LINK_PACKET_WORDS; s++) begin
        if (links.slot_words.exists(links.slot_key(s, link))) begin
          fail($sformatf("bench: stray packet on link %0d too close to another", link));
        end
      end
      foreach (words[i]) begin
        links.slot_words[links.slot_key(first + i, link)] = words[i];
      end
    endfunction

    function int longest_delay();
      int longest;
      longest = 0;
      for (int j = 0; j < LINKS; j++) begin
        if (plan_delay[j] > longest) begin
          longest = plan_delay[j];
        end
      end
      return longest;
    endfunction

    // numbered event with its L1A
    task send_event(input int gap_words, input bit with_l1a, output event_record record);
      longint base;
      real header_ns;
      logic [BUNCH_BITS-1:0] bunch;
      base = next_slot;
      header_ns = links.slot_ns(base);
      bunch = model.bunch_at(links.cycle_count);
      if (with_l1a) begin
        wait_until(header_ns - 700.0);
        links.fast_command(0, 0, 0, 1);
        bunch = model.last_bunch;
        if (links.slot_after($realtime + 400.0) > base) begin
          base = links.slot_after($realtime + 400.0);
        end
        header_ns = links.slot_ns(base);
      end
      wait_until(header_ns - 120.0);
      if (links.slot_after($realtime) > base) begin
        base = links.slot_after($realtime);
      end
      record = schedule_event(base, EVENT_BITS'(event_number), bunch);
      event_number = (event_number + 1) % 4096;
      next_slot = base + LINK_PACKET_WORDS + 1 + longest_delay() + gap_words;
    endtask

    // event of a chosen number
    task send_event_numbered(int number, logic [BUNCH_BITS-1:0] bunch, output event_record record);
      longint base;
      base = next_slot;
      wait_until(links.slot_ns(base) - 120.0);
      if (links.slot_after($realtime) > base) begin
        base = links.slot_after($realtime);
      end
      record = schedule_event(base, EVENT_BITS'(number), bunch);
      next_slot = base + LINK_PACKET_WORDS + 1 + longest_delay() + 8;
      wait_until(record.start_ns + 300.0);
    endtask

    task send_l1a();
      int number;
      number = model.event_counter;
      links.fast_command(0, 0, 0, 1);
      l1a_bunch[number] = model.last_bunch;
    endtask

    task wait_checked(int index);
      while (model.next_event <= index && model.pending()) begin
        @(negedge port.clk_link);
      end
    endtask

    // bring-up

    task reset_all();
      port.rst_link_n = 1'b0;
      port.rst_core_n = 1'b0;
      port.rst_cfg_n = 1'b0;
      port.test_mode = 1'b0;
      port.scan_en = 1'b0;
      port.test_trigger = 1'b0;
      port.scan_in = '0;
      ->port.update;
      #100.0;
      @(posedge port.clk_cfg);
      #1.0;
      port.rst_cfg_n = 1'b1;
      ->port.update;
      @(posedge port.clk_link);
      #1.0;
      port.rst_link_n = 1'b1;
      ->port.update;
      uplinks.flush(1, 16);
      @(posedge port.clk_core);
      #1.0;
      port.rst_core_n = 1'b1;
      ->port.update;
      repeat (8) @(posedge port.clk_cfg);
    endtask

    task write_control(logic [5:0] link_enable, int uplink_count, int window, bit zs_enable);
      control_t value;
      value.link_enable = link_enable;
      value.uplink_count = 3'(uplink_count);
      value.window = 4'(window);
      value.zs_enable = zs_enable;
      cfg.write(ADDR_CONTROL, control_word(value));
    endtask

    // thresholds
    task write_thresholds(int first, int last, int step);
      for (int q = first; q <= last; q += step) begin
        cfg.write(ADDR_THRESHOLD + 16'(4 * q), {16'(random32()), 16'(random_range('h0200, 'h2000))});
      end
    endtask

    task check_thresholds(int first, int last, int step);
      for (int q = first; q <= last; q += step) begin
        cfg.check(ADDR_THRESHOLD + 16'(4 * q), $sformatf("THRESHOLD %0d", q));
      end
    endtask

    // running bunch counter
    function void check_bunch(logic [31:0] value, bit err, real request_ns, real ack_ns);
      longint first;
      longint last;
      int low;
      int high;
      first = longint'((request_ns - links.first_edge_ns) / LINK_PERIOD_NS);
      last = longint'((ack_ns - links.first_edge_ns) / LINK_PERIOD_NS) + 2;
      low = int'(model.bunch_at(first)) - 1;
      high = int'(model.bunch_at(last)) + 1;
      if (err || (high >= low && (int'(value) < low || int'(value) > high))) begin
        fail($sformatf("BUNCH reads %0d, expected %0d to %0d", value, low, high));
      end
    endfunction

    function void check_zs_cycles(logic [31:0] value, bit err);
      if (err || (value != GROUPS && (value != 0 || model.events_written > 0))) begin
        fail($sformatf("ZS_CYCLES reads %0d%s", value, err ? " with cfg_err" : ""));
      end
      if (!err && value > zs_cycles_max) begin
        zs_cycles_max = value;
      end
    endfunction

    // one background access
    task background_access();
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      logic [15:0] address;
      int choice;
      choice = random_range(0, 99);
      if (choice < 25) begin
        cfg.read(ADDR_ZS_CYCLES, value, err, request_ns, ack_ns);
        check_zs_cycles(value, err);
      end else if (choice < 35) begin
        cfg.write(ADDR_SCRATCH, random32());
      end else if (choice < 45) begin
        cfg.check(ADDR_SCRATCH, "SCRATCH");
      end else if (choice < 50) begin
        cfg.check(ADDR_ID, "ID");
      end else if (choice < 55) begin
        cfg.check(ADDR_CONTROL, "CONTROL");
      end else if (choice < 60) begin
        cfg.check(ADDR_ORBIT, "ORBIT");
      end else if (choice < 65) begin
        case (random_range(0, 5))
          0: address = ADDR_CFG_VOTER;
          1: address = ADDR_LINK_VOTER;
          2: address = ADDR_CORE_VOTER;
          3: address = ADDR_DESC_CORRECTED;
          4: address = ADDR_DESC_DETECTED;
          default: address = 16'h0;
        endcase
        if (address == 0) begin
          address = ADDR_OVERFLOW + 16'(4 * random_range(0, LINKS - 1));
          cfg.check(address, "OVERFLOW");
        end else begin
          cfg.expect_value(address, '0, "a register that must stay zero");
        end
      end else if (choice < 70) begin
        cfg.read(ADDR_CORE_STATUS, value, err, request_ns, ack_ns);
        if (err || value[12:8] > DESCRIPTORS || (value & ~32'h00001F03) != 0) begin
          fail($sformatf("CORE_STATUS reads %08h", value));
        end
      end else if (choice < 75) begin
        cfg.read(ADDR_OCCUPANCY, value, err, request_ns, ack_ns);
        if (err || value > RECORDS + PIPELINE_WORDS) begin
          fail($sformatf("OCCUPANCY reads %0d", value));
        end
      end else if (choice < 80) begin
        cfg.read(ADDR_BUNCH, value, err, request_ns, ack_ns);
        check_bunch(value, err, request_ns, ack_ns);
      end else if (choice < 85) begin
        case (random_range(0, 3))
          0: address = 16'h0010 + 16'(4 * random_range(0, 3));
          1: address = ADDR_THRESHOLD + 16'(4 * THRESHOLDS + 4 * random_range(0, 15));
          2: address = 16'(random_range(0, 'h3FFF)) | 16'h1;
          default: address = 16'h4000 + 16'(4 * random_range(0, 'h0FFF));
        endcase
        cfg.refused(address, "an unmapped address");
      end else begin
        case (random_range(0, 8))
          0: address = ADDR_EVENTS;
          1: address = ADDR_PACKETS;
          2: address = ADDR_MISMATCH;
          3: address = ADDR_ABSENT;
          4: address = ADDR_LOST_EVENTS;
          5: address = ADDR_TRUNCATED;
          6: address = ADDR_L1A_LOST;
          7: address = ADDR_CRC_ERRORS + 16'(4 * random_range(0, LINKS - 1));
          default: address = ADDR_ALIGN_LOSS + 16'(4 * random_range(0, LINKS - 1));
        endcase
        cfg.read(address, value, err, request_ns, ack_ns);
        if (err) begin
          fail($sformatf("counter %04h read answered cfg_err", address));
        end else begin
          counter_read_t entry;
          entry.address = address;
          entry.value = value;
          entry.request_ns = request_ns;
          counter_reads.push_back(entry);
        end
      end
    endtask

    task background_traffic();
      background_running = 1;
      while (background_on) begin
        #(real'(random_range(150, 700)));
        if (background_on) begin
          background_access();
        end
      end
      background_running = 0;
    endtask

    task start_background();
      background_on = 1;
      fork
        background_traffic();
      join_none
    endtask

    task stop_background();
      background_on = 0;
      while (background_running) begin
        @(posedge port.clk_cfg);
      end
    endtask

    // counters read during traffic
    function void check_counter_reads();
      for (int i = 0; i < counter_reads.size(); i++) begin
        expect_t final_value;
        final_value = model.expect_read(counter_reads[i].address);
        if (counter_reads[i].value > final_value.high) begin
          fail($sformatf("counter %04h read %0d during traffic, above its final %0d",
                         counter_reads[i].address, counter_reads[i].value, final_value.high));
        end
        for (int k = i + 1; k < counter_reads.size(); k++) begin
          if (counter_reads[k].address == counter_reads[i].address && counter_reads[k].value < counter_reads[i].value) begin
            fail($sformatf("counter %04h falls from %0d to %0d", counter_reads[i].address, counter_reads[i].value,
                           counter_reads[k].value));
            break;
          end
        end
      end
      counter_reads.delete();
    endfunction

    // every register at rest
    task check_all_registers();
      logic [31:0] value;
      logic [5:0] locks;
      bit err;
      real request_ns;
      real ack_ns;
      model.apply_pushes($realtime);
      check_counter_reads();
      cfg.check(ADDR_ID, "ID");
      cfg.check(ADDR_SCRATCH, "SCRATCH");
      cfg.check(ADDR_CFG_VOTER, "CFG_VOTER");
      locks = '0;
      for (int j = 0; j < LINKS; j++) begin
        locks[j] = lock_expected[j];
      end
      cfg.expect_value(ADDR_LINK_STATUS, {26'h0, locks}, "LINK_STATUS");
      cfg.read(ADDR_BUNCH, value, err, request_ns, ack_ns);
      check_bunch(value, err, request_ns, ack_ns);
      cfg.check(ADDR_EVENT, "EVENT");
      cfg.check(ADDR_ORBIT, "ORBIT");
      cfg.check(ADDR_L1A_LOST, "L1A_LOST");
      cfg.check(ADDR_LINK_VOTER, "LINK_VOTER");
      for (int j = 0; j < LINKS; j++) begin
        cfg.check(ADDR_CRC_ERRORS + 16'(4 * j), $sformatf("CRC_ERRORS %0d", j));
        cfg.check(ADDR_ALIGN_LOSS + 16'(4 * j), $sformatf("ALIGN_LOSS %0d", j));
        cfg.check(ADDR_OVERFLOW + 16'(4 * j), $sformatf("OVERFLOW %0d", j));
      end
      cfg.check(ADDR_CONTROL, "CONTROL");
      cfg.check(ADDR_CORE_STATUS, "CORE_STATUS");
      cfg.check(ADDR_OCCUPANCY, "OCCUPANCY");
      cfg.check(ADDR_ZS_CYCLES, "ZS_CYCLES");
      cfg.check(ADDR_EVENTS, "EVENTS");
      cfg.check(ADDR_LOST_EVENTS, "LOST_EVENTS");
      cfg.check(ADDR_TRUNCATED, "TRUNCATED");
      cfg.check(ADDR_SRAM_CORRECTED, "SRAM_CORRECTED");
      cfg.check(ADDR_SRAM_DETECTED, "SRAM_DETECTED");
      cfg.check(ADDR_DESC_CORRECTED, "DESC_CORRECTED");
      cfg.check(ADDR_DESC_DETECTED, "DESC_DETECTED");
      cfg.check(ADDR_MISMATCH, "MISMATCH");
      cfg.check(ADDR_CORE_VOTER, "CORE_VOTER");
      cfg.check(ADDR_PACKETS, "PACKETS");
      cfg.check(ADDR_ABSENT, "ABSENT");
      cfg.check(ADDR_CFG_ERRORS, "CFG_ERRORS");
    endtask

    // end of run
    task finish_run(real drain_ns);
      stop_background();
      scoreboard.drain(drain_ns);
      repeat (200) @(posedge port.clk_link);
      uplinks.check_idle();
      check_all_registers();
      scoreboard.check_lost_reports();
      collect_model_errors(model);
      collect_macro_violations();
      note($sformatf("%0d events sent, %0d packets checked since the last core reset, %0d lost, %0d truncated, %0d closed",
                     model.events.size(), model.packets_checked, model.lost_events, model.truncations, model.closures));
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures in %s", failures, test_name);
      end
      $finish;
    endtask

    // resets

    // access at a reset release
    task release_with_access(int domain, logic [15:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      @(negedge port.clk_cfg);
      fork
        begin
          @(posedge port.clk_cfg);
          #1.0;
          case (domain)
            0: port.rst_cfg_n = 1'b1;
            1: port.rst_link_n = 1'b1;
            default: port.rst_core_n = 1'b1;
          endcase
          ->port.update;
        end
        begin
          cfg.read(address, value, err, request_ns, ack_ns);
        end
      join
      if (err) begin
        fail($sformatf("access to %s in the first cycle after the reset answered cfg_err", name));
      end else if (value != expected) begin
        fail($sformatf("access to %s in the first cycle after the reset reads %08h, expected %08h", name, value, expected));
      end
    endtask

    // access meeting a reset
    task access_meets_reset(input logic [15:0] address, input int domain, input real delay_ns, input string name,
                            output real reset_ns);
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      fork
        begin
          cfg.read(address, value, err, request_ns, ack_ns);
        end
        begin
          while (port.cfg_req !== 1'b1) begin
            #1.0;
          end
          #(delay_ns);
          if (domain == 1) begin
            port.rst_link_n = 1'b0;
          end else begin
            port.rst_core_n = 1'b0;
          end
          ->port.update;
          uplinks.flush(0);
          reset_ns = $realtime;
        end
      join
      if (!err) begin
        fail($sformatf("access to %s in flight at its domain's reset was not answered with cfg_err", name));
      end
    endtask

    // request that starts in a reset of the link or core domain; a release before the bank sees the request
    // leaves no trace, and one after it leaves the bank not ready, so the access is refused
    task request_in_reset(int domain, logic [15:0] address, logic [31:0] data, real release_ns, bit expect_err,
                          string name);
      logic [31:0] value;
      bit err;
      bit write;
      real request_ns;
      real ack_ns;
      expect_t expected;
      write = domain == 2;
      scoreboard.drain(20000.0);
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      uplinks.flush(0);
      if (domain == 1) begin
        port.rst_link_n = 1'b0;
        ->port.update;
        links.noise = 1;
        model.link_reset($realtime);
        for (int j = 0; j < LINKS; j++) begin
          lock_expected[j] = 0;
        end
      end else begin
        port.rst_core_n = 1'b0;
        ->port.update;
        model.core_reset($realtime);
      end
      #100.0;
      fork
        begin
          cfg.access(write, address, data, value, err, request_ns, ack_ns);
        end
        begin
          wait (port.cfg_req === 1'b1);
          #(release_ns);
          if (domain == 1) begin
            port.rst_link_n = 1'b1;
          end else begin
            port.rst_core_n = 1'b1;
          end
          ->port.update;
        end
      join
      uplinks.flush(1, 16);
      if (write) begin
        model.register_write(address, data, request_ns, ack_ns, err);
      end else if (err) begin
        model.register_read_error();
      end
      expected = model.expect_read(address);
      if (err != expect_err) begin
        fail($sformatf("%s of %s starting in its domain's reset, released %0.0f ns after the request, answered %s",
                       write ? "write" : "read", name, release_ns, err ? "cfg_err" : "ok"));
      end else if (!write && !err && value != expected.low) begin
        fail($sformatf("read of %s starting in its domain's reset reads %08h, expected %08h", name, value, expected.low));
      end
      cfg.check(address, name);
      repeat (24) @(posedge port.clk_link);
      links.noise = 0;
    endtask

    task check_reset_outputs(logic [7:0] expected, int cycles, string what);
      repeat (8) @(negedge port.clk_link);
      for (int i = 0; i < cycles; i++) begin
        @(negedge port.clk_link);
        for (int k = 0; k < UPLINKS; k++) begin
          if (port.up_data[8 * k +: 8] != expected) begin
            fail($sformatf("uplink %0d sends %02h %s", k, port.up_data[8 * k +: 8], what));
            return;
          end
        end
      end
    endtask

    // spaced events
    task reset_traffic(int count, int gap, output event_record record);
      for (int i = 0; i < count; i++) begin
        plan_clear();
        plan_random_skew(8);
        send_event(gap, 1, record);
      end
    endtask

    // The reset point is limit_ns after the last event's start, or the moment the packet ahead of it has been
    // checked if that comes later with the link phases and skews, so that no packet is still out when the reset
    // meets the last event.
    task wait_packets_before(event_record record, real limit_ns);
      wait_checked(record.index - 1);
      wait_until(record.start_ns + limit_ns);
    endtask

    // runs

    task test_workload();
      event_record record;
      int events;
      events = 20;
      write_thresholds(0, POSITIONS - 1, 1);
      write_thresholds(POSITIONS, THRESHOLDS - 1, 5);
      check_thresholds(0, THRESHOLDS - 1, 17);
      write_control(6'h3F, UPLINKS, WINDOW_RESET, 1);
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      traffic_start_ns = links.slot_ns(next_slot) - 700.0;
      for (int i = 0; i < events; i++) begin
        plan_clear();
        plan_random_skew(12);
        plan_random_crc(5);
        send_event(0, 1, record);
        fork
          workload_action(record, i == events - 1);
        join_none
      end
      wait_checked(model.events.size() - 1);
      traffic_end_ns = $realtime;
      stop_background();
      scoreboard.drain(20000.0);
      $display("FIGURE zs_cycles %0d", zs_cycles_max);
      $display("FIGURE zs_lanes %0d", LANES);
      $display("FIGURE traffic_start_ns %0d", int'(traffic_start_ns));
      $display("FIGURE traffic_end_ns %0d", int'(traffic_end_ns));
      $display("FIGURE cycles %0d", int'((traffic_end_ns - traffic_start_ns) / core_period_ns));
      finish_run(5000.0);
    endtask

    // per-event register action
    task workload_action(event_record record, bit last);
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      int position;
      control_t control;
      wait_until(record.start_ns + 150.0);
      cfg.read(ADDR_ZS_CYCLES, value, err, request_ns, ack_ns);
      check_zs_cycles(value, err);
      if (last) begin
        return;
      end
      position = random_range(0, POSITIONS - 1);
      case (random_range(0, 9))
        0, 1, 2, 3: cfg.write(ADDR_THRESHOLD + 16'(4 * position), {16'(random32()), 16'(random_range('h0200, 'h2000))});
        4: cfg.check(ADDR_THRESHOLD + 16'(4 * position), $sformatf("THRESHOLD %0d", position));
        5: begin
          control = control_fields(model.control_register);
          control.zs_enable = !control.zs_enable;
          cfg.write(ADDR_CONTROL, control_word(control));
        end
        default: ;
      endcase
    endtask

    task test_upsets();
      event_record record;
      int singles;
      int doubles;
      singles = 0;
      doubles = 0;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      for (int i = 0; i < 12; i++) begin
        plan_clear();
        plan_random_skew(8);
        plan_random_crc(5);
        send_event(4, 1, record);
        wait_until(record.start_ns + 250.0);
        if (i % 3 == 1) begin
          for (int u = 0; u < 3; u++) begin
            tumen_upset_pkg::request(32'h1 << random_range(0, 31));
            singles++;
            #40.0;
          end
        end else if (i % 3 == 2) begin
          int first;
          int second;
          first = random_range(0, 31);
          second = (first + random_range(1, 31)) % 32;
          tumen_upset_pkg::request((32'h1 << first) | (32'h1 << second));
          scoreboard.record_tolerance[record.index] = 1;
          doubles++;
        end
      end
      model.sram_corrected = singles;
      model.sram_detected = doubles;
      stop_background();
      scoreboard.drain(20000.0);
      if (tumen_upset_pkg::requests.size() != 0) begin
        fail($sformatf("%0d upset requests found no write", tumen_upset_pkg::requests.size()));
      end
      if (tumen_upset_pkg::applied.size() != singles + doubles) begin
        fail($sformatf("%0d upsets applied of %0d", tumen_upset_pkg::applied.size(), singles + doubles));
      end
      foreach (tumen_upset_pkg::applied[u]) begin
        note($sformatf("upset %08h in bank model %0d word %0d", tumen_upset_pkg::applied[u].flip,
                       tumen_upset_pkg::applied[u].instance_number, tumen_upset_pkg::applied[u].address));
      end
      finish_run(5000.0);
    endtask

    task test_reset_link();
      event_record record;
      event_record first;
      real reset_ns;
      real latest_ns;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(4, 24, record);
      stop_background();
      wait_packets_before(record, 600.0);
      check_counter_reads();

      // reset in mid-event
      access_meets_reset(ADDR_EVENT, 1, 27.0, "EVENT", reset_ns);
      model.link_reset(reset_ns);
      record.closed = 1;

      // the front ends stop mid-packet and send bytes with no marker, so that no data can pass for a header
      // while the links hunt
      links.cut(links.cycle_count / 4 - 2);
      links.noise = 1;
      for (int j = 0; j < LINKS; j++) begin
        lock_expected[j] = 0;
      end
      check_reset_outputs(8'h00, 30, "during the link reset");
      cfg.refused(ADDR_EVENT, "EVENT in reset");
      cfg.check(ADDR_CONTROL, "CONTROL");
      cfg.check(ADDR_ID, "ID");
      uplinks.flush(1, 16);
      release_with_access(1, ADDR_EVENT, 32'h0, "EVENT");
      repeat (24) @(posedge port.clk_link);
      links.noise = 0;

      // requests that start in the reset
      request_in_reset(1, ADDR_EVENT, '0, 80.0, 1, "EVENT");
      request_in_reset(1, ADDR_EVENT, '0, 10.0, 0, "EVENT");

      // counting again from the ECR
      links.fast_command(0, 1, 1, 0);
      event_number = 0;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(4, 4, record);

      // reset in mid-packet on one uplink, with the next event queued behind it
      set_uplinks_idle(1, 6'h3F, 0);
      plan_clear();
      send_event(2, 1, first);
      plan_clear();
      send_event(2, 1, record);
      stop_background();
      while (model.next_event < first.index || scoreboard.waiting) begin
        @(negedge port.clk_link);
      end
      wait_until(scoreboard.packet_seen_ns + 2500.0);
      if (model.next_event != first.index || record.start_ns + 1600.0 > $realtime) begin
        fail("bench: the link reset does not meet the first packet alone");
      end
      check_counter_reads();
      scoreboard_process.kill();
      scoreboard.close_packet();
      uplinks.flush(0);
      port.rst_link_n = 1'b0;
      ->port.update;
      model.link_reset($realtime);
      for (int j = 0; j < LINKS; j++) begin
        lock_expected[j] = 0;
      end
      #200.0;
      @(posedge port.clk_link);
      #1.0;
      port.rst_link_n = 1'b1;
      ->port.update;
      uplinks.flush(1, 16);
      start_scoreboard();
      repeat (8) @(posedge port.clk_link);
      links.fast_command(0, 1, 1, 0);
      event_number = 0;
      set_uplinks_idle(UPLINKS, 6'h3F, 0);
      reset_traffic(2, 4, record);

      // Reset a few words into a packet, while every ingest FIFO still holds the header. A write pointer still
      // published after the release would hand that header out again. The background accesses stop first, so
      // that none meets the reset.
      stop_background();
      scoreboard.drain(20000.0);
      check_counter_reads();
      next_slot = links.slot_after($realtime + 800.0);
      plan_clear();
      send_event(4, 1, record);
      latest_ns = 0.0;
      for (int j = 0; j < LINKS; j++) begin
        if (record.header_ns[j] > latest_ns) begin
          latest_ns = record.header_ns[j];
        end
      end
      wait_until(latest_ns + 100.0);
      uplinks.flush(0);
      port.rst_link_n = 1'b0;
      ->port.update;
      model.link_reset($realtime);
      record.closed = 1;
      links.cut(links.cycle_count / 4 - 2);
      links.noise = 1;
      for (int j = 0; j < LINKS; j++) begin
        lock_expected[j] = 0;
      end
      check_reset_outputs(8'h00, 8, "during a link reset early in a packet");
      @(posedge port.clk_link);
      #1.0;
      port.rst_link_n = 1'b1;
      ->port.update;
      uplinks.flush(1, 16);
      repeat (24) @(posedge port.clk_link);
      links.noise = 0;
      links.fast_command(0, 1, 1, 0);
      event_number = 0;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(2, 4, record);
      finish_run(20000.0);
    endtask

    task test_reset_core();
      event_record record;
      event_record first;
      real reset_ns;
      write_control(6'h3F, 4, 10, 0);
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(4, 40, record);
      stop_background();
      wait_packets_before(record, 450.0);
      // counters read so far are checked against their values at the reset, which clears them
      check_counter_reads();

      // a threshold read waits while the event is in zero suppression, so the reset meets it in flight
      access_meets_reset(ADDR_THRESHOLD + 16'h0010, 2, 150.0, "THRESHOLD 4", reset_ns);
      model.core_reset(reset_ns);
      check_reset_outputs(IDLE_WORD[7:0], 30, "during the core reset");
      cfg.refused(ADDR_CONTROL, "CONTROL in reset");
      cfg.check(ADDR_EVENT, "EVENT");
      uplinks.flush(1);
      release_with_access(2, ADDR_CONTROL, CONTROL_RESET, "CONTROL");

      // writes that start in the reset
      request_in_reset(2, ADDR_CONTROL, 32'h0009_063F, 80.0, 1, "CONTROL");
      request_in_reset(2, ADDR_CONTROL, 32'h000B_063F, 10.0, 0, "CONTROL");

      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(4, 4, record);

      // the shortest resets of either domain at any phase, each followed by a checked event
      for (int i = 0; i < 8; i++) begin
        short_reset(i % 2 == 0 ? 1 : 2, 75.0 + real'(random_range(0, 400)) / 10.0);
        next_slot = links.slot_after($realtime + 800.0);
        reset_traffic(1, 4, record);
      end

      // reset in mid-packet, with the next event queued: the uplinks turn idle and start again afresh
      plan_clear();
      send_event(2, 1, first);
      plan_clear();
      send_event(2, 1, record);
      stop_background();
      while (model.next_event < first.index || scoreboard.waiting) begin
        @(negedge port.clk_link);
      end
      wait_until(scoreboard.packet_seen_ns + 300.0);
      check_counter_reads();
      scoreboard_process.kill();
      uplinks.flush(0);
      port.rst_core_n = 1'b0;
      ->port.update;
      model.core_reset($realtime);
      check_reset_outputs(IDLE_WORD[7:0], 30, "during a core reset in mid-packet");
      port.rst_core_n = 1'b1;
      ->port.update;
      uplinks.flush(1);
      start_scoreboard();
      repeat (8) @(posedge port.clk_cfg);
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(2, 4, record);

      reset_phases();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(1, 4, record);
      finish_run(20000.0);
    endtask

    // Core resets at any phase of clk_core, half of them in the last nanosecond before an edge, meet an event in
    // zero suppression or a threshold write. Every threshold must read back as written, except one whose write
    // was answered with cfg_err, which may keep its old value.
    task reset_phases();
      int failures_before;
      int edges;
      failures_before = failures;
      stop_background();
      scoreboard.drain(20000.0);
      check_counter_reads();
      write_thresholds(0, THRESHOLDS - 1, 1);
      edges = tumen_macro_pkg::enabled_edges;
      for (int i = 0; i < 12; i++) begin
        real offset;
        if (i % 2 == 0) begin
          offset = core_period_ns - real'(random_range(30, 950)) / 1000.0;
        end else begin
          offset = real'(random_range(300, int'(core_period_ns * 1000.0) - 30)) / 1000.0;
        end
        if (i % 4 < 2) begin
          reset_in_zero_suppression(offset);
        end else begin
          reset_in_threshold_write(offset);
        end
      end
      check_thresholds(0, THRESHOLDS - 1, 1);
      if (tumen_macro_pkg::enabled_edges == edges) begin
        fail("bench: the threshold macro was never enabled, so its setup went unchecked");
      end
      collect_macro_violations();
      note($sformatf("core reset phases: 12 resets, %0d enabled edges of the threshold macro checked for setup, 256 thresholds read back: %s",
                     tumen_macro_pkg::enabled_edges - edges, failures == failures_before ? "pass" : "FAIL"));
    endtask

    // reset asserted at a chosen time after the last rising clk_core edge
    task core_reset_pulse(real offset, real edge_ns);
      wait_until(edge_ns + offset);
      uplinks.flush(0);
      port.rst_core_n = 1'b0;
      ->port.update;
      model.core_reset($realtime);
      #100.0;
      port.rst_core_n = 1'b1;
      ->port.update;
      uplinks.flush(1);
    endtask

    task reset_in_zero_suppression(real offset);
      event_record record;
      real edge_ns;
      scoreboard.drain(20000.0);
      write_control(6'h3F, UPLINKS, WINDOW_RESET, 1);
      next_slot = links.slot_after($realtime + 800.0);
      plan_clear();
      send_event(4, 1, record);
      wait_until(record.start_ns + real'(random_range(150, 600)));
      @(posedge port.clk_core);
      edge_ns = $realtime;
      core_reset_pulse(offset, edge_ns);
      note($sformatf("core reset %0.3f ns after a clk_core edge, event %0d in zero suppression", offset, record.index));
      repeat (8) @(posedge port.clk_cfg);
    endtask

    // the reset falls in the core cycle whose closing edge performs the write at the macro
    task reset_in_threshold_write(real offset);
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] value;
      logic [15:0] previous;
      bit err;
      bit found;
      string answer;
      real request_ns;
      real ack_ns;
      real edge_ns;
      int position;
      position = random_range(0, THRESHOLDS - 1);
      address = ADDR_THRESHOLD + 16'(4 * position);
      data = {16'(random32()), 16'(random_range('h0200, 'h2000))};
      previous = model.threshold_register[position];
      scoreboard.drain(20000.0);
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      fork
        begin
          cfg.access(1'b1, address, data, value, err, request_ns, ack_ns);
        end
        begin
          wait (port.cfg_req === 1'b1);
          found = 0;
          for (int cycle = 0; cycle < 200 && !found; cycle++) begin
            @(posedge port.clk_core);
            edge_ns = $realtime;
            #0.2;
            found = tumen_macro_pkg::write_enabled;
          end
          if (!found) begin
            fail($sformatf("bench: the write of THRESHOLD %0d never enabled a write at the macro", position));
          end
          core_reset_pulse(offset, edge_ns);
        end
      join
      answer = err ? "cfg_err" : "ok";
      model.register_write(address, data, request_ns, ack_ns, err);
      if (err) begin
        cfg.read(address, value, err, request_ns, ack_ns);
        if (!err && value == {16'h0, data[15:0]}) begin
          answer = "cfg_err, new value kept";
          model.register_write(address, data, request_ns, ack_ns, 0);
        end else if (!err && value == {16'h0, previous}) begin
          answer = "cfg_err, old value kept";
        end else begin
          fail($sformatf("THRESHOLD %0d reads %08h after its write met a core reset, expected %04h or %04h", position,
                         value, previous, data[15:0]));
        end
      end
      note($sformatf("core reset %0.3f ns after a clk_core edge, write of THRESHOLD %0d answered %s", offset, position,
                     answer));
      repeat (8) @(posedge port.clk_cfg);
    endtask

    task short_reset(int domain, real width_ns);
      stop_background();
      scoreboard.drain(20000.0);
      check_counter_reads();
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      #(real'(random_range(0, 250)) / 10.0);
      uplinks.flush(0);
      if (domain == 1) begin
        port.rst_link_n = 1'b0;
        ->port.update;
        model.link_reset($realtime);
        for (int j = 0; j < LINKS; j++) begin
          lock_expected[j] = 0;
        end
      end else begin
        port.rst_core_n = 1'b0;
        ->port.update;
        model.core_reset($realtime);
      end
      #(width_ns);
      port.rst_link_n = 1'b1;
      port.rst_core_n = 1'b1;
      ->port.update;
      uplinks.flush(1, 16);
      repeat (8) @(posedge port.clk_link);
      if (domain == 1) begin
        links.fast_command(0, 1, 1, 0);
        event_number = 0;
      end
      start_background();
    endtask

    task test_reset_cfg();
      event_record record;
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      // ID in the first cycle after the reset
      port.rst_cfg_n = 1'b0;
      ->port.update;
      model.cfg_reset();
      repeat (6) @(posedge port.clk_cfg);
      release_with_access(0, ADDR_ID, BLOCK_ID, "ID");

      write_control(6'h3F, 5, 12, 0);
      cfg.write(ADDR_SCRATCH, 32'hC0DE_0000 | random_range(1, 'hFFFF));
      write_thresholds(9, 9, 1);
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      for (int i = 0; i < 8; i++) begin
        plan_clear();
        plan_random_skew(12);
        send_event(2, 1, record);

        // a threshold read waits in the core bank while the event is in zero suppression, so the reset
        // withdraws it there, and the request still held afterwards is served
        if (i == 5) begin
          stop_background();
          wait_until(record.start_ns + 250.0);
          fork
            begin
              cfg.read(ADDR_THRESHOLD + 16'h0024, value, err, request_ns, ack_ns);
            end
            begin
              wait (port.cfg_req === 1'b1);
              #60.0;
              port.rst_cfg_n = 1'b0;
              ->port.update;
              model.cfg_reset();
              repeat (8) @(posedge port.clk_cfg);
              #1.0;
              port.rst_cfg_n = 1'b1;
              ->port.update;
            end
          join
          if (err || value != {16'h0, model.threshold_register[9]}) begin
            fail($sformatf("threshold read held through the cfg reset gives %08h%s, expected %08h", value,
                           err ? " with cfg_err" : "", model.threshold_register[9]));
          end
          start_background();
        end
        if (i == 3) begin
          stop_background();

          // request held through the reset
          fork
            begin
              cfg.read(ADDR_CONTROL, value, err, request_ns, ack_ns);
            end
            begin
              while (port.cfg_req !== 1'b1) begin
                #1.0;
              end
              #2.0;
              port.rst_cfg_n = 1'b0;
              ->port.update;
              model.cfg_reset();
              @(negedge port.clk_cfg);
              cfg.expect_silent = 1;
              repeat (12) @(posedge port.clk_cfg);
              cfg.expect_silent = 0;
              #1.0;
              port.rst_cfg_n = 1'b1;
              ->port.update;
            end
          join
          if (err || value != model.control_register) begin
            fail($sformatf("read held through the cfg reset gives %08h%s, expected %08h", value, err ? " with cfg_err" : "",
                           model.control_register));
          end
          cfg.check(ADDR_SCRATCH, "SCRATCH");

          // request at the release
          @(posedge port.clk_cfg);
          #1.0;
          port.rst_cfg_n = 1'b0;
          ->port.update;
          model.cfg_reset();
          repeat (6) @(posedge port.clk_cfg);
          release_with_access(0, ADDR_SCRATCH, 32'h0, "SCRATCH");
          cfg.check(ADDR_CFG_ERRORS, "CFG_ERRORS");
          start_background();
        end
      end
      finish_run(20000.0);
    endtask

    task test_skew();
      event_record record;
      int late;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);

      // one link at the limit
      plan_clear();
      late = random_range(1, LINKS - 1);
      plan_at_limit(late, 12);
      note($sformatf("link %0d skew %0d link cycles", late, plan_skew(late)));
      send_event(2, 1, record);

      // last, then first, link late
      plan_clear();
      plan_delay[LINKS - 1] = 7;
      send_event(2, 1, record);
      plan_clear();
      send_event(2, 1, record);
      plan_clear();
      plan_delay[0] = 7;
      send_event(2, 1, record);
      plan_clear();
      send_event(2, 1, record);

      // a narrow window
      wait_until(record.start_ns + 200.0);
      write_control(6'h3F, UPLINKS, 6, 0);
      plan_clear();
      send_event(2, 1, record);
      plan_clear();
      plan_delay[3] = 4;
      send_event(2, 1, record);
      plan_clear();
      send_event(2, 1, record);
      wait_until(record.start_ns + 200.0);
      write_control(6'h3F, UPLINKS, WINDOW_RESET, 0);

      // dead link and back
      wait_until(record.start_ns + 2000.0);
      links.dead[2] = 1;
      model.align_loss[2]++;
      lock_expected[2] = 0;
      for (int i = 0; i < 2; i++) begin
        plan_clear();
        plan_send[2] = SEND_NONE;
        send_event(2, 1, record);
      end
      wait_until(record.start_ns + 200.0);
      cfg.expect_value(ADDR_LINK_STATUS, 32'h3B, "LINK_STATUS with link 2 dead");
      cfg.check(ADDR_ALIGN_LOSS + 16'h8, "ALIGN_LOSS 2");
      links.dead[2] = 0;
      next_slot += 4;
      plan_clear();
      send_event(2, 1, record);

      // disabled link
      wait_until(record.start_ns + 200.0);
      write_control(6'h3D, UPLINKS, WINDOW_RESET, 0);
      plan_clear();
      plan_random_skew(12);
      send_event(2, 1, record);
      wait_until(record.start_ns + 200.0);
      write_control(6'h3F, UPLINKS, WINDOW_RESET, 0);
      plan_clear();
      plan_random_skew(12);
      send_event(2, 1, record);

      // packets cut by a full ingest FIFO, alone and under traffic, each on its own link so that its OVERFLOW
      // reads 1
      stop_background();
      late = random_range(0, LINKS - 1);
      cut_packet("A", late, 0);
      cut_packet("B", (late + random_range(1, LINKS - 1)) % LINKS, 10);
      finish_run(20000.0);
    endtask

    // A link absent from event N sends its N+1 header 12 to 22 words after the others' N headers, so that the
    // header waits at the head of its FIFO while N is built and the rest of its packet finds the FIFO full.
    // That header heads the FIFO from the moment N closes, two words before the other N+1 headers arrive,
    // which the model takes as its arrival.
    task cut_packet(string name, int link, int further);
      event_record absent_event;
      event_record cut_event;
      event_record record;
      logic [BUNCH_BITS-1:0] bunch[2];
      longint base;
      real last_word_ns;
      real limit_ns;
      real earliest_ns;
      int number;
      int lag;
      int failures_before;

      failures_before = failures;
      lag = random_range(12, 22);
      scoreboard.drain(20000.0);
      number = model.event_counter;
      for (int i = 0; i < 2; i++) begin
        send_l1a();
        bunch[i] = model.last_bunch;
      end

      base = links.slot_after($realtime + 400.0);
      plan_clear();
      plan_send[link] = SEND_NONE;
      absent_event = schedule_event(base, EVENT_BITS'(number), bunch[0]);
      plan_clear();
      plan_delay[link] = lag - (LINK_PACKET_WORDS + 1);
      cut_event = schedule_event(base + LINK_PACKET_WORDS + 1, EVENT_BITS'(number + 1), bunch[1]);
      earliest_ns = 1.0e12;
      last_word_ns = 0.0;
      for (int j = 0; j < LINKS; j++) begin
        if (j != link) begin
          earliest_ns = cut_event.header_ns[j] < earliest_ns ? cut_event.header_ns[j] : earliest_ns;
          if (cut_event.header_ns[j] + (LINK_PACKET_WORDS - 1) * 4 * LINK_PERIOD_NS > last_word_ns) begin
            last_word_ns = cut_event.header_ns[j] + (LINK_PACKET_WORDS - 1) * 4 * LINK_PERIOD_NS;
          end
        end
      end
      cut_event.header_ns[link] = earliest_ns - 2 * 4 * LINK_PERIOD_NS;
      cut_event.start_ns = cut_event.header_ns[link];
      cut_event.cut_link = link;
      model.overflow[link]++;
      event_number = (number + 2) % 4096;
      next_slot = base + 2 * (LINK_PACKET_WORDS + 1);
      note($sformatf("cut packet case %s: link %0d absent from event number %03h, its %03h header %0d link cycles late",
                     name, link, number, (number + 1) % 4096, 4 * lag));

      // After the last word of the other links the event needs the FIFO crossing, at most nine words a link
      // to issue (18 groups), eight cycles to the buffer and its descriptor, about 40 core cycles in all. H0
      // then follows within 500 ns of the packet start, and event N's packet (167 words on six uplinks, 700
      // ns) may still be ahead of it. The 1,548 ns this gives is rounded up.
      if (further == 0) begin
        limit_ns = last_word_ns + 2000.0;
        while (!scoreboard.seen_h0.exists(cut_event.index) && $realtime < limit_ns) begin
          @(negedge port.clk_link);
        end
        if (!scoreboard.seen_h0.exists(cut_event.index)) begin
          fail($sformatf("cut packet case A: event %0d (number %03h) not out %0.0f ns after the last word of the other links",
                         cut_event.index, (number + 1) % 4096, limit_ns - last_word_ns));
          scoreboard_process.kill();
          reset_everything();
          start_scoreboard();
          return;
        end
        while (model.next_event <= cut_event.index && $realtime < limit_ns + 2000.0) begin
          @(negedge port.clk_link);
        end
        cfg.expect_value(ADDR_OVERFLOW + 16'(4 * link), 32'h1, $sformatf("OVERFLOW %0d", link));
        for (int j = 0; j < LINKS; j++) begin
          cfg.check(ADDR_OVERFLOW + 16'(4 * j), $sformatf("OVERFLOW %0d", j));
        end
        note($sformatf("cut packet case A: event %0d without link %0d, event %0d out %0.0f ns after the last word (bound 2000 ns) with link %0d cut, OVERFLOW %0d at 1: %s",
                       absent_event.index, link, cut_event.index, scoreboard.seen_at[cut_event.index] - last_word_ns,
                       link, link, failures == failures_before ? "pass" : "FAIL"));
        return;
      end

      // back to back on every link within the window
      for (int i = 0; i < further; i++) begin
        plan_clear();
        send_event(0, 1, record);
      end
      limit_ns = record.start_ns + 6000.0;
      while (model.next_event <= record.index && $realtime < limit_ns) begin
        @(negedge port.clk_link);
      end
      if (model.next_event <= record.index) begin
        fail($sformatf("cut packet case B: %0d of the %0d later events out, the last one not %0.0f ns after it started",
                       model.next_event - cut_event.index - 1, further, limit_ns - record.start_ns));
      end
      cfg.expect_value(ADDR_OVERFLOW + 16'(4 * link), 32'h1, $sformatf("OVERFLOW %0d", link));
      note($sformatf("cut packet case B: event %0d without link %0d, event %0d with link %0d cut, %0d later events whole, OVERFLOW %0d at 1: %s",
                     absent_event.index, link, cut_event.index, link, further, link, failures == failures_before ? "pass" : "FAIL"));
    endtask

    task test_truncate();
      event_record record;
      real since_ns;
      int queued_max;
      logic [31:0] value;
      bit err;
      real request_ns;
      real ack_ns;
      write_control(6'h3F, 1, WINDOW_RESET, 0);
      scoreboard.allow_loss = 1;
      queued_max = 0;
      next_slot = links.slot_after($realtime + 800.0);
      for (int i = 0; i < 26; i++) begin
        plan_clear();
        for (int j = 1; j < LINKS; j++) begin
          plan_delay[j] = (12 - (links.phase[j] - links.phase[0])) / 4;
        end
        send_event(0, 1, record);
        if (i > 12) begin
          cfg.read(ADDR_CORE_STATUS, value, err, request_ns, ack_ns);
          if (err || value[12:8] > DESCRIPTORS) begin
            fail($sformatf("CORE_STATUS reads %08h", value));
          end
          if (value[12:8] > queued_max) begin
            queued_max = value[12:8];
          end
        end
      end

      // link 0 leads by the window, so that an event may start before the one ahead has written its
      // descriptor, and one uplink fills the descriptor queue while six drain it from the next packet on
      wait_until(record.start_ns + 1500.0);
      since_ns = $realtime;
      while (scoreboard.packet_seen_ns < since_ns || scoreboard.waiting) begin
        @(negedge port.clk_link);
      end
      write_control(6'h3F, UPLINKS, WINDOW_RESET, 0);

      // events lost at the end show only in a later packet, so the queue is watched instead of the packets
      do begin
        #1000.0;
        cfg.read(ADDR_CORE_STATUS, value, err, request_ns, ack_ns);
      end while (value != 0 && $realtime < record.start_ns + 60000.0);
      note($sformatf("descriptor queue seen at %0d of %0d", queued_max, DESCRIPTORS));

      // next event reports every loss
      next_slot = links.slot_after($realtime + 800.0);
      plan_clear();
      send_event(0, 1, record);
      scoreboard.drain(20000.0);
      if (model.lost_events == 0) begin
        fail("no event was lost: the descriptor queue never filled");
      end
      if (model.truncations == 0) begin
        note("no event was truncated: the buffer never filled");
      end
      finish_run(20000.0);
    endtask

    task test_one_uplink();
      event_record record;
      write_control(6'h09, 1, WINDOW_RESET, 0);
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      for (int i = 0; i < 6; i++) begin
        plan_clear();
        plan_random_skew(12);
        plan_random_crc(5);
        send_event(40, 1, record);
      end
      wait_until(record.start_ns + 200.0);
      write_control(6'h3F, 1, WINDOW_RESET, 0);
      for (int i = 0; i < 2; i++) begin
        plan_clear();
        plan_random_skew(12);
        send_event(200, 1, record);
      end

      // one uplink and six in turn, changing between queued packets
      uplink_count_burst(4, '{6, 1});
      finish_run(20000.0);
    endtask

    // uplink count during a packet
    task widen_during_packet(event_record record, int uplink_count);
      control_t control;
      stop_background();
      while (model.next_event < record.index || scoreboard.waiting) begin
        @(negedge port.clk_link);
      end
      control = control_fields(model.control_register);
      write_control(control.link_enable, uplink_count, control.window, control.zs_enable);
      start_background();
    endtask

    // uplink count rewritten at random times, the other fields kept
    task rewrite_uplinks(int counts[$]);
      control_t control;
      int next;
      next = 0;
      while (rewriting) begin
        control = control_fields(model.control_register);
        control.uplink_count = 3'(counts[next]);
        cfg.write(ADDR_CONTROL, control_word(control));
        next = (next + 1) % counts.size();
        #(real'(random_range(0, 1200)));
      end
    endtask

    // Packets back to back while the uplink count changes under them. Whether a write meets a packet's start
    // depends on the random times, so the burst is sent again, up to four times, until one has.
    task uplink_count_burst(int events, int counts[$]);
      event_record record;
      int met;
      met = scoreboard.uplink_changes_met;
      for (int round = 0; round < 4 && scoreboard.uplink_changes_met == met; round++) begin
        rewriting = 1;
        fork
          begin
            for (int i = 0; i < events; i++) begin
              plan_clear();
              plan_random_skew(12);
              send_event(0, 1, record);
            end
            wait_checked(record.index);
            rewriting = 0;
          end
          rewrite_uplinks(counts);
        join
      end
      if (scoreboard.uplink_changes_met == met) begin
        fail("bench: no packet met an uplink_count write, so H2[31:29] went unchecked at a change");
      end
    endtask

    task set_uplinks_idle(int uplink_count, logic [5:0] link_enable, bit zs_enable);
      stop_background();
      scoreboard.drain(20000.0);
      write_control(link_enable, uplink_count, WINDOW_RESET, zs_enable);
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
    endtask

    // idle-valued record word after H0 on the highest uplink, with links 0 and 3 enabled
    task send_idle_opening(int uplink_count, int survivors[$]);
      event_record record;
      int seen;
      set_uplinks_idle(uplink_count, 6'h09, 1);
      seen = scoreboard.idle_openings;
      plan_clear();
      plan_idle_opening(uplink_count, survivors);
      send_event(2, 1, record);
      wait_checked(record.index);
      if (scoreboard.idle_openings != seen + 1) begin
        fail($sformatf("event %0d: uplink %0d did not send the idle value as its first record word", record.index,
                       uplink_count - 1));
      end
    endtask

    task test_striping();
      event_record record;
      for (int k = 0; k < WORDS_PER_PACKET; k++) begin
        write_thresholds(LINKS * k, LINKS * k + 3, 3);
      end
      set_uplinks_idle(UPLINKS, 6'h01, 1);
      for (int i = 0; i < 4; i++) begin
        plan_clear();
        plan_quiet = i == 2;
        send_event(2, 1, record);
      end
      plan_quiet = 0;
      send_idle_opening(6, '{0, 3, 6, 15});
      send_idle_opening(5, '{0, 12, 195});
      set_uplinks_idle(3, 6'h3F, 0);
      for (int i = 0; i < 2; i++) begin
        plan_clear();
        plan_random_skew(12);
        plan_random_crc(10);
        send_event(30, 1, record);
      end
      widen_during_packet(record, 5);
      for (int i = 0; i < 2; i++) begin
        plan_clear();
        plan_random_skew(12);
        send_event(30, 1, record);
      end
      set_uplinks_idle(2, 6'h3F, 0);
      for (int i = 0; i < 2; i++) begin
        plan_clear();
        plan_random_skew(12);
        send_event(60, 1, record);
      end
      widen_during_packet(record, 4);
      plan_clear();
      send_event(30, 1, record);

      // uplink count changes between packets
      set_uplinks_idle(4, 6'h07, 0);
      uplink_count_burst(6, '{1, 4, 2, 6, 3, 5});
      finish_run(20000.0);
    endtask

    task test_errors();
      event_record record;
      control_t value;

      // register map
      cfg.refused(16'h0002, "a misaligned address");
      cfg.refused(16'h0010, "an unmapped cfg address");
      cfg.refused(16'h1018, "an unmapped link address");
      cfg.refused(16'h1038, "CRC_ERRORS 6");
      cfg.refused(16'h2040, "an unmapped core address");
      cfg.refused(16'h3400, "THRESHOLD 256");
      cfg.refused(16'h8000, "an unmapped block");
      cfg.write(ADDR_ID, 32'h1234_5678, 1);
      cfg.write(ADDR_EVENTS, 32'h1, 1);
      cfg.write(ADDR_LINK_STATUS, 32'h1, 1);
      cfg.write(16'h2006, 32'h1, 1);
      cfg.check(ADDR_ID, "ID");
      value = control_fields(CONTROL_RESET);
      value.uplink_count = 0;
      cfg.write_checked(ADDR_CONTROL, control_word(value));
      value.uplink_count = 7;
      cfg.write_checked(ADDR_CONTROL, control_word(value));
      value = control_fields(CONTROL_RESET);
      value.window = 0;
      cfg.write_checked(ADDR_CONTROL, control_word(value));
      value.window = 13;
      cfg.write_checked(ADDR_CONTROL, control_word(value));
      value.window = 15;
      cfg.write_checked(ADDR_CONTROL, control_word(value));
      cfg.check(ADDR_CONTROL, "CONTROL after refused writes");

      // unlisted bits ignored, uplinks 5, window 11
      cfg.write(ADDR_CONTROL, 32'hFEFB_FDFF);
      cfg.check(ADDR_CONTROL, "CONTROL with unlisted bits");
      cfg.write(ADDR_SCRATCH, 32'hFFFF_FFFF);
      cfg.check(ADDR_SCRATCH, "SCRATCH");
      cfg.write(ADDR_THRESHOLD + 16'h3FC, 32'hABCD_1234);
      cfg.check(ADDR_THRESHOLD + 16'h3FC, "THRESHOLD 255");
      cfg.write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
      cfg.check(ADDR_THRESHOLD, "THRESHOLD 0");
      cfg.check(ADDR_CFG_ERRORS, "CFG_ERRORS");
      write_control(6'h3F, UPLINKS, WINDOW_RESET, 0);

      // full L1A queue
      for (int i = 0; i < L1A_ENTRIES + 1; i++) begin
        send_l1a();
      end
      repeat (40) @(posedge port.clk_core);
      model.apply_pushes($realtime);
      cfg.check(ADDR_L1A_LOST, "L1A_LOST");
      cfg.check(ADDR_EVENT, "EVENT");
      start_background();
      next_slot = links.slot_after($realtime + 800.0);

      // match, bunch mismatch, older dropped, none
      plan_clear();
      send_event_numbered(0, l1a_bunch[0], record);
      send_event_numbered(1, l1a_bunch[1] + 12'd5, record);
      send_event_numbered(4, l1a_bunch[4], record);
      send_event_numbered(5, l1a_bunch[5], record);
      send_event_numbered(8, l1a_bunch[8], record);

      // newer entry kept
      send_l1a();
      send_event_numbered(9, l1a_bunch[9], record);
      send_event_numbered(10, l1a_bunch[10], record);
      send_l1a();
      send_event_numbered(11, l1a_bunch[11], record);

      // strobes in one cycle, with no background access, whose ORBIT and BUNCH reads would race the strobes
      stop_background();
      links.fast_command(0, 0, 1, 1);
      l1a_bunch[0] = model.last_bunch;
      send_event_numbered(0, l1a_bunch[0], record);
      links.fast_command(0, 1, 0, 1);
      l1a_bunch[1] = model.last_bunch;
      if (l1a_bunch[1] != 0) begin
        fail("bench: BCR with L1A gave a bunch other than 0");
      end
      send_event_numbered(1, l1a_bunch[1], record);
      links.fast_command(0, 1, 0, 0);
      cfg.check(ADDR_ORBIT, "ORBIT");
      links.fast_command(1, 1, 0, 0);
      cfg.check(ADDR_ORBIT, "ORBIT after OCR with BCR");
      links.fast_command(1, 0, 0, 0);
      cfg.check(ADDR_ORBIT, "ORBIT after OCR");
      event_number = 2;
      start_background();

      // CRC errors and broken markers
      for (int j = 0; j < LINKS / 2; j++) begin
        plan_clear();
        plan_send[j] = SEND_CRC;
        plan_send[j + LINKS / 2] = SEND_CRC;
        send_event(4, 1, record);
      end
      for (int j = 0; j < LINKS; j++) begin
        plan_clear();
        plan_send[(j + 3) % LINKS] = SEND_MARKER;
        send_event(4, 1, record);
      end
      plan_clear();
      plan_send[5] = SEND_CRC;
      send_event(4, 1, record);
      plan_clear();
      send_event(4, 1, record);
      wait_checked(record.index);

      // the event counter twice through its wrap against a full queue, to 4094
      stop_background();
      check_counter_reads();
      links.fast_command(0, 0, 1, 0);
      links.l1a_burst = 2 * 4096 + 4094;
      while (links.l1a_burst > 0) begin
        @(posedge port.clk_link);
      end
      repeat (8) @(posedge port.clk_link);
      model.apply_pushes($realtime);
      cfg.check(ADDR_EVENT, "EVENT after the wrap");
      cfg.check(ADDR_L1A_LOST, "L1A_LOST after the wrap");

      // the orbit counter past its bit 13
      links.bcr_burst = 8192 + random_range(1, 200);
      while (links.bcr_burst > 0) begin
        @(posedge port.clk_link);
      end
      repeat (8) @(posedge port.clk_link);
      cfg.check(ADDR_ORBIT, "ORBIT after many BCRs");

      // queue emptied, then entries paired across the wrap
      next_slot = links.slot_after($realtime + 800.0);
      plan_clear();
      send_event_numbered(L1A_ENTRIES, 12'h0, record);

      // an event may pair at any time before its packet, and these entries are older than it
      wait_checked(record.index);
      for (int i = 0; i < 4; i++) begin
        send_l1a();
      end
      next_slot = links.slot_after($realtime + 800.0);
      send_event_numbered(4094, l1a_bunch[4094], record);
      send_event_numbered(0, l1a_bunch[0], record);
      send_event_numbered(1, l1a_bunch[1], record);
      start_background();
      finish_run(20000.0);
    endtask

    // late link drained through stale packets until a later number
    task late_link(int link, int number, int stale[$], output event_record record);
      logic [BUNCH_BITS-1:0] bunch;
      plan_clear();
      plan_delay[link] = 12;
      bunch = BUNCH_BITS'(random32());
      send_event_numbered(number, bunch, record);
      next_slot -= 8;
      foreach (stale[i]) begin
        schedule_stray(link, EVENT_BITS'(number + stale[i]), next_slot);
        next_slot += LINK_PACKET_WORDS + 1;
      end
      next_slot += 8;
    endtask

    // Link L's header carries N+offset and comes first, the other links send N six link cycles later inside the
    // window. Each of those drops that one packet, so the next event, N+1 on every link, is whole.
    task wrong_first_header(int offset);
      event_record first;
      event_record record;
      logic [5:0] absent;
      real limit_ns;
      int number;
      int link;
      int failures_before;

      failures_before = failures;
      link = random_range(0, LINKS - 1);
      number = event_number;
      plan_clear();
      plan_send[link] = SEND_NUMBER;
      plan_offset[link] = offset;
      for (int j = 0; j < LINKS; j++) begin
        if (j != link) begin
          plan_delay[j] = (6 - (links.phase[j] - links.phase[link]) + 2) / 4;
        end
      end
      send_event(4, 1, first);
      plan_clear();
      send_event(4, 1, record);

      limit_ns = record.start_ns + 4000.0;
      while (model.next_event <= record.index && $realtime < limit_ns) begin
        @(negedge port.clk_link);
      end
      absent = 6'h3F & ~(6'h1 << link);
      if (!scoreboard.seen_h0.exists(first.index)) begin
        fail($sformatf("wrong first header, link %0d with N+%0d: first event %0d not out", link, offset, first.index));
      end else if (scoreboard.seen_h0[first.index][23:12] != EVENT_BITS'(number + offset)) begin
        fail($sformatf("wrong first header, link %0d with N+%0d: first event numbered %03h, expected %03h", link, offset,
                       scoreboard.seen_h0[first.index][23:12], EVENT_BITS'(number + offset)));
      end
      if (scoreboard.seen_h1.exists(first.index) && scoreboard.seen_h1[first.index][19:14] != absent) begin
        fail($sformatf("wrong first header, link %0d with N+%0d: first event absent mask %02h, expected %02h", link, offset,
                       scoreboard.seen_h1[first.index][19:14], absent));
      end
      if (!scoreboard.seen_h0.exists(record.index)) begin
        fail($sformatf("wrong first header, link %0d with N+%0d: event N+1 (%0d) not out", link, offset, record.index));
      end else if (scoreboard.seen_h0[record.index][11:4] != POSITIONS) begin
        fail($sformatf("wrong first header, link %0d with N+%0d: event N+1 carries %0d records, expected %0d from all six links",
                       link, offset, scoreboard.seen_h0[record.index][11:4], POSITIONS));
      end
      if (scoreboard.seen_h1.exists(record.index) && scoreboard.seen_h1[record.index][19:14] != 0) begin
        fail($sformatf("wrong first header, link %0d with N+%0d: event N+1 absent mask %02h, expected 00", link, offset,
                       scoreboard.seen_h1[record.index][19:14]));
      end
      note($sformatf("wrong first header, link %0d with N+%0d: first event %03h with link %0d alone, event N+1 (%03h) with all six links: %s",
                     link, offset, EVENT_BITS'(number + offset), link, EVENT_BITS'(number + 1),
                     failures == failures_before ? "pass" : "FAIL"));

      // a packet left half gathered would shift every later check, so the block starts again from reset
      if (failures != failures_before) begin
        stop_background();
        check_counter_reads();
        scoreboard_process.kill();
        reset_everything();
        start_scoreboard();
        start_background();
        next_slot = links.slot_after($realtime + 800.0);
      end
    endtask

    task test_event_number();
      event_record record;
      int offsets[3];
      int wrong[3];
      start_background();
      next_slot = links.slot_after($realtime + 800.0);

      // another number within the window, later, earlier and half the range away
      offsets = '{7, 4095, 2048};
      wrong = '{2, 5, 3};
      for (int i = 0; i < 7; i++) begin
        plan_clear();
        if (i % 2 == 1) begin
          for (int j = 1; j < LINKS; j++) begin
            plan_delay[j] = 1;
          end
          plan_send[wrong[i / 2]] = SEND_NUMBER;
          plan_offset[wrong[i / 2]] = offsets[i / 2];
        end
        send_event(4, 1, record);
      end

      // a later number in the first header, the queued one in the others
      wrong_first_header(1);
      wrong_first_header(5);
      wrong_first_header(1000);

      // late links, then numbers across the wrap
      late_link(4, event_number, '{0, 4095, 2100}, record);
      plan_clear();
      send_event_numbered(event_number + 1, BUNCH_BITS'(random32()), record);
      late_link(1, 4095, '{0, 4094, 2048}, record);
      plan_clear();
      send_event_numbered(0, BUNCH_BITS'(random32()), record);
      late_link(2, 0, '{4095, 2048}, record);
      plan_clear();
      send_event_numbered(2047, BUNCH_BITS'(random32()), record);
      plan_clear();
      send_event_numbered(2048, BUNCH_BITS'(random32()), record);

      // numbered traffic again, once the last event, to which its L1A would be older, has gone
      wait_checked(record.index);
      next_slot = links.slot_after($realtime + 800.0);
      plan_clear();
      send_event(4, 1, record);
      plan_clear();
      plan_random_skew(12);
      send_event(4, 1, record);
      finish_run(20000.0);
    endtask

    task start_scoreboard();
      fork
        begin
          scoreboard_process = process::self();
          scoreboard.run();
        end
      join_none
      #0;
    endtask

    // all resets at once, in mid-run
    task reset_everything();
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      uplinks.flush(0);
      port.rst_link_n = 1'b0;
      port.rst_core_n = 1'b0;
      port.rst_cfg_n = 1'b0;
      ->port.update;
      model.link_reset($realtime);
      model.core_reset($realtime);
      model.cfg_reset();
      for (int j = 0; j < LINKS; j++) begin
        lock_expected[j] = 0;
      end
      #100.0;
      @(posedge port.clk_cfg);
      #1.0;
      port.rst_cfg_n = 1'b1;
      ->port.update;
      @(posedge port.clk_link);
      #1.0;
      port.rst_link_n = 1'b1;
      ->port.update;
      uplinks.flush(1, 16);
      @(posedge port.clk_core);
      #1.0;
      port.rst_core_n = 1'b1;
      ->port.update;
      repeat (8) @(posedge port.clk_cfg);
      links.fast_command(1, 1, 1, 0);
      event_number = 0;
    endtask

    // trigger pulses, each level held well over three slow clock periods
    task trigger_pulses(int count);
      repeat (count) begin
        #80.0;
        port.test_trigger = 1'b1;
        ->port.update;
        #80.0;
        port.test_trigger = 1'b0;
        ->port.update;
      end
      #80.0;
    endtask

    // a read in capture mode moves only with trigger pulses; one that still hangs is finished in functional mode
    task capture_read(logic [15:0] address, string name);
      logic [31:0] value;
      bit err;
      bit done;
      real request_ns;
      real ack_ns;
      int triggers;
      expect_t expected;
      expected = model.expect_read(address);
      port.test_mode = 1'b1;
      ->port.update;
      #200.0;
      done = 0;
      triggers = 0;
      fork
        begin
          cfg.access(1'b0, address, '0, value, err, request_ns, ack_ns);
          done = 1;
        end
        begin
          wait (port.cfg_req === 1'b1);
          repeat (40) begin
            @(negedge port.clk_cfg);
            if (port.cfg_ack) begin
              fail($sformatf("capture mode: read of %s acknowledged with no trigger pulse", name));
              break;
            end
          end
          while (!done && triggers < 40) begin
            trigger_pulses(1);
            triggers++;
          end
          if (!done) begin
            fail($sformatf("capture mode: read of %s not acknowledged after %0d trigger pulses", name, triggers));
            port.test_mode = 1'b0;
            ->port.update;
          end
        end
      join
      if (port.test_mode) begin
        note($sformatf("capture mode: read of %s took %0d trigger pulses", name, triggers));
        if (err) begin
          fail($sformatf("capture mode: read of %s answered cfg_err", name));
        end else if (value != expected.low) begin
          fail($sformatf("capture mode: %s reads %08h, expected %08h", name, value, expected.low));
        end
      end
      if (err) begin
        model.register_read_error();
      end
      port.test_mode = 1'b0;
      ->port.update;
      #200.0;
    endtask

    task test_capture();
      event_record record;
      int triggers;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(3, 4, record);
      stop_background();
      scoreboard.drain(20000.0);
      links.fast_command(1, 0, 0, 0);
      repeat (8) @(posedge port.clk_link);

      // two link pulses a trigger, counted by the orbit counter with fc_bcr held high
      port.test_mode = 1'b1;
      port.scan_en = 1'b0;
      ->port.update;
      #200.0;
      links.hold_bcr = 1;
      #100.0;
      triggers = random_range(3, 9);
      trigger_pulses(triggers);
      links.hold_bcr = 0;
      #100.0;
      model.orbit = 2 * triggers;
      capture_read(ADDR_L1A_LOST, "L1A_LOST");
      capture_read(ADDR_CONTROL, "CONTROL");
      capture_read(ADDR_EVENTS, "EVENTS");

      // functional again; zeros drop every lock so that the links find their word boundary afresh
      uplinks.flush(1);
      links.fast_command(0, 1, 0, 0);
      for (int j = 0; j < LINKS; j++) begin
        links.dead[j] = 1;
        model.align_loss[j]++;
        lock_expected[j] = 0;
      end
      repeat (16) @(posedge port.clk_link);
      for (int j = 0; j < LINKS; j++) begin
        links.dead[j] = 0;
      end
      cfg.check(ADDR_ORBIT, "ORBIT after capture");
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(2, 4, record);
      scoreboard.drain(20000.0);
      check_all_registers();

      // Reset the link and core domains in capture mode, where no clock runs until the trigger, so that a copy of
      // a triplicated register that missed its reset still disagrees at the first pulse and is counted. Running
      // clocks would rewrite it from the vote while the domain is held. Without clocks the FIFOs between the
      // domains keep their published pointers through such a reset, so it is applied only after a functional
      // reset with no traffic, when every pointer is zero and the links are hunting on idle bytes.
      reset_everything();
      repeat (16) @(posedge port.clk_link);
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      uplinks.flush(0);
      port.test_mode = 1'b1;
      port.scan_en = 1'b0;
      ->port.update;
      #200.0;
      port.rst_link_n = 1'b0;
      port.rst_core_n = 1'b0;
      ->port.update;
      model.link_reset($realtime);
      model.core_reset($realtime);
      for (int j = 0; j < LINKS; j++) begin
        lock_expected[j] = 0;
      end
      #100.0;
      port.rst_link_n = 1'b1;
      port.rst_core_n = 1'b1;
      ->port.update;
      trigger_pulses(2);
      capture_read(ADDR_LINK_VOTER, "LINK_VOTER after a reset in capture mode");
      capture_read(ADDR_CORE_VOTER, "CORE_VOTER after a reset in capture mode");

      // shift mode leaves arbitrary state, so every domain is reset after it
      cfg.shifting = 1;
      uplinks.flush(0);
      port.test_mode = 1'b1;
      port.scan_en = 1'b1;
      ->port.update;
      repeat (60) begin
        @(negedge port.scan_clk);
        port.scan_in = 12'(random32());
        ->port.update;
      end
      port.test_mode = 1'b0;
      port.scan_en = 1'b0;
      port.scan_in = '0;
      ->port.update;
      #200.0;
      reset_everything();
      cfg.shifting = 0;
      start_background();
      next_slot = links.slot_after($realtime + 800.0);
      reset_traffic(3, 4, record);
      shift_clock_check();
      finish_run(20000.0);
    endtask

    // Shift mode puts every link flip-flop on scan_clk. After a link reset in shift, the RTL loads its idle
    // byte into up_data at the first scan_clk edge, and in the netlist the toggling scan_in has reached the
    // uplink flip-flops once scan_clk has run longer than any chain (1,026 flip-flops), so up_data must have
    // left zero by then. The check reads no chain contents, so unknown values on the scan paths do not matter.
    task shift_clock_check();
      const int flush_cycles = 1200;
      process edge_watch;
      process change_watch;
      real rise_ns;
      bit left_zero;
      int cycles;
      stop_background();
      scoreboard.drain(20000.0);
      check_counter_reads();
      while (cfg.lock) begin
        @(posedge port.clk_cfg);
      end
      cfg.shifting = 1;
      uplinks.flush(0);
      port.test_mode = 1'b1;
      port.scan_en = 1'b1;
      port.scan_in = '0;
      ->port.update;
      #200.0;
      port.rst_link_n = 1'b0;
      ->port.update;
      #100.0;
      if (port.up_data !== '0) begin
        fail($sformatf("shift mode: up_data is %h during the link reset", port.up_data));
      end

      // up_data changes only at a rising scan_clk edge
      rise_ns = -1.0;
      fork
        begin
          edge_watch = process::self();
          forever begin
            @(posedge port.scan_clk);
            rise_ns = $realtime;
          end
        end
        begin
          change_watch = process::self();
          forever begin
            @(port.up_data);
            if ($realtime != rise_ns) begin
              fail($sformatf("shift mode: up_data changed to %h away from a rising scan_clk edge", port.up_data));
            end
          end
        end
      join_none
      #0;

      @(negedge port.scan_clk);
      port.rst_link_n = 1'b1;
      ->port.update;
      left_zero = 0;
      cycles = 0;
      while (cycles < flush_cycles && !left_zero) begin
        @(negedge port.scan_clk);
        port.scan_in = ~port.scan_in;
        ->port.update;
        cycles++;
        left_zero = (|port.up_data) === 1'b1;
      end
      edge_watch.kill();
      change_watch.kill();
      if (left_zero) begin
        note($sformatf("shift mode: up_data left zero %0d scan_clk cycles after the link reset", cycles));
      end else begin
        fail($sformatf("shift mode: up_data still zero %0d scan_clk cycles after the link reset, no scan_clk at the link flip-flops",
                       cycles));
      end

      port.test_mode = 1'b0;
      port.scan_en = 1'b0;
      port.scan_in = '0;
      ->port.update;
      #200.0;
      reset_everything();
      cfg.shifting = 0;
    endtask

    task run();
      note($sformatf("run %s, seed %0d, clk_core %0.3f ns, link phases %0d %0d %0d %0d %0d %0d", test_name, seed,
                     core_period_ns, links.phase[0], links.phase[1], links.phase[2], links.phase[3], links.phase[4],
                     links.phase[5]));
      fork
        links.run();
        uplinks.run();
        cfg.monitor();
        forever begin
          @(negedge port.clk_core);
          collect_macro_violations();
        end
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog after %0.0f ns: scoreboard %s", watchdog_ns, scoreboard.state));
          $display("BENCH FAIL: %0d failures in %s", failures, test_name);
          $finish;
        end
      join_none
      reset_all();
      start_scoreboard();
      links.fast_command(1, 1, 1, 0);
      repeat (16) @(posedge port.clk_link);
      case (test_name)
        "workload": test_workload();
        "upsets": test_upsets();
        "reset_link": test_reset_link();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "skew": test_skew();
        "truncate": test_truncate();
        "one_uplink": test_one_uplink();
        "striping": test_striping();
        "errors": test_errors();
        "event_number": test_event_number();
        "capture": test_capture();
        default: begin
          $display("BENCH FAIL: unknown run %s", test_name);
          $finish;
        end
      endcase
    endtask
  endclass

endpackage
