package tumen_model_pkg;

  import tumen_pkg::*;

  localparam int LINK_PACKET_WORDS = WORDS_PER_PACKET + 2;
  localparam int THRESHOLDS = 256;
  localparam int PIPELINE_WORDS = 8 * LANES;
  localparam int L1A_ENTRIES = L1A_DEPTH + 1;
  localparam int HALF_EVENT_RANGE = 1 << (EVENT_BITS - 1);

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_CFG_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_CFG_VOTER = 16'h000C;
  localparam logic [15:0] ADDR_LINK_STATUS = 16'h1000;
  localparam logic [15:0] ADDR_BUNCH = 16'h1004;
  localparam logic [15:0] ADDR_EVENT = 16'h1008;
  localparam logic [15:0] ADDR_ORBIT = 16'h100C;
  localparam logic [15:0] ADDR_L1A_LOST = 16'h1010;
  localparam logic [15:0] ADDR_LINK_VOTER = 16'h1014;
  localparam logic [15:0] ADDR_CRC_ERRORS = 16'h1020;
  localparam logic [15:0] ADDR_ALIGN_LOSS = 16'h1040;
  localparam logic [15:0] ADDR_OVERFLOW = 16'h1060;
  localparam logic [15:0] ADDR_CONTROL = 16'h2000;
  localparam logic [15:0] ADDR_CORE_STATUS = 16'h2004;
  localparam logic [15:0] ADDR_OCCUPANCY = 16'h2008;
  localparam logic [15:0] ADDR_ZS_CYCLES = 16'h200C;
  localparam logic [15:0] ADDR_EVENTS = 16'h2010;
  localparam logic [15:0] ADDR_LOST_EVENTS = 16'h2014;
  localparam logic [15:0] ADDR_TRUNCATED = 16'h2018;
  localparam logic [15:0] ADDR_SRAM_CORRECTED = 16'h201C;
  localparam logic [15:0] ADDR_SRAM_DETECTED = 16'h2020;
  localparam logic [15:0] ADDR_DESC_CORRECTED = 16'h2024;
  localparam logic [15:0] ADDR_DESC_DETECTED = 16'h2028;
  localparam logic [15:0] ADDR_MISMATCH = 16'h202C;
  localparam logic [15:0] ADDR_CORE_VOTER = 16'h2030;
  localparam logic [15:0] ADDR_PACKETS = 16'h2034;
  localparam logic [15:0] ADDR_ABSENT = 16'h2038;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h3000;

  localparam logic [31:0] CONTROL_RESET = 32'h000C063F;

  // revision 1.1, held here and not taken from tumen_pkg, so that a wrong ID in the RTL shows
  localparam logic [31:0] BLOCK_ID = 32'h7D0C_0101;

  // A packet starts at most this long before its H0 leaves uplink 0, because H0 waits behind up to eight
  // words of the previous packet in the uplink FIFO and for the first data words.
  localparam real PACKET_LEAD_NS = 500.0;

  typedef struct {
    real request_ns;
    real ack_ns;
    int count;
  } uplink_write_t;

  typedef enum int {
    CHANGE_CONTROL,
    CHANGE_THRESHOLD,
    CHANGE_CORE_RESET
  } change_kind_t;

  typedef struct {
    logic [5:0] link_enable;
    logic [2:0] uplink_count;
    logic [3:0] window;
    logic zs_enable;
  } control_t;

  // register expectation as a range
  typedef struct {
    bit err;
    logic [31:0] low;
    logic [31:0] high;
  } expect_t;

  function automatic control_t control_fields(logic [31:0] word);
    control_t value;
    value.link_enable = word[5:0];
    value.uplink_count = word[10:8];
    value.window = word[19:16];
    value.zs_enable = word[24];
    return value;
  endfunction

  function automatic logic [31:0] control_word(control_t value);
    logic [31:0] word;
    word = '0;
    word[5:0] = value.link_enable;
    word[10:8] = value.uplink_count;
    word[19:16] = value.window;
    word[24] = value.zs_enable;
    return word;
  endfunction

  function automatic logic [31:0] crc_words(ref logic [31:0] words[$], input int first, input int last);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int i = first; i <= last; i++) begin
      crc = crc32_word(crc, words[i]);
    end
    return crc;
  endfunction

  // a number is later when it lies 1 to 2,047 ahead, modulo 4,096
  function automatic bit event_later(logic [EVENT_BITS-1:0] number, logic [EVENT_BITS-1:0] reference);
    logic [EVENT_BITS-1:0] ahead;
    ahead = number - reference;
    return ahead != 0 && ahead < HALF_EVENT_RANGE;
  endfunction

  function automatic int data_words(int records);
    return (RECORD_BITS * records + 31) / 32;
  endfunction

  // records packed most significant bit first
  function automatic void pack_records(ref logic [RECORD_BITS-1:0] records[$], ref logic [31:0] words[$]);
    logic [31:0] word;
    int filled;
    word = '0;
    filled = 0;
    foreach (records[r]) begin
      for (int b = RECORD_BITS - 1; b >= 0; b--) begin
        word[31 - filled] = records[r][b];
        filled++;
        if (filled == 32) begin
          words.push_back(word);
          word = '0;
          filled = 0;
        end
      end
    end
    if (filled != 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic void unpack_records(ref logic [31:0] words[$], input int first, input int count,
                                         ref logic [RECORD_BITS-1:0] records[$]);
    logic [RECORD_BITS-1:0] record;
    int bit_index;
    bit_index = 0;
    for (int r = 0; r < count; r++) begin
      for (int b = RECORD_BITS - 1; b >= 0; b--) begin
        record[b] = words[first + bit_index / 32][31 - bit_index % 32];
        bit_index++;
      end
      records.push_back(record);
    end
  endfunction

  class link_packet;
    logic [EVENT_BITS-1:0] event_number;
    logic [BUNCH_BITS-1:0] bunch;
    logic [7:0] marker;
    logic [31:0] channel[WORDS_PER_PACKET];
    logic [31:0] crc_flip;

    function new(logic [EVENT_BITS-1:0] event_number, logic [BUNCH_BITS-1:0] bunch);
      this.event_number = event_number;
      this.bunch = bunch;
      marker = LINK_MARKER;
      crc_flip = '0;
      foreach (channel[k]) begin
        channel[k] = '0;
      end
    endfunction

    function logic [31:0] header();
      return {marker, bunch, event_number};
    endfunction

    function bit crc_error();
      return crc_flip != 0;
    endfunction

    function void words(ref logic [31:0] list[$]);
      logic [31:0] crc;
      list.push_back(header());
      crc = crc32_word(CRC_INIT, header());
      foreach (channel[k]) begin
        list.push_back(channel[k]);
        crc = crc32_word(crc, channel[k]);
      end
      list.push_back(crc ^ crc_flip);
    endfunction
  endclass

  // event as sent on the links
  class event_record;
    int index;
    link_packet packet[LINKS];
    real header_ns[LINKS];
    real start_ns;
    bit killed;
    bit closed;
    int records;
    int cut_link;

    function new(int index);
      this.index = index;
      cut_link = -1;
      foreach (packet[j]) begin
        packet[j] = null;
        header_ns[j] = 0.0;
      end
      start_ns = 0.0;
      killed = 0;
      closed = 0;
      records = 0;
    endfunction
  endclass

  class expected_packet;
    int event_index;
    logic [EVENT_BITS-1:0] event_number;
    logic [BUNCH_BITS-1:0] bunch;
    bit truncated;
    bit mismatch;
    bit mismatch_free;
    bit prefix_only;
    logic [LINKS-1:0] absent;
    logic [LINKS-1:0] crc_mask;
    logic [RECORD_BITS-1:0] record[$];
    int cut_link = -1;
    int cut_kept = 0;
    int cut_sent = 0;

    // A packet cut by a full ingest FIFO gives its records up to the cut, so the record count in H0 tells how
    // many of them the event keeps. A count that no prefix explains still leaves that many records to compare.
    function bit cut_to(int count);
      logic [RECORD_BITS-1:0] kept[$];
      int others;
      int taken;
      others = 0;
      foreach (record[r]) begin
        if (int'(record[r][25:18]) % LINKS != cut_link) begin
          others++;
        end
      end
      cut_sent = record.size() - others;
      cut_kept = count - others;
      if (cut_kept < 0 || cut_kept >= cut_sent) begin
        while (record.size() > count) begin
          void'(record.pop_back());
        end
        return 0;
      end
      taken = 0;
      foreach (record[r]) begin
        if (int'(record[r][25:18]) % LINKS != cut_link) begin
          kept.push_back(record[r]);
        end else if (taken < cut_kept) begin
          kept.push_back(record[r]);
          taken++;
        end
      end
      record = kept;
      return 1;
    endfunction

    function logic [31:0] h0(int count);
      logic [31:0] word;
      word = '0;
      word[31:24] = PACKET_MARKER;
      word[23:12] = event_number;
      word[11:4] = count[7:0];
      word[3] = truncated;
      word[2] = mismatch;
      return word;
    endfunction

    function logic [31:0] h1(logic [7:0] lost);
      return {bunch, absent, crc_mask, lost};
    endfunction

    function logic [31:0] h2(int uplinks, logic [12:0] occupancy, int sequence_number);
      return {3'(uplinks), occupancy, 16'(sequence_number)};
    endfunction
  endclass

  class config_change;
    change_kind_t kind;
    real request_ns;
    real ack_ns;
    logic [31:0] data;
    int position;
  endclass

  // L1A entry or queue clear
  class l1a_push;
    real time_ns;
    logic [EVENT_BITS-1:0] event_number;
    logic [BUNCH_BITS-1:0] bunch;
    bit clear;
    bit link_reset;
  endclass

  class tumen_model;
    real core_period_ns;
    string errors[$];

    // configuration at the last evaluated event
    control_t control;
    logic [15:0] threshold[THRESHOLDS];
    bit threshold_known[THRESHOLDS];
    config_change changes[$];

    // register values
    logic [31:0] control_register;
    logic [15:0] threshold_register[THRESHOLDS];
    logic [31:0] scratch;
    int cfg_errors;

    // fast commands
    int event_counter;
    int orbit;
    longint bcr_cycle;
    bit bunch_known;
    int l1a_lost;
    logic [BUNCH_BITS-1:0] last_bunch;
    l1a_push pushes[$];
    l1a_push l1a_queue[$];

    // events and packets
    event_record events[$];
    int next_event;
    int packets_checked;
    uplink_write_t uplink_writes[$];
    int lost_events;
    bit sequence_open;

    // counters
    int events_written;
    int packets_sent;
    int mismatches;
    int absents;
    int closures;
    int truncations;
    int sram_corrected;
    int sram_detected;
    int crc_errors[LINKS];
    int align_loss[LINKS];
    int overflow[LINKS];

    function new(real core_period_ns);
      this.core_period_ns = core_period_ns;
      foreach (threshold[q]) begin
        threshold[q] = '0;
        threshold_known[q] = 0;
        threshold_register[q] = '0;
      end
      scratch = '0;
      cfg_errors = 0;
      l1a_lost = 0;
      last_bunch = '0;
      control = control_fields(CONTROL_RESET);
      reset_link_state();
      reset_core_state();
      next_event = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void reset_link_state();
      event_counter = 0;
      orbit = 0;
      bunch_known = 0;
      bcr_cycle = 0;
      foreach (crc_errors[j]) begin
        crc_errors[j] = 0;
        align_loss[j] = 0;
        overflow[j] = 0;
      end
    endfunction

    function void reset_core_state();
      control_register = CONTROL_RESET;
      events_written = 0;
      packets_sent = 0;
      packets_checked = 0;
      mismatches = 0;
      absents = 0;
      closures = 0;
      truncations = 0;
      sram_corrected = 0;
      sram_detected = 0;
      lost_events = 0;
      sequence_open = 0;
      uplink_writes.delete();
      uplink_writes.push_back('{0.0, 0.0, UPLINK_COUNT_RESET});
    endfunction

    // fast commands in the order OCR, BCR, ECR, L1A
    function logic [BUNCH_BITS-1:0] bunch_at(longint cycle);
      return BUNCH_BITS'(((cycle - bcr_cycle) / 4) % BUNCHES_PER_ORBIT);
    endfunction

    function void fast_command(bit ocr, bit bcr, bit ecr, bit l1a, longint cycle, real time_ns);
      l1a_push entry;
      if (ocr) begin
        orbit = 0;
      end
      if (bcr) begin
        bcr_cycle = cycle;
        bunch_known = 1;
        orbit = (orbit + 1) % 65536;
      end
      if (ecr) begin
        event_counter = 0;
      end
      if (l1a) begin
        if (!bunch_known) begin
          error("bench: L1A before the first BCR");
        end
        entry = new();
        entry.time_ns = time_ns;
        entry.clear = 0;
        entry.link_reset = 0;
        entry.event_number = EVENT_BITS'(event_counter);
        entry.bunch = bunch_at(cycle);
        last_bunch = entry.bunch;
        pushes.push_back(entry);
        event_counter = (event_counter + 1) % 4096;
      end
    endfunction

    function void clear_queue(real time_ns, bit link_reset);
      l1a_push entry;
      entry = new();
      entry.time_ns = time_ns;
      entry.clear = 1;
      entry.link_reset = link_reset;
      pushes.push_back(entry);
    endfunction

    function void link_reset(real time_ns);
      reset_link_state();
      clear_queue(time_ns, 1);
    endfunction

    function void core_reset(real time_ns);
      config_change change;
      change = new();
      change.kind = CHANGE_CORE_RESET;
      change.request_ns = time_ns;
      change.ack_ns = time_ns;
      changes.push_back(change);
      for (int i = next_event; i < events.size(); i++) begin
        if (events[i].start_ns < time_ns) begin
          events[i].killed = 1;
        end
      end
      clear_queue(time_ns, 0);
      reset_core_state();
    endfunction

    function void cfg_reset();
      scratch = '0;
      cfg_errors = 0;
    endfunction

    // Uplink counts that a packet may carry, given when its H0 leaves uplink 0. A write requested after that
    // is too late for the packet, one acknowledged PACKET_LEAD_NS before it is in time, and either value
    // is taken from a write in between.
    function void uplink_choices(real seen_ns, ref int choices[$]);
      choices.delete();
      foreach (uplink_writes[i]) begin
        if (uplink_writes[i].request_ns >= seen_ns) begin
          break;
        end
        if (uplink_writes[i].ack_ns < seen_ns - PACKET_LEAD_NS) begin
          choices.delete();
        end
        if (choices.size() == 0 || choices[choices.size() - 1] != uplink_writes[i].count) begin
          choices.push_back(uplink_writes[i].count);
        end
      end
    endfunction

    // register map
    function bit mapped(logic [15:0] address);
      if (address[1:0] != 0) begin
        return 0;
      end
      if (address <= ADDR_CFG_VOTER) begin
        return 1;
      end
      if (address >= ADDR_LINK_STATUS && address <= ADDR_LINK_VOTER) begin
        return 1;
      end
      if (address >= ADDR_CRC_ERRORS && address < ADDR_CRC_ERRORS + 4 * LINKS) begin
        return 1;
      end
      if (address >= ADDR_ALIGN_LOSS && address < ADDR_ALIGN_LOSS + 4 * LINKS) begin
        return 1;
      end
      if (address >= ADDR_OVERFLOW && address < ADDR_OVERFLOW + 4 * LINKS) begin
        return 1;
      end
      if (address >= ADDR_CONTROL && address <= ADDR_ABSENT) begin
        return 1;
      end
      if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 4 * THRESHOLDS) begin
        return 1;
      end
      return 0;
    endfunction

    function bit writable(logic [15:0] address);
      return address == ADDR_SCRATCH || address == ADDR_CONTROL
        || (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 4 * THRESHOLDS);
    endfunction

    function bit write_in_range(logic [15:0] address, logic [31:0] data);
      control_t value;
      if (address != ADDR_CONTROL) begin
        return 1;
      end
      value = control_fields(data);
      return value.uplink_count >= 1 && value.uplink_count <= UPLINKS
        && value.window >= 1 && value.window <= WINDOW_MAX;
    endfunction

    // refusal by the map
    function bit write_refused(logic [15:0] address, logic [31:0] data);
      return !mapped(address) || !writable(address) || !write_in_range(address, data);
    endfunction

    // completed write
    function void register_write(logic [15:0] address, logic [31:0] data, real request_ns, real ack_ns, bit err);
      config_change change;
      if (err) begin
        cfg_errors++;
        return;
      end
      if (address == ADDR_SCRATCH) begin
        scratch = data;
      end else if (address == ADDR_CONTROL) begin
        control_register = control_word(control_fields(data));
        uplink_writes.push_back('{request_ns, ack_ns, int'(control_register[10:8])});
        change = new();
        change.kind = CHANGE_CONTROL;
        change.request_ns = request_ns;
        change.ack_ns = ack_ns;
        change.data = control_register;
        changes.push_back(change);
      end else if (address >= ADDR_THRESHOLD) begin
        threshold_register[(address - ADDR_THRESHOLD) / 4] = data[15:0];
        change = new();
        change.kind = CHANGE_THRESHOLD;
        change.request_ns = request_ns;
        change.ack_ns = ack_ns;
        change.data = {16'h0, data[15:0]};
        change.position = (address - ADDR_THRESHOLD) / 4;
        changes.push_back(change);
      end
    endfunction

    function void register_read_error();
      cfg_errors++;
    endfunction

    // expected read at rest
    function expect_t expect_read(logic [15:0] address);
      expect_t value;
      int link;
      value.err = 0;
      value.low = '0;
      value.high = '0;
      if (!mapped(address)) begin
        value.err = 1;
        return value;
      end
      link = (address[4:0]) / 4;
      case (address)
        ADDR_ID: value.low = BLOCK_ID;
        ADDR_SCRATCH: value.low = scratch;
        ADDR_CFG_ERRORS: value.low = saturate(cfg_errors);
        ADDR_EVENT: value.low = event_counter;
        ADDR_ORBIT: value.low = orbit;
        ADDR_L1A_LOST: value.low = saturate(l1a_lost);
        ADDR_CONTROL: value.low = control_register;
        ADDR_EVENTS: value.low = saturate(events_written);
        ADDR_LOST_EVENTS: value.low = saturate(lost_events);
        ADDR_SRAM_CORRECTED: value.low = saturate(sram_corrected);
        ADDR_SRAM_DETECTED: value.low = saturate(sram_detected);
        ADDR_PACKETS: value.low = saturate(packets_sent);
        default: value.low = '0;
      endcase
      value.high = value.low;
      case (address)
        ADDR_MISMATCH: begin
          value.low = saturate(mismatches);
          value.high = saturate(mismatches + closures);
        end
        ADDR_ABSENT: begin
          value.low = saturate(absents);
          value.high = saturate(absents + closures);
        end
        ADDR_TRUNCATED: begin
          value.low = saturate(closures + truncations);
          value.high = value.low;
        end
        ADDR_ZS_CYCLES: begin
          value.low = events_written == 0 ? 0 : GROUPS;
          value.high = events_written == 0 ? 0 : GROUPS;
        end
        default: ;
      endcase
      if (address >= ADDR_CRC_ERRORS && address < ADDR_CRC_ERRORS + 4 * LINKS) begin
        value.low = saturate(crc_errors[link]);
        value.high = value.low;
      end
      if (address >= ADDR_ALIGN_LOSS && address < ADDR_ALIGN_LOSS + 4 * LINKS) begin
        value.low = saturate(align_loss[link]);
        value.high = value.low;
      end
      if (address >= ADDR_OVERFLOW && address < ADDR_OVERFLOW + 4 * LINKS) begin
        value.low = saturate(overflow[link]);
        value.high = value.low;
      end
      if (address >= ADDR_THRESHOLD) begin
        value.low = {16'h0, threshold_register[(address - ADDR_THRESHOLD) / 4]};
        value.high = value.low;
      end
      return value;
    endfunction

    function int saturate(int count);
      return count > 65535 ? 65535 : count;
    endfunction

    // events
    function event_record new_event();
      event_record record;
      record = new(events.size());
      events.push_back(record);
      return record;
    endfunction

    function void count_link_errors(event_record record);
      foreach (record.packet[j]) begin
        if (record.packet[j] != null && record.packet[j].crc_error()) begin
          crc_errors[j]++;
        end
      end
    endfunction

    function bit pending();
      while (next_event < events.size() && events[next_event].killed) begin
        next_event++;
      end
      return next_event < events.size();
    endfunction

    function bit event_fields_differ(control_t a, control_t b);
      return a.link_enable != b.link_enable || a.window != b.window || a.zs_enable != b.zs_enable;
    endfunction

    // a CONTROL write counts for an event when it is acknowledged before the first header, and not when it
    // is requested eight core cycles after it; a threshold write waits while an event is in zero suppression,
    // so its request time alone decides, and anything in between is refused as a bench error
    function void apply_changes(real start_ns);
      real margin_ns;
      margin_ns = 8.0 * core_period_ns;
      while (changes.size() > 0) begin
        config_change change;
        change = changes[0];
        if (change.kind == CHANGE_CORE_RESET) begin
          if (change.request_ns >= start_ns) begin
            break;
          end
          control = control_fields(CONTROL_RESET);
        end else if (change.kind == CHANGE_CONTROL) begin
          if (change.request_ns > start_ns + margin_ns) begin
            break;
          end
          if (change.ack_ns >= start_ns && event_fields_differ(control, control_fields(change.data))) begin
            error($sformatf("bench: CONTROL write %0.1f..%0.1f ns meets the event starting at %0.1f ns",
                            change.request_ns, change.ack_ns, start_ns));
          end
          control = control_fields(change.data);
        end else begin
          if (change.request_ns > start_ns + margin_ns / 2.0) begin
            break;
          end
          if (change.request_ns > start_ns - 2.0 * margin_ns) begin
            error($sformatf("bench: threshold write at %0.1f ns meets the event starting at %0.1f ns",
                            change.request_ns, start_ns));
          end
          threshold[change.position] = change.data[15:0];
          threshold_known[change.position] = 1;
        end
        void'(changes.pop_front());
      end
    endfunction

    function void apply_pushes(real until_ns);
      while (pushes.size() > 0 && pushes[0].time_ns < until_ns) begin
        if (pushes[0].clear) begin
          l1a_queue.delete();
          if (pushes[0].link_reset) begin
            l1a_lost = 0;
          end
        end else if (l1a_queue.size() >= L1A_ENTRIES) begin
          l1a_lost++;
        end else begin
          l1a_queue.push_back(pushes[0]);
        end
        void'(pushes.pop_front());
      end
    endfunction

    // L1A pairing by event number
    function bit pair(logic [EVENT_BITS-1:0] event_number, logic [BUNCH_BITS-1:0] bunch);
      while (l1a_queue.size() > 0 && event_later(event_number, l1a_queue[0].event_number)) begin
        void'(l1a_queue.pop_front());
      end
      if (l1a_queue.size() > 0 && l1a_queue[0].event_number == event_number) begin
        l1a_push entry;
        entry = l1a_queue.pop_front();
        return entry.bunch != bunch;
      end
      return 1;
    endfunction

    // expected packet of an event
    function expected_packet evaluate(event_record record);
      expected_packet packet;
      int first;
      real window_ns;
      real margin_ns;
      logic [LINKS-1:0] present;

      apply_changes(record.start_ns);
      if (record.start_ns < 1.0) begin
        error($sformatf("bench: event %0d has no start", record.index));
      end
      foreach (pushes[i]) begin
        if (!pushes[i].clear && pushes[i].time_ns > record.start_ns - 250.0 && pushes[i].time_ns < record.start_ns + 60.0) begin
          error($sformatf("bench: L1A at %0.1f ns meets the event starting at %0.1f ns", pushes[i].time_ns, record.start_ns));
        end
      end
      apply_pushes(record.start_ns);

      // first enabled header
      first = -1;
      for (int j = 0; j < LINKS; j++) begin
        if (control.link_enable[j] && record.packet[j] != null && record.header_ns[j] > 0.0
            && record.packet[j].marker == LINK_MARKER) begin
          if (first < 0 || record.header_ns[j] < record.header_ns[first] - 1.0) begin
            first = j;
          end
        end
      end
      packet = new();
      packet.event_index = record.index;
      packet.mismatch_free = 0;
      packet.prefix_only = 0;
      if (first < 0) begin
        error($sformatf("bench: event %0d has no enabled link", record.index));
        return packet;
      end
      packet.event_number = record.packet[first].event_number;
      packet.bunch = record.packet[first].bunch;

      // a skew within two core cycles of the window is refused as a bench error, because the header
      // synchronizer and the window count each move the outcome by a cycle
      window_ns = real'(control.window) * core_period_ns;
      margin_ns = 2.0 * core_period_ns + 7.0;
      present = '0;
      for (int j = 0; j < LINKS; j++) begin
        real skew;
        if (!control.link_enable[j] || record.packet[j] == null || record.header_ns[j] <= 0.0) begin
          continue;
        end
        if (record.packet[j].marker != LINK_MARKER) begin
          continue;
        end
        if (record.packet[j].event_number != packet.event_number) begin
          continue;
        end
        skew = record.header_ns[j] - record.header_ns[first];
        if (skew <= window_ns - margin_ns) begin
          present[j] = 1;
        end else if (skew < window_ns + margin_ns) begin
          error($sformatf("bench: link %0d skew %0.1f ns is too near the window of %0.1f ns", j, skew, window_ns));
        end
      end
      packet.absent = control.link_enable & ~present;
      packet.crc_mask = '0;
      for (int j = 0; j < LINKS; j++) begin
        if (present[j] && record.packet[j].crc_error()) begin
          packet.crc_mask[j] = 1;
        end
      end
      if (record.cut_link >= 0 && present[record.cut_link]) begin
        packet.crc_mask[record.cut_link] = 1;
        packet.cut_link = record.cut_link;
      end

      // zero suppression in issue order
      for (int k = 0; k < WORDS_PER_PACKET; k++) begin
        for (int j = 0; j < LINKS; j++) begin
          int position;
          logic [31:0] word;
          position = LINKS * k + j;
          if (!present[j]) begin
            continue;
          end
          word = record.packet[j].channel[k];
          if (control.zs_enable && !threshold_known[position]) begin
            error($sformatf("bench: threshold %0d used before it was written", position));
          end
          if (!control.zs_enable || word[15:0] >= threshold[position]) begin
            packet.record.push_back({position[7:0], word[17:16], word[15:0]});
          end
        end
      end

      packet.mismatch = pair(packet.event_number, packet.bunch);
      packet.truncated = 0;
      if (record.closed) begin
        packet.truncated = 1;
        packet.absent = control.link_enable;
        packet.crc_mask = '0;
        packet.prefix_only = 1;
        packet.mismatch_free = 1;
      end
      record.records = packet.record.size();
      return packet;
    endfunction

    // next expected packet
    function expected_packet next_packet();
      event_record record;
      if (!pending()) begin
        return null;
      end
      record = events[next_event];
      return evaluate(record);
    endfunction

    // packet seen
    function void packet_seen(expected_packet packet, bit mismatch_seen, bit truncated_seen, int records_seen);
      events_written++;
      packets_sent++;
      packets_checked++;
      if (packet.prefix_only) begin
        closures++;
      end else begin
        if (truncated_seen) begin
          truncations++;
        end
        if (mismatch_seen) begin
          mismatches++;
        end
        if (packet.absent != 0) begin
          absents++;
        end
      end
      events[next_event].records = records_seen;
      next_event++;
    endfunction

    // packet closed by a link reset before it was sent whole; whether it took a sequence number and counts
    // as sent is left open until the next packet shows it
    function void packet_closed(expected_packet packet);
      events_written++;
      if (packet.mismatch) begin
        mismatches++;
      end
      if (packet.absent != 0) begin
        absents++;
      end
      next_event++;
      sequence_open = 1;
    endfunction

    function void settle_sequence(int seen);
      if (sequence_open && seen == (packets_checked + 1) % 65536) begin
        packets_checked++;
        packets_sent++;
      end
      sequence_open = 0;
    endfunction

    // event lost
    function void event_lost();
      lost_events++;
      next_event++;
    endfunction

    // bounds on the occupancy word of a packet first seen at a given time
    function void occupancy_bounds(int records, real seen_ns, output int low, output int high);
      int later;
      later = 0;
      for (int i = next_event + 1; i < events.size(); i++) begin
        if (!events[i].killed && events[i].start_ns > 0.0 && events[i].start_ns - 30.0 < seen_ns) begin
          later++;
        end
      end
      low = records;
      high = records + later * POSITIONS + (later > 0 ? PIPELINE_WORDS : 0);
    endfunction
  endclass

endpackage
