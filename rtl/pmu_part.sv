// Partition of one thread, which counts its slots, events and cycles and keeps its counters.
module pmu_part #(
  parameter int COUNTERS = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   thread_id,
  input  logic         thread_enable,
  input  logic [119:0] slot_cat,
  input  logic [71:0]  slot_thread,
  input  logic [23:0]  slot_count,
  input  logic [95:0]  event_code,
  input  logic [47:0]  event_thread,
  input  logic [15:0]  event_count,
  input  logic [7:0]   cycle_count,
  input  logic         req_sel,
  input  logic         req_write,
  input  logic         req_control,
  input  logic [7:0]   req_index,
  input  logic [63:0]  req_wdata,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  output logic         irq,
  output logic         init_busy
);

  localparam int BANKS = (COUNTERS + 63) / 64;
  localparam int WORDS = COUNTERS / BANKS;
  localparam int EVENTS = COUNTERS - 52;

  // DRAIN LENGTH
  // Each access that falls inside a take interval stretches it by one fold slot of two cycles, and
  // accesses come at least ACCESS_SPACING cycles apart. ACCESS_STALLS is the largest k with
  // k = ceil((FOLD_ROUND + 2k) / ACCESS_SPACING), 7 at 48 words and 10 at 64.
  localparam int FOLD_ROUND = 2 * WORDS;
  localparam int ACCESS_SPACING = 16;
  localparam int ACCESS_STALLS = (FOLD_ROUND + ACCESS_SPACING - 1) / (ACCESS_SPACING - 2);
  localparam int TAKE_INTERVAL = FOLD_ROUND + 2 * ACCESS_STALLS;
  localparam int FOLD_TO_FLAG = 8;  // fold pipeline and flag register
  localparam logic [7:0] DRAIN_CYCLES = 8'(TAKE_INTERVAL + FOLD_TO_FLAG);
  localparam logic [3:0] ACCESS_CYCLES = 4'd10;

  logic                       rst_q;
  logic [2:0]                 thread_q;
  logic                       enable_q;
  logic                       request_q;
  logic                       write_q;
  logic                       control_q;
  logic [7:0]                 index_q;
  logic [63:0]                wdata_q;
  logic [7:0]                 drain_count;
  logic [3:0]                 access_count;
  logic                       gate_enable;
  logic                       gclk;

  logic [119:0]               slot_cat_q;
  logic [71:0]                slot_thread_q;
  logic [23:0]                slot_count_q;
  logic [95:0]                event_code_q;
  logic [47:0]                event_thread_q;
  logic [15:0]                event_count_q;
  logic [7:0]                 cycle_count_q;

  logic                       phase;
  logic                       issue_valid;
  logic                       add_valid;
  logic                       sum_valid;
  logic                       older_valid;
  logic                       control_access;
  logic                       unmapped;
  logic [BANKS-1:0][8:0]      bank_offset;
  logic [BANKS-1:0]           bank_request;
  logic [BANKS*6-1:0]         bank_word;
  logic [63:0]                control_data;
  logic [47:0]                bank_data;

  logic [(EVENTS*7)-1:0]      evsel;
  logic [203:0]               slot_inc;
  logic                       cycle_inc;
  logic [(EVENTS*5)-1:0]      event_inc;
  logic [COUNTERS-1:0]        take;
  logic [COUNTERS*12-1:0]     acc;

  logic [BANKS-1:0]           last_word;
  logic [BANKS-1:0]           reply_next;
  logic [BANKS*48-1:0]        read_data;
  logic [BANKS-1:0]           wrap;
  logic [BANKS*6-1:0]         wrap_word;
  logic [BANKS-1:0]           ecc_corrected;
  logic [BANKS-1:0]           ecc_uncorrectable;
  logic [BANKS-1:0]           inject_taken;
  logic [BANKS-1:0]           inject_arm;
  logic [54:0]                inject_mask;
  logic                       inject_single;
  logic                       inject_double;

  assign scan_out = '0;

  // SIZING CHECK
  // The counters must spread evenly over the banks, or the top ones would have no word.
  always_ff @(posedge clk) begin
    assert (WORDS * BANKS == COUNTERS);
  end

  // UNGATED REGISTERS
  // The tied thread_id is registered so that the decode starts at a flop. It needs no reset
  // because every ungated edge of the reset loads it.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    thread_q <= thread_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      enable_q <= 1'b0;
      request_q <= 1'b0;
      drain_count <= '0;
      access_count <= '0;
    end else begin
      enable_q <= thread_enable;
      request_q <= req_sel;
      if (enable_q) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 8'd0) begin
        drain_count <= drain_count - 8'd1;
      end
      if (req_sel) begin
        access_count <= ACCESS_CYCLES;
      end else if (access_count != 4'd0) begin
        access_count <= access_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_sel) begin
      write_q <= req_write;
      control_q <= req_control;
      index_q <= req_index;
      wdata_q <= req_wdata;
    end
  end

  // CLOCK GATE
  assign gate_enable = enable_q | (drain_count != 8'd0) | (access_count != 4'd0) | !rst_q | init_busy;

  pmu_clock_gate u_clock_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // INPUT REGISTERS
  // Only the counted bits are reset. With them at zero, every increment register is zero two gated
  // edges into reset, which the minimum reset length covers.
  always_ff @(posedge gclk) begin
    if (!rst_q) begin
      slot_count_q <= '0;
      event_count_q <= '0;
      cycle_count_q <= '0;
    end else begin
      slot_count_q <= slot_count;
      event_count_q <= event_count;
      cycle_count_q <= cycle_count;
    end
  end

  always_ff @(posedge gclk) begin
    slot_cat_q <= slot_cat;
    slot_thread_q <= slot_thread;
    event_code_q <= event_code;
    event_thread_q <= event_thread;
  end

  // PHASE, INITIALIZATION AND PIPELINE FILL
  // phase is high in the cycle ahead of a read edge. The stage valid bits only tell how far the fold
  // pipeline has filled since initialization, so both banks share them.
  always_ff @(posedge gclk) begin
    if (!rst_q) begin
      phase <= 1'b1;
      init_busy <= 1'b1;
      issue_valid <= 1'b0;
      add_valid <= 1'b0;
      sum_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (&last_word) begin
        init_busy <= 1'b0;
      end
      if (phase) begin
        issue_valid <= !init_busy;
      end
      add_valid <= issue_valid;
      if (!phase) begin
        sum_valid <= add_valid;
        older_valid <= sum_valid;
      end
    end
  end

  // REQUEST STAGE
  assign control_access = request_q & control_q;
  assign unmapped = request_q & !control_q & (32'(index_q) >= COUNTERS);

  // Counter i lies in bank i / WORDS at word i mod WORDS. Below a bank's first counter the offset
  // wraps to a large value, so one compare finds the bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_offset[b] = {1'b0, index_q} - 9'(b * WORDS);
      bank_request[b] = request_q & !control_q & (bank_offset[b] < 9'(WORDS));
      bank_word[6*b +: 6] = bank_offset[b][5:0];
    end
  end

  // RESPONSE
  always_ff @(posedge gclk) begin
    if (!rst_q) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= control_access | unmapped | (|reply_next);
    end
  end

  always_comb begin
    bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_data = bank_data | read_data[48*b +: 48];
    end
  end

  assign rsp_data = control_data | {16'd0, bank_data};

  // COUNTING
  pmu_part_decode #(
    .COUNTERS(COUNTERS)
  ) u_decode (
    .clk         (gclk),
    .thread_id   (thread_q),
    .slot_cat    (slot_cat_q),
    .slot_thread (slot_thread_q),
    .slot_count  (slot_count_q),
    .event_code  (event_code_q),
    .event_thread(event_thread_q),
    .event_count (event_count_q),
    .cycle_count (cycle_count_q),
    .evsel       (evsel),
    .slot_inc    (slot_inc),
    .cycle_inc   (cycle_inc),
    .event_inc   (event_inc)
  );

  pmu_part_accum #(
    .COUNTERS(COUNTERS)
  ) u_accum (
    .clk      (gclk),
    .rst_n    (rst_q),
    .slot_inc (slot_inc),
    .cycle_inc(cycle_inc),
    .event_inc(event_inc),
    .take     (take),
    .acc      (acc)
  );

  // FOLD BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pmu_fold_bank #(
      .WORDS(WORDS)
    ) u_bank (
      .clk              (gclk),
      .rst_n            (rst_q),
      .phase            (phase),
      .init_busy        (init_busy),
      .issue_valid      (issue_valid),
      .add_valid        (add_valid),
      .sum_valid        (sum_valid),
      .older_valid      (older_valid),
      .request          (bank_request[b]),
      .request_write    (write_q),
      .request_word     (bank_word[6*b +: 6]),
      .request_data     (wdata_q[47:0]),
      .acc              (acc[WORDS*12*b +: WORDS*12]),
      .inject_arm       (inject_arm[b]),
      .inject_mask      (inject_mask),
      .inject_single    (inject_single),
      .inject_double    (inject_double),
      .take             (take[WORDS*b +: WORDS]),
      .last_word        (last_word[b]),
      .reply_next       (reply_next[b]),
      .read_data        (read_data[48*b +: 48]),
      .wrap             (wrap[b]),
      .wrap_word        (wrap_word[6*b +: 6]),
      .ecc_corrected    (ecc_corrected[b]),
      .ecc_uncorrectable(ecc_uncorrectable[b]),
      .inject_taken     (inject_taken[b])
    );
  end

  // CONTROL REGISTERS
  pmu_part_regs #(
    .COUNTERS(COUNTERS)
  ) u_regs (
    .clk              (gclk),
    .rst_n            (rst_q),
    .access           (control_access),
    .write            (write_q),
    .offset           (index_q),
    .wdata            (wdata_q),
    .wrap             (wrap),
    .wrap_word        (wrap_word),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .inject_taken     (inject_taken),
    .read_data        (control_data),
    .evsel            (evsel),
    .inject_arm       (inject_arm),
    .inject_mask      (inject_mask),
    .inject_single    (inject_single),
    .inject_double    (inject_double),
    .irq              (irq)
  );

endmodule
