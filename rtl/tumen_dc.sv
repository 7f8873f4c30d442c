module tumen_dc
  import tumen_pkg::*;
(
  input  logic        clk_link,
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_link_n,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [47:0] link_data,
  output logic [47:0] up_data,

  input  logic        fc_l1a,
  input  logic        fc_bcr,
  input  logic        fc_ecr,
  input  logic        fc_ocr,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_trigger,
  // joined to the chains at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  logic link_clock;
  logic core_clock;
  logic cfg_clock;
  logic [2:0] rst_link_sync;
  logic [2:0] rst_core_sync;
  logic [2:0] rst_core_edge;
  logic [2:0] rst_cfg_sync;
  logic core_running;
  logic link_running;
  logic link_clear;
  logic core_clear;

  link_word_t [LINKS-1:0] link_word;
  logic [LINKS-1:0] link_valid;
  logic [LINKS-1:0] link_pop;
  logic [LINKS-1:0] aligned;
  logic [LINKS-1:0] crc_error;
  logic [LINKS-1:0] align_loss;
  logic [LINKS-1:0] overflow;
  logic [LINKS-1:0] ingest_link_mismatch;
  logic [LINKS-1:0] ingest_core_mismatch;

  logic [BUNCH_BITS-1:0] bunch;
  logic [EVENT_BITS-1:0] event_count;
  logic [15:0] orbit;
  logic l1a_lost;
  l1a_entry_t l1a_entry;
  logic l1a_valid;
  logic l1a_pop;
  logic fast_cmd_link_mismatch;
  logic fast_cmd_core_mismatch;

  logic [LINKS-1:0] link_enable;
  logic [3:0] window;
  logic zs_enable;
  logic [2:0] uplink_count;

  logic event_open;
  logic threshold_read;
  logic [5:0] threshold_address;
  logic group_valid;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][17:0] lane_word;
  logic [7:0] group_position;
  logic suppress;
  logic event_end;
  descriptor_t event_info;
  logic event_mismatch;
  logic event_absent;
  logic [15:0] zs_cycles;
  logic [15:0] lost_events;
  logic builder_mismatch;

  logic thr_req;
  logic thr_we;
  logic [7:0] thr_position;
  logic [15:0] thr_wdata;
  logic thr_ack;
  logic [15:0] thr_rdata;
  logic [LANES-1:0] record_valid;
  logic [LANES-1:0] survivor;
  logic [LANES-1:0][RECORD_BITS-1:0] record;
  logic zs_busy;
  logic zs_mismatch;

  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0][8:0] write_address;
  logic [BANKS-1:0][31:0] write_data;
  logic descriptor_push;
  descriptor_t descriptor;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic event_built;
  logic event_truncated;
  logic compactor_mismatch;

  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][8:0] read_address;
  logic [BANKS-1:0][31:0] read_data;
  logic desc_valid;
  descriptor_t desc;
  logic desc_pop;
  logic [4:0] desc_level;
  logic desc_corrected;
  logic desc_detected;
  logic buffer_mismatch;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [UPLINKS-1:0] up_push;
  logic [UPLINKS-1:0][32:0] up_word;
  logic [UPLINKS-1:0] up_full;
  logic packet_busy;
  logic packet_sent;
  logic [1:0] sram_corrected;
  logic [1:0] sram_detected;
  logic packer_mismatch;
  logic [UPLINKS-1:0] uplink_link_mismatch;
  logic [UPLINKS-1:0] uplink_core_mismatch;

  logic link_voter_mismatch;
  logic core_voter_mismatch;

  logic [10:0] access_index;
  logic access_write;
  logic [31:0] access_wdata;
  logic link_bank_request;
  logic link_bank_ready;
  logic link_bank_ack;
  logic link_bank_error;
  logic [31:0] link_bank_rdata;
  logic core_bank_request;
  logic core_bank_ready;
  logic core_bank_ack;
  logic core_bank_error;
  logic [31:0] core_bank_rdata;

  // clock roots
  occ u_occ_link (
    .clk_fast(clk_link),
    .scan_clk(scan_clk),
    .rst_n(rst_link_sync[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .clk_out(link_clock)
  );

  occ u_occ_core (
    .clk_fast(clk_core),
    .scan_clk(scan_clk),
    .rst_n(rst_core_sync[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .clk_out(core_clock)
  );

  // clk_cfg flip-flops shift and capture on scan_clk
  clock_mux u_cfg_clock_mux (
    .clk_a(clk_cfg),
    .clk_b(scan_clk),
    .select(test_mode),
    .clk_out(cfg_clock)
  );

  // reset synchronizers, one for each triplicated copy
  for (genvar copy = 0; copy < 3; copy++) begin : reset_copy
    reset_sync u_reset_link (
      .clk(link_clock),
      .rst_n(rst_link_n),
      .test_mode(test_mode),
      .rst_sync_n(rst_link_sync[copy])
    );

    reset_sync u_reset_core (
      .clk(core_clock),
      .rst_n(rst_core_n),
      .test_mode(test_mode),
      .rst_sync_n(rst_core_sync[copy])
    );

    // The threshold SRAM keeps its contents across the core reset and has no reset of its own. Every
    // register whose output reaches its pins, and the register bank that starts its accesses, takes
    // this copy, so that the macro's inputs change only at a clk_core edge when the pin falls.
    reset_sync #(.ASSERT_AT_EDGE(1'b1)) u_reset_core_edge (
      .clk(core_clock),
      .rst_n(rst_core_n),
      .test_mode(test_mode),
      .rst_sync_n(rst_core_edge[copy])
    );

    reset_sync u_reset_cfg (
      .clk(cfg_clock),
      .rst_n(rst_cfg_n),
      .test_mode(test_mode),
      .rst_sync_n(rst_cfg_sync[copy])
    );
  end

  // other domain's reset as a synchronous clear
  // Each synchronizer resets to the other domain being in reset, so the clear also covers the first
  // cycles after this domain's own reset. The clear is the vote of three, so that one upset in a
  // synchronizer cannot clear every copy of a pointer.
  logic [2:0] core_running_copy;
  logic [2:0] link_running_copy;

  for (genvar copy = 0; copy < 3; copy++) begin : foreign_reset
    sync_bit #(.WIDTH(1), .RESET(1'b0)) u_core_reset_to_link (
      .clk(link_clock),
      .rst_n(rst_link_sync[copy]),
      .d(rst_core_sync[copy]),
      .q(core_running_copy[copy])
    );

    sync_bit #(.WIDTH(1), .RESET(1'b0)) u_link_reset_to_core (
      .clk(core_clock),
      .rst_n(rst_core_edge[copy]),
      .d(rst_link_sync[copy]),
      .q(link_running_copy[copy])
    );
  end

  tmr_vote #(.WIDTH(1)) u_core_running_vote (
    .a(core_running_copy[0]),
    .b(core_running_copy[1]),
    .c(core_running_copy[2]),
    .y(core_running),
    .mismatch()
  );

  tmr_vote #(.WIDTH(1)) u_link_running_vote (
    .a(link_running_copy[0]),
    .b(link_running_copy[1]),
    .c(link_running_copy[2]),
    .y(link_running),
    .mismatch()
  );

  assign link_clear = ~core_running;
  assign core_clear = ~link_running;

  // links
  for (genvar k = 0; k < LINKS; k++) begin : link
    ingest u_ingest (
      .clk_link(link_clock),
      .rst_link_n(rst_link_sync),
      .link_clear(link_clear),
      .link_data(link_data[8*k+7:8*k]),
      .aligned(aligned[k]),
      .crc_error(crc_error[k]),
      .align_loss(align_loss[k]),
      .overflow(overflow[k]),
      .clk_core(core_clock),
      .rst_core_n(rst_core_edge),
      .core_clear(core_clear),
      .pop(link_pop[k]),
      .word(link_word[k]),
      .valid(link_valid[k]),
      .link_mismatch(ingest_link_mismatch[k]),
      .core_mismatch(ingest_core_mismatch[k])
    );
  end

  fast_cmd u_fast_cmd (
    .clk_link(link_clock),
    .rst_link_n(rst_link_sync),
    .link_clear(link_clear),
    .fc_l1a(fc_l1a),
    .fc_bcr(fc_bcr),
    .fc_ecr(fc_ecr),
    .fc_ocr(fc_ocr),
    .bunch(bunch),
    .event_count(event_count),
    .orbit(orbit),
    .l1a_lost(l1a_lost),
    .clk_core(core_clock),
    .rst_core_n(rst_core_sync),
    .core_clear(core_clear),
    .pop(l1a_pop),
    .entry(l1a_entry),
    .valid(l1a_valid),
    .link_mismatch(fast_cmd_link_mismatch),
    .core_mismatch(fast_cmd_core_mismatch)
  );

  // core data path
  event_builder u_builder (
    .clk(core_clock),
    .rst_n(rst_core_edge),
    .clear(core_clear),
    .link_word(link_word),
    .link_valid(link_valid),
    .link_pop(link_pop),
    .l1a_entry(l1a_entry),
    .l1a_valid(l1a_valid),
    .l1a_pop(l1a_pop),
    .link_enable(link_enable),
    .window(window),
    .zs_enable(zs_enable),
    .desc_level(desc_level),
    .descriptor_push(descriptor_push),
    .event_open(event_open),
    .threshold_read(threshold_read),
    .threshold_address(threshold_address),
    .group_valid(group_valid),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .group_position(group_position),
    .suppress(suppress),
    .event_end(event_end),
    .event_info(event_info),
    .event_mismatch(event_mismatch),
    .event_absent(event_absent),
    .zs_cycles(zs_cycles),
    .lost_events(lost_events),
    .voter_mismatch(builder_mismatch)
  );

  zs u_zs (
    .clk(core_clock),
    .rst_n(rst_core_edge),
    .event_open(event_open),
    .threshold_read(threshold_read),
    .threshold_address(threshold_address),
    .group_valid(group_valid),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .group_position(group_position),
    .suppress(suppress),
    .thr_req(thr_req),
    .thr_we(thr_we),
    .thr_position(thr_position),
    .thr_wdata(thr_wdata),
    .thr_ack(thr_ack),
    .thr_rdata(thr_rdata),
    .record_valid(record_valid),
    .survivor(survivor),
    .record(record),
    .zs_busy(zs_busy),
    .voter_mismatch(zs_mismatch)
  );

  compactor u_compactor (
    .clk(core_clock),
    .rst_n(rst_core_sync),
    .issue_valid(lane_valid),
    .event_end(event_end),
    .event_info(event_info),
    .record_valid(record_valid),
    .survivor(survivor),
    .record(record),
    .read_pointer(read_pointer),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .descriptor_push(descriptor_push),
    .descriptor(descriptor),
    .occupancy(occupancy),
    .event_built(event_built),
    .event_truncated(event_truncated),
    .voter_mismatch(compactor_mismatch)
  );

  event_buffer u_event_buffer (
    .clk(core_clock),
    .rst_n(rst_core_sync),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .descriptor_push(descriptor_push),
    .descriptor(descriptor),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop),
    .desc_level(desc_level),
    .desc_corrected(desc_corrected),
    .desc_detected(desc_detected),
    .voter_mismatch(buffer_mismatch)
  );

  // PACKETS saturates where the sequence number wraps, so the packer's own count is left open
  packer u_packer (
    .clk(core_clock),
    .rst_n(rst_core_sync),
    .clear(core_clear),
    .uplink_count(uplink_count),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .read_pointer(read_pointer),
    .occupancy(occupancy),
    .lost_events(lost_events[7:0]),
    .up_push(up_push),
    .up_word(up_word),
    .up_full(up_full),
    .packet_busy(packet_busy),
    .packet_sent(packet_sent),
    .packets(),
    .sram_corrected(sram_corrected),
    .sram_detected(sram_detected),
    .voter_mismatch(packer_mismatch)
  );

  // uplinks
  for (genvar k = 0; k < UPLINKS; k++) begin : uplink
    uplink u_uplink (
      .clk_core(core_clock),
      .rst_core_n(rst_core_sync),
      .core_clear(core_clear),
      .push(up_push[k]),
      .word(up_word[k]),
      .full(up_full[k]),
      .clk_link(link_clock),
      .rst_link_n(rst_link_sync),
      .link_clear(link_clear),
      .core_in_reset(link_clear),
      .up_data(up_data[8*k+7:8*k]),
      .link_mismatch(uplink_link_mismatch[k]),
      .core_mismatch(uplink_core_mismatch[k])
    );
  end

  // voter disagreement of each domain
  assign link_voter_mismatch = |ingest_link_mismatch | fast_cmd_link_mismatch | |uplink_link_mismatch;
  assign core_voter_mismatch = |ingest_core_mismatch | fast_cmd_core_mismatch | |uplink_core_mismatch | builder_mismatch | zs_mismatch | compactor_mismatch | buffer_mismatch | packer_mismatch;

  // register port
  cfg_bridge u_cfg_bridge (
    .clk(cfg_clock),
    .rst_n(rst_cfg_sync),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .access_index(access_index),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .link_bank_request(link_bank_request),
    .link_bank_ready(link_bank_ready),
    .link_bank_ack(link_bank_ack),
    .link_bank_error(link_bank_error),
    .link_bank_rdata(link_bank_rdata),
    .core_bank_request(core_bank_request),
    .core_bank_ready(core_bank_ready),
    .core_bank_ack(core_bank_ack),
    .core_bank_error(core_bank_error),
    .core_bank_rdata(core_bank_rdata)
  );

  regs_link u_regs_link (
    .clk(link_clock),
    .rst_n(rst_link_sync[0]),
    .bank_request(link_bank_request),
    .access_index(access_index[9:0]),
    .access_write(access_write),
    .bank_ready(link_bank_ready),
    .bank_ack(link_bank_ack),
    .bank_error(link_bank_error),
    .bank_rdata(link_bank_rdata),
    .aligned(aligned),
    .bunch(bunch),
    .event_count(event_count),
    .orbit(orbit),
    .l1a_lost(l1a_lost),
    .crc_error(crc_error),
    .align_loss(align_loss),
    .overflow(overflow),
    .voter_mismatch(link_voter_mismatch)
  );

  regs_core u_regs_core (
    .clk(core_clock),
    .rst_n(rst_core_edge),
    .bank_request(core_bank_request),
    .access_index(access_index),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .bank_ready(core_bank_ready),
    .bank_ack(core_bank_ack),
    .bank_error(core_bank_error),
    .bank_rdata(core_bank_rdata),
    .link_enable(link_enable),
    .window(window),
    .zs_enable(zs_enable),
    .uplink_count(uplink_count),
    .thr_req(thr_req),
    .thr_we(thr_we),
    .thr_position(thr_position),
    .thr_wdata(thr_wdata),
    .thr_ack(thr_ack),
    .thr_rdata(thr_rdata),
    .zs_busy(zs_busy),
    .packet_busy(packet_busy),
    .desc_level(desc_level),
    .occupancy(occupancy),
    .zs_cycles(zs_cycles),
    .lost_events(lost_events),
    .event_built(event_built),
    .event_truncated(event_truncated),
    .event_mismatch(event_mismatch),
    .event_absent(event_absent),
    .packet_sent(packet_sent),
    .desc_corrected(desc_corrected),
    .desc_detected(desc_detected),
    .sram_corrected(sram_corrected),
    .sram_detected(sram_detected),
    .voter_mismatch(core_voter_mismatch)
  );

  assign scan_out = '0;

endmodule
