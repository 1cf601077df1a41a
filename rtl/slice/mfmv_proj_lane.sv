// ----------------------------------------------------------------------
// mfmv_proj_lane.sv  Projection lane, stages P5 to P8
// ----------------------------------------------------------------------

module mfmv_proj_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [7:0]  cfg_cols,
  input  logic [3:0]  cfg_rows,

  input  logic        in_valid,
  input  logic [25:0] in_vector,
  input  logic [4:0]  in_ref_offset,
  input  logic [19:0] in_scale,
  input  logic        in_backward,
  input  logic [1:0]  in_slot,
  input  logic [2:0]  in_row,
  input  logic [3:0]  in_group,
  input  logic [2:0]  in_index,

  output logic [6:0]  next_rank,
  output logic        busy,
  output logic        out_local,
  output logic        out_west,
  output logic        out_east,
  output logic        out_edge,
  output logic [2:0]  out_row,
  output logic [6:0]  out_column,
  output logic [6:0]  out_rank,
  output logic [30:0] out_vector
);

  // ----------------------------------------------------------------------
  // P5  magnitudes and directions
  // ----------------------------------------------------------------------

  logic        p5_valid;
  logic [25:0] p5_vector;
  logic [4:0]  p5_ref_offset;
  logic [19:0] p5_scale;
  logic        p5_backward;
  logic [1:0]  p5_slot;
  logic [2:0]  p5_row;
  logic [3:0]  p5_group;
  logic [2:0]  p5_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end
    else if (advance) begin
      p5_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p5_vector     <= in_vector;
      p5_ref_offset <= in_ref_offset;
      p5_scale      <= in_scale;
      p5_backward   <= in_backward;
      p5_slot       <= in_slot;
      p5_row        <= in_row;
      p5_group      <= in_group;
      p5_index      <= in_index;
    end
  end

  logic [12:0] row_component;
  logic [12:0] col_component;
  logic [12:0] row_magnitude;
  logic [12:0] col_magnitude;
  logic [19:0] scale_magnitude;
  logic        row_negative;
  logic        col_negative;

  assign row_component = p5_vector[25:13];
  assign col_component = p5_vector[12:0];

  // A component of -4096 gives 4096, which still fits the unsigned 13 bits
  assign row_magnitude   = row_component[12] ? 13'(-row_component) : row_component;
  assign col_magnitude   = col_component[12] ? 13'(-col_component) : col_component;
  assign scale_magnitude = p5_scale[19] ? 20'(-p5_scale) : p5_scale;

  // Step direction, reversed for a backward source
  assign row_negative = row_component[12] ^ p5_scale[19] ^ p5_backward;
  assign col_negative = col_component[12] ^ p5_scale[19] ^ p5_backward;

  // ----------------------------------------------------------------------
  // P6  partial products
  // ----------------------------------------------------------------------

  logic        p6_valid;
  logic [25:0] p6_vector;
  logic [4:0]  p6_ref_offset;
  logic [1:0]  p6_slot;
  logic [2:0]  p6_row;
  logic [3:0]  p6_group;
  logic [2:0]  p6_index;
  logic [12:0] p6_row_magnitude;
  logic [12:0] p6_col_magnitude;
  logic [19:0] p6_scale_magnitude;
  logic        p6_row_negative;
  logic        p6_col_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end
    else if (advance) begin
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p6_vector          <= p5_vector;
      p6_ref_offset      <= p5_ref_offset;
      p6_slot            <= p5_slot;
      p6_row             <= p5_row;
      p6_group           <= p5_group;
      p6_index           <= p5_index;
      p6_row_magnitude   <= row_magnitude;
      p6_col_magnitude   <= col_magnitude;
      p6_scale_magnitude <= scale_magnitude;
      p6_row_negative    <= row_negative;
      p6_col_negative    <= col_negative;
    end
  end

  // Carry-save sum of the 13 partial products and the rounding constant,
  // so that only one carry-propagate add remains for P7. The magnitudes
  // keep every sum below 2^33, so carries out of bit 32 can be dropped.
  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [65:0] product_rows(input logic [12:0] factor, input logic [19:0] scale);
    logic [13:0][32:0] level0;
    logic [9:0][32:0]  level1;
    logic [6:0][32:0]  level2;
    logic [4:0][32:0]  level3;
    logic [3:0][32:0]  level4;
    logic [2:0][32:0]  level5;
    for (int j = 0; j < 13; j++) begin
      level0[j] = {13'd0, {20{factor[j]}} & scale} << j;
    end
    level0[13] = 33'd8192;
    for (int k = 0; k < 4; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(level0[3*k], level0[3*k+1], level0[3*k+2]);
    end
    level1[8] = level0[12];
    level1[9] = level0[13];
    for (int k = 0; k < 3; k++) begin
      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[6] = level1[9];
    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  logic [65:0] row_rows;
  logic [65:0] col_rows;

  assign row_rows = product_rows(p6_row_magnitude, p6_scale_magnitude);
  assign col_rows = product_rows(p6_col_magnitude, p6_scale_magnitude);

  // ----------------------------------------------------------------------
  // P7  product, rounding and clipping
  // ----------------------------------------------------------------------

  logic        p7_valid;
  logic [25:0] p7_vector;
  logic [4:0]  p7_ref_offset;
  logic [1:0]  p7_slot;
  logic [2:0]  p7_row;
  logic [3:0]  p7_group;
  logic [2:0]  p7_index;
  logic [65:0] p7_row_rows;
  logic [65:0] p7_col_rows;
  logic        p7_row_negative;
  logic        p7_col_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p7_valid <= 1'b0;
    end
    else if (advance) begin
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p7_vector       <= p6_vector;
      p7_ref_offset   <= p6_ref_offset;
      p7_slot         <= p6_slot;
      p7_row          <= p6_row;
      p7_group        <= p6_group;
      p7_index        <= p6_index;
      p7_row_rows     <= row_rows;
      p7_col_rows     <= col_rows;
      p7_row_negative <= p6_row_negative;
      p7_col_negative <= p6_col_negative;
    end
  end

  // The rounding and both shifts fold into one sum on the magnitude:
  // the step is min((|p| + 8192) >> 20, 255) positions, and only steps
  // below 16 can stay in range. The low 20 bits only carry into the step.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] row_sum;
  logic [32:0] col_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        row_far;
  logic        col_far;
  logic [3:0]  row_step;
  logic [3:0]  col_step;

  assign row_sum = p7_row_rows[65:33] + p7_row_rows[32:0];
  assign col_sum = p7_col_rows[65:33] + p7_col_rows[32:0];

  assign row_far  = row_sum[32:24] != 9'd0;
  assign col_far  = col_sum[32:24] != 9'd0;
  assign row_step = row_sum[23:20];
  assign col_step = col_sum[23:20];

  // ----------------------------------------------------------------------
  // P8  target and range check
  // ----------------------------------------------------------------------

  logic        p8_valid;
  logic [25:0] p8_vector;
  logic [4:0]  p8_ref_offset;
  logic [1:0]  p8_slot;
  logic [2:0]  p8_row;
  logic [3:0]  p8_group;
  logic [2:0]  p8_index;
  logic        p8_row_far;
  logic        p8_col_far;
  logic [3:0]  p8_row_step;
  logic [3:0]  p8_col_step;
  logic        p8_row_negative;
  logic        p8_col_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p8_valid <= 1'b0;
    end
    else if (advance) begin
      p8_valid <= p7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p8_vector       <= p7_vector;
      p8_ref_offset   <= p7_ref_offset;
      p8_slot         <= p7_slot;
      p8_row          <= p7_row;
      p8_group        <= p7_group;
      p8_index        <= p7_index;
      p8_row_far      <= row_far;
      p8_col_far      <= col_far;
      p8_row_step     <= row_step;
      p8_col_step     <= col_step;
      p8_row_negative <= p7_row_negative;
      p8_col_negative <= p7_col_negative;
    end
  end

  // Target row, -15 to 22 in six bits
  logic [5:0] row_addend;
  logic [5:0] target_row;
  logic       row_inside;

  assign row_addend = {2'b00, p8_row_step} ^ {6{p8_row_negative}};
  assign target_row = {3'b000, p8_row} + row_addend + {5'd0, p8_row_negative};
  assign row_inside = !p8_row_far && target_row[5:3] == 3'b000 && {1'b0, target_row[2:0]} < cfg_rows;

  // Target column as a shift within the group window, -15 to 22
  logic [5:0] col_addend;
  logic [5:0] shift;
  logic       col_inside;
  logic [4:0] target_group;
  logic [6:0] target_column;
  logic       in_west;
  logic       in_east;
  logic       in_slice;
  logic       in_frame;

  assign col_addend = {2'b00, p8_col_step} ^ {6{p8_col_negative}};
  assign shift      = {3'b000, p8_index} + col_addend + {5'd0, p8_col_negative};
  assign col_inside = !p8_col_far && (shift[5:3] == 3'b111 || shift[5:4] == 2'b00);

  // Group of the target, -1 to 16, and its column in the slice
  assign target_group  = {1'b0, p8_group} + {{2{shift[5]}}, shift[5:3]};
  assign target_column = {target_group[3:0], shift[2:0]};
  assign in_west       = target_group == 5'b11111;
  assign in_east       = target_group == 5'b10000;
  assign in_slice      = !target_group[4];
  assign in_frame      = {1'b0, target_column} < cfg_cols;

  // ----------------------------------------------------------------------
  // Candidate register
  // ----------------------------------------------------------------------

  logic accepted;

  assign accepted = p8_valid & row_inside & col_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_local <= 1'b0;
      out_west  <= 1'b0;
      out_east  <= 1'b0;
    end
    else if (advance) begin
      out_local <= accepted & in_slice & in_frame;
      out_west  <= accepted & in_west;
      out_east  <= accepted & in_east;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_edge   <= target_group[3:0] == 4'd0 || target_group[3:0] == 4'd15;
      out_row    <= target_row[2:0];
      out_column <= target_column;
      out_rank   <= {p8_slot, p8_row, 2'd1};
      out_vector <= {p8_ref_offset, p8_vector};
    end
  end

  assign next_rank = {p8_slot, p8_row, 2'd1};

  assign busy = p5_valid | p6_valid | p7_valid | p8_valid | out_local | out_west | out_east;

endmodule
