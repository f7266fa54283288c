// Check bits of the Hsiao (55,48) code that protects every counter word.
module pmu_secded_enc (
  input  logic [47:0] data,
  output logic [6:0]  check
);

  // Row j marks the data bits whose column has bit j set. The columns are the weight-3 values in
  // increasing order for data bits 0 to 34 and the first 13 weight-5 values for bits 35 to 47.
  localparam logic [6:0][47:0] ROW = {
    48'hfe07fff00000,
    48'hc1f7c00ffc00,
    48'h3dec3c0f03f0,
    48'hbbda2388e38e,
    48'h77b912649a6d,
    48'hef788952555b,
    48'hdef844b12cb7
  };

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & ROW[j]);
    end
  end

endmodule
