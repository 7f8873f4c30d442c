`timescale 1ns/1ps

// Icarus cannot compile the bench's upset package (unpacked structs), so the SRAM models get
// this one, which never injects an upset.
package tumen_upset_pkg;

  function automatic int register_instance();
    return 0;
  endfunction

  function automatic logic [31:0] claim(input int instance_number, input int address, input logic [31:0] written);
    return 32'd0;
  endfunction

endpackage

// The four-state check judges only unknown outputs, so the threshold macro's setup reports are dropped.
package tumen_macro_pkg;

  function automatic bit report_violation(input string text);
    return 1'b1;
  endfunction

  function automatic bit count_enabled_edge();
    return 1'b1;
  endfunction

  function automatic bit set_write_enabled(input bit value);
    return 1'b1;
  endfunction

endpackage

module four_state;

  localparam real LINK_PERIOD = 6.25;
  localparam real CORE_PERIOD = 8.695;
  localparam real CFG_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_WIDTH = 100.0;
  localparam real RESET_SETTLE = 75.0;
  localparam int CHANNELS = 40;

  logic        clk_link;
  logic        clk_core;
  logic        clk_cfg;
  logic        scan_clk;
  logic        rst_link_n;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [47:0] link_data;
  logic [47:0] up_data;
  logic        fc_l1a;
  logic        fc_bcr;
  logic        fc_ecr;
  logic        fc_ocr;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic        test_trigger;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  tumen_dc dut (
    .clk_link(clk_link),
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_link_n(rst_link_n),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .link_data(link_data),
    .up_data(up_data),
    .fc_l1a(fc_l1a),
    .fc_bcr(fc_bcr),
    .fc_ecr(fc_ecr),
    .fc_ocr(fc_ocr),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, offset so that no two domains share an edge
  initial begin
    clk_link = 1'b0;
    #1.0;
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    clk_core = 1'b0;
    #2.7;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #4.1;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  initial begin
    scan_clk = 1'b0;
    #5.3;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // output watch
  // scan_out carries no defined value in functional mode and is left out.
  bit checking;
  int unknown_count[4];
  int samples;
  realtime first_unknown[4];
  string output_names[4] = '{"cfg_ack", "cfg_err", "cfg_rdata", "up_data"};

  task automatic check_outputs();
    logic [3:0] unknown;
    unknown[0] = $isunknown(cfg_ack);
    unknown[1] = $isunknown(cfg_err);
    unknown[2] = $isunknown(cfg_rdata);
    unknown[3] = $isunknown(up_data);
    samples++;
    for (int i = 0; i < 4; i++) begin
      if (unknown[i]) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("%0.3f ns: %s is unknown", $realtime, output_names[i]);
        end
        unknown_count[i]++;
      end
    end
  endtask

  always @(cfg_ack or cfg_err or cfg_rdata or up_data) begin
    if (checking) begin
      #0 check_outputs();
    end
  end

  always @(posedge clk_link or posedge clk_core or posedge clk_cfg) begin
    if (checking) begin
      #0.5 check_outputs();
    end
  end

  // link packets
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      if (value[31] ^ data[i]) begin
        value = (value << 1) ^ 32'h04C11DB7;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

  logic [31:0] packet [CHANNELS + 2];

  task automatic build_packet(input logic [11:0] bunch, input logic [11:0] event_number);
    logic [31:0] crc;
    packet[0] = {8'hA5, bunch, event_number};
    for (int k = 0; k < CHANNELS; k++) begin
      packet[k + 1] = {14'd0, k[1:0], 16'(k * 977 + 31)};
    end
    crc = 32'hFFFFFFFF;
    for (int k = 0; k <= CHANNELS; k++) begin
      crc = crc_word(crc, packet[k]);
    end
    packet[CHANNELS + 1] = crc;
  endtask

  // bytes change 1 ns after the link edge, inside the input window
  task automatic send_link_word(input logic [31:0] word);
    for (int b = 3; b >= 0; b--) begin
      @(posedge clk_link);
      #1.0;
      link_data = {6{word[8 * b +: 8]}};
    end
  endtask

  task automatic send_event(input logic [11:0] bunch, input logic [11:0] event_number);
    build_packet(bunch, event_number);
    for (int k = 0; k < 4; k++) begin
      send_link_word(32'h3C3C3C3C);
    end
    for (int k = 0; k < CHANNELS + 2; k++) begin
      send_link_word(packet[k]);
    end
    for (int k = 0; k < 4; k++) begin
      send_link_word(32'h3C3C3C3C);
    end
  endtask

  task automatic trigger(input bit ecr);
    @(posedge clk_link);
    #1.0;
    fc_ecr = ecr;
    fc_l1a = ~ecr;
    @(posedge clk_link);
    #1.0;
    fc_ecr = 1'b0;
    fc_l1a = 1'b0;
  endtask

  // register port, four-phase handshake
  int accesses;
  int id_reads;
  int id_errors;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    #2.0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < 200) begin
      @(posedge clk_cfg);
      cycles++;
    end
    #2.0;
    if (cfg_ack !== 1'b1) begin
      $display("FAIL four-state: no acknowledge to the access of 0x%04h", address);
      $finish;
    end
    $display("%0.3f ns: %s 0x%04h ack %b err %b rdata %h", $realtime, write ? "write" : "read ", address, cfg_ack,
             cfg_err, cfg_rdata);
    if (!write && address == 16'h0000) begin
      id_reads++;
      if (cfg_rdata !== `EXPECTED_ID || cfg_err !== 1'b0) begin
        $display("  ID reads %h, expected %h", cfg_rdata, `EXPECTED_ID);
        id_errors++;
      end
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < 200) begin
      @(posedge clk_cfg);
      cycles++;
    end
    accesses++;
  endtask

  // one pin in reset while the clocks run
  task automatic pulse_reset(input int domain);
    #7.3;
    case (domain)
      0: rst_link_n = 1'b0;
      1: rst_core_n = 1'b0;
      default: rst_cfg_n = 1'b0;
    endcase
    #(RESET_WIDTH);
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // uplink 0 opens every packet with the marker byte
  int packet_markers;
  logic [7:0] previous_byte;

  always @(posedge clk_link) begin
    if (checking && up_data[7:0] === 8'h5A && previous_byte === 8'h3C) begin
      packet_markers++;
    end
    previous_byte <= up_data[7:0];
  end

  initial begin
    int failed;
    realtime start;
    rst_link_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    link_data = {6{8'h3C}};
    fc_l1a = 1'b0;
    fc_bcr = 1'b0;
    fc_ecr = 1'b0;
    fc_ocr = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_trigger = 1'b0;
    scan_in = 12'd0;

    // power-up in reset with every register unknown, then the resets released one at a time
    #(RESET_SETTLE);
    start = $realtime;
    checking = 1'b1;
    check_outputs();
    #(RESET_WIDTH - RESET_SETTLE);
    rst_cfg_n = 1'b1;
    #(3.0 * CFG_PERIOD);
    rst_link_n = 1'b1;
    #(5.0 * CORE_PERIOD);
    rst_core_n = 1'b1;
    #500.0;

    // register accesses in every domain, one of them refused
    access(1'b0, 16'h0000, 32'd0);
    access(1'b1, 16'h0004, 32'hA5A5_0F0F);
    access(1'b0, 16'h0004, 32'd0);
    access(1'b0, 16'h1000, 32'd0);
    access(1'b0, 16'h2000, 32'd0);
    access(1'b0, 16'h2004, 32'd0);
    access(1'b1, 16'h0000, 32'd1);

    // one event on all links, then its packet on the uplinks
    trigger(1'b1);
    trigger(1'b0);
    send_event(12'd0, 12'd0);
    #4000.0;
    access(1'b0, 16'h2010, 32'd0);
    access(1'b0, 16'h2034, 32'd0);

    // each reset alone
    for (int domain = 0; domain < 3; domain++) begin
      pulse_reset(domain);
      #500.0;
      access(1'b0, 16'h0000, 32'd0);
    end

    checking = 1'b0;
    $display("outputs checked from %0.3f ns to %0.3f ns, %0d samples, %0d accesses, %0d uplink packets", start,
             $realtime, samples, accesses, packet_markers);
    failed = 0;
    for (int i = 0; i < 4; i++) begin
      if (unknown_count[i] != 0) begin
        $display("  %-9s unknown in %0d samples, first at %0.3f ns", output_names[i], unknown_count[i],
                 first_unknown[i]);
        failed = 1;
      end else begin
        $display("  %-9s known", output_names[i]);
      end
    end
    $display("ID read %0d times, %0d not %h", id_reads, id_errors, `EXPECTED_ID);
    if (packet_markers == 0) begin
      $display("FAIL four-state: no uplink packet seen, so the uplink path was not exercised");
    end else if (id_reads == 0 || id_errors != 0) begin
      $display("FAIL four-state: ID reads differ from %h", `EXPECTED_ID);
    end else if (failed) begin
      $display("FAIL four-state: outputs unknown after reset");
    end else begin
      $display("PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset");
    end
    $finish;
  end

endmodule
