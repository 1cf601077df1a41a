// ----------------------------------------------------------------------
// mfmv_group_coder.sv  Group format choice, packing and word output
// ----------------------------------------------------------------------

module mfmv_group_coder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // groups to code, or the end marker
  input  logic              job_valid,
  output logic              job_ready,
  input  logic [231:0]      job_records,
  input  logic [2:0]        job_row,
  input  logic [3:0]        job_group,
  input  logic              job_half,
  input  logic              job_side,
  input  logic              job_end,

  // coded words
  output logic              cw_valid,
  input  logic              cw_ready,
  output logic [63:0]       cw_data,
  output logic              cw_end
);

  // ----------------------------------------------------------------------
  // Deltas and fit checks
  // ----------------------------------------------------------------------

  logic [7:1][8:0]    delta_col;
  logic [7:1][8:0]    delta_row;
  logic [7:1]         fit_narrow;
  logic [7:1]         fit_medium;
  logic [7:1]         same_ref;
  logic [7:1]         same_record;

  always_comb begin
    for (int i = 1; i < 8; i++) begin
      logic [28:0] current;
      logic [25:0] previous;
      logic [13:0] col;
      logic [13:0] row;
      current        = job_records[29 * i +: 29];
      previous       = job_records[29 * (i - 1) +: 26];
      col            = {current[12], current[12:0]} - {previous[12], previous[12:0]};
      row            = {current[25], current[25:13]} - {previous[25], previous[25:13]};
      delta_col[i]   = col[8:0];
      delta_row[i]   = row[8:0];
      fit_narrow[i]  = ((col[13:5] == 9'h000) | (col[13:5] == 9'h1FF))
                     & ((row[13:5] == 9'h000) | (row[13:5] == 9'h1FF));
      fit_medium[i]  = ((col[13:8] == 6'h00) | (col[13:8] == 6'h3F))
                     & ((row[13:8] == 6'h00) | (row[13:8] == 6'h3F));
      same_ref[i]    = current[28:26] == job_records[28:26];
      same_record[i] = current == job_records[28:0];
    end
  end

  // ----------------------------------------------------------------------
  // Fit register
  // ----------------------------------------------------------------------

  logic               fit_valid;
  logic [231:0]       fit_records;
  logic [7:1][8:0]    fit_col;
  logic [7:1][8:0]    fit_row;
  logic [7:1]         fit_narrow_all;
  logic [7:1]         fit_medium_all;
  logic [7:1]         fit_same_ref;
  logic [7:1]         fit_same_record;
  logic [2:0]         fit_band_row;
  logic [3:0]         fit_group;
  logic               fit_half;
  logic               fit_side;
  logic               fit_end;

  logic [1:0]         word_index;
  logic               word_slot;
  logic               word_load;
  logic               word_last;
  logic               drop;

  // The fit register holds a group until its last word has moved to the
  // output register, which the packing reads one word at a time
  assign job_ready = ~fit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= (job_valid & job_ready) | (fit_valid & ~(word_load & word_last) & ~drop);
    end
  end

  // The fit register runs on a gated clock in place of a load enable
  logic               fit_clk;

  mfmv_clock_gate u_fit_gate (
    .clk          (clk),
    .enable       (job_valid & job_ready),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_records     <= job_records;
    fit_col         <= delta_col;
    fit_row         <= delta_row;
    fit_narrow_all  <= fit_narrow;
    fit_medium_all  <= fit_medium;
    fit_same_ref    <= same_ref;
    fit_same_record <= same_record;
    fit_band_row    <= job_row;
    fit_group       <= job_group;
    fit_half        <= job_half;
    fit_side        <= job_side;
    fit_end         <= job_end;
  end

  // ----------------------------------------------------------------------
  // Format choice and packing
  // ----------------------------------------------------------------------

  // A half group comes with its records in 0 to 3 and zero in 4 to 7, and is
  // packed as the first two words of format 4 with its flag and side added
  logic [1:0]         format;
  logic [1:0]         words;
  logic [255:0]       packed_bits;

  always_comb begin
    if ((&fit_same_record) & ~fit_half) begin
      format = 2'd0;
    end else if ((&fit_same_ref) & (&fit_narrow_all) & ~fit_half) begin
      format = 2'd1;
    end else if ((&fit_medium_all) & ~fit_half) begin
      format = 2'd2;
    end else begin
      format = 2'd3;
    end
    words = {format[1] & ~fit_half, format[0]};

    packed_bits        = 256'd0;
    packed_bits[1:0]   = words;
    packed_bits[4:2]   = fit_band_row;
    packed_bits[8:5]   = fit_group;
    packed_bits[37:9]  = fit_records[28:0];
    for (int i = 1; i < 8; i++) begin
      case (format)
        2'd1: packed_bits[38 + 12 * (i - 1) +: 12] = {fit_row[i][5:0], fit_col[i][5:0]};
        2'd2: packed_bits[38 + 21 * (i - 1) +: 21] = {fit_records[29 * i + 26 +: 3], fit_row[i], fit_col[i]};
        2'd3: packed_bits[38 + 29 * (i - 1) +: 29] = fit_records[29 * i +: 29];
        default: ;
      endcase
    end
    packed_bits[127]   = packed_bits[127] | fit_half;
    packed_bits[126]   = packed_bits[126] | (fit_half & fit_side);
  end

  // ----------------------------------------------------------------------
  // Segment bound
  // ----------------------------------------------------------------------

  // A group that would take the segment past 512 words is dropped whole in
  // its first cycle in the fit register. Only a pipe that writes a position
  // twice in a band can fill a segment. The count is kept as groups enter,
  // not as words leave, so cw_ready does not reach it
  logic [9:0]         segment_words;
  logic               group_fits;
  logic               fit_first;

  always_comb begin
    case (words)
      2'd0:    group_fits = segment_words <= 10'd511;
      2'd1:    group_fits = segment_words <= 10'd510;
      2'd2:    group_fits = segment_words <= 10'd509;
      default: group_fits = segment_words <= 10'd508;
    endcase
  end

  assign drop = fit_first & ~fit_end & ~group_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_first     <= 1'b0;
      segment_words <= 10'd0;
    end else begin
      fit_first <= job_valid & job_ready;
      if (fit_first && fit_end) begin
        segment_words <= 10'd0;
      end else if (fit_first && group_fits) begin
        segment_words <= segment_words + 10'(words) + 10'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Word output
  // ----------------------------------------------------------------------

  // The end marker is one zero word. The output register loads in every free
  // slot, so a drop only withholds the valid flag
  assign word_slot = fit_valid & (~cw_valid | cw_ready);
  assign word_load = word_slot & ~drop;
  assign word_last = fit_end | (word_index == words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 2'd0;
      cw_valid   <= 1'b0;
    end else begin
      if (word_load) begin
        word_index <= word_last ? 2'd0 : word_index + 2'd1;
      end
      if (word_load) begin
        cw_valid <= 1'b1;
      end else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_slot) begin
      cw_data <= fit_end ? 64'd0 : packed_bits[64 * word_index +: 64];
      cw_end  <= fit_end;
    end
  end

endmodule
