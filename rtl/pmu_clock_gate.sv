// Root clock gate of a partition, built on the kit's integrated gate cell.
module pmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk)
  );

endmodule
