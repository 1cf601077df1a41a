// ----------------------------------------------------------------------
// mfmv_edge_exchange.sv  Exchange registers between neighbouring slices
// ----------------------------------------------------------------------

module mfmv_edge_exchange (
  input  logic             clk,
  input  logic             rst_n,

  // slice 0's west side and slice 3's east side face the frame edges
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       west_out_valid,
  output logic [3:0]       west_out_ready,
  input  logic [3:0][41:0] west_out_data,
  input  logic [3:0]       east_out_valid,
  output logic [3:0]       east_out_ready,
  input  logic [3:0][41:0] east_out_data,

  output logic [3:0]       west_in_valid,
  input  logic [3:0]       west_in_ready,
  output logic [3:0][41:0] west_in_data,
  output logic [3:0]       east_in_valid,
  input  logic [3:0]       east_in_ready,
  output logic [3:0][41:0] east_in_data,

  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]       boundary_empty
);

  // ----------------------------------------------------------------------
  // Boundary i lies between slice i and slice i+1
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < 3; i++) begin : g_boundary
    mfmv_stream_register #(
      .WIDTH (42)
    ) u_eastward (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (east_out_valid[i]),
      .in_ready  (east_out_ready[i]),
      .in_data   (east_out_data[i]),
      .out_valid (west_in_valid[i+1]),
      .out_ready (west_in_ready[i+1]),
      .out_data  (west_in_data[i+1])
    );

    mfmv_stream_register #(
      .WIDTH (42)
    ) u_westward (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (west_out_valid[i+1]),
      .in_ready  (west_out_ready[i+1]),
      .in_data   (west_out_data[i+1]),
      .out_valid (east_in_valid[i]),
      .out_ready (east_in_ready[i]),
      .out_data  (east_in_data[i])
    );

    // registered here, beside the slices, before it travels to the sequencer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        boundary_empty[i] <= 1'b0;
      end else begin
        boundary_empty[i] <= ~west_in_valid[i+1] & ~east_in_valid[i] & ~east_out_valid[i] & ~west_out_valid[i+1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame edges: vectors leaving the die are taken and dropped
  // ----------------------------------------------------------------------

  logic edge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_ready <= 1'b0;
    end else begin
      edge_ready <= 1'b1;
    end
  end

  assign west_out_ready[0] = edge_ready;
  assign east_out_ready[3] = edge_ready;
  assign west_in_valid[0]  = 1'b0;
  assign west_in_data[0]   = 42'd0;
  assign east_in_valid[3]  = 1'b0;
  assign east_in_data[3]   = 42'd0;

endmodule
