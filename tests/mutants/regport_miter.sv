// Original and mutated register port side by side, on the same inputs.
module regport_miter #(
  parameter bit PROTOCOL = 1'b1
) (
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        core_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [11:0] reg_addr,
  input logic [63:0] reg_wdata,
  input logic        done,
  input logic [63:0] read_data
);

  logic        original_ack, mutant_ack;
  logic [63:0] original_rdata, mutant_rdata;
  logic        original_request, mutant_request;
  logic        original_write, mutant_write;
  logic [11:0] original_address, mutant_address;
  logic [63:0] original_data, mutant_data;
  logic        reg_req_before;

  pmu_regport original (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .done            (done),
    .read_data       (read_data),
    .reg_ack         (original_ack),
    .reg_rdata       (original_rdata),
    .request         (original_request),
    .request_write   (original_write),
    .request_address (original_address),
    .request_data    (original_data)
  );

  pmu_regport_mutant mutant (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .done            (done),
    .read_data       (read_data),
    .reg_ack         (mutant_ack),
    .reg_rdata       (mutant_rdata),
    .request         (mutant_request),
    .request_write   (mutant_write),
    .request_address (mutant_address),
    .request_data    (mutant_data)
  );

  // MASTER RULE
  // reg_req may rise only in a cycle in which reg_ack is low. The master may
  // react to reg_ack in the same cycle, which is the most it can do.
  always_ff @(posedge reg_clk) begin
    reg_req_before <= reg_req;
  end

  always_comb begin
    if (PROTOCOL && reg_req && !reg_req_before) begin
      assume (!original_ack);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (original_ack == mutant_ack);
    assert (original_rdata == mutant_rdata);
    assert (original_request == mutant_request);
    assert (original_write == mutant_write);
    assert (original_address == mutant_address);
    assert (original_data == mutant_data);
  end

endmodule
