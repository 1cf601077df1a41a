// ----------------------------------------------------------------------
// mfmv_write_queue.sv  Shifting queue with a registered head
// ----------------------------------------------------------------------

module mfmv_write_queue #(
  parameter int WIDTH  = 40,
  parameter int DEPTH  = 4,
  parameter int PUSHES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PUSHES-1:0]       push,
  input  logic [PUSHES*WIDTH-1:0] push_data,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,
  output logic                    spare,
  output logic                    full,
  output logic                    empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0]       count;
  logic                        occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        shift;

  // The head leaves the block from flops, its valid included
  assign head_valid = occupied;
  assign head_data  = entry[0];
  assign empty      = !occupied;
  assign full       = count == COUNT_BITS'(DEPTH);
  assign shift      = pop & occupied;

  // Room for a full cycle of pushes in this cycle and the next, so that a
  // stall decided from this count can act one cycle later
  assign spare = count <= COUNT_BITS'(DEPTH - 2 * PUSHES);

  // Pushes fill the free entries in input order
  logic [PUSHES-1:0][COUNT_BITS-1:0] slot;
  logic [COUNT_BITS-1:0]             next_count;

  always_comb begin
    next_count = count - COUNT_BITS'(shift);
    for (int i = 0; i < PUSHES; i++) begin
      slot[i]    = next_count;
      next_count = next_count + COUNT_BITS'(push[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      occupied <= 1'b0;
    end
    else begin
      count    <= next_count;
      occupied <= next_count != '0;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        entry[k] <= entry[k+1];
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      for (int i = 0; i < PUSHES; i++) begin
        if (push[i] && slot[i] == COUNT_BITS'(k)) begin
          entry[k] <= push_data[i*WIDTH +: WIDTH];
        end
      end
    end
  end

endmodule
