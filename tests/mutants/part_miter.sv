// Original and mutated partition side by side, on the same inputs and the same memory words.
module part_miter #(
  parameter bit ASSUME_INIT = 1'b1,
  parameter bit ASSUME_SPACING = 1'b1
) (
  input logic         rst_n,
  input logic         scan_en,
  input logic [3:0]   scan_in,
  input logic [2:0]   thread_id,
  input logic         thread_enable,
  input logic [119:0] slot_cat,
  input logic [71:0]  slot_thread,
  input logic [23:0]  slot_count,
  input logic [95:0]  event_code,
  input logic [47:0]  event_thread,
  input logic [15:0]  event_count,
  input logic [7:0]   cycle_count,
  input logic         req_sel,
  input logic         req_write,
  input logic         req_control,
  input logic [7:0]   req_index,
  input logic [63:0]  req_wdata,
  input logic [1:0][55:0] stored_word,  // word read by each bank
  input logic [1151:0] counts            // accumulator contents
);

  localparam int WORDS = 48;

  logic [3:0]  original_scan, mutant_scan;
  logic        original_valid, mutant_valid;
  logic [63:0] original_data, mutant_data;
  logic        original_irq, mutant_irq;
  logic        original_busy, mutant_busy;
  logic        waiting;
  logic        clk;

  // The core clock toggles at every step of the proof, two steps a cycle.
  formal_clock u_clock (
    .clk (clk)
  );

  pmu_part original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (original_scan),
    .thread_id    (thread_id),
    .thread_enable(thread_enable),
    .slot_cat     (slot_cat),
    .slot_thread  (slot_thread),
    .slot_count   (slot_count),
    .event_code   (event_code),
    .event_thread (event_thread),
    .event_count  (event_count),
    .cycle_count  (cycle_count),
    .req_sel      (req_sel),
    .req_write    (req_write),
    .req_control  (req_control),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .rsp_valid    (original_valid),
    .rsp_data     (original_data),
    .irq          (original_irq),
    .init_busy    (original_busy)
  );

  pmu_part_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan),
    .thread_id    (thread_id),
    .thread_enable(thread_enable),
    .slot_cat     (slot_cat),
    .slot_thread  (slot_thread),
    .slot_count   (slot_count),
    .event_code   (event_code),
    .event_thread (event_thread),
    .event_count  (event_count),
    .cycle_count  (cycle_count),
    .req_sel      (req_sel),
    .req_write    (req_write),
    .req_control  (req_control),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .rsp_valid    (mutant_valid),
    .rsp_data     (mutant_data),
    .irq          (mutant_irq),
    .init_busy    (mutant_busy)
  );

  // SHARED MEMORY WORDS
  assign original.g_bank[0].u_bank.u_sram.u_low.stored  = stored_word[0][27:0];
  assign original.g_bank[0].u_bank.u_sram.u_high.stored = stored_word[0][55:28];
  assign original.g_bank[1].u_bank.u_sram.u_low.stored  = stored_word[1][27:0];
  assign original.g_bank[1].u_bank.u_sram.u_high.stored = stored_word[1][55:28];
  assign mutant.g_bank[0].u_bank.u_sram.u_low.stored    = stored_word[0][27:0];
  assign mutant.g_bank[0].u_bank.u_sram.u_high.stored   = stored_word[0][55:28];
  assign mutant.g_bank[1].u_bank.u_sram.u_low.stored    = stored_word[1][27:0];
  assign mutant.g_bank[1].u_bank.u_sram.u_high.stored   = stored_word[1][55:28];

  // SHARED ACCUMULATORS
  assign original.u_accum.counts = counts;
  assign mutant.u_accum.counts = counts;

  // ACCESS CONTROL RULES
  // A partition is selected only after its memory initialization, and again
  // only after it has answered, as the access control starts no access
  // before every partition is initialized and none while one is in flight.
  always_ff @(posedge clk) begin
    waiting <= rst_n & ((waiting & !original_valid) | req_sel);
  end

  always_comb begin
    if (ASSUME_INIT && req_sel) begin
      assume (!original_busy);
    end
    if (ASSUME_SPACING && req_sel) begin
      assume (!waiting);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (original_scan == mutant_scan);
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
    assert (original_irq == mutant_irq);
    assert (original_busy == mutant_busy);
  end

  // ACCUMULATOR AND DECODE INPUTS
  always_comb begin
    assert (original.take == mutant.take);
    assert (original.evsel == mutant.evsel);
  end

  // MEMORY PORTS
  // Both copies read the same word at the same edge, and write the same
  // live word with the same data. Words from WORDS up hold no counter and
  // are read only while the memory initialization overwrites them.
  logic [1:0]      original_read, mutant_read;
  logic [1:0]      original_live, mutant_live;
  logic [1:0][5:0] original_word, mutant_word;
  logic [1:0][54:0] original_code, mutant_code;

  assign original_read[0] = original.g_bank[0].u_bank.sram_enable & !original.g_bank[0].u_bank.sram_write;
  assign original_read[1] = original.g_bank[1].u_bank.sram_enable & !original.g_bank[1].u_bank.sram_write;
  assign mutant_read[0]   = mutant.g_bank[0].u_bank.sram_enable & !mutant.g_bank[0].u_bank.sram_write;
  assign mutant_read[1]   = mutant.g_bank[1].u_bank.sram_enable & !mutant.g_bank[1].u_bank.sram_write;
  assign original_word[0] = original.g_bank[0].u_bank.sram_word;
  assign original_word[1] = original.g_bank[1].u_bank.sram_word;
  assign mutant_word[0]   = mutant.g_bank[0].u_bank.sram_word;
  assign mutant_word[1]   = mutant.g_bank[1].u_bank.sram_word;
  assign original_code[0] = original.g_bank[0].u_bank.encoded;
  assign original_code[1] = original.g_bank[1].u_bank.encoded;
  assign mutant_code[0]   = mutant.g_bank[0].u_bank.encoded;
  assign mutant_code[1]   = mutant.g_bank[1].u_bank.encoded;
  assign original_live[0] = original.g_bank[0].u_bank.sram_enable & original.g_bank[0].u_bank.sram_write
                            & (original_word[0] < 6'(WORDS));
  assign original_live[1] = original.g_bank[1].u_bank.sram_enable & original.g_bank[1].u_bank.sram_write
                            & (original_word[1] < 6'(WORDS));
  assign mutant_live[0]   = mutant.g_bank[0].u_bank.sram_enable & mutant.g_bank[0].u_bank.sram_write
                            & (mutant_word[0] < 6'(WORDS));
  assign mutant_live[1]   = mutant.g_bank[1].u_bank.sram_enable & mutant.g_bank[1].u_bank.sram_write
                            & (mutant_word[1] < 6'(WORDS));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      assert (original_read[b] == mutant_read[b]);
      assert (!original_read[b] || (original_word[b] == mutant_word[b] && original_word[b] < 6'(WORDS)));
      assert (original_live[b] == mutant_live[b]);
      assert (!original_live[b] || (original_word[b] == mutant_word[b] && original_code[b] == mutant_code[b]));
    end
  end

endmodule
