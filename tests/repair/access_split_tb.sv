`timescale 1ns/1ps

module access_split_tb;

  localparam realtime RESET_LENGTH = 12.0;    // 3 reg_clk and 8 clk periods
  localparam realtime REG_CLK_PERIOD = 4.0;
  localparam realtime TIME_LIMIT = 200_000.0;
  localparam int SETTLE_CYCLES = 200;
  localparam int ANSWER_LIMIT = 64;           // clk cycles from request to done

  localparam logic [11:0] PRIME_ADDRESS = 12'h5A7;
  localparam logic [63:0] PRIME_DATA = 64'h0123_4567_89AB_CDEF;
  localparam logic [11:0] CHECK_ADDRESS = 12'h105;

  localparam int KINDS = 4;
  localparam logic        KIND_WRITE [KINDS] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam logic [11:0] KIND_ADDRESS [KINDS] = '{12'h305, 12'h312, 12'h8F1, 12'h8F0};
  localparam logic [63:0] KIND_DATA [KINDS] = '{64'h0000_0000_0000_0305, 64'h0000_3120_DEAD_BEEF,
                                                64'h0000_0000_0000_08F1, 64'h0000_0000_0000_005A};
  localparam string       KIND_NAME [KINDS] = '{"counter read", "counter write", "top read", "top write"};

  localparam int EDGES = 3;
  localparam int EDGE_FROM_E0 [EDGES] = '{-1, 0, 1};

  localparam int OFFSETS = 3;
  localparam real OFFSET_FRACTION [OFFSETS] = '{0.05, 0.5, 0.95};

  localparam int VARIANTS = 2;
  localparam string VARIANT_NAME [VARIANTS] = '{"req_sel held", "req_index and req_wdata held"};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         request = 1'b0;
  logic         request_write = 1'b0;
  logic [11:0]  request_address = '0;
  logic [63:0]  request_data = '0;
  logic [7:0]   rsp_valid = '0;
  logic [511:0] rsp_data = '0;
  logic [7:0]   req_sel;
  logic         req_write;
  logic         req_control;
  logic [7:0]   req_index;
  logic [63:0]  req_wdata;
  logic [7:0]   enable;
  logic [63:0]  read_data;
  logic         done;
  logic [7:0]   irq;

  realtime period = 1.0;
  realtime high_time;
  realtime low_time;

  logic         expected_write;
  logic [11:0]  expected_address;
  logic [63:0]  expected_data;

  logic         start_before;
  logic         start_after;
  logic [7:0]   held_select;
  logic [7:0]   held_index;
  logic [63:0]  held_wdata;
  logic [7:0]   last_select = '0;

  int answer_delay = 3;                       // clk edges from the req_sel pulse to rsp_valid
  int cycle = 0;
  int answer_cycle [8] = '{default: -1};
  logic [7:0] answer_index [8];

  bit checking;
  bit quiet;                                  // done must stay low
  bit case_failed;
  int passed;
  int failed;
  int splits;

  pmu_access dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .init_busy       (8'd0),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .thread_irq      (8'd0),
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

  function automatic logic [63:0] partition_word(input int thread, input logic [7:0] index);
    return {16'h5EA0, 13'd0, 3'(thread), 24'd0, index};
  endfunction

  task automatic fail(input string message);
    $error("%s", message);
    case_failed = 1'b1;
  endtask

  // PARTITIONS
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      rsp_valid[t] <= answer_cycle[t] == cycle;
      if (answer_cycle[t] == cycle) begin
        rsp_data[64*t +: 64] <= partition_word(t, answer_index[t]);
      end
      if (rst_n !== 1'b1) begin
        answer_cycle[t] = -1;
      end else if (req_sel[t] === 1'b1) begin
        answer_cycle[t] = cycle - 1 + answer_delay;
        answer_index[t] = req_index;
      end
    end
    cycle++;
  end

  // WHOLE ACCESS CHECKS
  always @(posedge clk) begin
    if (checking && rst_n === 1'b1) begin
      if (req_sel !== '0 || (dut.select !== '0 && last_select === '0)) begin
        if (req_sel !== dut.select) begin
          fail($sformatf("select %02h loaded with req_sel %02h", dut.select, req_sel));
        end else if (req_sel !== 8'd1 << expected_address[10:8] || req_write !== expected_write ||
                     req_control !== expected_address[11] || req_index !== expected_address[7:0] ||
                     (expected_write && req_wdata !== expected_data)) begin
          fail($sformatf("partition %02h took write %b control %b index %02h data %016h",
                         req_sel, req_write, req_control, req_index, req_wdata));
        end
      end
      if (dut.top_pending === 1'b1) begin
        if (req_sel !== '0 || dut.select !== '0 || req_write !== expected_write || req_control !== 1'b1 ||
            req_index !== expected_address[7:0] || (expected_write && req_wdata !== expected_data)) begin
          fail($sformatf("top access took write %b index %02h data %016h", req_write, req_index,
                         req_wdata));
        end
      end
      if (quiet && done === 1'b1) begin
        fail("done raised for an access under the register reset");
      end
    end
    last_select = dut.select;
  end

  // REGISTER SIDE
  task automatic present(input logic write, input logic [11:0] address, input logic [63:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    expected_write = write;
    expected_address = address;
    expected_data = data;
    #(REG_CLK_PERIOD);
    @(negedge clk);
    request = 1'b1;
  endtask

  task automatic finish_transfer(input logic [63:0] expected_read, input string name);
    int cycles;
    cycles = 0;
    while (done !== 1'b1 && cycles < ANSWER_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (done !== 1'b1) begin
      fail($sformatf("%s not answered within %0d cycles", name, ANSWER_LIMIT));
    end else if (read_data !== expected_read) begin
      fail($sformatf("%s gave %016h, expected %016h", name, read_data, expected_read));
    end

    // reg_ack, then the master lowers reg_req
    #(3 * REG_CLK_PERIOD);
    request = 1'b0;
    cycles = 0;
    while (done !== 1'b0 && cycles < ANSWER_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (done !== 1'b0) begin
      fail($sformatf("done stays high after %s", name));
    end
  endtask

  // The register side clears request at its first reg_clk edge after the
  // reset falls, and the held word one reg_clk edge later.
  task automatic register_side_reset(input realtime edge_delay);
    #(edge_delay);
    request = 1'b0;
    #(REG_CLK_PERIOD);
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
  endtask

  task automatic core_reset();
    checking = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    request = 1'b0;
    #(RESET_LENGTH);
    @(posedge clk);
    #(0.1 * period);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
  endtask

  // SWEPT CASE
  task automatic run_case(input int kind, input int edge_index, input int offset, input int variant,
                          input int index);
    string name;
    string edge_name;
    bit split;
    realtime fall_time;

    edge_name = EDGE_FROM_E0[edge_index] == 0 ? "E0" :
                $sformatf("E0 %s 1", EDGE_FROM_E0[edge_index] > 0 ? "+" : "-");
    name = $sformatf("%s, reset %0d%% of a period before %s, %s", KIND_NAME[kind],
                     int'(100.0 * OFFSET_FRACTION[offset]), edge_name, VARIANT_NAME[variant]);
    case_failed = 1'b0;
    split = 1'b0;
    answer_delay = 3 + index % 5;

    core_reset();
    present(1'b1, PRIME_ADDRESS, PRIME_DATA);
    finish_transfer('0, "write of thread 5");

    // Request rises between edges, so E0 is the third edge after it.
    present(KIND_WRITE[kind], KIND_ADDRESS[kind], KIND_DATA[kind]);
    @(posedge clk);
    #((2.0 + EDGE_FROM_E0[edge_index] - OFFSET_FRACTION[offset]) * period);

    start_before = dut.start;
    reg_rst_n = 1'b0;
    quiet = 1'b1;
    fall_time = $realtime;
    fork
      register_side_reset(0.5 + (index % 4) * 1.0);
    join_none
    #0.001;
    start_after = dut.start;
    if (EDGE_FROM_E0[edge_index] == 0 && start_before !== 1'b1) begin
      fail("start is low before the fall in the cycle before E0");
    end

    // LAYOUT SPREAD
    // start followed the reset between clk edges, so in silicon the registers
    // it loads could take either value at the next edge. Every register takes
    // the old start except the ones held here, which keep their old value.
    if (start_after !== start_before) begin
      split = 1'b1;
      splits++;
      force dut.start = start_before;
      if (variant == 0) begin
        held_select = dut.req_sel;
        force dut.req_sel = held_select;
      end else begin
        held_index = dut.req_index;
        held_wdata = dut.req_wdata;
        force dut.req_index = held_index;
        force dut.req_wdata = held_wdata;
      end
      @(posedge clk);
      #(0.25 * period);
      release dut.start;
      if (variant == 0) begin
        release dut.req_sel;
      end else begin
        release dut.req_index;
        release dut.req_wdata;
      end
    end

    // RELEASE AND RETRY
    #(fall_time + RESET_LENGTH - $realtime);
    @(posedge clk);
    #(0.1 * period);
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    quiet = 1'b0;
    present(1'b0, CHECK_ADDRESS, '0);
    finish_transfer(partition_word(1, CHECK_ADDRESS[7:0]), "read of thread 1");

    if (case_failed) begin
      failed++;
    end else begin
      passed++;
    end
    if (split) begin
      name = {name, ", split emulated"};
    end
    if (case_failed) begin
      $display("FAIL %s", name);
    end else begin
      $display("ok   %s", name);
    end
  endtask

  initial begin
    int index;

    // The high phase is cut to whole picoseconds so that the two phases add up
    // to the period exactly.
    void'($value$plusargs("period_ns=%f", period));
    high_time = $floor(period * 500.0) / 1000.0;
    low_time = period - high_time;
    $display("clk period %0.3f ns", period);
    fork
      forever begin
        #(low_time) clk = 1'b1;
        #(high_time) clk = 1'b0;
      end
    join_none

    index = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          for (int variant = 0; variant < VARIANTS; variant++) begin
            run_case(kind, edge_index, offset, variant, index);
            index++;
          end
        end
      end
    end

    $display("%0d splits emulated", splits);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $error("time limit of %0.0f ns reached", TIME_LIMIT);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
