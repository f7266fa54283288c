// Accumulators cut open: every count that a take can find is driven from the miter, shared by both copies.
module pmu_part_accum #(
  parameter int COUNTERS = 96
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [203:0]               slot_inc,
  input  logic                       cycle_inc,
  input  logic [(COUNTERS-52)*5-1:0] event_inc,
  input  logic [COUNTERS-1:0]        take,
  output logic [COUNTERS*12-1:0]     acc
);

  logic [COUNTERS*12-1:0] counts;  // driven from the miter

  assign acc = counts;

endmodule
