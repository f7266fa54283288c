// One 64 x 56 bank memory made of two 64 x 28 macros side by side.
module pmu_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [55:0] wdata,
  output logic [55:0] rdata
);

  fakeram7_64x28 u_low (
    .rd_out (rdata[27:0]),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata[27:0]),
    .clk    (clk),
    .ce_in  (ce)
  );

  fakeram7_64x28 u_high (
    .rd_out (rdata[55:28]),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata[55:28]),
    .clk    (clk),
    .ce_in  (ce)
  );

endmodule
