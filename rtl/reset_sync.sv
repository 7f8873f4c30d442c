module reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  (* keep *) logic stage_a;
  (* keep *) logic stage_b;

  // keep stops synthesis from merging the three copies of a domain into one
  if (ASSERT_AT_EDGE) begin : at_edge
    // Assert and release after two edges. Logic that drives storage kept across the reset takes this copy,
    // so that its outputs never move inside the clock cycle when the pin falls.
    (* keep *)
    always_ff @(posedge clk) begin
      stage_a <= rst_n;
      stage_b <= stage_a;
    end
  end else begin : at_once
    // assert at once, release after two edges
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_a <= 1'b0;
        stage_b <= 1'b0;
      end else begin
        stage_a <= 1'b1;
        stage_b <= stage_a;
      end
    end
  end

  // the tester drives the reset directly in both test modes
  assign rst_sync_n = test_mode ? rst_n : stage_b;

endmodule
