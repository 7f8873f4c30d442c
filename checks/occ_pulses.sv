`timescale 1ns/1ps

// The macros play no part in the clock controllers, so they stand here as shells.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  assign A_DOUT = 32'd0;
  assign B_DOUT = 32'd0;
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  assign A_DOUT = 64'd0;
endmodule

// rising edges and pulse widths of one clock net
module pulse_monitor (
  input wire clock,
  input bit  watch
);

  localparam int LIMIT = 8192;

  int rises;
  int unknowns;
  realtime rise_time [LIMIT];
  realtime high_time [LIMIT];
  logic previous;

  initial begin
    rises = 0;
    unknowns = 0;
    previous = 1'bx;
  end

  always @(clock) begin
    if (watch) begin
      if (clock !== 1'b0 && clock !== 1'b1) begin
        unknowns++;
      end else if (previous === 1'b0 && clock === 1'b1 && rises < LIMIT) begin
        rise_time[rises] = $realtime;
        high_time[rises] = -1.0;
        rises++;
      end else if (previous === 1'b1 && clock === 1'b0 && rises > 0) begin
        high_time[rises - 1] = $realtime - rise_time[rises - 1];
      end
    end
    previous = clock;
  end

  function automatic int count(input realtime from, input realtime stop);
    count = 0;
    for (int i = 0; i < rises; i++) begin
      if (rise_time[i] >= from && rise_time[i] < stop) begin
        count++;
      end
    end
  endfunction

  function automatic int first(input realtime from);
    first = -1;
    for (int i = rises - 1; i >= 0; i--) begin
      if (rise_time[i] >= from) begin
        first = i;
      end
    end
  endfunction

endmodule

module occ_pulses;

  localparam real LINK_PERIOD = 6.25;
  localparam real CORE_PERIOD = 8.695;
  localparam real CFG_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE = 0.002;
  localparam int TRIGGERS = 6;

  logic        clk_link;
  logic        clk_core;
  logic        clk_cfg;
  logic        scan_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        test_trigger;
  wire  [47:0] up_data;
  wire         cfg_ack;
  wire         cfg_err;
  wire  [31:0] cfg_rdata;
  wire  [11:0] scan_out;

  tumen_dc dut (
    .clk_link(clk_link),
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_link_n(rst_n),
    .rst_core_n(rst_n),
    .rst_cfg_n(rst_n),
    .link_data({6{8'h3C}}),
    .up_data(up_data),
    .fc_l1a(1'b0),
    .fc_bcr(1'b0),
    .fc_ecr(1'b0),
    .fc_ocr(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_trigger(test_trigger),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // Clock pins found in the netlist: the controller outputs and one flip-flop of each domain.
  `include "probes.svh"

  bit watch;
  wire link_root = `LINK_ROOT;
  wire link_leaf = `LINK_LEAF;
  wire core_root = `CORE_ROOT;
  wire core_leaf = `CORE_LEAF;

  pulse_monitor u_link_root (.clock(link_root), .watch(watch));
  pulse_monitor u_link_leaf (.clock(link_leaf), .watch(watch));
  pulse_monitor u_core_root (.clock(core_root), .watch(watch));
  pulse_monitor u_core_leaf (.clock(core_leaf), .watch(watch));
  pulse_monitor u_scan (.clock(scan_clk), .watch(watch));

  // free-running clocks, offset from each other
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

  // High and low times of test_trigger, each at least three core periods (26.085 ns).
  real trigger_high [TRIGGERS] = '{26.5, 30.0, 53.1, 100.0, 41.0, 27.3};
  real trigger_low [TRIGGERS] = '{26.5, 45.0, 31.7, 200.0, 27.5, 64.9};
  realtime trigger_rise [TRIGGERS + 1];
  int failures;

  task automatic triggers();
    for (int k = 0; k < TRIGGERS; k++) begin
      trigger_rise[k] = $realtime;
      test_trigger = 1'b1;
      #(trigger_high[k]);
      test_trigger = 1'b0;
      #(trigger_low[k]);
    end
    trigger_rise[TRIGGERS] = $realtime;
  endtask

  // mode changes while scan_clk is low and the gates are closed
  task automatic set_mode(input bit shift);
    @(negedge scan_clk);
    #5.0;
    scan_en = shift;
    #100.0;
  endtask

  function automatic void fail(input string message);
    $display("  error: %s", message);
    failures++;
  endfunction

  // In shift every rising edge at the domains is a scan_clk edge, at the same instant.
  task automatic check_shift(input string name, input realtime from, input realtime stop);
    int scan_first;
    int scan_count;
    int link_first;
    int core_first;
    scan_count = u_scan.count(from, stop);
    scan_first = u_scan.first(from);
    link_first = u_link_root.first(from);
    core_first = u_core_root.first(from);
    $display("%s: %0d scan_clk pulses, clk_link root %0d leaf %0d, clk_core root %0d leaf %0d", name, scan_count,
             u_link_root.count(from, stop), u_link_leaf.count(from, stop), u_core_root.count(from, stop),
             u_core_leaf.count(from, stop));
    if (scan_count < 4) begin
      fail($sformatf("%s: only %0d scan_clk pulses", name, scan_count));
    end
    if (u_link_root.count(from, stop) != scan_count || u_link_leaf.count(from, stop) != scan_count ||
        u_core_root.count(from, stop) != scan_count || u_core_leaf.count(from, stop) != scan_count) begin
      fail($sformatf("%s: pulse counts differ from scan_clk", name));
    end else begin
      for (int i = 0; i < scan_count; i++) begin
        if (u_link_root.rise_time[link_first + i] != u_scan.rise_time[scan_first + i] ||
            u_core_root.rise_time[core_first + i] != u_scan.rise_time[scan_first + i]) begin
          fail($sformatf("%s: pulse at %0.3f ns is not a scan_clk edge", name, u_scan.rise_time[scan_first + i]));
          break;
        end
      end
    end
  endtask

  // two pulses one period apart, each a full clock pulse
  task automatic check_pair(input string name, input int trigger, input realtime from, input realtime stop,
                            input real period);
    int first;
    int pulses;
    realtime gap;
    pulses = name == "clk_link" ? u_link_root.count(from, stop) : u_core_root.count(from, stop);
    first = name == "clk_link" ? u_link_root.first(from) : u_core_root.first(from);
    if (pulses != 2) begin
      fail($sformatf("trigger %0d: %0d pulses in %s", trigger, pulses, name));
      return;
    end
    if (name == "clk_link") begin
      gap = u_link_root.rise_time[first + 1] - u_link_root.rise_time[first];
      if (u_link_root.high_time[first] < period / 2.0 - TOLERANCE ||
          u_link_root.high_time[first + 1] < period / 2.0 - TOLERANCE) begin
        fail($sformatf("trigger %0d: short pulse in %s", trigger, name));
      end
    end else begin
      gap = u_core_root.rise_time[first + 1] - u_core_root.rise_time[first];
      if (u_core_root.high_time[first] < period / 2.0 - TOLERANCE ||
          u_core_root.high_time[first + 1] < period / 2.0 - TOLERANCE) begin
        fail($sformatf("trigger %0d: short pulse in %s", trigger, name));
      end
    end
    if (gap < period - TOLERANCE || gap > period + TOLERANCE) begin
      fail($sformatf("trigger %0d: %s pulses %0.3f ns apart, not %0.3f ns", trigger, name, gap, period));
    end
  endtask

  task automatic check_capture(input realtime from, input realtime stop);
    int link;
    int core;
    link = u_link_root.count(from, trigger_rise[0]);
    core = u_core_root.count(from, trigger_rise[0]);
    $display("capture, before the first trigger: clk_link %0d, clk_core %0d pulses", link, core);
    if (link != 0 || core != 0) begin
      fail("pulses in capture before any trigger");
    end
    for (int k = 0; k < TRIGGERS; k++) begin
      realtime window_end;
      window_end = k + 1 < TRIGGERS ? trigger_rise[k + 1] : stop;
      $display("capture, trigger %0d at %0.3f ns: clk_link root %0d leaf %0d, clk_core root %0d leaf %0d", k,
               trigger_rise[k], u_link_root.count(trigger_rise[k], window_end),
               u_link_leaf.count(trigger_rise[k], window_end), u_core_root.count(trigger_rise[k], window_end),
               u_core_leaf.count(trigger_rise[k], window_end));
      check_pair("clk_link", k, trigger_rise[k], window_end, LINK_PERIOD);
      check_pair("clk_core", k, trigger_rise[k], window_end, CORE_PERIOD);
      if (u_link_leaf.count(trigger_rise[k], window_end) != u_link_root.count(trigger_rise[k], window_end) ||
          u_core_leaf.count(trigger_rise[k], window_end) != u_core_root.count(trigger_rise[k], window_end)) begin
        fail($sformatf("trigger %0d: leaf and root counts differ", k));
      end
    end
  endtask

  initial begin
    realtime start;
    realtime finish;
    failures = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_trigger = 1'b0;

    // the tester drives the resets directly in test mode
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #50.0;
    watch = 1'b1;

    // shift with the trigger toggling
    start = $realtime;
    triggers();
    #200.0;
    check_shift("shift", start, $realtime);

    // capture, scan_clk kept running
    set_mode(1'b0);
    start = $realtime;
    #(3.0 * CORE_PERIOD + 3.3);
    triggers();
    #300.0;
    finish = $realtime;
    check_capture(start, finish);

    // shift again
    set_mode(1'b1);
    start = $realtime;
    triggers();
    #200.0;
    check_shift("shift after capture", start, $realtime);

    if (u_link_root.unknowns + u_link_leaf.unknowns + u_core_root.unknowns + u_core_leaf.unknowns != 0) begin
      fail("unknown value on a domain clock");
    end
    if (failures != 0) begin
      $display("FAIL occ pulses: %0d errors", failures);
    end else begin
      $display("PASS occ pulses: two pulses per trigger in each fast domain, %0d triggers, none but scan_clk in shift",
               TRIGGERS);
    end
    $finish;
  end

endmodule
