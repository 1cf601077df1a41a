// ----------------------------------------------------------------------
// mfmv_reset_register.sv  Two-flop reset register for one domain
// ----------------------------------------------------------------------

module mfmv_reset_register (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_early_n,
  output logic reset_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_in_n};
  end

  // The slices register the first stage once more themselves
  assign reset_early_n = stages[0];
  assign reset_out_n   = stages[1];

endmodule
