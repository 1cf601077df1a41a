// ----------------------------------------------------------------------
// mfmv_proj_lane.sv  Projection lane, stages P5 to P11
// ----------------------------------------------------------------------

// Every register of the lane runs on the stall-gated clock, so a stall
// holds the whole lane without an enable on each flop
module mfmv_proj_lane (
  input  logic               lane_clk,
  input  logic               rst_n,
  input  logic [7:0]         cfg_cols,
  input  logic [3:0]         cfg_rows,
  input  logic [1:0][181:0]  tables,

  input  logic               in_valid,
  input  logic [28:0]        in_record,
  input  logic               in_half,
  input  logic               in_backward,
  input  logic [1:0]         in_slot,
  input  logic [2:0]         in_row,
  input  logic [3:0]         in_group,
  input  logic [2:0]         in_index,

  output logic               table_half_busy_0,
  output logic               table_half_busy_1,
  output logic [6:0]         next_rank,
  output logic               busy,
  output logic               out_local,
  output logic               out_west,
  output logic               out_east,
  output logic               out_edge,
  output logic [2:0]         out_row,
  output logic [6:0]         out_column,
  output logic [6:0]         out_rank,
  output logic [15:0]        out_slot_high,
  output logic [7:0]         out_slot_low,
  output logic [30:0]        out_vector
);

  // ----------------------------------------------------------------------
  // P5  table entry
  // ----------------------------------------------------------------------

  logic        p5_valid;
  logic [28:0] p5_record;
  logic        p5_half;
  logic        p5_backward;
  logic [4:0]  p5_rank;
  logic [6:0]  p5_column;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end
    else begin
      p5_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    p5_record   <= in_record;
    p5_half     <= in_half;
    p5_backward <= in_backward;
    p5_rank     <= {in_slot, in_row};
    p5_column   <= {in_group, in_index};
  end

  assign table_half_busy_0 = p5_valid & !p5_half;
  assign table_half_busy_1 = p5_valid & p5_half;

  // Reference 0 selects no entry, so it reads as not valid
  logic [25:0] entry;

  always_comb begin
    entry = '0;
    for (int h = 0; h < 2; h++) begin
      for (int j = 1; j < 8; j++) begin
        entry = entry | ({26{p5_half == 1'(h) && p5_record[28:26] == 3'(j)}} & tables[h][26*(j-1) +: 26]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // P6  magnitudes and directions
  // ----------------------------------------------------------------------

  logic        p6_valid;
  logic [25:0] p6_vector;
  logic [4:0]  p6_ref_offset;
  logic [19:0] p6_scale;
  logic        p6_backward;
  logic [4:0]  p6_rank;
  logic [6:0]  p6_column;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end
    else begin
      p6_valid <= p5_valid & entry[25];
    end
  end

  always_ff @(posedge lane_clk) begin
    p6_vector     <= p5_record[25:0];
    p6_ref_offset <= entry[24:20];
    p6_scale      <= entry[19:0];
    p6_backward   <= p5_backward;
    p6_rank       <= p5_rank;
    p6_column     <= p5_column;
  end

  logic [12:0] row_component;
  logic [12:0] col_component;
  logic [12:0] row_magnitude;
  logic [12:0] col_magnitude;
  logic [19:0] scale_magnitude;
  logic        row_negative;
  logic        col_negative;

  assign row_component = p6_vector[25:13];
  assign col_component = p6_vector[12:0];

  // A component of -4096 gives 4096, which still fits the unsigned 13 bits
  assign row_magnitude   = row_component[12] ? 13'(-row_component) : row_component;
  assign col_magnitude   = col_component[12] ? 13'(-col_component) : col_component;
  assign scale_magnitude = p6_scale[19] ? 20'(-p6_scale) : p6_scale;

  // Step direction, reversed for a backward source
  assign row_negative = row_component[12] ^ p6_scale[19] ^ p6_backward;
  assign col_negative = col_component[12] ^ p6_scale[19] ^ p6_backward;

  // ----------------------------------------------------------------------
  // P7  partial products
  // ----------------------------------------------------------------------

  logic        p7_valid;
  logic [30:0] p7_vector;
  logic [4:0]  p7_rank;
  logic [6:0]  p7_column;
  logic [12:0] p7_row_magnitude;
  logic [12:0] p7_col_magnitude;
  logic [19:0] p7_scale_magnitude;
  logic        p7_row_negative;
  logic        p7_col_negative;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p7_valid <= 1'b0;
    end
    else begin
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    p7_vector          <= {p6_ref_offset, p6_vector};
    p7_rank            <= p6_rank;
    p7_column          <= p6_column;
    p7_row_magnitude   <= row_magnitude;
    p7_col_magnitude   <= col_magnitude;
    p7_scale_magnitude <= scale_magnitude;
    p7_row_negative    <= row_negative;
    p7_col_negative    <= col_negative;
  end

  // Carry-save sum of the 13 partial products and the rounding constant,
  // so that only one carry-propagate add remains. The magnitudes keep
  // every sum below 2^33, so carries out of bit 32 can be dropped.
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

  assign row_rows = product_rows(p7_row_magnitude, p7_scale_magnitude);
  assign col_rows = product_rows(p7_col_magnitude, p7_scale_magnitude);

  // ----------------------------------------------------------------------
  // P8  low half of the final add
  // ----------------------------------------------------------------------

  logic        p8_valid;
  logic [30:0] p8_vector;
  logic [4:0]  p8_rank;
  logic [6:0]  p8_column;
  logic [65:0] p8_row_rows;
  logic [65:0] p8_col_rows;
  logic        p8_row_negative;
  logic        p8_col_negative;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p8_valid <= 1'b0;
    end
    else begin
      p8_valid <= p7_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    p8_vector       <= p7_vector;
    p8_rank         <= p7_rank;
    p8_column       <= p7_column;
    p8_row_rows     <= row_rows;
    p8_col_rows     <= col_rows;
    p8_row_negative <= p7_row_negative;
    p8_col_negative <= p7_col_negative;
  end

  // The rounding and both shifts fold into one sum on the magnitude: the
  // step is min((|p| + 8192) >> 20, 255) positions, and only steps below
  // 16 can stay in range. The low 20 bits only carry into the step, so
  // they give one carry here and the high 13 bits are added apart.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] row_low;
  logic [20:0] col_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] row_high;
  logic [12:0] col_high;

  assign row_low  = {1'b0, p8_row_rows[52:33]} + {1'b0, p8_row_rows[19:0]};
  assign col_low  = {1'b0, p8_col_rows[52:33]} + {1'b0, p8_col_rows[19:0]};
  assign row_high = p8_row_rows[65:53] + p8_row_rows[32:20];
  assign col_high = p8_col_rows[65:53] + p8_col_rows[32:20];

  // ----------------------------------------------------------------------
  // P9  high half, step and range limits
  // ----------------------------------------------------------------------

  logic        p9_valid;
  logic [30:0] p9_vector;
  logic [4:0]  p9_rank;
  logic [6:0]  p9_column;
  logic [12:0] p9_row_high;
  logic [12:0] p9_col_high;
  logic        p9_row_carry;
  logic        p9_col_carry;
  logic        p9_row_negative;
  logic        p9_col_negative;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p9_valid <= 1'b0;
    end
    else begin
      p9_valid <= p8_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    p9_vector       <= p8_vector;
    p9_rank         <= p8_rank;
    p9_column       <= p8_column;
    p9_row_high     <= row_high;
    p9_col_high     <= col_high;
    p9_row_carry    <= row_low[20];
    p9_col_carry    <= col_low[20];
    p9_row_negative <= p8_row_negative;
    p9_col_negative <= p8_col_negative;
  end

  logic [12:0] row_sum;
  logic [12:0] col_sum;
  logic [4:0]  rows_left;
  logic [4:0]  rows_above;
  logic [3:0]  east_limit;
  logic [3:0]  west_limit;

  assign row_sum = p9_row_high + 13'(p9_row_carry);
  assign col_sum = p9_col_high + 13'(p9_col_carry);

  // Steps that keep the target in the band rows and the group window
  assign rows_left  = {1'b0, cfg_rows} - {2'b00, p9_rank[2:0]};
  assign rows_above = {2'b00, p9_rank[2:0]} - {1'b0, cfg_rows};
  assign east_limit = 4'd15 - {1'b0, p9_column[2:0]};
  assign west_limit = 4'd8 + {1'b0, p9_column[2:0]};

  // ----------------------------------------------------------------------
  // P10  target and range check
  // ----------------------------------------------------------------------

  logic        p10_valid;
  logic [30:0] p10_vector;
  logic [4:0]  p10_rank;
  logic [6:0]  p10_column;
  logic        p10_row_far;
  logic        p10_col_far;
  logic [3:0]  p10_row_step;
  logic [3:0]  p10_col_step;
  logic        p10_row_negative;
  logic        p10_col_negative;
  logic [4:0]  p10_rows_left;
  logic [4:0]  p10_rows_above;
  logic [3:0]  p10_east_limit;
  logic [3:0]  p10_west_limit;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p10_valid <= 1'b0;
    end
    else begin
      p10_valid <= p9_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    p10_vector       <= p9_vector;
    p10_rank         <= p9_rank;
    p10_column       <= p9_column;
    p10_row_far      <= row_sum[12:4] != 9'd0;
    p10_col_far      <= col_sum[12:4] != 9'd0;
    p10_row_step     <= row_sum[3:0];
    p10_col_step     <= col_sum[3:0];
    p10_row_negative <= p9_row_negative;
    p10_col_negative <= p9_col_negative;
    p10_rows_left    <= rows_left;
    p10_rows_above   <= rows_above;
    p10_east_limit   <= east_limit;
    p10_west_limit   <= west_limit;
  end

  // A row step up stays in the band when it is at most the row and ends
  // below the frame's last row, a step down when it is below the rows
  // left; the column step likewise within the group window of columns
  // 8g - 8 to 8g + 15
  logic       row_up_inside;
  logic       row_down_inside;
  logic       row_inside;
  logic       col_inside;
  logic [2:0] target_row;
  logic [8:0] column_addend;
  logic [8:0] target_column;

  assign row_up_inside   = {1'b0, p10_row_step} <= {2'b00, p10_rank[2:0]} && (p10_rows_above[4] || p10_row_step > p10_rows_above[3:0]);
  assign row_down_inside = !p10_rows_left[4] && {1'b0, p10_row_step} < p10_rows_left;
  assign row_inside      = !p10_row_far && (p10_row_negative ? row_up_inside : row_down_inside);
  assign col_inside = !p10_col_far && (p10_col_negative ? p10_col_step <= p10_west_limit : p10_col_step <= p10_east_limit);
  assign target_row = p10_row_negative ? p10_rank[2:0] - p10_row_step[2:0] : p10_rank[2:0] + p10_row_step[2:0];

  // Target column in the slice, -15 to 142
  assign column_addend = p10_col_negative ? 9'(-{5'd0, p10_col_step}) : {5'd0, p10_col_step};
  assign target_column = {2'b00, p10_column} + column_addend;

  // ----------------------------------------------------------------------
  // P11  frame check
  // ----------------------------------------------------------------------

  logic        p11_valid;
  logic [30:0] p11_vector;
  logic [4:0]  p11_rank;
  logic [2:0]  p11_row;
  logic [8:0]  p11_column;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      p11_valid <= 1'b0;
    end
    else begin
      p11_valid <= p10_valid & row_inside & col_inside;
    end
  end

  always_ff @(posedge lane_clk) begin
    p11_vector <= p10_vector;
    p11_rank   <= p10_rank;
    p11_row    <= target_row;
    p11_column <= target_column;
  end

  logic in_west;
  logic in_east;
  logic in_slice;
  logic in_frame;

  assign in_west  = p11_column[8];
  assign in_east  = !p11_column[8] && p11_column[7];
  assign in_slice = p11_column[8:7] == 2'b00;
  assign in_frame = {1'b0, p11_column[6:0]} < cfg_cols;

  // ----------------------------------------------------------------------
  // Candidate register
  // ----------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      out_local <= 1'b0;
      out_west  <= 1'b0;
      out_east  <= 1'b0;
    end
    else begin
      out_local <= p11_valid & in_slice & in_frame;
      out_west  <= p11_valid & in_west;
      out_east  <= p11_valid & in_east;
    end
  end

  always_ff @(posedge lane_clk) begin
    out_edge   <= p11_column[6:3] == 4'd0 || p11_column[6:3] == 4'd15;
    out_row    <= p11_row;
    out_column <= p11_column[6:0];
    out_rank   <= {p11_rank, 2'd1};
    out_vector <= p11_vector;
  end

  // Edge slot {column[6], row, column[2:0]}, decoded ahead for the
  // resolver's rank select
  always_ff @(posedge lane_clk) begin
    out_slot_high <= 16'd1 << {p11_column[6], p11_row};
    out_slot_low  <= 8'd1 << p11_column[2:0];
  end

  assign next_rank = {p11_rank, 2'd1};

  assign busy = p5_valid | p6_valid | p7_valid | p8_valid | p9_valid | p10_valid | p11_valid | out_local | out_west | out_east;

endmodule
