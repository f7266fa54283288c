// Register port on reg_clk: input and output registers and the request side of the handshake.
module pmu_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,        // register reset, synchronized to reg_clk
  input  logic        core_rst_n,       // core reset, synchronized to reg_clk
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [63:0] reg_wdata,
  input  logic        done,             // from the clk domain
  input  logic [63:0] read_data,        // from the clk domain, stable while done is high
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [63:0] request_data
);

  logic rst_n;
  logic request_pin;
  logic done_seen;

  // Either reset clears this side of the handshake.
  assign rst_n = reg_rst_n & core_rst_n;

  // INPUT REGISTERS
  // Address, strobe and data load while no request is up, the last time at
  // the edge that raises it, and stay here while it is up, a reset included:
  // the clk domain reads them after it has seen the request, and may still
  // start the transfer at the first two clk edges after a reset falls. No
  // reset reaches them, since one falling at an edge would load some bits
  // and clear others.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_write   <= reg_we;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
  end

  // DONE SYNCHRONIZER
  pmu_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (done),
    .q     (done_seen)
  );

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_ack ? (request & request_pin) : (request | request_pin);
      reg_ack <= request ? (reg_ack | done_seen) : (reg_ack & done_seen);
    end
  end

  // READ DATA
  // The read register is sampled only on the rise of the synchronized done,
  // when it has been stable for two reg_clk edges.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (request && !reg_ack && done_seen) begin
      reg_rdata <= read_data;
    end else if (!request && !done_seen) begin
      reg_rdata <= '0;
    end
  end

endmodule
