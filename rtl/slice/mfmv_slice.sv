// ----------------------------------------------------------------------
// mfmv_slice.sv  Motion field slice
// ----------------------------------------------------------------------

module mfmv_slice #(
  parameter int LANES = mfmv_config_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]       scan_out,

  // frame and band
  input  logic [7:0]        cfg_cols,
  input  logic [3:0]        cfg_rows,
  input  logic              band_start,

  // DMA beats
  input  logic              win_valid,
  output logic              win_ready,
  input  logic [127:0]      win_data,
  input  logic [1:0]        win_words,
  input  logic              win_half,
  input  logic              win_end,

  // projection start
  input  logic              src_valid,
  output logic              src_ready,
  input  logic              src_half,
  input  logic [1:0]        src_slot,
  input  logic              src_backward,
  input  logic [181:0]      src_table,
  output logic              src_done,
  output logic              idle,

  // edge exchange
  output logic              west_out_valid,
  input  logic              west_out_ready,
  output logic [41:0]       west_out_data,
  output logic              east_out_valid,
  input  logic              east_out_ready,
  output logic [41:0]       east_out_data,
  input  logic              west_in_valid,
  output logic              west_in_ready,
  input  logic [41:0]       west_in_data,
  input  logic              east_in_valid,
  output logic              east_in_ready,
  input  logic [41:0]       east_in_data,

  // motion writes
  input  logic              mw_valid,
  output logic              mw_ready,
  input  logic [127:0]      mw_data,
  input  logic [1:0]        mw_pipe,
  input  logic              save_end,

  // compressed words
  output logic              cw_valid,
  input  logic              cw_ready,
  output logic [63:0]       cw_data,
  output logic              cw_end,

  // field reads
  input  logic              fr_valid,
  input  logic [2:0]        fr_row,
  input  logic [5:0]        fr_pair,
  input  logic [1:0]        fr_tag,
  output logic              frr_valid,
  output logic [65:0]       frr_data,
  output logic [1:0]        frr_tag,

  // scan reads
  input  logic              sr_valid,
  input  logic [7:0]        sr_col,
  input  logic [1:0]        sr_tag,
  output logic              srr_valid,
  output logic [75:0]       srr_data,
  output logic [1:0]        srr_tag
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------------
  // Reset register
  // ----------------------------------------------------------------------

  // The top sends its first reset stage, so the slice's logic enters reset
  // two cycles after the reset input, as the top's own logic does
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // ----------------------------------------------------------------------
  // Frame and band inputs
  // ----------------------------------------------------------------------

  logic [7:0]         cols;
  logic [3:0]         rows;
  logic               band_begin;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      band_begin <= 1'b0;
    end else begin
      band_begin <= band_start;
    end
  end

  always_ff @(posedge clk) begin
    cols <= cfg_cols;
    rows <= cfg_rows;
  end

  // ----------------------------------------------------------------------
  // Window writer and window memories
  // ----------------------------------------------------------------------

  logic               index_read;
  logic [7:0]         index_read_address;
  logic [33:0]        index_read_data;
  logic               index_enable;
  logic               index_write;
  logic [7:0]         index_address;
  logic [33:0]        index_write_data;

  logic [3:0]         bank_read;
  logic [3:0][7:0]    bank_read_address;
  logic [3:0][63:0]   bank_read_data;
  logic [3:0]         bank_enable;
  logic [3:0]         bank_write;
  logic [3:0][7:0]    bank_address;
  logic [3:0][63:0]   bank_write_data;

  logic [1:0]         half_release;
  logic [255:0]       present;
  logic [1:0]         loaded;

  mfmv_window_writer u_window_writer (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .win_valid          (win_valid),
    .win_ready          (win_ready),
    .win_data           (win_data),
    .win_words          (win_words),
    .win_half           (win_half),
    .win_end            (win_end),
    .index_read         (index_read),
    .index_read_address (index_read_address),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .half_release       (half_release),
    .present            (present),
    .loaded             (loaded),
    .index_enable       (index_enable),
    .index_write        (index_write),
    .index_address      (index_address),
    .index_write_data   (index_write_data),
    .index_read_data    (index_read_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data)
  );

  mfmv_sram_256x64 u_window0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  mfmv_sram_256x64 u_window1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  mfmv_sram_256x64 u_window2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  mfmv_sram_256x64 u_window3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  mfmv_sram_256x34 u_index (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (index_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (index_write_data),
    .read_data  (index_read_data)
  );

  // ----------------------------------------------------------------------
  // Decompressor
  // ----------------------------------------------------------------------

  logic               grp_valid;
  logic               grp_ready;
  logic [231:0]       grp_records;
  logic [2:0]         grp_row;
  logic [3:0]         grp_group;
  logic [7:0]         grp_mask;
  logic               grp_half;
  logic [1:0][1:0]    half_slot;
  logic [1:0]         half_backward;
  logic [1:0][181:0]  half_table;
  logic [1:0]         table_busy;
  logic               decompressor_idle;
  logic               projection_idle;

  mfmv_decompressor u_decompressor (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .src_valid          (src_valid),
    .src_ready          (src_ready),
    .src_half           (src_half),
    .src_slot           (src_slot),
    .src_backward       (src_backward),
    .src_table          (src_table),
    .src_done           (src_done),
    .present            (present),
    .loaded             (loaded),
    .half_release       (half_release),
    .index_read         (index_read),
    .index_read_address (index_read_address),
    .index_read_data    (index_read_data),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_records        (grp_records),
    .grp_row            (grp_row),
    .grp_group          (grp_group),
    .grp_mask           (grp_mask),
    .grp_half           (grp_half),
    .half_slot          (half_slot),
    .half_backward      (half_backward),
    .half_table         (half_table),
    .table_busy         (table_busy),
    .idle               (decompressor_idle)
  );

  // ----------------------------------------------------------------------
  // Projection
  // ----------------------------------------------------------------------

  mfmv_proj #(
    .LANES (LANES)
  ) u_proj (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .cfg_cols       (cols),
    .cfg_rows       (rows),
    .band_start     (band_begin),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_records    (grp_records),
    .grp_row        (grp_row),
    .grp_group      (grp_group),
    .grp_mask       (grp_mask),
    .grp_half       (grp_half),
    .half_slot      (half_slot),
    .half_backward  (half_backward),
    .half_table     (half_table),
    .table_busy     (table_busy),
    .idle           (projection_idle),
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
    .fr_valid       (fr_valid),
    .fr_row         (fr_row),
    .fr_pair        (fr_pair),
    .fr_tag         (fr_tag),
    .frr_valid      (frr_valid),
    .frr_data       (frr_data),
    .frr_tag        (frr_tag)
  );

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= projection_idle & decompressor_idle;
    end
  end

  // ----------------------------------------------------------------------
  // Motion write register
  // ----------------------------------------------------------------------

  logic               motion_valid;
  logic [127:0]       motion_data;
  logic [1:0]         motion_pipe;
  logic               motion_context;
  logic               motion_taken;
  logic               records_ready;
  logic               context_ready;

  logic               motion_valid_next;

  // Ready comes from a flop, so a write is taken at most every second cycle
  assign motion_context    = motion_data[127];
  assign motion_taken      = motion_valid & (motion_context ? context_ready : records_ready);
  assign motion_valid_next = (mw_valid & mw_ready) | (motion_valid & ~motion_taken);

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      motion_valid <= 1'b0;
      mw_ready     <= 1'b0;
    end else begin
      motion_valid <= motion_valid_next;
      mw_ready     <= ~motion_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mw_valid & mw_ready) begin
      motion_data <= mw_data;
      motion_pipe <= mw_pipe;
    end
  end

  // ----------------------------------------------------------------------
  // Compressor
  // ----------------------------------------------------------------------

  mfmv_compressor u_compressor (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .write_valid (motion_valid & ~motion_context),
    .write_ready (records_ready),
    .write_data  (motion_data),
    .write_pipe  (motion_pipe),
    .save_end    (save_end),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_data     (cw_data),
    .cw_end      (cw_end)
  );

  // ----------------------------------------------------------------------
  // Above-row context
  // ----------------------------------------------------------------------

  logic               context_enable;
  logic               context_write;
  logic [7:0]         context_address;
  logic [127:0]       context_write_data;
  logic [127:0]       context_read_data;

  mfmv_context u_context_port (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .sr_valid         (sr_valid),
    .sr_col           (sr_col),
    .sr_tag           (sr_tag),
    .srr_valid        (srr_valid),
    .srr_data         (srr_data),
    .srr_tag          (srr_tag),
    .write_valid      (motion_valid & motion_context),
    .write_ready      (context_ready),
    .write_column     (motion_data[83:76]),
    .write_entry      (motion_data[75:0]),
    .macro_enable     (context_enable),
    .macro_write      (context_write),
    .macro_address    (context_address),
    .macro_write_data (context_write_data),
    .macro_read_data  (context_read_data)
  );

  mfmv_sram_256x128 u_context (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

endmodule
