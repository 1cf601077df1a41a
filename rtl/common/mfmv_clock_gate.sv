// ----------------------------------------------------------------------
// mfmv_clock_gate.sv  Integrated clock gate wrapper
// ----------------------------------------------------------------------

module mfmv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens during reset so that a synchronous reset reaches the gated registers
  logic open;

  assign open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
