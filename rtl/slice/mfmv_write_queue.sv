// ----------------------------------------------------------------------
// mfmv_write_queue.sv  Shifting queue with several pushes a cycle
// ----------------------------------------------------------------------

module mfmv_write_queue #(
  parameter int WIDTH  = 40,
  parameter int DEPTH  = 5,
  parameter int PUSHES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PUSHES-1:0]       push,
  input  logic [PUSHES*WIDTH-1:0] push_data,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,
  output logic                    room,
  output logic                    empty
);

  // Occupancy, one-hot, so that each push finds its entry by shifts
  logic [DEPTH:0]              fill;
  logic [DEPTH:0]              next_fill;
  logic [DEPTH:0]              free;
  logic [PUSHES-1:0][DEPTH:0]  target;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        shift;

  assign head_valid = !fill[0];
  assign head_data  = entry[0];
  assign empty      = fill[0];
  assign shift      = pop & head_valid;

  // Room for one push on every input in the next cycle
  assign room = |fill[DEPTH-PUSHES:0];

  // Pushes fill the free entries in input order
  always_comb begin
    free = shift ? fill >> 1 : fill;
    for (int i = 0; i < PUSHES; i++) begin
      target[i] = free;
      free      = push[i] ? free << 1 : free;
    end
    next_fill = free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= (DEPTH+1)'(1);
    end
    else begin
      fill <= next_fill;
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
        if (push[i] && target[i][k]) begin
          entry[k] <= push_data[i*WIDTH +: WIDTH];
        end
      end
    end
  end

endmodule
