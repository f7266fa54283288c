// Accumulators that gather each counter's increments between two takes by its fold bank.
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

  logic [COUNTERS-1:0][11:0] increment;
  logic [COUNTERS-1:0][11:0] count;

  always_comb begin
    for (int i = 0; i < 51; i++) begin
      increment[i] = 12'(slot_inc[4*i +: 4]);
    end
    increment[51] = 12'(cycle_inc);
    for (int i = 52; i < COUNTERS; i++) begin
      increment[i] = 12'(event_inc[5*(i - 52) +: 5]);
    end
  end

  // A take clears the counter on the same edge that still adds this cycle's increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= (count[i] & {12{!take[i]}}) + increment[i];
      end
    end
  end

  assign acc = count;

endmodule
