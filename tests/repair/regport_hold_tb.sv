`timescale 1ns/1ps

module regport_hold_tb;

  localparam realtime REG_CLK_PERIOD = 4.0;
  localparam realtime RESET_LENGTH = 12.0;    // 3 reg_clk periods
  localparam realtime HOLD_TIME = 2.0;        // two clk edges at 1.0 ns
  localparam realtime HOLD_STEP = 0.01;
  localparam realtime ANSWER_DELAY = 20.0;    // request to done on the clk side
  localparam realtime DONE_CLEAR = 3.0;       // request fall to done fall on the clk side
  localparam realtime TIME_LIMIT = 5_000.0;

  localparam int OFFSETS = 6;
  localparam realtime OFFSET [OFFSETS] = '{0.1, 1.0, 1.9, 2.5, 3.0, 3.9};  // after a reg_clk edge

  localparam int STAGES = 2;
  localparam string STAGE_NAME [STAGES] = '{"before done", "after reg_ack"};

  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  logic        done = 1'b0;
  logic [63:0] read_data = '0;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [63:0] request_data;

  bit case_failed;
  int passed;
  int failed;

  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  pmu_regport dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_rst_n      (core_rst_n),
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

  function automatic logic [63:0] answer_word(input logic write, input logic [11:0] address);
    return write ? '0 : {16'hA5C3, 36'd0, address};
  endfunction

  task automatic fail(input string message);
    $error("%s", message);
    case_failed = 1'b1;
  endtask

  task automatic close_case(input string name);
    if (case_failed) begin
      failed++;
    end else begin
      passed++;
    end
    if (case_failed) begin
      $display("FAIL %s", name);
    end else begin
      $display("ok   %s", name);
    end
    case_failed = 1'b0;
  endtask

  // PORT CHECKS
  // Outputs are compared just after each rising reg_clk edge.
  task automatic expect_port(input logic exp_request, input logic exp_ack, input logic [63:0] exp_rdata,
                             input string step);
    @(posedge reg_clk);
    #0.1;
    if (request !== exp_request || reg_ack !== exp_ack || reg_rdata !== exp_rdata) begin
      fail($sformatf("%s: request %b reg_ack %b reg_rdata %016h, expected %b %b %016h", step, request,
                     reg_ack, reg_rdata, exp_request, exp_ack, exp_rdata));
    end
  endtask

  task automatic expect_word(input logic write, input logic [11:0] address, input logic [63:0] data,
                             input string step);
    if (request_write !== write || request_address !== address || request_data !== data) begin
      fail($sformatf("%s: word %b %03h %016h, expected %b %03h %016h", step, request_write,
                     request_address, request_data, write, address, data));
    end
  endtask

  // TRANSFER
  // The master drives at the falling reg_clk edge. Edge r samples reg_req,
  // and edge r + 1 raises request with the word.
  task automatic raise_request(input logic write, input logic [11:0] address, input logic [63:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    expect_port(1'b0, 1'b0, '0, "edge r");
    expect_port(1'b1, 1'b0, '0, "edge r + 1");
    expect_word(write, address, data, "edge r + 1");
  endtask

  // The clk side answers, and reg_ack rises at the third reg_clk edge after done.
  task automatic answer(input logic write, input logic [11:0] address);
    realtime due;
    due = $realtime + ANSWER_DELAY;
    while ($realtime < due) begin
      expect_port(1'b1, 1'b0, '0, "waiting for done");
    end
    read_data = answer_word(write, address);
    done = 1'b1;
    expect_port(1'b1, 1'b0, '0, "done + 1 edge");
    expect_port(1'b1, 1'b0, '0, "done + 2 edges");
    expect_port(1'b1, 1'b1, answer_word(write, address), "done + 3 edges");
  endtask

  task automatic end_transfer(input logic write, input logic [11:0] address, input logic [63:0] data);
    @(negedge reg_clk);
    reg_req = 1'b0;
    expect_port(1'b1, 1'b1, answer_word(write, address), "reg_req low + 1 edge");
    expect_word(write, address, data, "reg_req low + 1 edge");
    expect_port(1'b0, 1'b1, answer_word(write, address), "reg_req low + 2 edges");
    #(DONE_CLEAR);
    done = 1'b0;
    expect_port(1'b0, 1'b1, answer_word(write, address), "done low + 1 edge");
    expect_port(1'b0, 1'b1, answer_word(write, address), "done low + 2 edges");
    expect_port(1'b0, 1'b0, '0, "done low + 3 edges");
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [63:0] data);
    raise_request(write, address, data);
    answer(write, address);
    end_transfer(write, address, data);
  endtask

  // RESET DURING A TRANSFER
  task automatic reset_case(input int stage, input int offset, input int index);
    logic        write;
    logic [11:0] address;
    logic [63:0] data;
    realtime fall_time;
    string name;

    name = $sformatf("register reset %0.1f ns after a reg_clk edge, %s", OFFSET[offset], STAGE_NAME[stage]);
    write = index[0];
    address = 12'h300 + 12'(index);
    data = {32'hC0DE_0000 + 32'(index), 32'h5A5A_A5A5};

    raise_request(write, address, data);
    if (stage == 1) begin
      answer(write, address);
    end
    @(posedge reg_clk);
    #(OFFSET[offset]);

    // The master abandons the transfer as the reset falls.
    fall_time = $realtime;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = ~write;
    reg_addr = ~address;
    reg_wdata = ~data;

    fork
      #1.0 done = 1'b0;
    join_none

    // HOLD
    // The word is polled up to and including the last clk edge that may
    // still take it.
    while ($realtime <= fall_time + HOLD_TIME) begin
      #(HOLD_STEP);
      if (request_write !== write || request_address !== address || request_data !== data) begin
        fail($sformatf("word changed %0.2f ns after the reset fell", $realtime - fall_time));
        break;
      end
    end

    // Once request has fallen, the word follows the pins again.
    #(fall_time + RESET_LENGTH - $realtime);
    expect_word(~write, ~address, ~data, "end of the reset");
    if (request !== 1'b0 || reg_ack !== 1'b0 || reg_rdata !== '0) begin
      fail($sformatf("end of the reset: request %b reg_ack %b reg_rdata %016h", request, reg_ack, reg_rdata));
    end

    // RECOVERY
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    transfer(1'b0, 12'h8F1, ~data);
    close_case(name);
  endtask

  initial begin
    int index;

    #(RESET_LENGTH);
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);

    // NORMAL TRANSFERS
    transfer(1'b0, 12'h305, 64'h0000_0000_1111_2222);
    close_case("read without reset");
    transfer(1'b1, 12'h312, 64'h0000_3120_DEAD_BEEF);
    close_case("write without reset");

    index = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        reset_case(stage, offset, index);
        index++;
      end
    end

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
