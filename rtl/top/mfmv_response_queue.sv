// ----------------------------------------------------------------------
// mfmv_response_queue.sv  Response output register with spill entries
// ----------------------------------------------------------------------

module mfmv_response_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // The issuing side holds a credit for every entry, so the spill entries never overflow
  logic [WIDTH-1:0]   spill [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic               output_free;
  logic               take_spill;
  logic               take_input;
  logic               push_spill;

  assign output_free = ~out_valid | out_ready;
  assign take_spill  = output_free & (count != '0);
  assign take_input  = output_free & (count == '0) & in_valid;
  assign push_spill  = in_valid & ~take_input;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= take_spill | take_input;
    end
  end

  // The output register loads whenever it is free, so the response's valid
  // flag, which arrives late from the slices, reaches no data enable
  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= (count != '0) ? spill[read_pointer] : in_data;
    end
  end

  // spill entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (take_spill) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push_spill) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (push_spill && !take_spill) begin
        count <= count + 1'b1;
      end else if (take_spill && !push_spill) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_spill) begin
      spill[write_pointer] <= in_data;
    end
  end

endmodule
