// ----------------------------------------------------------------------
// mfmv_stream_register.sv  One-entry stream stage with registered ready
// ----------------------------------------------------------------------

module mfmv_stream_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Ready is a register, so the stage takes at most one entry every two cycles
  logic push;
  logic valid_next;

  assign push       = in_valid & in_ready;
  assign valid_next = push | (out_valid & ~out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= valid_next;
      in_ready  <= ~valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_data <= in_data;
    end
  end

endmodule
