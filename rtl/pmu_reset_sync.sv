// Reset synchronizer with asynchronous assertion and a scan bypass.
module pmu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic       functional;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // SCAN BYPASS
  // Kit cells, kept as drawn: a mapped mux adds a consensus term through
  // which the raw reset would reach the functional reset net even with
  // test_mode held low.
  INVx1_ASAP7_75t_R u_bypass_invert (
    .Y (functional),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .Y  (rst_n),
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (stage[1])
  );

endmodule
