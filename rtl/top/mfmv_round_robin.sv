// ----------------------------------------------------------------------
// mfmv_round_robin.sv  Four-way round-robin arbiter
// ----------------------------------------------------------------------

module mfmv_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] winner;
  logic       found;

  // first requester after the last winner
  always_comb begin
    grant  = 4'd0;
    winner = last;
    found  = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] index;
      index = last + step[1:0];
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        winner       = index;
        found        = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (advance && found) begin
      last <= winner;
    end
  end

endmodule
