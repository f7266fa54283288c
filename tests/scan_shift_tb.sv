`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int SPARE  = 256   // bits compared beyond the longest chain
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int failed;
    logic [31:0] state;

    // CHAIN LENGTHS
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "no length for chain %0d", k);
      end
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + SPARE;

    // PATTERNS
    // One xorshift sequence per chain, seeded by the chain index.
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);
      for (int c = 0; c < cycles; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k].push_back(state[0]);
      end
    end

    // SHIFT
    // A bit applied before edge c must leave the last stage after edge
    // c + length - 1, inverted once per stage.
    scan_in = '0;
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][c];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int first;
        logic expected;
        first = c - length[k] + 1;
        if (first < 0) continue;
        expected = pattern[k][first] ^ length[k][0];
        compared[k]++;
        if ($isunknown(scan_out[k])) begin
          unknown[k]++;
          if (unknown[k] <= 3) $display("chain %0d: X at shift %0d", k, c);
        end else if (scan_out[k] !== expected) begin
          errors[k]++;
          if (errors[k] <= 3) $display("chain %0d: bit %0d read %b, expected %b", k, first, scan_out[k], expected);
        end
      end
    end

    // RESULTS
    failed = 0;
    $display("chain  length  parity  compared  wrong     X  result");
    for (int k = 0; k < CHAINS; k++) begin
      bit pass;
      pass = compared[k] > 0 && errors[k] == 0 && unknown[k] == 0;
      failed += !pass;
      $display("%5d  %6d  %6s  %8d  %5d  %4d  %s", k, length[k], length[k][0] ? "odd" : "even",
               compared[k], errors[k], unknown[k], pass ? "pass" : "FAIL");
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

module scan_shift_part_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clk = ~clk;

  pmu_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .thread_id     (3'd0),
    .thread_enable (1'b0),
    .slot_cat      ('0),
    .slot_thread   ('0),
    .slot_count    ('0),
    .event_code    ('0),
    .event_thread  ('0),
    .event_count   ('0),
    .cycle_count   ('0),
    .req_sel       (1'b0),
    .req_write     (1'b0),
    .req_control   (1'b0),
    .req_index     ('0),
    .req_wdata     ('0),
    .rsp_valid     (),
    .rsp_data      (),
    .irq           (),
    .init_busy     ()
  );

  scan_shift_check #(.CHAINS(4)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // BOTH CLOCKS AT 100 MHZ
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  pmu_top dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .slot_dis_valid  ('0),
    .slot_dis_thread ('0),
    .slot_dis_status ('0),
    .slot_iss_valid  ('0),
    .slot_iss_thread ('0),
    .slot_iss_status ('0),
    .slot_ret_valid  ('0),
    .slot_ret_thread ('0),
    .slot_ret_status ('0),
    .event_valid     ('0),
    .event_thread    ('0),
    .event_code      ('0),
    .occ_level       ('0),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .irq             (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(.CHAINS(36)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
