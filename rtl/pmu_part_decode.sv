// Slot and event decode of one thread, ending in the per-counter increment registers.
module pmu_part_decode #(
  parameter int COUNTERS = 96
) (
  input  logic                       clk,
  input  logic [2:0]                 thread_id,
  input  logic [119:0]               slot_cat,
  input  logic [71:0]                slot_thread,
  input  logic [23:0]                slot_count,
  input  logic [95:0]                event_code,
  input  logic [47:0]                event_thread,
  input  logic [15:0]                event_count,
  input  logic [7:0]                 cycle_count,
  input  logic [(COUNTERS-52)*7-1:0] evsel,
  output logic [203:0]               slot_inc,
  output logic                       cycle_inc,
  output logic [(COUNTERS-52)*5-1:0] event_inc
);

  localparam int EVENTS = COUNTERS - 52;

  logic [23:0]             slot_mine;
  logic [15:0]             event_mine;
  logic [50:0][3:0]        slot_total;
  logic [EVENTS-1:0][4:0]  event_total;

  // OWN SLOTS AND EVENTS
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      slot_mine[j] = slot_count[j] & (slot_thread[3*j +: 3] == thread_id);
    end
    for (int c = 0; c < 16; c++) begin
      event_mine[c] = event_count[c] & (event_thread[3*c +: 3] == thread_id);
    end
  end

  // SLOT COUNTS
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 17; k++) begin
        slot_total[17*s + k] = '0;
        for (int lane = 0; lane < 8; lane++) begin
          slot_total[17*s + k] = slot_total[17*s + k]
                                 + 4'(slot_mine[8*s + lane] && slot_cat[5*(8*s + lane) +: 5] == 5'(k));
        end
      end
    end
  end

  // EVENT COUNTS
  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      event_total[i] = '0;
      for (int c = 0; c < 16; c++) begin
        event_total[i] = event_total[i] + 5'(event_mine[c] && event_code[6*c +: 6] == evsel[7*i +: 6]);
      end
      event_total[i] = event_total[i] & {5{evsel[7*i + 6]}};
    end
  end

  // INCREMENT REGISTERS
  always_ff @(posedge clk) begin
    slot_inc <= slot_total;
    cycle_inc <= cycle_count[thread_id];
    event_inc <= event_total;
  end

endmodule
