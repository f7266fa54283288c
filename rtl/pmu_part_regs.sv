// Thread control registers of a partition and its interrupt.
module pmu_part_regs #(
  parameter int COUNTERS = 96
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          access,
  input  logic                          write,
  input  logic [7:0]                    offset,
  input  logic [63:0]                   wdata,
  input  logic [(COUNTERS+63)/64-1:0]   wrap,
  input  logic [(COUNTERS+63)/64*6-1:0] wrap_word,
  input  logic [(COUNTERS+63)/64-1:0]   ecc_corrected,
  input  logic [(COUNTERS+63)/64-1:0]   ecc_uncorrectable,
  input  logic [(COUNTERS+63)/64-1:0]   inject_taken,
  output logic [63:0]                   read_data,
  output logic [(COUNTERS-52)*7-1:0]    evsel,
  output logic [(COUNTERS+63)/64-1:0]   inject_arm,
  output logic [54:0]                   inject_mask,
  output logic                          inject_single,
  output logic                          inject_double,
  output logic                          irq
);

  localparam int BANKS = (COUNTERS + 63) / 64;
  localparam int WORDS = COUNTERS / BANKS;
  localparam int FLAG_WORDS = (COUNTERS + 63) / 64;
  localparam int FLAG_BITS = FLAG_WORDS * 64;
  localparam int EVENTS = COUNTERS - 52;

  localparam logic [7:0] OVF = 8'h00;
  localparam logic [7:0] IRQEN = 8'h04;
  localparam logic [7:0] ECC_STATUS = 8'h08;
  localparam logic [7:0] ECC_INJECT = 8'h09;
  localparam logic [7:0] EVSEL = 8'h10;

  logic                  write_access;
  logic [COUNTERS-1:0]   overflow;
  logic [COUNTERS-1:0]   overflow_set;
  logic [COUNTERS-1:0]   overflow_clear;
  logic [COUNTERS-1:0]   irq_enable;
  logic [COUNTERS-1:0]   irq_enable_write;
  logic [FLAG_BITS-1:0]  overflow_words;
  logic [FLAG_BITS-1:0]  irq_enable_words;
  logic [1:0]            ecc_status;
  logic [1:0]            ecc_clear;
  logic                  inject_bank;
  logic                  inject_armed;
  logic [54:0]           mask_rest;
  logic [COUNTERS*8-1:0] select_bytes;
  logic [63:0]           value;

  assign write_access = access & write;

  // OVERFLOW FLAGS
  // Banks hold WORDS counters each, while the flag and enable registers hold 64 each.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      overflow_set[i] = wrap[i/WORDS] & (wrap_word[6*(i/WORDS) +: 6] == 6'(i % WORDS));
      overflow_clear[i] = write_access & (offset == OVF + 8'(i/64)) & wdata[i % 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= (overflow & ~overflow_clear) | overflow_set;
    end
  end

  // INTERRUPT ENABLES
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      irq_enable_write[i] = write_access & (offset == IRQEN + 8'(i/64));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (irq_enable_write[i]) begin
          irq_enable[i] <= wdata[i % 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(overflow & irq_enable);
    end
  end

  // ECC STATUS
  assign ecc_clear = wdata[1:0] & {2{write_access && offset == ECC_STATUS}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_status <= '0;
    end else begin
      ecc_status <= (ecc_status & ~ecc_clear) | {|ecc_uncorrectable, |ecc_corrected};
    end
  end

  // ECC INJECTION
  // The mask weight is kept for an injected write that reaches the next fold by forwarding. One
  // inverted bit counts as corrected, two or more as uncorrectable.
  assign mask_rest = wdata[54:0] & (wdata[54:0] - 55'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= '0;
      inject_bank <= 1'b0;
      inject_armed <= 1'b0;
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else if (write_access && offset == ECC_INJECT) begin
      inject_mask <= wdata[54:0];
      inject_bank <= wdata[56];
      inject_armed <= wdata[63];
      inject_single <= (|wdata[54:0]) & !(|mask_rest);
      inject_double <= |mask_rest;
    end else if (|inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      inject_arm[b] = inject_armed & (32'(inject_bank) == b);
    end
  end

  // EVENT SELECTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evsel <= '0;
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        if (write_access && offset == EVSEL + 8'((52 + i) / 8)) begin
          evsel[7*i +: 7] <= wdata[8*((52 + i) % 8) +: 7];
        end
      end
    end
  end

  // READ
  assign overflow_words = FLAG_BITS'(overflow);
  assign irq_enable_words = FLAG_BITS'(irq_enable);

  always_comb begin
    select_bytes = '0;
    for (int i = 0; i < EVENTS; i++) begin
      select_bytes[8*(52 + i) +: 7] = evsel[7*i +: 7];
    end
  end

  always_comb begin
    value = '0;
    for (int w = 0; w < FLAG_WORDS; w++) begin
      if (offset == OVF + 8'(w)) begin
        value = overflow_words[64*w +: 64];
      end
      if (offset == IRQEN + 8'(w)) begin
        value = irq_enable_words[64*w +: 64];
      end
    end
    if (offset == ECC_STATUS) begin
      value = {62'd0, ecc_status};
    end
    if (offset == ECC_INJECT) begin
      value = {inject_armed, 6'd0, inject_bank, 1'b0, inject_mask};
    end
    for (int w = 52 / 8; w < COUNTERS / 8; w++) begin
      if (offset == EVSEL + 8'(w)) begin
        value = select_bytes[64*w +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= value & {64{access & !write}};
  end

endmodule
