// ----------------------------------------------------------------------
// mfmv_pipe_port.sv  One pipe's request and response registers
// ----------------------------------------------------------------------

module mfmv_pipe_port #(
  parameter int SCAN_SPILL  = 1,
  parameter int FIELD_SPILL = 1
) (
  input  logic          clk,
  input  logic          rst_n,

  // pipe ports
  input  logic          mw_valid,
  output logic          mw_ready,
  input  logic [127:0]  mw_data,
  input  logic          sr_valid,
  output logic          sr_ready,
  input  logic [9:0]    sr_col,
  output logic          srr_valid,
  input  logic          srr_ready,
  output logic [75:0]   srr_data,
  input  logic          fr_valid,
  output logic          fr_ready,
  input  logic [5:0]    fr_band,
  input  logic [2:0]    fr_row,
  input  logic [7:0]    fr_pair,
  output logic          frr_valid,
  input  logic          frr_ready,
  output logic [65:0]   frr_data,

  // sequencer
  input  logic          active,
  input  logic          mark_clear,
  output logic          marked,
  input  logic          running,
  input  logic [5:0]    band,
  input  logic [5:0]    band_next,
  input  logic          band_next_exists,
  input  logic [3:0]    slice_open,
  input  logic          read_hold,

  // crossbar requests, held until the crossbar's grant comes back
  output logic          write_valid,
  output logic [127:0]  write_data,
  output logic [1:0]    write_slice,
  input  logic          write_grant,
  output logic          scan_valid,
  output logic [9:0]    scan_col,
  input  logic          scan_grant,
  output logic          field_valid,
  output logic [2:0]    field_row,
  output logic [7:0]    field_pair,
  input  logic          field_grant,

  // responses from the crossbar's return registers
  input  logic          scan_return_valid,
  input  logic [75:0]   scan_return_data,
  input  logic          field_return_valid,
  input  logic [65:0]   field_return_data,

  output logic          write_empty,
  output logic          field_empty
);

  // ----------------------------------------------------------------------
  // Sequencer state, registered at the port
  // ----------------------------------------------------------------------

  // The port sits at the north edge, far from the sequencer; every copy is one
  // cycle late, together, so read_hold still brackets each change of band
  logic       seen_active;
  logic       seen_mark_clear;
  logic       seen_running;
  logic [5:0] seen_band;
  logic [5:0] seen_band_next;
  logic       seen_band_next_exists;
  logic [3:0] seen_slice_open;
  logic       seen_read_hold;
  logic       write_granted;
  logic       scan_granted;
  logic       field_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_active           <= 1'b0;
      seen_mark_clear       <= 1'b0;
      seen_running          <= 1'b0;
      seen_band             <= 6'd0;
      seen_band_next        <= 6'd0;
      seen_band_next_exists <= 1'b0;
      seen_slice_open       <= 4'd0;
      seen_read_hold        <= 1'b0;
      write_granted         <= 1'b0;
      scan_granted          <= 1'b0;
      field_granted         <= 1'b0;
    end else begin
      seen_active           <= active;
      seen_mark_clear       <= mark_clear;
      seen_running          <= running;
      seen_band             <= band;
      seen_band_next        <= band_next;
      seen_band_next_exists <= band_next_exists;
      seen_slice_open       <= slice_open;
      seen_read_hold        <= read_hold;
      write_granted         <= write_grant;
      scan_granted          <= scan_grant;
      field_granted         <= field_grant;
    end
  end

  // ----------------------------------------------------------------------
  // Motion writes and band mark
  // ----------------------------------------------------------------------

  // Writes of a pipe that is not active are taken and dropped at the port
  logic       write_buffer_ready;
  logic       write_take;
  logic       write_kind;
  logic [1:0] write_target;

  assign mw_ready     = write_buffer_ready & ~marked;
  assign write_take   = mw_valid & mw_ready;
  assign write_kind   = mw_data[127];
  assign write_target = write_kind ? mw_data[85:84] : mw_data[125:124];

  mfmv_stream_register #(
    .WIDTH (130)
  ) u_write_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mw_valid & ~marked & seen_active),
    .in_ready  (write_buffer_ready),
    .in_data   ({write_target, mw_data}),
    .out_valid (write_valid),
    .out_ready (write_granted),
    .out_data  ({write_slice, write_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
    end else if (seen_mark_clear) begin
      marked <= 1'b0;
    end else if (write_take && seen_active && mw_data[126]) begin
      marked <= 1'b1;
    end
  end

  assign write_empty = ~write_valid;

  // ----------------------------------------------------------------------
  // Scan reads
  // ----------------------------------------------------------------------

  // A read is taken only while its response has a place in the response queue,
  // so once taken it never waits for room and returns within the bound. The
  // request holds until its grant comes back, so one pipe's reads reach the
  // slices in order
  localparam int SCAN_CREDITS  = SCAN_SPILL + 1;
  localparam int FIELD_CREDITS = FIELD_SPILL + 1;

  logic       scan_take;
  logic       scan_out_take;
  logic       scan_head_next;
  logic [2:0] scan_outstanding;
  logic [2:0] scan_outstanding_next;

  assign scan_take             = sr_valid & sr_ready;
  assign scan_out_take         = srr_valid & srr_ready;
  assign scan_head_next        = scan_take | (scan_valid & ~scan_granted);
  assign scan_outstanding_next = scan_outstanding + {2'd0, scan_take} - {2'd0, scan_out_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid       <= 1'b0;
      sr_ready         <= 1'b0;
      scan_outstanding <= 3'd0;
    end else begin
      scan_valid       <= scan_head_next;
      sr_ready         <= ~scan_head_next & (scan_outstanding_next < 3'(SCAN_CREDITS));
      scan_outstanding <= scan_outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take) begin
      scan_col <= sr_col;
    end
  end

  // ----------------------------------------------------------------------
  // Field reads and band gating
  // ----------------------------------------------------------------------

  // fr_ready is a register computed from the request held at the port, so a
  // read waits with ready low; after each transfer it drops for a cycle while
  // the next request is examined. A read of another band is answered with
  // zero through a delay line, and leaves the head at once
  logic       field_take;
  logic       field_head_valid;
  logic       field_head_route;
  logic       field_route_next;
  logic       field_wait;
  logic       field_same_band;
  logic       field_head_next;
  logic       field_out_take;
  logic [2:0] field_outstanding;
  logic [2:0] field_outstanding_next;
  logic [3:0] field_zero_line;

  assign field_take             = fr_valid & fr_ready;
  assign field_same_band        = (fr_band == seen_band);
  assign field_wait             = seen_running & ((field_same_band & ~seen_slice_open[fr_pair[7:6]])
                                                | (seen_band_next_exists & (fr_band == seen_band_next)));
  assign field_valid            = field_head_valid & field_head_route;
  assign field_head_next        = field_take | (field_head_valid & field_head_route & ~field_granted);
  assign field_out_take         = frr_valid & frr_ready;
  assign field_outstanding_next = field_outstanding + {2'd0, field_take} - {2'd0, field_out_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_ready          <= 1'b0;
      field_route_next  <= 1'b0;
      field_head_valid  <= 1'b0;
      field_outstanding <= 3'd0;
      field_zero_line   <= 4'd0;
    end else begin
      fr_ready          <= fr_valid & ~field_take & ~field_head_next & ~field_wait & ~seen_read_hold
                         & (field_outstanding_next < 3'(FIELD_CREDITS));
      field_route_next  <= seen_running & field_same_band;
      field_head_valid  <= field_head_next;
      field_outstanding <= field_outstanding_next;
      field_zero_line   <= {field_zero_line[2:0], field_take & ~field_route_next};
    end
  end

  always_ff @(posedge clk) begin
    if (field_take) begin
      field_head_route <= field_route_next;
      field_row        <= fr_row;
      field_pair       <= fr_pair;
    end
  end

  assign field_empty = ~field_head_valid;

  // ----------------------------------------------------------------------
  // Response queues
  // ----------------------------------------------------------------------

  mfmv_response_queue #(
    .WIDTH (76),
    .DEPTH (SCAN_SPILL)
  ) u_scan_responses (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (scan_return_valid),
    .in_data   (scan_return_data),
    .out_valid (srr_valid),
    .out_ready (srr_ready),
    .out_data  (srr_data)
  );

  mfmv_response_queue #(
    .WIDTH (66),
    .DEPTH (FIELD_SPILL)
  ) u_field_responses (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (field_return_valid | field_zero_line[3]),
    .in_data   (field_return_data),
    .out_valid (frr_valid),
    .out_ready (frr_ready),
    .out_data  (frr_data)
  );

endmodule
