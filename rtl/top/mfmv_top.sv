// ----------------------------------------------------------------------
// mfmv_top.sv  Motion field unit top level
// ----------------------------------------------------------------------

module mfmv_top (
  input  logic          pipe0_mw_valid,
  output logic          pipe0_mw_ready,
  input  logic [127:0]  pipe0_mw_data,
  input  logic          pipe0_sr_valid,
  output logic          pipe0_sr_ready,
  input  logic [9:0]    pipe0_sr_col,
  output logic          pipe0_srr_valid,
  input  logic          pipe0_srr_ready,
  output logic [75:0]   pipe0_srr_data,
  input  logic          pipe0_fr_valid,
  output logic          pipe0_fr_ready,
  input  logic [5:0]    pipe0_fr_band,
  input  logic [2:0]    pipe0_fr_row,
  input  logic [7:0]    pipe0_fr_pair,
  output logic          pipe0_frr_valid,
  input  logic          pipe0_frr_ready,
  output logic [65:0]   pipe0_frr_data,

  input  logic          pipe1_mw_valid,
  output logic          pipe1_mw_ready,
  input  logic [127:0]  pipe1_mw_data,
  input  logic          pipe1_sr_valid,
  output logic          pipe1_sr_ready,
  input  logic [9:0]    pipe1_sr_col,
  output logic          pipe1_srr_valid,
  input  logic          pipe1_srr_ready,
  output logic [75:0]   pipe1_srr_data,
  input  logic          pipe1_fr_valid,
  output logic          pipe1_fr_ready,
  input  logic [5:0]    pipe1_fr_band,
  input  logic [2:0]    pipe1_fr_row,
  input  logic [7:0]    pipe1_fr_pair,
  output logic          pipe1_frr_valid,
  input  logic          pipe1_frr_ready,
  output logic [65:0]   pipe1_frr_data,

  input  logic          pipe2_mw_valid,
  output logic          pipe2_mw_ready,
  input  logic [127:0]  pipe2_mw_data,
  input  logic          pipe2_sr_valid,
  output logic          pipe2_sr_ready,
  input  logic [9:0]    pipe2_sr_col,
  output logic          pipe2_srr_valid,
  input  logic          pipe2_srr_ready,
  output logic [75:0]   pipe2_srr_data,
  input  logic          pipe2_fr_valid,
  output logic          pipe2_fr_ready,
  input  logic [5:0]    pipe2_fr_band,
  input  logic [2:0]    pipe2_fr_row,
  input  logic [7:0]    pipe2_fr_pair,
  output logic          pipe2_frr_valid,
  input  logic          pipe2_frr_ready,
  output logic [65:0]   pipe2_frr_data,

  input  logic          pipe3_mw_valid,
  output logic          pipe3_mw_ready,
  input  logic [127:0]  pipe3_mw_data,
  input  logic          pipe3_sr_valid,
  output logic          pipe3_sr_ready,
  input  logic [9:0]    pipe3_sr_col,
  output logic          pipe3_srr_valid,
  input  logic          pipe3_srr_ready,
  output logic [75:0]   pipe3_srr_data,
  input  logic          pipe3_fr_valid,
  output logic          pipe3_fr_ready,
  input  logic [5:0]    pipe3_fr_band,
  input  logic [2:0]    pipe3_fr_row,
  input  logic [7:0]    pipe3_fr_pair,
  output logic          pipe3_frr_valid,
  input  logic          pipe3_frr_ready,
  output logic [65:0]   pipe3_frr_data,

  output logic          dma_rd_desc_valid,
  input  logic          dma_rd_desc_ready,
  output logic [63:0]   dma_rd_desc_data,
  input  logic          dma_rd_valid,
  output logic          dma_rd_ready,
  input  logic [127:0]  dma_rd_data,
  input  logic [3:0]    dma_rd_tag,
  input  logic          dma_rd_last,
  output logic          dma_wr_desc_valid,
  input  logic          dma_wr_desc_ready,
  output logic [63:0]   dma_wr_desc_data,
  output logic          dma_wr_valid,
  input  logic          dma_wr_ready,
  output logic [127:0]  dma_wr_data,
  output logic [3:0]    dma_wr_tag,
  output logic          dma_wr_last,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  output logic          irq,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_clk,
  input  logic          axil_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [75:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [75:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Reset registers and scan ports
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic slice_rst_n;
  logic register_rst_n;

  mfmv_reset_register u_core_reset (
    .clk         (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (slice_rst_n),
    .reset_out_n   (core_rst_n)
  );

  mfmv_reset_register u_register_reset (
    .clk         (axil_clk),
    .reset_in_n    (axil_rst_n),
    .reset_early_n (),
    .reset_out_n   (register_rst_n)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[75:64] = 12'd0;

  // ----------------------------------------------------------------------
  // Register block
  // ----------------------------------------------------------------------

  logic              start_pulse;
  logic              done_clear_pulse;
  logic              irq_enable;
  logic              save_enable;
  logic [9:0]        frame_cols;
  logic [8:0]        frame_rows;
  logic [7:0]        cur_hint;
  logic [3:0]        hint_bits;
  logic [3:0]        pipes;
  logic [35:0]       save_base;
  logic [2:0]        src_enable;
  logic [2:0]        src_backward;
  logic [2:0][7:0]   src_hint;
  logic [2:0][55:0]  src_saved;
  logic [2:0][35:0]  src_base;
  logic              status_busy;
  logic              status_done;
  logic [5:0]        status_band;

  mfmv_register_block u_register_block (
    .axil_clk         (axil_clk),
    .rst_n            (register_rst_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .status_busy      (status_busy),
    .status_done      (status_done),
    .status_band      (status_band),
    .start_pulse      (start_pulse),
    .done_clear_pulse (done_clear_pulse),
    .irq_enable       (irq_enable),
    .save_enable      (save_enable),
    .frame_cols       (frame_cols),
    .frame_rows       (frame_rows),
    .cur_hint         (cur_hint),
    .hint_bits        (hint_bits),
    .pipes            (pipes),
    .save_base        (save_base),
    .src_enable       (src_enable),
    .src_backward     (src_backward),
    .src_hint         (src_hint),
    .src_saved        (src_saved),
    .src_base         (src_base)
  );

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  logic [3:0][7:0]   cfg_cols;
  logic [3:0]        cfg_rows;
  logic              band_start;
  logic              save_end;
  logic [3:0]        src_valid;
  logic [3:0]        src_ready;
  logic              src_half;
  logic [1:0]        src_slot;
  logic              src_backward_flag;
  logic [181:0]      src_table;
  logic [3:0]        src_done;
  logic [3:0]        slice_idle;
  logic [2:0]        boundary_empty;
  logic              frame_start;
  logic              load_valid;
  logic              load_ready;
  logic [6:0]        load_index;
  logic [5:0]        load_band;
  logic [35:0]       load_base;
  logic [3:0][6:0]   done_total;
  logic [3:0][6:0]   delivered_total;
  logic              save_copy;
  logic [35:0]       save_base_copy;
  logic [5:0]        saved_bands;
  logic              write_back_idle;
  logic [3:0]        pipe_active;
  logic              mark_clear;
  logic [3:0]        pipe_marked;
  logic              writes_drained;
  logic              reads_drained;
  logic              running;
  logic [5:0]        band_next;
  logic              band_next_exists;
  logic [3:0]        slice_open;
  logic              read_hold;

  mfmv_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_pulse       (start_pulse),
    .done_clear_pulse  (done_clear_pulse),
    .irq_enable        (irq_enable),
    .save_enable       (save_enable),
    .frame_cols        (frame_cols),
    .frame_rows        (frame_rows),
    .cur_hint          (cur_hint),
    .hint_bits         (hint_bits),
    .pipes             (pipes),
    .save_base         (save_base),
    .src_enable        (src_enable),
    .src_backward      (src_backward),
    .src_hint          (src_hint),
    .src_saved         (src_saved),
    .src_base          (src_base),
    .busy              (status_busy),
    .done              (status_done),
    .band              (status_band),
    .irq               (irq),
    .cfg_cols          (cfg_cols),
    .cfg_rows          (cfg_rows),
    .band_start        (band_start),
    .save_end          (save_end),
    .src_valid         (src_valid),
    .src_ready         (src_ready),
    .src_half          (src_half),
    .src_slot          (src_slot),
    .src_backward_flag (src_backward_flag),
    .src_table         (src_table),
    .src_done          (src_done),
    .slice_idle        (slice_idle),
    .boundary_empty    (boundary_empty),
    .frame_start       (frame_start),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_index        (load_index),
    .load_band         (load_band),
    .load_base         (load_base),
    .done_total        (done_total),
    .delivered_total   (delivered_total),
    .save_copy         (save_copy),
    .save_base_copy    (save_base_copy),
    .saved_bands       (saved_bands),
    .write_back_idle   (write_back_idle),
    .pipe_active       (pipe_active),
    .mark_clear        (mark_clear),
    .pipe_marked       (pipe_marked),
    .writes_drained    (writes_drained),
    .reads_drained     (reads_drained),
    .running           (running),
    .band_next         (band_next),
    .band_next_exists  (band_next_exists),
    .slice_open        (slice_open),
    .read_hold         (read_hold)
  );

  // ----------------------------------------------------------------------
  // DMA read router
  // ----------------------------------------------------------------------

  logic [3:0]        win_valid;
  logic [3:0]        win_ready;
  logic [127:0]      win_data;
  logic [1:0]        win_words;
  logic              win_half;
  logic              win_end;

  mfmv_dma_read_router u_dma_read_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_index      (load_index),
    .load_band       (load_band),
    .load_base       (load_base),
    .done_total      (done_total),
    .delivered_total (delivered_total),
    .rd_desc_valid   (dma_rd_desc_valid),
    .rd_desc_ready   (dma_rd_desc_ready),
    .rd_desc_data    (dma_rd_desc_data),
    .rd_valid        (dma_rd_valid),
    .rd_ready        (dma_rd_ready),
    .rd_data         (dma_rd_data),
    .rd_tag          (dma_rd_tag),
    .rd_last         (dma_rd_last),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_data        (win_data),
    .win_words       (win_words),
    .win_half        (win_half),
    .win_end         (win_end)
  );

  // ----------------------------------------------------------------------
  // Write-back path
  // ----------------------------------------------------------------------

  logic [3:0]        cw_valid;
  logic [3:0]        cw_ready;
  logic [3:0][63:0]  cw_data;
  logic [3:0]        cw_end;

  mfmv_write_back u_write_back (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .save_enable   (save_copy),
    .save_base     (save_base_copy),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .cw_end        (cw_end),
    .wr_desc_valid (dma_wr_desc_valid),
    .wr_desc_ready (dma_wr_desc_ready),
    .wr_desc_data  (dma_wr_desc_data),
    .wr_valid      (dma_wr_valid),
    .wr_ready      (dma_wr_ready),
    .wr_data       (dma_wr_data),
    .wr_tag        (dma_wr_tag),
    .wr_last       (dma_wr_last),
    .saved_bands   (saved_bands),
    .idle          (write_back_idle)
  );

  // ----------------------------------------------------------------------
  // Read crossbar
  // ----------------------------------------------------------------------

  logic [3:0]        pipe_mw_valid;
  logic [3:0]        pipe_mw_ready;
  logic [3:0][127:0] pipe_mw_data;
  logic [3:0]        pipe_sr_valid;
  logic [3:0]        pipe_sr_ready;
  logic [3:0][9:0]   pipe_sr_col;
  logic [3:0]        pipe_srr_valid;
  logic [3:0]        pipe_srr_ready;
  logic [3:0][75:0]  pipe_srr_data;
  logic [3:0]        pipe_fr_valid;
  logic [3:0]        pipe_fr_ready;
  logic [3:0][5:0]   pipe_fr_band;
  logic [3:0][2:0]   pipe_fr_row;
  logic [3:0][7:0]   pipe_fr_pair;
  logic [3:0]        pipe_frr_valid;
  logic [3:0]        pipe_frr_ready;
  logic [3:0][65:0]  pipe_frr_data;

  assign pipe_mw_valid[0]   = pipe0_mw_valid;
  assign pipe_mw_data[0]    = pipe0_mw_data;
  assign pipe_sr_valid[0]   = pipe0_sr_valid;
  assign pipe_sr_col[0]     = pipe0_sr_col;
  assign pipe_srr_ready[0]  = pipe0_srr_ready;
  assign pipe_fr_valid[0]   = pipe0_fr_valid;
  assign pipe_fr_band[0]    = pipe0_fr_band;
  assign pipe_fr_row[0]     = pipe0_fr_row;
  assign pipe_fr_pair[0]    = pipe0_fr_pair;
  assign pipe_frr_ready[0]  = pipe0_frr_ready;
  assign pipe0_mw_ready     = pipe_mw_ready[0];
  assign pipe0_sr_ready     = pipe_sr_ready[0];
  assign pipe0_srr_valid    = pipe_srr_valid[0];
  assign pipe0_srr_data     = pipe_srr_data[0];
  assign pipe0_fr_ready     = pipe_fr_ready[0];
  assign pipe0_frr_valid    = pipe_frr_valid[0];
  assign pipe0_frr_data     = pipe_frr_data[0];

  assign pipe_mw_valid[1]   = pipe1_mw_valid;
  assign pipe_mw_data[1]    = pipe1_mw_data;
  assign pipe_sr_valid[1]   = pipe1_sr_valid;
  assign pipe_sr_col[1]     = pipe1_sr_col;
  assign pipe_srr_ready[1]  = pipe1_srr_ready;
  assign pipe_fr_valid[1]   = pipe1_fr_valid;
  assign pipe_fr_band[1]    = pipe1_fr_band;
  assign pipe_fr_row[1]     = pipe1_fr_row;
  assign pipe_fr_pair[1]    = pipe1_fr_pair;
  assign pipe_frr_ready[1]  = pipe1_frr_ready;
  assign pipe1_mw_ready     = pipe_mw_ready[1];
  assign pipe1_sr_ready     = pipe_sr_ready[1];
  assign pipe1_srr_valid    = pipe_srr_valid[1];
  assign pipe1_srr_data     = pipe_srr_data[1];
  assign pipe1_fr_ready     = pipe_fr_ready[1];
  assign pipe1_frr_valid    = pipe_frr_valid[1];
  assign pipe1_frr_data     = pipe_frr_data[1];

  assign pipe_mw_valid[2]   = pipe2_mw_valid;
  assign pipe_mw_data[2]    = pipe2_mw_data;
  assign pipe_sr_valid[2]   = pipe2_sr_valid;
  assign pipe_sr_col[2]     = pipe2_sr_col;
  assign pipe_srr_ready[2]  = pipe2_srr_ready;
  assign pipe_fr_valid[2]   = pipe2_fr_valid;
  assign pipe_fr_band[2]    = pipe2_fr_band;
  assign pipe_fr_row[2]     = pipe2_fr_row;
  assign pipe_fr_pair[2]    = pipe2_fr_pair;
  assign pipe_frr_ready[2]  = pipe2_frr_ready;
  assign pipe2_mw_ready     = pipe_mw_ready[2];
  assign pipe2_sr_ready     = pipe_sr_ready[2];
  assign pipe2_srr_valid    = pipe_srr_valid[2];
  assign pipe2_srr_data     = pipe_srr_data[2];
  assign pipe2_fr_ready     = pipe_fr_ready[2];
  assign pipe2_frr_valid    = pipe_frr_valid[2];
  assign pipe2_frr_data     = pipe_frr_data[2];

  assign pipe_mw_valid[3]   = pipe3_mw_valid;
  assign pipe_mw_data[3]    = pipe3_mw_data;
  assign pipe_sr_valid[3]   = pipe3_sr_valid;
  assign pipe_sr_col[3]     = pipe3_sr_col;
  assign pipe_srr_ready[3]  = pipe3_srr_ready;
  assign pipe_fr_valid[3]   = pipe3_fr_valid;
  assign pipe_fr_band[3]    = pipe3_fr_band;
  assign pipe_fr_row[3]     = pipe3_fr_row;
  assign pipe_fr_pair[3]    = pipe3_fr_pair;
  assign pipe_frr_ready[3]  = pipe3_frr_ready;
  assign pipe3_mw_ready     = pipe_mw_ready[3];
  assign pipe3_sr_ready     = pipe_sr_ready[3];
  assign pipe3_srr_valid    = pipe_srr_valid[3];
  assign pipe3_srr_data     = pipe_srr_data[3];
  assign pipe3_fr_ready     = pipe_fr_ready[3];
  assign pipe3_frr_valid    = pipe_frr_valid[3];
  assign pipe3_frr_data     = pipe_frr_data[3];

  logic [3:0]        slice_mw_valid;
  logic [3:0]        slice_mw_ready;
  logic [3:0][127:0] slice_mw_data;
  logic [3:0][1:0]   slice_mw_pipe;
  logic [3:0]        slice_sr_valid;
  logic [3:0][7:0]   slice_sr_col;
  logic [3:0][1:0]   slice_sr_tag;
  logic [3:0]        slice_srr_valid;
  logic [3:0][75:0]  slice_srr_data;
  logic [3:0][1:0]   slice_srr_tag;
  logic [3:0]        slice_fr_valid;
  logic [3:0][2:0]   slice_fr_row;
  logic [3:0][5:0]   slice_fr_pair;
  logic [3:0][1:0]   slice_fr_tag;
  logic [3:0]        slice_frr_valid;
  logic [3:0][65:0]  slice_frr_data;
  logic [3:0][1:0]   slice_frr_tag;

  mfmv_read_crossbar u_read_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mw_valid         (pipe_mw_valid),
    .mw_ready         (pipe_mw_ready),
    .mw_data          (pipe_mw_data),
    .sr_valid         (pipe_sr_valid),
    .sr_ready         (pipe_sr_ready),
    .sr_col           (pipe_sr_col),
    .srr_valid        (pipe_srr_valid),
    .srr_ready        (pipe_srr_ready),
    .srr_data         (pipe_srr_data),
    .fr_valid         (pipe_fr_valid),
    .fr_ready         (pipe_fr_ready),
    .fr_band          (pipe_fr_band),
    .fr_row           (pipe_fr_row),
    .fr_pair          (pipe_fr_pair),
    .frr_valid        (pipe_frr_valid),
    .frr_ready        (pipe_frr_ready),
    .frr_data         (pipe_frr_data),
    .pipe_active      (pipe_active),
    .mark_clear       (mark_clear),
    .pipe_marked      (pipe_marked),
    .running          (running),
    .band             (status_band),
    .band_next        (band_next),
    .band_next_exists (band_next_exists),
    .slice_open       (slice_open),
    .read_hold        (read_hold),
    .writes_drained   (writes_drained),
    .reads_drained    (reads_drained),
    .slice_mw_valid   (slice_mw_valid),
    .slice_mw_ready   (slice_mw_ready),
    .slice_mw_data    (slice_mw_data),
    .slice_mw_pipe    (slice_mw_pipe),
    .slice_sr_valid   (slice_sr_valid),
    .slice_sr_col     (slice_sr_col),
    .slice_sr_tag     (slice_sr_tag),
    .slice_srr_valid  (slice_srr_valid),
    .slice_srr_data   (slice_srr_data),
    .slice_srr_tag    (slice_srr_tag),
    .slice_fr_valid   (slice_fr_valid),
    .slice_fr_row     (slice_fr_row),
    .slice_fr_pair    (slice_fr_pair),
    .slice_fr_tag     (slice_fr_tag),
    .slice_frr_valid  (slice_frr_valid),
    .slice_frr_data   (slice_frr_data),
    .slice_frr_tag    (slice_frr_tag)
  );

  // ----------------------------------------------------------------------
  // Edge exchange
  // ----------------------------------------------------------------------

  logic [3:0]        west_out_valid;
  logic [3:0]        west_out_ready;
  logic [3:0][41:0]  west_out_data;
  logic [3:0]        east_out_valid;
  logic [3:0]        east_out_ready;
  logic [3:0][41:0]  east_out_data;
  logic [3:0]        west_in_valid;
  logic [3:0]        west_in_ready;
  logic [3:0][41:0]  west_in_data;
  logic [3:0]        east_in_valid;
  logic [3:0]        east_in_ready;
  logic [3:0][41:0]  east_in_data;

  mfmv_edge_exchange u_edge_exchange (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .west_out_valid (west_out_valid),
    .west_out_ready (west_out_ready),
    .west_out_data  (west_out_data),
    .east_out_valid (east_out_valid),
    .east_out_ready (east_out_ready),
    .east_out_data  (east_out_data),
    .west_in_valid  (west_in_valid),
    .west_in_ready  (west_in_ready),
    .west_in_data   (west_in_data),
    .east_in_valid  (east_in_valid),
    .east_in_ready  (east_in_ready),
    .east_in_data   (east_in_data),
    .boundary_empty (boundary_empty)
  );

  // ----------------------------------------------------------------------
  // Slices, west to east
  // ----------------------------------------------------------------------

  mfmv_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .cfg_cols       (cfg_cols[0]),
    .cfg_rows       (cfg_rows),
    .band_start     (band_start),
    .win_valid      (win_valid[0]),
    .win_ready      (win_ready[0]),
    .win_data       (win_data),
    .win_words      (win_words),
    .win_half       (win_half),
    .win_end        (win_end),
    .src_valid      (src_valid[0]),
    .src_ready      (src_ready[0]),
    .src_half       (src_half),
    .src_slot       (src_slot),
    .src_backward   (src_backward_flag),
    .src_table      (src_table),
    .src_done       (src_done[0]),
    .idle           (slice_idle[0]),
    .west_out_valid (west_out_valid[0]),
    .west_out_ready (west_out_ready[0]),
    .west_out_data  (west_out_data[0]),
    .east_out_valid (east_out_valid[0]),
    .east_out_ready (east_out_ready[0]),
    .east_out_data  (east_out_data[0]),
    .west_in_valid  (west_in_valid[0]),
    .west_in_ready  (west_in_ready[0]),
    .west_in_data   (west_in_data[0]),
    .east_in_valid  (east_in_valid[0]),
    .east_in_ready  (east_in_ready[0]),
    .east_in_data   (east_in_data[0]),
    .mw_valid       (slice_mw_valid[0]),
    .mw_ready       (slice_mw_ready[0]),
    .mw_data        (slice_mw_data[0]),
    .mw_pipe        (slice_mw_pipe[0]),
    .save_end       (save_end),
    .cw_valid       (cw_valid[0]),
    .cw_ready       (cw_ready[0]),
    .cw_data        (cw_data[0]),
    .cw_end         (cw_end[0]),
    .fr_valid       (slice_fr_valid[0]),
    .fr_row         (slice_fr_row[0]),
    .fr_pair        (slice_fr_pair[0]),
    .fr_tag         (slice_fr_tag[0]),
    .frr_valid      (slice_frr_valid[0]),
    .frr_data       (slice_frr_data[0]),
    .frr_tag        (slice_frr_tag[0]),
    .sr_valid       (slice_sr_valid[0]),
    .sr_col         (slice_sr_col[0]),
    .sr_tag         (slice_sr_tag[0]),
    .srr_valid      (slice_srr_valid[0]),
    .srr_data       (slice_srr_data[0]),
    .srr_tag        (slice_srr_tag[0])
  );

  mfmv_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .cfg_cols       (cfg_cols[1]),
    .cfg_rows       (cfg_rows),
    .band_start     (band_start),
    .win_valid      (win_valid[1]),
    .win_ready      (win_ready[1]),
    .win_data       (win_data),
    .win_words      (win_words),
    .win_half       (win_half),
    .win_end        (win_end),
    .src_valid      (src_valid[1]),
    .src_ready      (src_ready[1]),
    .src_half       (src_half),
    .src_slot       (src_slot),
    .src_backward   (src_backward_flag),
    .src_table      (src_table),
    .src_done       (src_done[1]),
    .idle           (slice_idle[1]),
    .west_out_valid (west_out_valid[1]),
    .west_out_ready (west_out_ready[1]),
    .west_out_data  (west_out_data[1]),
    .east_out_valid (east_out_valid[1]),
    .east_out_ready (east_out_ready[1]),
    .east_out_data  (east_out_data[1]),
    .west_in_valid  (west_in_valid[1]),
    .west_in_ready  (west_in_ready[1]),
    .west_in_data   (west_in_data[1]),
    .east_in_valid  (east_in_valid[1]),
    .east_in_ready  (east_in_ready[1]),
    .east_in_data   (east_in_data[1]),
    .mw_valid       (slice_mw_valid[1]),
    .mw_ready       (slice_mw_ready[1]),
    .mw_data        (slice_mw_data[1]),
    .mw_pipe        (slice_mw_pipe[1]),
    .save_end       (save_end),
    .cw_valid       (cw_valid[1]),
    .cw_ready       (cw_ready[1]),
    .cw_data        (cw_data[1]),
    .cw_end         (cw_end[1]),
    .fr_valid       (slice_fr_valid[1]),
    .fr_row         (slice_fr_row[1]),
    .fr_pair        (slice_fr_pair[1]),
    .fr_tag         (slice_fr_tag[1]),
    .frr_valid      (slice_frr_valid[1]),
    .frr_data       (slice_frr_data[1]),
    .frr_tag        (slice_frr_tag[1]),
    .sr_valid       (slice_sr_valid[1]),
    .sr_col         (slice_sr_col[1]),
    .sr_tag         (slice_sr_tag[1]),
    .srr_valid      (slice_srr_valid[1]),
    .srr_data       (slice_srr_data[1]),
    .srr_tag        (slice_srr_tag[1])
  );

  mfmv_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .cfg_cols       (cfg_cols[2]),
    .cfg_rows       (cfg_rows),
    .band_start     (band_start),
    .win_valid      (win_valid[2]),
    .win_ready      (win_ready[2]),
    .win_data       (win_data),
    .win_words      (win_words),
    .win_half       (win_half),
    .win_end        (win_end),
    .src_valid      (src_valid[2]),
    .src_ready      (src_ready[2]),
    .src_half       (src_half),
    .src_slot       (src_slot),
    .src_backward   (src_backward_flag),
    .src_table      (src_table),
    .src_done       (src_done[2]),
    .idle           (slice_idle[2]),
    .west_out_valid (west_out_valid[2]),
    .west_out_ready (west_out_ready[2]),
    .west_out_data  (west_out_data[2]),
    .east_out_valid (east_out_valid[2]),
    .east_out_ready (east_out_ready[2]),
    .east_out_data  (east_out_data[2]),
    .west_in_valid  (west_in_valid[2]),
    .west_in_ready  (west_in_ready[2]),
    .west_in_data   (west_in_data[2]),
    .east_in_valid  (east_in_valid[2]),
    .east_in_ready  (east_in_ready[2]),
    .east_in_data   (east_in_data[2]),
    .mw_valid       (slice_mw_valid[2]),
    .mw_ready       (slice_mw_ready[2]),
    .mw_data        (slice_mw_data[2]),
    .mw_pipe        (slice_mw_pipe[2]),
    .save_end       (save_end),
    .cw_valid       (cw_valid[2]),
    .cw_ready       (cw_ready[2]),
    .cw_data        (cw_data[2]),
    .cw_end         (cw_end[2]),
    .fr_valid       (slice_fr_valid[2]),
    .fr_row         (slice_fr_row[2]),
    .fr_pair        (slice_fr_pair[2]),
    .fr_tag         (slice_fr_tag[2]),
    .frr_valid      (slice_frr_valid[2]),
    .frr_data       (slice_frr_data[2]),
    .frr_tag        (slice_frr_tag[2]),
    .sr_valid       (slice_sr_valid[2]),
    .sr_col         (slice_sr_col[2]),
    .sr_tag         (slice_sr_tag[2]),
    .srr_valid      (slice_srr_valid[2]),
    .srr_data       (slice_srr_data[2]),
    .srr_tag        (slice_srr_tag[2])
  );

  mfmv_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .cfg_cols       (cfg_cols[3]),
    .cfg_rows       (cfg_rows),
    .band_start     (band_start),
    .win_valid      (win_valid[3]),
    .win_ready      (win_ready[3]),
    .win_data       (win_data),
    .win_words      (win_words),
    .win_half       (win_half),
    .win_end        (win_end),
    .src_valid      (src_valid[3]),
    .src_ready      (src_ready[3]),
    .src_half       (src_half),
    .src_slot       (src_slot),
    .src_backward   (src_backward_flag),
    .src_table      (src_table),
    .src_done       (src_done[3]),
    .idle           (slice_idle[3]),
    .west_out_valid (west_out_valid[3]),
    .west_out_ready (west_out_ready[3]),
    .west_out_data  (west_out_data[3]),
    .east_out_valid (east_out_valid[3]),
    .east_out_ready (east_out_ready[3]),
    .east_out_data  (east_out_data[3]),
    .west_in_valid  (west_in_valid[3]),
    .west_in_ready  (west_in_ready[3]),
    .west_in_data   (west_in_data[3]),
    .east_in_valid  (east_in_valid[3]),
    .east_in_ready  (east_in_ready[3]),
    .east_in_data   (east_in_data[3]),
    .mw_valid       (slice_mw_valid[3]),
    .mw_ready       (slice_mw_ready[3]),
    .mw_data        (slice_mw_data[3]),
    .mw_pipe        (slice_mw_pipe[3]),
    .save_end       (save_end),
    .cw_valid       (cw_valid[3]),
    .cw_ready       (cw_ready[3]),
    .cw_data        (cw_data[3]),
    .cw_end         (cw_end[3]),
    .fr_valid       (slice_fr_valid[3]),
    .fr_row         (slice_fr_row[3]),
    .fr_pair        (slice_fr_pair[3]),
    .fr_tag         (slice_fr_tag[3]),
    .frr_valid      (slice_frr_valid[3]),
    .frr_data       (slice_frr_data[3]),
    .frr_tag        (slice_frr_tag[3]),
    .sr_valid       (slice_sr_valid[3]),
    .sr_col         (slice_sr_col[3]),
    .sr_tag         (slice_sr_tag[3]),
    .srr_valid      (slice_srr_valid[3]),
    .srr_data       (slice_srr_data[3]),
    .srr_tag        (slice_srr_tag[3])
  );

endmodule
