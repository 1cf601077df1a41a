// ----------------------------------------------------------------------
// mfmv_context.sv  Above-row context writes and scan reads
// ----------------------------------------------------------------------

module mfmv_context (
  input  logic              clk,
  input  logic              rst_n,

  // scan reads
  input  logic              sr_valid,
  input  logic [7:0]        sr_col,
  input  logic [1:0]        sr_tag,
  output logic              srr_valid,
  output logic [75:0]       srr_data,
  output logic [1:0]        srr_tag,

  // context writes of kind 1
  input  logic              write_valid,
  output logic              write_ready,
  input  logic [7:0]        write_column,
  input  logic [75:0]       write_entry,

  // context macro
  output logic              macro_enable,
  output logic              macro_write,
  output logic [7:0]        macro_address,
  output logic [127:0]      macro_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      macro_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ----------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------

  logic               request_valid;
  logic [7:0]         request_col;
  logic [1:0]         request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= sr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sr_valid) begin
      request_col <= sr_col;
      request_tag <= sr_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Macro port
  // ----------------------------------------------------------------------

  // Scan reads own the port; a write waits out a cycle with a read
  assign write_ready      = ~request_valid;
  assign macro_enable     = request_valid | write_valid;
  assign macro_write      = ~request_valid & write_valid;
  assign macro_address    = request_valid ? request_col : write_column;
  assign macro_write_data = {52'd0, write_entry};

  // ----------------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------------

  // A read that finds a write of its column waiting at the port returns that
  // write's entry. The write cannot leave while the read holds the port, so
  // its entry is still there a cycle later.
  logic               read_flight;
  logic [1:0]         read_flight_tag;
  logic               read_flight_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= 1'b0;
      srr_valid   <= 1'b0;
    end else begin
      read_flight <= request_valid;
      srr_valid   <= read_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_flight_tag     <= request_tag;
      read_flight_waiting <= write_valid & (write_column == request_col);
    end
    if (read_flight) begin
      srr_data <= read_flight_waiting ? write_entry : macro_read_data[75:0];
      srr_tag  <= read_flight_tag;
    end
  end

endmodule
