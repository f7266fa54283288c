// Holder search and classification of every slot and event in one stage.
module pmu_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  sampled_slot_valid,
  input  logic [71:0]  sampled_slot_thread,
  input  logic [23:0]  sampled_slot_stall,
  input  logic [95:0]  sampled_slot_cause,
  input  logic [15:0]  sampled_event_valid,
  input  logic [47:0]  sampled_event_thread,
  input  logic [95:0]  sampled_event_code,
  input  logic [287:0] sampled_occupancy,
  input  logic [7:0]   sampled_enable,
  output logic [119:0] slot_cat,
  output logic [71:0]  slot_thread,
  output logic [23:0]  slot_count,
  output logic [95:0]  event_code,
  output logic [47:0]  event_thread,
  output logic [15:0]  event_count,
  output logic [7:0]   cycle_count
);

  logic [5:0][3:0][8:0] first_round;   // {thread, level} per pair
  logic [5:0][1:0][8:0] second_round;
  logic [5:0][8:0]      final_round;
  logic [7:0][2:0]      holder;
  logic [7:0]           holder_enabled;
  logic [7:0]           occupied;
  logic [23:0]          used;
  logic [23:0]          blocked;
  logic [119:0]         category;
  logic [71:0]          charged;
  logic [23:0]          counted;
  logic [15:0]          event_counted;

  function automatic logic [8:0] larger(input logic [8:0] low, input logic [8:0] high);
    return (high[5:0] > low[5:0]) ? high : low;
  endfunction

  // HOLDER SEARCH
  // Three rounds of compare and select per structure. The lower thread is
  // passed as the first operand, so it wins a tie.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 4; p++) begin
        first_round[k][p] = larger({3'(2*p), sampled_occupancy[72*p+6*k +: 6]},
                                   {3'(2*p+1), sampled_occupancy[72*p+36+6*k +: 6]});
      end
      for (int p = 0; p < 2; p++) begin
        second_round[k][p] = larger(first_round[k][2*p], first_round[k][2*p+1]);
      end
      final_round[k] = larger(second_round[k][0], second_round[k][1]);
    end
  end

  // The all-zero test runs beside the search instead of behind it. Entries 6
  // and 7 stand for causes 6 and 7, which name no structure.
  always_comb begin
    occupied       = '0;
    holder         = '0;
    holder_enabled = '0;
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < 8; t++) begin
        occupied[k] = occupied[k] | (|sampled_occupancy[36*t+6*k +: 6]);
      end
      holder[k]         = final_round[k][8:6];
      holder_enabled[k] = sampled_enable[holder[k]];
    end
  end

  // SLOTS
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      used[j]              = sampled_slot_valid[j] & ~sampled_slot_stall[j];
      blocked[j]           = ~used[j] & ~sampled_slot_cause[4*j+3] & occupied[sampled_slot_cause[4*j +: 3]];
      category[5*j +: 5]   = used[j] ? 5'd0 : {1'b0, sampled_slot_cause[4*j +: 4]} + 5'd1;
      charged[3*j +: 3]    = blocked[j] ? holder[sampled_slot_cause[4*j +: 3]] : sampled_slot_thread[3*j +: 3];
      counted[j]           = blocked[j] ? holder_enabled[sampled_slot_cause[4*j +: 3]] : sampled_enable[sampled_slot_thread[3*j +: 3]];
    end
  end

  // EVENTS
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      event_counted[c] = sampled_event_valid[c] & sampled_enable[sampled_event_thread[3*c +: 3]];
    end
  end

  // CLASSIFIER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cat     <= '0;
      slot_thread  <= '0;
      slot_count   <= '0;
      event_code   <= '0;
      event_thread <= '0;
      event_count  <= '0;
      cycle_count  <= '0;
    end else begin
      slot_cat     <= category;
      slot_thread  <= charged;
      slot_count   <= counted;
      event_code   <= sampled_event_code;
      event_thread <= sampled_event_thread;
      event_count  <= event_counted;
      cycle_count  <= sampled_enable;
    end
  end

endmodule
