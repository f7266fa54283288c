// Syndrome decode of the Hsiao (55,48) code, which corrects one inverted bit and flags two.
module pmu_secded_dec (
  input  logic [54:0] word,
  output logic [47:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same rows as the encoder.
  localparam logic [6:0][47:0] ROW = {
    48'hfe07fff00000,
    48'hc1f7c00ffc00,
    48'h3dec3c0f03f0,
    48'hbbda2388e38e,
    48'h77b912649a6d,
    48'hef788952555b,
    48'hdef844b12cb7
  };

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [6:0]  column;
  logic [47:0] flip;
  logic        check_error;

  pmu_secded_enc u_check (
    .data (word[47:0]),
    .check(recomputed)
  );

  assign syndrome = word[54:48] ^ recomputed;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      for (int j = 0; j < 7; j++) begin
        column[j] = ROW[j][i];
      end
      flip[i] = (syndrome == column);
    end
  end

  assign check_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data = word[47:0] ^ flip;
  assign corrected = (|flip) | check_error;
  assign uncorrectable = (syndrome != 7'd0) & !corrected;

endmodule
