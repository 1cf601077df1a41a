// ----------------------------------------------------------------------
// mfmv_read_crossbar.sv  Pipe requests to slices and responses back
// ----------------------------------------------------------------------

module mfmv_read_crossbar #(
  parameter int SCAN_SPILL  = 1,
  parameter int FIELD_SPILL = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // pipes
  input  logic [3:0]        mw_valid,
  output logic [3:0]        mw_ready,
  input  logic [3:0][127:0] mw_data,
  input  logic [3:0]        sr_valid,
  output logic [3:0]        sr_ready,
  input  logic [3:0][9:0]   sr_col,
  output logic [3:0]        srr_valid,
  input  logic [3:0]        srr_ready,
  output logic [3:0][75:0]  srr_data,
  input  logic [3:0]        fr_valid,
  output logic [3:0]        fr_ready,
  input  logic [3:0][5:0]   fr_band,
  input  logic [3:0][2:0]   fr_row,
  input  logic [3:0][7:0]   fr_pair,
  output logic [3:0]        frr_valid,
  input  logic [3:0]        frr_ready,
  output logic [3:0][65:0]  frr_data,

  // sequencer
  input  logic [3:0]        pipe_active,
  input  logic              mark_clear,
  output logic [3:0]        pipe_marked,
  input  logic              running,
  input  logic [5:0]        band,
  input  logic [5:0]        band_next,
  input  logic              band_next_exists,
  input  logic [3:0]        slice_open,
  input  logic              read_hold,
  output logic              writes_drained,
  output logic              reads_drained,

  // slices
  output logic [3:0]        slice_mw_valid,
  input  logic [3:0]        slice_mw_ready,
  output logic [3:0][127:0] slice_mw_data,
  output logic [3:0][1:0]   slice_mw_pipe,
  output logic [3:0]        slice_sr_valid,
  output logic [3:0][7:0]   slice_sr_col,
  output logic [3:0][1:0]   slice_sr_tag,
  input  logic [3:0]        slice_srr_valid,
  input  logic [3:0][75:0]  slice_srr_data,
  input  logic [3:0][1:0]   slice_srr_tag,
  output logic [3:0]        slice_fr_valid,
  output logic [3:0][2:0]   slice_fr_row,
  output logic [3:0][5:0]   slice_fr_pair,
  output logic [3:0][1:0]   slice_fr_tag,
  input  logic [3:0]        slice_frr_valid,
  input  logic [3:0][65:0]  slice_frr_data,
  input  logic [3:0][1:0]   slice_frr_tag
);

  // ----------------------------------------------------------------------
  // Pipe ports
  // ----------------------------------------------------------------------

  logic [3:0]        write_valid;
  logic [3:0][127:0] write_data;
  logic [3:0][1:0]   write_slice;
  logic [3:0]        write_grant;
  logic [3:0]        scan_valid;
  logic [3:0][9:0]   scan_col;
  logic [3:0]        scan_grant;
  logic [3:0]        field_valid;
  logic [3:0][2:0]   field_row;
  logic [3:0][7:0]   field_pair;
  logic [3:0]        field_grant;
  logic [3:0]        scan_return_valid;
  logic [3:0][75:0]  scan_return_data;
  logic [3:0]        field_return_valid;
  logic [3:0][65:0]  field_return_data;
  logic [3:0]        write_empty;
  logic [3:0]        field_empty;
  logic [3:0]        port_marked;

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    mfmv_pipe_port #(
      .SCAN_SPILL  (SCAN_SPILL),
      .FIELD_SPILL (FIELD_SPILL)
    ) u_pipe_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .mw_valid           (mw_valid[p]),
      .mw_ready           (mw_ready[p]),
      .mw_data            (mw_data[p]),
      .sr_valid           (sr_valid[p]),
      .sr_ready           (sr_ready[p]),
      .sr_col             (sr_col[p]),
      .srr_valid          (srr_valid[p]),
      .srr_ready          (srr_ready[p]),
      .srr_data           (srr_data[p]),
      .fr_valid           (fr_valid[p]),
      .fr_ready           (fr_ready[p]),
      .fr_band            (fr_band[p]),
      .fr_row             (fr_row[p]),
      .fr_pair            (fr_pair[p]),
      .frr_valid          (frr_valid[p]),
      .frr_ready          (frr_ready[p]),
      .frr_data           (frr_data[p]),
      .active             (pipe_active[p]),
      .mark_clear         (mark_clear),
      .marked             (port_marked[p]),
      .running            (running),
      .band               (band),
      .band_next          (band_next),
      .band_next_exists   (band_next_exists),
      .slice_open         (slice_open),
      .read_hold          (read_hold),
      .write_valid        (write_valid[p]),
      .write_data         (write_data[p]),
      .write_slice        (write_slice[p]),
      .write_grant        (write_grant[p]),
      .scan_valid         (scan_valid[p]),
      .scan_col           (scan_col[p]),
      .scan_grant         (scan_grant[p]),
      .field_valid        (field_valid[p]),
      .field_row          (field_row[p]),
      .field_pair         (field_pair[p]),
      .field_grant        (field_grant[p]),
      .scan_return_valid  (scan_return_valid[p]),
      .scan_return_data   (scan_return_data[p]),
      .field_return_valid (field_return_valid[p]),
      .field_return_data  (field_return_data[p]),
      .write_empty        (write_empty[p]),
      .field_empty        (field_empty[p])
    );
  end

  // ----------------------------------------------------------------------
  // Request copies at each slice's arbiter
  // ----------------------------------------------------------------------

  // Each pipe's request is held at its port until the grant returns, so only
  // its valid flag is registered here, decoded by target slice, and its payload
  // is selected straight from the port's register. A granted request is masked
  // from its grant until the port has seen the grant and dropped it
  logic [3:0][3:0] write_copy;
  logic [3:0][3:0] scan_copy;
  logic [3:0][3:0] field_copy;
  logic [3:0][3:0] write_given;
  logic [3:0][3:0] scan_given;
  logic [3:0][3:0] field_given;
  logic [3:0][3:0] write_given_last;
  logic [3:0][3:0] scan_given_last;
  logic [3:0][3:0] field_given_last;
  logic [3:0][3:0] write_winner;
  logic [3:0][3:0] scan_winner;
  logic [3:0][3:0] field_winner;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_grant[p] = 1'b0;
      scan_grant[p]  = 1'b0;
      field_grant[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        write_grant[p] = write_grant[p] | write_given[s][p];
        scan_grant[p]  = scan_grant[p] | scan_given[s][p];
        field_grant[p] = field_grant[p] | field_given[s][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_copy       <= '0;
      scan_copy        <= '0;
      field_copy       <= '0;
      write_given_last <= '0;
      scan_given_last  <= '0;
      field_given_last <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 4; p++) begin
          write_copy[s][p] <= write_valid[p] & (write_slice[p] == 2'(s)) & ~write_winner[s][p]
                            & ~write_given[s][p] & ~write_given_last[s][p];
          scan_copy[s][p]  <= scan_valid[p] & (scan_col[p][9:8] == 2'(s)) & ~scan_winner[s][p]
                            & ~scan_given[s][p] & ~scan_given_last[s][p];
          field_copy[s][p] <= field_valid[p] & (field_pair[p][7:6] == 2'(s)) & ~field_winner[s][p]
                            & ~field_given[s][p] & ~field_given_last[s][p];
        end
      end
      write_given_last <= write_given;
      scan_given_last  <= scan_given;
      field_given_last <= field_given;
    end
  end

  // ----------------------------------------------------------------------
  // Scan reads held behind context writes of their column
  // ----------------------------------------------------------------------

  // A scan read waits for the context writes of its column that were accepted
  // no later than it: at most one at each port and one in the slice's write
  // register. They are found in the cycle after the read reaches its port,
  // the cycle of its first request, from copies of that cycle's ports, and
  // each is then followed until the slice takes it: from its port (hold_port,
  // until its grant) into the slice's write register (hold_slice, until the
  // slice's ready). A port's write that has had its grant is left out, since
  // it is already in the register. No bound on the write's path is relied on,
  // since a context write can wait without limit behind a saved-record write
  // that the compressor holds in the slice. Writes accepted after the read
  // are not followed, so they cannot keep it waiting. A write that the slice
  // takes in a cycle still holds the read then, so the read reaches the slice
  // at least two cycles later, and the slice's context port returns every
  // write that the slice has taken.
  logic [3:0]        port_context_valid;
  logic [3:0][9:0]   port_context_column;
  logic [3:0][9:0]   scan_column;
  logic [3:0]        scan_seen;
  logic [3:0]        scan_first;
  logic [3:0]        write_granted_now;
  logic [3:0]        write_granted_last;
  logic [3:0]        scan_leaving;
  logic [3:0][3:0]   hold_port;
  logic [3:0]        hold_slice;
  logic [3:0][3:0]   hold_port_now;
  logic [3:0]        hold_slice_now;
  logic [3:0]        scan_held;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_granted_now[p]  = 1'b0;
      write_granted_last[p] = 1'b0;
      scan_leaving[p]       = 1'b0;
      for (int s = 0; s < 4; s++) begin
        write_granted_now[p]  = write_granted_now[p] | write_given[s][p];
        write_granted_last[p] = write_granted_last[p] | write_given_last[s][p];
        scan_leaving[p]       = scan_leaving[p] | scan_given_last[s][p];
      end
    end
  end

  // A port holds a read until the cycle after its grant came back
  // (scan_given_last), and the next read is there two cycles later at the earliest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_context_valid <= 4'd0;
      scan_seen          <= 4'd0;
      scan_first         <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_context_valid[p] <= write_valid[p] & write_data[p][127]
                               & ~write_granted_now[p] & ~write_granted_last[p];
        scan_seen[p]          <= scan_valid[p] & ~scan_leaving[p];
        scan_first[p]         <= scan_valid[p] & ~scan_seen[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      port_context_column[p] <= write_data[p][85:76];
      scan_column[p]         <= scan_col[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (scan_first[p]) begin
        for (int q = 0; q < 4; q++) begin
          hold_port_now[p][q] = port_context_valid[q] & (port_context_column[q] == scan_column[p]);
        end
        hold_slice_now[p] = slice_mw_valid[scan_column[p][9:8]]
                          & slice_mw_data[scan_column[p][9:8]][127]
                          & (slice_mw_data[scan_column[p][9:8]][83:76] == scan_column[p][7:0]);
      end else begin
        hold_port_now[p]  = hold_port[p];
        hold_slice_now[p] = hold_slice[p];
      end
      scan_held[p] = (hold_port_now[p] != 4'd0) | hold_slice_now[p];
    end
  end

  // A followed write granted in a cycle is in the slice's write register from
  // that cycle, which held nothing the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_port  <= '0;
      hold_slice <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        hold_port[p]  <= hold_port_now[p] & ~write_granted_now;
        hold_slice[p] <= (hold_slice_now[p]
                          | ((hold_port_now[p] & write_given[scan_column[p][9:8]]) != 4'd0))
                       & ~(slice_mw_valid[scan_column[p][9:8]] & slice_mw_ready[scan_column[p][9:8]]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slice ports: round robin over the pipes, registered toward the slice
  // ----------------------------------------------------------------------

  // A motion write register takes a new write only when empty, so the slice's
  // ready reaches nothing but its valid flag
  logic [3:0][3:0] write_request;
  logic [3:0][3:0] scan_request;
  logic [3:0][3:0] field_request;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_request[s] = write_copy[s] & {4{~slice_mw_valid[s]}};
      scan_request[s]  = scan_copy[s] & ~scan_held;
      field_request[s] = field_copy[s];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    mfmv_round_robin u_write_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (write_request[s]),
      .advance (1'b1),
      .grant   (write_winner[s])
    );

    mfmv_round_robin u_scan_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (scan_request[s]),
      .advance (1'b1),
      .grant   (scan_winner[s])
    );

    mfmv_round_robin u_field_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (field_request[s]),
      .advance (1'b1),
      .grant   (field_winner[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_mw_valid <= 4'd0;
      slice_sr_valid <= 4'd0;
      slice_fr_valid <= 4'd0;
      write_given    <= '0;
      scan_given     <= '0;
      field_given    <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        slice_mw_valid[s] <= (slice_mw_valid[s] & ~slice_mw_ready[s]) | (write_winner[s] != 4'd0);
        slice_sr_valid[s] <= (scan_winner[s] != 4'd0);
        slice_fr_valid[s] <= (field_winner[s] != 4'd0);
      end
      write_given <= write_winner;
      scan_given  <= scan_winner;
      field_given <= field_winner;
    end
  end

  // Payloads come straight from the ports' registers. A read request lasts one
  // cycle, so its payload register needs no enable; a motion write holds until
  // the slice takes it
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (write_winner[s] != 4'd0) begin
        slice_mw_data[s] <= '0;
        slice_mw_pipe[s] <= '0;
        for (int p = 0; p < 4; p++) begin
          if (write_winner[s][p]) begin
            slice_mw_data[s] <= write_data[p];
            slice_mw_pipe[s] <= 2'(p);
          end
        end
      end
      slice_sr_col[s]  <= '0;
      slice_sr_tag[s]  <= '0;
      slice_fr_row[s]  <= '0;
      slice_fr_pair[s] <= '0;
      slice_fr_tag[s]  <= '0;
      for (int p = 0; p < 4; p++) begin
        if (scan_winner[s][p]) begin
          slice_sr_col[s] <= scan_col[p][7:0];
          slice_sr_tag[s] <= 2'(p);
        end
        if (field_winner[s][p]) begin
          slice_fr_row[s]  <= field_row[p];
          slice_fr_pair[s] <= field_pair[p][5:0];
          slice_fr_tag[s]  <= 2'(p);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Responses: registered at each slice, then selected by the pipe tag
  // ----------------------------------------------------------------------

  logic [3:0][3:0]  scan_held_for;
  logic [3:0][75:0] scan_held_data;
  logic [3:0][3:0]  field_held_for;
  logic [3:0][65:0] field_held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_held_for  <= '0;
      field_held_for <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 4; p++) begin
          scan_held_for[s][p]  <= slice_srr_valid[s] & (slice_srr_tag[s] == 2'(p));
          field_held_for[s][p] <= slice_frr_valid[s] & (slice_frr_tag[s] == 2'(p));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_held_data  <= slice_srr_data;
    field_held_data <= slice_frr_data;
  end

  // A pipe's responses come one a cycle from one slice at a time, so the
  // select is an AND-OR over the slices
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      scan_return_valid[p]  = 1'b0;
      scan_return_data[p]   = 76'd0;
      field_return_valid[p] = 1'b0;
      field_return_data[p]  = 66'd0;
      for (int s = 0; s < 4; s++) begin
        scan_return_valid[p]  = scan_return_valid[p] | scan_held_for[s][p];
        scan_return_data[p]   = scan_return_data[p] | (scan_held_data[s] & {76{scan_held_for[s][p]}});
        field_return_valid[p] = field_return_valid[p] | field_held_for[s][p];
        field_return_data[p]  = field_return_data[p] | (field_held_data[s] & {66{field_held_for[s][p]}});
      end
    end
  end

  // ----------------------------------------------------------------------
  // Band marks and drain state for the band barrier
  // ----------------------------------------------------------------------

  // The copy of the marks reads zero for three cycles after a clear, while the
  // ports' own marks are still falling
  logic [2:0] mark_clear_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_clear_line <= 3'd0;
      pipe_marked     <= 4'd0;
      writes_drained  <= 1'b0;
      reads_drained   <= 1'b0;
    end else begin
      mark_clear_line <= {mark_clear_line[1:0], mark_clear};
      pipe_marked     <= port_marked & ~{4{mark_clear | (|mark_clear_line)}};
      writes_drained  <= (&write_empty) & ~(|slice_mw_valid);
      reads_drained   <= &field_empty;
    end
  end

endmodule
