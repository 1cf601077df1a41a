// ----------------------------------------------------------------------
// mfmv_compressor.sv  Half-group staging per pipe and save flush
// ----------------------------------------------------------------------

module mfmv_compressor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // saved-record writes of kind 0
  input  logic              write_valid,
  output logic              write_ready,
  input  logic [127:0]      write_data,
  input  logic [1:0]        write_pipe,

  input  logic              save_end,

  // coded words
  output logic              cw_valid,
  input  logic              cw_ready,
  output logic [63:0]       cw_data,
  output logic              cw_end
);

  // ----------------------------------------------------------------------
  // Incoming half
  // ----------------------------------------------------------------------

  logic [2:0]         write_row;
  logic [3:0]         write_group;
  logic               write_side;
  logic [115:0]       write_records;

  assign write_row   = write_data[118:116];
  assign write_group = write_data[123:120];
  assign write_side  = write_data[119];

  // A record without a reference is saved as zero
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (write_data[29 * j + 26 +: 3] == 3'd0) begin
        write_records[29 * j +: 29] = 29'd0;
      end else begin
        write_records[29 * j +: 29] = write_data[29 * j +: 29];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Staged halves
  // ----------------------------------------------------------------------

  logic [3:0]         staged_valid;
  logic [3:0][2:0]    staged_row;
  logic [3:0][3:0]    staged_group;
  logic [3:0]         staged_side;
  logic [3:0][115:0]  staged_records;

  // band save ends
  logic               end_seen;
  logic [5:0]         ends_ahead;
  logic [5:0]         ends_behind;
  logic [5:0]         ends_ahead_next;
  logic               end_behind;
  logic               end_ahead;
  logic               flushing;
  logic [2:0]         flush_pipe;
  logic               flush_step;
  logic               flush_job;
  logic               flush_done;

  // job register toward the coder
  logic               job_valid;
  logic               job_ready;
  logic [231:0]       job_records;
  logic [2:0]         job_row;
  logic [3:0]         job_group;
  logic               job_half;
  logic               job_side;
  logic               job_end;
  logic               job_room;

  // selected pipe's staged half
  logic [1:0]         pipe;
  logic               pipe_valid;
  logic [115:0]       pipe_records;
  logic               partner;
  logic               write_accept;
  logic               write_job;
  logic               pair_job;
  logic               odd_first;
  logic [115:0]       upper;

  assign job_room = ~job_valid | job_ready;

  assign pipe         = flushing ? flush_pipe[1:0] : write_pipe;
  assign pipe_valid   = staged_valid[pipe];
  assign pipe_records = staged_records[pipe];
  assign partner      = pipe_valid
                      & (staged_row[pipe] == write_row)
                      & (staged_group[pipe] == write_group)
                      & (staged_side[pipe] != write_side);

  assign write_ready  = ~flushing & (~pipe_valid | job_room);
  assign write_accept = write_valid & write_ready;
  assign write_job    = write_accept & pipe_valid;
  assign pair_job     = write_job & partner;

  assign flush_step = flushing & (flush_pipe != 3'd4) & (~pipe_valid | job_room);
  assign flush_job  = flush_step & pipe_valid;
  assign flush_done = flushing & (flush_pipe == 3'd4) & job_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 4'd0;
      flush_pipe   <= 3'd0;
    end else begin
      if (write_accept) begin
        staged_valid[pipe] <= ~partner;
      end
      if (flush_job) begin
        staged_valid[pipe] <= 1'b0;
      end

      if (flush_step) begin
        flush_pipe <= flush_pipe + 3'd1;
      end else if (flush_done) begin
        flush_pipe <= 3'd0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Band save ends
  // ----------------------------------------------------------------------

  // The sequencer sends save_end only after every active pipe has marked the
  // band, so the ports hold the pipes' later writes, and after the ports and
  // the crossbar have held no motion write for eight cycles. Every write of
  // the band is then in the slice's motion register or past it. The ports
  // take the next band's writes only after the mark clear sent with
  // save_end, and those reach this input at least five cycles after the end
  // does. So a write waiting here when an end arrives belongs to that band
  // or an earlier one, and a write that appears later belongs to a later
  // band.
  //
  // Pending ends are counted in two parts: those ahead of the waiting write,
  // which are flushed before it is taken, and those behind it, which move
  // ahead when it is taken. No end is merged with another, and no later
  // band's write enters a segment whose end is pending.
  assign end_behind      = end_seen & write_valid & ~write_accept;
  assign end_ahead       = end_seen & ~end_behind;
  assign ends_ahead_next = (write_accept ? ends_behind : ends_ahead)
                         + 6'(end_ahead)
                         - 6'(flush_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen    <= 1'b0;
      ends_ahead  <= 6'd0;
      ends_behind <= 6'd0;
      flushing    <= 1'b0;
    end else begin
      end_seen    <= save_end;
      ends_ahead  <= ends_ahead_next;
      flushing    <= ends_ahead_next != 6'd0;
      if (write_accept) begin
        ends_behind <= 6'd0;
      end else if (end_behind) begin
        ends_behind <= ends_behind + 6'd1;
      end
    end
  end

  // Staged halves and the job register run on gated clocks in place of
  // load enables
  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic         stage_clk;

    mfmv_clock_gate u_stage_gate (
      .clk          (clk),
      .enable       (write_accept & ~partner & (pipe == 2'(p))),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (stage_clk)
    );

    logic [2:0]   row_held;
    logic [3:0]   group_held;
    logic         side_held;
    logic [115:0] records_held;

    always_ff @(posedge stage_clk) begin
      row_held     <= write_row;
      group_held   <= write_group;
      side_held    <= write_side;
      records_held <= write_records;
    end

    assign staged_row[p]     = row_held;
    assign staged_group[p]   = group_held;
    assign staged_side[p]    = side_held;
    assign staged_records[p] = records_held;
  end

  // ----------------------------------------------------------------------
  // Job register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= write_job | flush_job | flush_done | (job_valid & ~job_ready);
    end
  end

  logic               job_clk;

  mfmv_clock_gate u_job_gate (
    .clk          (clk),
    .enable       (write_job | flush_job | flush_done),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (job_clk)
  );

  // A lone half goes to records 0 to 3 whatever its side. Only the lower
  // half's select and the upper half's zero wait for the partner match
  assign odd_first = pair_job & staged_side[pipe];
  assign upper     = staged_side[pipe] ? pipe_records : write_records;

  always_ff @(posedge job_clk) begin
    job_row   <= staged_row[pipe];
    job_group <= staged_group[pipe];
    job_half  <= ~pair_job;
    job_side  <= staged_side[pipe];
    job_end   <= flush_done;
    if (flush_done) begin
      job_records <= 232'd0;
    end else begin
      job_records <= {pair_job ? upper : 116'd0, odd_first ? write_records : pipe_records};
    end
  end

  // ----------------------------------------------------------------------
  // Format choice and word output
  // ----------------------------------------------------------------------

  mfmv_group_coder u_coder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_records (job_records),
    .job_row     (job_row),
    .job_group   (job_group),
    .job_half    (job_half),
    .job_side    (job_side),
    .job_end     (job_end),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_data     (cw_data),
    .cw_end      (cw_end)
  );

endmodule
