`timescale 1ns/1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 12.0;  // 3 reg_clk and 8 clk periods
  localparam int ACK_LIMIT = 500;           // reg_clk edges, memory initialization included

  localparam logic [11:0] ENABLE = 12'h8F0;
  localparam logic [11:0] IRQ_ROUTE = 12'h8F1;
  localparam logic [11:0] STATUS = 12'h8F2;
  localparam logic [11:0] CYCLES_THREAD1 = {1'b0, 3'd1, 8'd51};
  localparam logic [11:0] OVF0_THREAD1 = {1'b1, 3'd1, 8'h00};
  localparam logic [11:0] IRQEN0_THREAD1 = {1'b1, 3'd1, 8'h04};

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   slot_dis_valid = '0;
  logic [23:0]  slot_dis_thread = '0;
  logic [63:0]  slot_dis_status = '0;
  logic [7:0]   slot_iss_valid = '0;
  logic [23:0]  slot_iss_thread = '0;
  logic [63:0]  slot_iss_status = '0;
  logic [7:0]   slot_ret_valid = '0;
  logic [23:0]  slot_ret_thread = '0;
  logic [63:0]  slot_ret_status = '0;
  logic [15:0]  event_valid = '0;
  logic [47:0]  event_thread = '0;
  logic [95:0]  event_code = '0;
  logic [287:0] occ_level = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [63:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic [7:0]   irq;
  logic [35:0]  scan_out;

  bit released;
  int samples;
  int unknown_ack;
  int unknown_rdata;
  int unknown_irq;
  int failures;

  // CLOCKS
  // reg_clk is offset from clk so that no edges of the two coincide.
  always #0.5 clk = ~clk;

  initial begin
    #0.25;
    forever #2 reg_clk = ~reg_clk;
  end

  pmu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_dis_valid  (slot_dis_valid),
    .slot_dis_thread (slot_dis_thread),
    .slot_dis_status (slot_dis_status),
    .slot_iss_valid  (slot_iss_valid),
    .slot_iss_thread (slot_iss_thread),
    .slot_iss_status (slot_iss_status),
    .slot_ret_valid  (slot_ret_valid),
    .slot_ret_thread (slot_ret_thread),
    .slot_ret_status (slot_ret_status),
    .event_valid     (event_valid),
    .event_thread    (event_thread),
    .event_code      (event_code),
    .occ_level       (occ_level),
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

  // TRACE TRAFFIC
  always @(negedge clk) begin
    slot_dis_valid  <= $urandom;
    slot_dis_thread <= {$urandom, $urandom};
    slot_dis_status <= {$urandom, $urandom};
    slot_iss_valid  <= $urandom;
    slot_iss_thread <= {$urandom, $urandom};
    slot_iss_status <= {$urandom, $urandom};
    slot_ret_valid  <= $urandom;
    slot_ret_thread <= {$urandom, $urandom};
    slot_ret_status <= {$urandom, $urandom};
    event_valid     <= $urandom;
    event_thread    <= {$urandom, $urandom};
    event_code      <= {$urandom, $urandom, $urandom};
    for (int word = 0; word < 9; word++) occ_level[32*word +: 32] <= $urandom;
  end

  // OUTPUT CHECK
  // Both clocks' outputs are sampled at every falling edge of either clock,
  // from the release of the resets on.
  always @(negedge clk or negedge reg_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(reg_ack)) begin
        unknown_ack++;
        if (unknown_ack <= 3) $display("%t: X on reg_ack (%b)", $realtime, reg_ack);
      end
      if ($isunknown(reg_rdata)) begin
        unknown_rdata++;
        if (unknown_rdata <= 3) $display("%t: X on reg_rdata (%h)", $realtime, reg_rdata);
      end
      if ($isunknown(irq)) begin
        unknown_irq++;
        if (unknown_irq <= 3) $display("%t: X on irq (%b)", $realtime, irq);
      end
    end
  end

  // REGISTER PORT
  task automatic transfer(input logic write, input logic [11:0] address, input logic [63:0] data,
                          output logic [63:0] result);
    int edges;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < ACK_LIMIT);
    result = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      failures++;
      $error("no acknowledge for address %h after %0d reg_clk edges", address, edges);
      return;
    end
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      failures++;
      $error("reg_ack stayed high for address %h", address);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [63:0] expected, input logic [63:0] mask);
    logic [63:0] value;
    transfer(1'b0, address, '0, value);
    $display("read %h: %h", address, value);
    if ((value & mask) !== (expected & mask)) begin
      failures++;
      $error("read %h gave %h, expected %h under mask %h", address, value, expected, mask);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [63:0] data);
    logic [63:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic wait_for_irq(input int line, input logic level, input int limit);
    int cycles;
    cycles = 0;
    while (irq[line] !== level && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (irq[line] !== level) begin
      failures++;
      $error("irq[%0d] not %b within %0d cycles", line, level, limit);
    end else begin
      $display("%t: irq[%0d] is %b", $realtime, line, level);
    end
  endtask

  // Before the first clock edge the outputs must still be unknown, or the
  // run has not started from X and proves nothing.
  initial begin
    #0.1;
    if (!$isunknown(reg_ack) || !$isunknown(irq)) begin
      failures++;
      $error("reg_ack %b and irq %b known before the first clock edge", reg_ack, irq);
    end
  end

  // SEQUENCE
  // Both resets start asserted with every register unknown and are held for
  // the minimum length. A cycle counter set just short of its wrap drives an
  // interrupt up and down again.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    #RESET_LENGTH;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;

    expect_read(STATUS, 64'd1, '1);
    expect_read(IRQ_ROUTE, 64'hFA_C688, '1);
    write(ENABLE, 64'hFF);
    expect_read(ENABLE, 64'hFF, '1);
    expect_read(OVF0_THREAD1, '0, '1);
    write(CYCLES_THREAD1, 64'hFFFF_FFFF_FF00);
    write(IRQEN0_THREAD1, 64'd1 << 51);
    expect_read(CYCLES_THREAD1, 64'hFFFF_FFFF_FF00, 64'hFFFF_FFFF_0000);
    wait_for_irq(1, 1'b1, 600);
    expect_read(OVF0_THREAD1, 64'd1 << 51, '1);
    write(OVF0_THREAD1, 64'd1 << 51);
    wait_for_irq(1, 1'b0, 20);
    repeat (50) @(negedge clk);

    // RESULTS
    $display("%0d samples after reset: reg_ack X %0d, reg_rdata X %0d, irq X %0d",
             samples, unknown_ack, unknown_rdata, unknown_irq);
    failures += (unknown_ack > 0) + (unknown_rdata > 0) + (unknown_irq > 0);
    if (samples == 0) failures++;
    $display("%0d passed, %0d failed", failures ? 0 : 1, failures ? 1 : 0);
    if (failures) $error("four-state run failed: %0d findings", failures);
    $finish;
  end

endmodule
