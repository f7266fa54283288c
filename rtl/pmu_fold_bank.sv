// Fold bank of up to 64 counters in SEC-DED protected SRAM, updated from their accumulators.
module pmu_fold_bank #(
  parameter int WORDS = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,
  input  logic                 init_busy,
  input  logic                 issue_valid,
  input  logic                 add_valid,
  input  logic                 sum_valid,
  input  logic                 older_valid,
  input  logic                 request,
  input  logic                 request_write,
  input  logic [5:0]           request_word,
  input  logic [47:0]          request_data,
  input  logic [WORDS*12-1:0]  acc,
  input  logic                 inject_arm,
  input  logic [54:0]          inject_mask,
  input  logic                 inject_single,
  input  logic                 inject_double,
  output logic [WORDS-1:0]     take,
  output logic                 last_word,
  output logic                 reply_next,
  output logic [47:0]          read_data,
  output logic                 wrap,
  output logic [5:0]           wrap_word,
  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable,
  output logic                 inject_taken
);

  localparam int GROUPS = (WORDS + 7) / 8;
  localparam int GRID_BITS = GROUPS * 96;
  localparam logic [5:0] LAST_WORD = 6'(WORDS - 1);

  logic [5:0]             pointer;
  logic                   pending;
  logic                   pending_early;
  logic [5:0]             read_word;

  logic                   issue_software;
  logic                   issue_early;
  logic [5:0]             issue_word;
  logic                   take_now;
  logic [GROUPS-1:0][7:0][11:0] acc_grid;
  logic [GROUPS-1:0][11:0]       first_level;
  logic [7:0][11:0]              second_level;

  logic                   add_software;
  logic                   add_write;
  logic [5:0]             add_word;

  logic                   sram_enable;
  logic                   sram_write;
  logic [5:0]             sram_word;
  logic [55:0]            sram_data;
  logic [54:0]            raw_word;
  logic [47:0]            decoded_data;
  logic                   decoded_single;
  logic                   decoded_double;
  logic [47:0]            corrected_data;
  logic                   corrected_single;
  logic                   corrected_double;

  logic                   newer_hit;
  logic                   older_hit;
  logic [47:0]            newer_base;
  logic [47:0]            older_base;
  logic [47:0]            base;
  logic                   base_injected;
  logic                   sram_base;
  logic                   carry;
  logic [47:0]            total;
  logic [47:0]            result;

  logic                   sum_injected;
  logic [5:0]             sum_word;
  logic [47:0]            sum_count;
  logic                   older_injected;
  logic [5:0]             older_word;
  logic [47:0]            older_count;
  logic                   answer_read;
  logic [6:0]             sum_check;
  logic [54:0]            encoded;

  // POINTER AND SOFTWARE SLOT
  // A request decoded on a read edge waits two edges for its read and takes its accumulator on the
  // edge after it. Either way the take falls three edges after the request stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      pending <= 1'b0;
      pending_early <= 1'b0;
    end else begin
      if (init_busy) begin
        pointer <= pointer + 6'd1;
      end else if (phase && !pending) begin
        pointer <= (pointer == LAST_WORD) ? 6'd0 : pointer + 6'd1;
      end
      if (request) begin
        pending <= 1'b1;
        pending_early <= phase;
      end else if (phase) begin
        pending <= 1'b0;
      end
    end
  end

  assign read_word = pending ? request_word : pointer;
  assign last_word = &pointer;

  // ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_software <= 1'b0;
      issue_early <= 1'b0;
    end else if (phase) begin
      issue_software <= pending;
      issue_early <= pending & pending_early;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      issue_word <= read_word;
    end
  end

  // ACCUMULATOR TAKE
  assign take_now = issue_valid & (phase ^ issue_early);
  assign acc_grid = GRID_BITS'(acc);

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      take[i] = take_now & (issue_word == 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      for (int j = 0; j < GROUPS; j++) begin
        first_level[j] <= acc_grid[j][issue_word[2:0]];
      end
    end
  end

  // ADD STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_software <= 1'b0;
    end else begin
      add_software <= issue_software;
    end
  end

  always_ff @(posedge clk) begin
    add_word <= issue_word;
  end

  assign add_write = add_software & request_write;

  // SRAM PORT
  assign sram_enable = init_busy | phase | sum_valid;
  assign sram_write = init_busy | (!phase & sum_valid);
  assign sram_word = (init_busy | phase) ? read_word : sum_word;

  pmu_sram u_sram (
    .clk  (clk),
    .ce   (sram_enable),
    .we   (sram_write),
    .addr (sram_word),
    .wdata({1'b0, encoded}),
    .rdata(sram_data)
  );

  // RAW AND CORRECTED WORDS
  // The SRAM output holds between reads, so both registers simply load on every edge.
  always_ff @(posedge clk) begin
    raw_word <= sram_data[54:0];
  end

  pmu_secded_dec u_decoder (
    .word         (raw_word),
    .data         (decoded_data),
    .corrected    (decoded_single),
    .uncorrectable(decoded_double)
  );

  always_ff @(posedge clk) begin
    corrected_data <= decoded_data;
    corrected_single <= decoded_single;
    corrected_double <= decoded_double;
  end

  // FORWARDING AND SUM
  // A result forwarded from an injected write never passes the decoder, so the flags and, for two or
  // more inverted bits, the inverted count bits are applied here as the decoder would apply them.
  assign newer_hit = sum_valid & (sum_word == add_word);
  assign older_hit = older_valid & (older_word == add_word);
  assign newer_base = sum_count ^ (inject_mask[47:0] & {48{sum_injected & inject_double}});
  assign older_base = older_count ^ (inject_mask[47:0] & {48{older_injected & inject_double}});

  always_comb begin
    if (newer_hit) begin
      base = newer_base;
      base_injected = sum_injected;
    end else if (older_hit) begin
      base = older_base;
      base_injected = older_injected;
    end else begin
      base = corrected_data;
      base_injected = 1'b0;
    end
  end

  // Groups above the last one read as zero, so the select by add_word never leaves the array.
  assign second_level = 96'(first_level);
  assign {carry, total} = {1'b0, base} + {37'd0, second_level[add_word[5:3]]};
  assign result = add_write ? request_data : total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_injected <= 1'b0;
      older_injected <= 1'b0;
    end else if (!phase) begin
      sum_injected <= add_write & inject_arm;
      older_injected <= sum_injected;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      sum_count <= result;
      sum_word <= add_word;
      older_count <= sum_count;
      older_word <= sum_word;
    end
  end

  // RESPONSE AND STATUS EVENTS
  // A write's sum still carries the counts taken up to its E0, so its carry is a wrap too. The
  // decoder's flags count only when the base is the SRAM word: a forwarded base means that this
  // read was stale and that the operation it forwards from has reported the word's errors.
  assign sram_base = !newer_hit & !older_hit;
  assign reply_next = !phase & add_software;
  assign inject_taken = !phase & add_write & inject_arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_read <= 1'b0;
      wrap <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      answer_read <= reply_next & !request_write;
      wrap <= !phase & add_valid & carry;
      ecc_corrected <= !phase & add_valid & ((corrected_single & sram_base) | (base_injected & inject_single));
      ecc_uncorrectable <= !phase & add_valid & ((corrected_double & sram_base) | (base_injected & inject_double));
    end
  end

  assign read_data = sum_count & {48{answer_read}};
  assign wrap_word = sum_word;

  // WRITE-BACK
  pmu_secded_enc u_encoder (
    .data (sum_count),
    .check(sum_check)
  );

  // Initialization writes this register, held at zero, which is also a valid code word.
  always_ff @(posedge clk) begin
    if (init_busy) begin
      encoded <= '0;
    end else begin
      encoded <= {sum_check, sum_count} ^ (inject_mask & {55{sum_injected}});
    end
  end

endmodule
