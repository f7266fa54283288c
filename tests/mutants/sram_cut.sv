// Bank macro cut open: a read returns the word that the miter drives, shared by both copies.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] stored;  // driven from the miter

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= stored;
    end
  end

endmodule
