// Top of the performance accounting unit: trace stages, register port and eight partitions.
module pmu_top (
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
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,
  output logic [7:0]   irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic         core_rst_clk_n;
  logic         core_rst_regclk_n;
  logic         reg_rst_regclk_n;
  logic         reg_rst_clk_n;

  logic [23:0]  sampled_slot_valid;
  logic [71:0]  sampled_slot_thread;
  logic [23:0]  sampled_slot_stall;
  logic [95:0]  sampled_slot_cause;
  logic [15:0]  sampled_event_valid;
  logic [47:0]  sampled_event_thread;
  logic [95:0]  sampled_event_code;
  logic [287:0] sampled_occupancy;
  logic [7:0]   sampled_enable;

  logic [119:0] classified_slot_cat;
  logic [71:0]  classified_slot_thread;
  logic [23:0]  classified_slot_count;
  logic [95:0]  classified_event_code;
  logic [47:0]  classified_event_thread;
  logic [15:0]  classified_event_count;
  logic [7:0]   classified_cycle_count;

  logic         request;
  logic         request_write;
  logic [11:0]  request_address;
  logic [63:0]  request_data;
  logic         done;
  logic [63:0]  read_data;
  logic [7:0]   enable;

  logic [7:0]   req_sel;
  logic         req_write;
  logic         req_control;
  logic [7:0]   req_index;
  logic [63:0]  req_wdata;
  logic [7:0]   rsp_valid;
  logic [511:0] rsp_data;
  logic [7:0]   thread_irq;
  logic [7:0]   init_busy;

  // RESET SYNCHRONIZERS
  pmu_reset_sync u_core_reset_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_clk_n)
  );

  pmu_reset_sync u_core_reset_regclk (
    .clk       (reg_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_regclk_n)
  );

  pmu_reset_sync u_reg_reset_regclk (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_regclk_n)
  );

  pmu_reset_sync u_reg_reset_clk (
    .clk       (clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_clk_n)
  );

  // TRACE PIPELINE
  pmu_input_stage u_input_stage (
    .clk                  (clk),
    .rst_n                (core_rst_clk_n),
    .slot_dis_valid       (slot_dis_valid),
    .slot_dis_thread      (slot_dis_thread),
    .slot_dis_status      (slot_dis_status),
    .slot_iss_valid       (slot_iss_valid),
    .slot_iss_thread      (slot_iss_thread),
    .slot_iss_status      (slot_iss_status),
    .slot_ret_valid       (slot_ret_valid),
    .slot_ret_thread      (slot_ret_thread),
    .slot_ret_status      (slot_ret_status),
    .event_valid          (event_valid),
    .event_thread         (event_thread),
    .event_code           (event_code),
    .occ_level            (occ_level),
    .enable               (enable),
    .sampled_slot_valid   (sampled_slot_valid),
    .sampled_slot_thread  (sampled_slot_thread),
    .sampled_slot_stall   (sampled_slot_stall),
    .sampled_slot_cause   (sampled_slot_cause),
    .sampled_event_valid  (sampled_event_valid),
    .sampled_event_thread (sampled_event_thread),
    .sampled_event_code   (sampled_event_code),
    .sampled_occupancy    (sampled_occupancy),
    .sampled_enable       (sampled_enable)
  );

  pmu_classifier u_classifier (
    .clk                  (clk),
    .rst_n                (core_rst_clk_n),
    .sampled_slot_valid   (sampled_slot_valid),
    .sampled_slot_thread  (sampled_slot_thread),
    .sampled_slot_stall   (sampled_slot_stall),
    .sampled_slot_cause   (sampled_slot_cause),
    .sampled_event_valid  (sampled_event_valid),
    .sampled_event_thread (sampled_event_thread),
    .sampled_event_code   (sampled_event_code),
    .sampled_occupancy    (sampled_occupancy),
    .sampled_enable       (sampled_enable),
    .slot_cat             (classified_slot_cat),
    .slot_thread          (classified_slot_thread),
    .slot_count           (classified_slot_count),
    .event_code           (classified_event_code),
    .event_thread         (classified_event_thread),
    .event_count          (classified_event_count),
    .cycle_count          (classified_cycle_count)
  );

  // REGISTER PORT
  pmu_regport u_regport (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_regclk_n),
    .core_rst_n      (core_rst_regclk_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .done            (done),
    .read_data       (read_data),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data)
  );

  // ACCESS CONTROL
  pmu_access u_access (
    .clk             (clk),
    .rst_n           (core_rst_clk_n),
    .reg_rst_n       (reg_rst_clk_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .init_busy       (init_busy),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .thread_irq      (thread_irq),
    .req_sel         (req_sel),
    .req_write       (req_write),
    .req_control     (req_control),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .enable          (enable),
    .read_data       (read_data),
    .done            (done),
    .irq             (irq)
  );

  // PARTITIONS
  pmu_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .thread_id     (3'd0),
    .thread_enable (sampled_enable[0]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[0]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[0]),
    .rsp_data      (rsp_data[63:0]),
    .irq           (thread_irq[0]),
    .init_busy     (init_busy[0])
  );

  pmu_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .thread_id     (3'd1),
    .thread_enable (sampled_enable[1]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[1]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[1]),
    .rsp_data      (rsp_data[127:64]),
    .irq           (thread_irq[1]),
    .init_busy     (init_busy[1])
  );

  pmu_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .thread_id     (3'd2),
    .thread_enable (sampled_enable[2]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[2]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[2]),
    .rsp_data      (rsp_data[191:128]),
    .irq           (thread_irq[2]),
    .init_busy     (init_busy[2])
  );

  pmu_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .thread_id     (3'd3),
    .thread_enable (sampled_enable[3]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[3]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[3]),
    .rsp_data      (rsp_data[255:192]),
    .irq           (thread_irq[3]),
    .init_busy     (init_busy[3])
  );

  pmu_part u_part4 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .thread_id     (3'd4),
    .thread_enable (sampled_enable[4]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[4]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[4]),
    .rsp_data      (rsp_data[319:256]),
    .irq           (thread_irq[4]),
    .init_busy     (init_busy[4])
  );

  pmu_part u_part5 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .thread_id     (3'd5),
    .thread_enable (sampled_enable[5]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[5]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[5]),
    .rsp_data      (rsp_data[383:320]),
    .irq           (thread_irq[5]),
    .init_busy     (init_busy[5])
  );

  pmu_part u_part6 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .thread_id     (3'd6),
    .thread_enable (sampled_enable[6]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[6]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[6]),
    .rsp_data      (rsp_data[447:384]),
    .irq           (thread_irq[6]),
    .init_busy     (init_busy[6])
  );

  pmu_part u_part7 (
    .clk           (clk),
    .rst_n         (core_rst_clk_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .thread_id     (3'd7),
    .thread_enable (sampled_enable[7]),
    .slot_cat      (classified_slot_cat),
    .slot_thread   (classified_slot_thread),
    .slot_count    (classified_slot_count),
    .event_code    (classified_event_code),
    .event_thread  (classified_event_thread),
    .event_count   (classified_event_count),
    .cycle_count   (classified_cycle_count),
    .req_sel       (req_sel[7]),
    .req_write     (req_write),
    .req_control   (req_control),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid[7]),
    .rsp_data      (rsp_data[511:448]),
    .irq           (thread_irq[7]),
    .init_busy     (init_busy[7])
  );

  // Chains 32 to 35 run through the top's own flops and are stitched after
  // placement.
  assign scan_out[35:32] = 4'd0;

endmodule
