`timescale 1ns/1ps

// The kit's Liberty gives the clock gate as a statetable, which read_liberty leaves out.
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module scan_shift;

  localparam int CHAINS = 12;
  localparam int LIMIT = 65536;
  localparam int MINIMUM_OVERLAP = 64;
  localparam real LINK_PERIOD = 6.25;
  localparam real CORE_PERIOD = 8.695;
  localparam real CFG_PERIOD = 25.0;

  logic        clk_link;
  logic        clk_core;
  logic        clk_cfg;
  logic        scan_clk;
  logic        rst_n;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;
  wire  [47:0] up_data;
  wire         cfg_ack;
  wire         cfg_err;
  wire  [31:0] cfg_rdata;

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
    .test_mode(1'b1),
    .scan_en(1'b1),
    .test_trigger(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks keep running, as the clock generator's outputs do during shift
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

  bit pattern [CHAINS][LIMIT];
  bit observed [CHAINS][LIMIT];

  // mismatches of the output against the pattern delayed by a latency, stopping at a limit
  function automatic int mismatches(input int chain, input int cycles, input int latency, input int stop);
    mismatches = 0;
    for (int t = latency; t < cycles && mismatches < stop; t++) begin
      if (observed[chain][t] != pattern[chain][t - latency]) begin
        mismatches++;
      end
    end
  endfunction

  initial begin
    int cycles;
    int expected;
    int seed;
    int total;
    int failures;
    cycles = 0;
    expected = 0;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("expected=%d", expected));
    void'($value$plusargs("seed=%d", seed));
    if (cycles < MINIMUM_OVERLAP || cycles > LIMIT) begin
      $display("FAIL scan shift: +cycles=%0d outside %0d to %0d", cycles, MINIMUM_OVERLAP, LIMIT);
      $finish;
    end

    // a separate pseudo-random pattern for every chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[chain][t] = 1'($urandom);
      end
    end

    // the tester drives the resets directly in test mode
    scan_clk = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #100.0;

    // Bit t goes in before scan_clk edge t and the output is read before the same edge, so a
    // chain of n flip-flops shows bit t - n.
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      #10.0;
      scan_clk = 1'b0;
      #10.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
      end
      #10.0;
      scan_clk = 1'b1;
      #10.0;
    end

    // the one latency at which every bit after the flush comes out in order
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int hits;
      int ones;
      found = -1;
      hits = 0;
      for (int latency = 0; latency <= cycles - MINIMUM_OVERLAP; latency++) begin
        if (mismatches(chain, cycles, latency, 1) == 0) begin
          if (found < 0) begin
            found = latency;
          end
          hits++;
        end
      end
      if (hits == 1) begin
        $display("chain %2d length %5d, %0d bits compared in order", chain, found, cycles - found);
        total += found;
      end else if (hits > 1) begin
        $display("chain %2d error: %0d latencies match the pattern, the first %0d", chain, hits, found);
        failures++;
      end else begin
        ones = 0;
        for (int t = 0; t < cycles; t++) begin
          ones += int'(observed[chain][t]);
        end
        $display("chain %2d error: the pattern comes out at no latency (%0d ones in %0d output bits)", chain, ones,
                 cycles);
        failures++;
      end
    end

    $display("scan flip-flops in chains %0d, in the netlist %0d", total, expected);
    if (failures == 0 && total != expected) begin
      $display("chain error: the chains hold %0d flip-flops, the netlist %0d", total, expected);
      failures++;
    end
    if (failures != 0) begin
      $display("FAIL scan shift: %0d errors", failures);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flip-flops, every bit in order", CHAINS, total);
    end
    $finish;
  end

endmodule
