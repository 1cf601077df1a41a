// ----------------------------------------------------------------------
// mfmv_band_open.sv  Per-slice band opening for field reads
// ----------------------------------------------------------------------

module mfmv_band_open (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [1:0] source_count,
  input  logic [3:0] src_done,
  input  logic [3:0] slice_idle,
  input  logic [2:0] boundary_empty,
  output logic [3:0] slice_open
);

  // ----------------------------------------------------------------------
  // Registered slice state
  // ----------------------------------------------------------------------

  logic [3:0][1:0] done_count;
  logic [3:0]      sources_done;
  logic [3:0]      idle_seen;
  logic [2:0]      boundary_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count    <= '0;
      sources_done  <= 4'd0;
      idle_seen     <= 4'd0;
      boundary_seen <= 3'd0;
    end else if (clear) begin
      done_count    <= '0;
      sources_done  <= 4'd0;
      idle_seen     <= 4'd0;
      boundary_seen <= 3'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (src_done[s] && done_count[s] != 2'd3) begin
          done_count[s] <= done_count[s] + 2'd1;
        end
        sources_done[s] <= (done_count[s] == source_count);
      end
      idle_seen     <= slice_idle;
      boundary_seen <= boundary_empty;
    end
  end

  // ----------------------------------------------------------------------
  // Neighbourhood condition and its hold count
  // ----------------------------------------------------------------------

  // A vector can sit between a slice's port and the exchange register for a cycle,
  // so the condition must hold for four consecutive cycles before the slice opens
  logic [3:0]      slice_quiet;
  logic [3:0]      neighbourhood;
  logic [3:0][1:0] hold_count;

  assign slice_quiet = sources_done & idle_seen;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      neighbourhood[s] = slice_quiet[s];
      if (s > 0) begin
        neighbourhood[s] = neighbourhood[s] & slice_quiet[s-1] & boundary_seen[s-1];
      end
      if (s < 3) begin
        neighbourhood[s] = neighbourhood[s] & slice_quiet[s+1] & boundary_seen[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      slice_open <= 4'd0;
    end else if (clear) begin
      hold_count <= '0;
      slice_open <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (!neighbourhood[s]) begin
          hold_count[s] <= 2'd0;
        end else if (hold_count[s] != 2'd3) begin
          hold_count[s] <= hold_count[s] + 2'd1;
        end else begin
          slice_open[s] <= 1'b1;
        end
      end
    end
  end

endmodule
