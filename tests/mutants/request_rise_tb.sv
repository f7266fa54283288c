`timescale 1ns/1ps

module request_rise_tb;

  localparam logic [11:0] ENABLE = 12'h8F0;
  localparam logic [11:0] IRQ_ROUTE = 12'h8F1;
  localparam logic [63:0] ROUTE_RESET = 64'hFAC688;
  localparam int WAIT_LIMIT = 64;  // reg_clk cycles

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [63:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic [7:0]   irq;
  logic [35:0]  scan_out;

  int failures = 0;
  int edges = 0;

  // CLOCKS
  // reg_clk rises 0.3 ns after clk, as in the main testbench.
  always #0.5 clk = ~clk;

  initial begin
    #0.8;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  pmu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always @(posedge reg_clk) begin
    edges++;
    $display("reg_clk %0d reg_req %b reg_ack %b reg_rdata %016h", edges, reg_req, reg_ack, reg_rdata);
  end

  // REGISTER PORT MASTER
  // The master drives from the falling reg_clk edge.
  task automatic wait_ack(input logic level, output bit seen);
    seen = 0;
    for (int i = 0; i < WAIT_LIMIT && !seen; i++) begin
      @(negedge reg_clk);
      seen = reg_ack === level;
    end
  endtask

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [63:0] wdata,
                          output logic [63:0] rdata);
    bit seen;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    rdata = reg_rdata;
    if (!seen) begin
      $display("FAIL: no reg_ack for address %03h", addr);
      failures++;
    end
    reg_req = 1'b0;
    wait_ack(1'b0, seen);
  endtask

  initial begin
    logic [63:0] rdata;
    bit seen;
    bit fell;

    // RESET AND INITIALIZATION
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #300.0;

    transfer(1'b1, ENABLE, 64'h5A, rdata);
    transfer(1'b0, ENABLE, '0, rdata);
    if (rdata !== 64'h5A) begin
      $display("FAIL: ENABLE reads %016h", rdata);
      failures++;
    end

    // EARLY REQUEST
    // A read of ENABLE, then reg_req low for one reg_clk cycle and high
    // again for a read of IRQ_ROUTE while reg_ack is still high.
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ENABLE;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    reg_req = 1'b0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b1) begin
      $display("FAIL: reg_ack fell within one reg_clk cycle, no early request made");
      failures++;
    end
    reg_addr = IRQ_ROUTE;
    reg_req = 1'b1;
    $display("early request at reg_clk %0d", edges);

    // The port must let reg_ack fall, then answer the second read.
    wait_ack(1'b0, fell);
    if (!fell) begin
      $display("FAIL: reg_ack stays high after the early request");
      failures++;
    end else begin
      wait_ack(1'b1, seen);
      if (!seen || reg_rdata !== ROUTE_RESET) begin
        $display("FAIL: second read gave reg_ack %b reg_rdata %016h", reg_ack, reg_rdata);
        failures++;
      end
    end
    reg_req = 1'b0;
    wait_ack(1'b0, seen);

    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
