// ----------------------------------------------------------------------
// mfmv_skid_buffer.sv  Two-entry stream stage with registered ready
// ----------------------------------------------------------------------

module mfmv_skid_buffer #(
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

  // Head and spare registers. An input is taken only while the spare is free,
  // so each side's handshake reaches one load enable and two flags
  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             head_take;
  logic             spare_valid_next;

  assign push             = in_valid & in_ready;
  assign head_take        = ~out_valid | out_ready;
  assign spare_valid_next = ~head_take & (spare_valid | push);

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= ~head_take | spare_valid | push;
      spare_valid <= spare_valid_next;
      in_ready    <= ~spare_valid_next;
    end
  end

  // head and spare entries
  always_ff @(posedge clk) begin
    if (head_take) begin
      out_data <= spare_valid ? spare : in_data;
    end
    if (push) begin
      spare <= in_data;
    end
  end

endmodule
