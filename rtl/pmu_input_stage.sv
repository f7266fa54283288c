// Input registers for the trace, the occupancy and the enable vector.
module pmu_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   slot_dis_valid,
  input  logic [23:0]  slot_dis_thread,
  input  logic [63:0]  slot_dis_status,
  input  logic [7:0]   slot_iss_valid,
  input  logic [23:0]  slot_iss_thread,
  input  logic [63:0]  slot_iss_status,
  input  logic [7:0]   slot_ret_valid,
  input  logic [23:0]  slot_ret_thread,
  input  logic [63:0]  slot_ret_status,
  input  logic [15:0]  event_valid,
  input  logic [47:0]  event_thread,
  input  logic [95:0]  event_code,
  input  logic [287:0] occ_level,
  input  logic [7:0]   enable,
  output logic [23:0]  sampled_slot_valid,
  output logic [71:0]  sampled_slot_thread,
  output logic [23:0]  sampled_slot_stall,
  output logic [95:0]  sampled_slot_cause,
  output logic [15:0]  sampled_event_valid,
  output logic [47:0]  sampled_event_thread,
  output logic [95:0]  sampled_event_code,
  output logic [287:0] sampled_occupancy,
  output logic [7:0]   sampled_enable
);

  logic [191:0] slot_status;
  logic [23:0]  slot_stall;
  logic [95:0]  slot_cause;

  // STATUS FIELDS
  // Status bits 6:4 carry no meaning for accounting and are not registered.
  assign slot_status = {slot_ret_status, slot_iss_status, slot_dis_status};

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      slot_stall[j]        = slot_status[8*j+7];
      slot_cause[4*j +: 4] = slot_status[8*j +: 4];
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_slot_valid  <= '0;
      sampled_slot_thread <= '0;
      sampled_slot_stall  <= '0;
      sampled_slot_cause  <= '0;
    end else begin
      sampled_slot_valid  <= {slot_ret_valid, slot_iss_valid, slot_dis_valid};
      sampled_slot_thread <= {slot_ret_thread, slot_iss_thread, slot_dis_thread};
      sampled_slot_stall  <= slot_stall;
      sampled_slot_cause  <= slot_cause;
    end
  end

  // EVENTS AND ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_event_valid  <= '0;
      sampled_event_thread <= '0;
      sampled_event_code   <= '0;
      sampled_enable       <= '0;
    end else begin
      sampled_event_valid  <= event_valid;
      sampled_event_thread <= event_thread;
      sampled_event_code   <= event_code;
      sampled_enable       <= enable;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_occupancy <= '0;
    end else begin
      sampled_occupancy <= occ_level;
    end
  end

endmodule
