// Behavioural models of the two library cells that the RTL instantiates (rtl/clock_mux.sv,
// rtl/clock_gate.sv), for Verilator runs of the bench outside sign-off (tests/seeds.mk). The
// kit's Verilog models use primitives that Verilator does not take. Written from the cells'
// Liberty functions: X = S ? A1 : A0; GCLK = CLK & (GATE latched while CLK is low).
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
