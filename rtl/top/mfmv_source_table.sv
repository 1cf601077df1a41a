// ----------------------------------------------------------------------
// mfmv_source_table.sv  Scale table of one source from order hints
// ----------------------------------------------------------------------

module mfmv_source_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               derive,
  input  logic [1:0]         derive_slot,
  input  logic [3:0]         hint_bits,
  input  logic [7:0]         cur_hint,
  input  logic [2:0]         src_backward,
  input  logic [2:0][7:0]    src_hint,
  input  logic [2:0][55:0]   src_saved,
  output logic [181:0]       table_entries,
  output logic               table_done
);

  // ----------------------------------------------------------------------
  // Relative distance over hint_bits bits
  // ----------------------------------------------------------------------

  function automatic logic signed [8:0] relative_distance(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic [3:0] bits
  );
    logic [7:0]        diff;
    logic [2:0]        top;
    logic signed [8:0] result;
    diff = a - b;
    top  = (bits > 4'd8) ? 3'd7 : 3'(bits - 4'd1);
    for (int i = 0; i < 9; i++) begin
      if (i < 8 && i < 32'(top)) begin
        result[i] = diff[i];
      end else begin
        result[i] = diff[top];
      end
    end
    if (bits == 4'd0) begin
      result = 9'sd0;
    end
    return result;
  endfunction

  // 16,384 / den as the AV1 reciprocal table lists it
  function automatic logic [14:0] reciprocal(input logic [4:0] den);
    logic [14:0] value;
    case (den)
      5'd1:    value = 15'd16384;
      5'd2:    value = 15'd8192;
      5'd3:    value = 15'd5461;
      5'd4:    value = 15'd4096;
      5'd5:    value = 15'd3276;
      5'd6:    value = 15'd2730;
      5'd7:    value = 15'd2340;
      5'd8:    value = 15'd2048;
      5'd9:    value = 15'd1820;
      5'd10:   value = 15'd1638;
      5'd11:   value = 15'd1489;
      5'd12:   value = 15'd1365;
      5'd13:   value = 15'd1260;
      5'd14:   value = 15'd1170;
      5'd15:   value = 15'd1092;
      5'd16:   value = 15'd1024;
      5'd17:   value = 15'd963;
      5'd18:   value = 15'd910;
      5'd19:   value = 15'd862;
      5'd20:   value = 15'd819;
      5'd21:   value = 15'd780;
      5'd22:   value = 15'd744;
      5'd23:   value = 15'd712;
      5'd24:   value = 15'd682;
      5'd25:   value = 15'd655;
      5'd26:   value = 15'd630;
      5'd27:   value = 15'd606;
      5'd28:   value = 15'd585;
      5'd29:   value = 15'd564;
      5'd30:   value = 15'd546;
      5'd31:   value = 15'd528;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Entry counter: reference 1 to 7 (index 0 to 6) of one slot
  // ----------------------------------------------------------------------

  logic       active;
  logic [1:0] slot;
  logic [2:0] reference;
  logic       last_entry;

  assign last_entry = (reference == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      slot      <= 2'd0;
      reference <= 3'd0;
    end else if (derive) begin
      active    <= 1'b1;
      slot      <= derive_slot;
      reference <= 3'd0;
    end else if (active) begin
      if (last_entry) begin
        active <= 1'b0;
      end
      reference <= reference + 3'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: distances
  // ----------------------------------------------------------------------

  logic              dist_valid;
  logic              dist_last;
  logic [2:0]        dist_reference;
  logic signed [8:0] dist_den;
  logic signed [9:0] dist_num;
  logic signed [8:0] num_raw;

  assign num_raw = relative_distance(src_hint[slot], cur_hint, hint_bits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid <= 1'b0;
      dist_last  <= 1'b0;
    end else begin
      dist_valid <= active;
      dist_last  <= active & last_entry;
    end
  end

  always_ff @(posedge clk) begin
    dist_reference <= reference;
    dist_den       <= relative_distance(src_hint[slot], src_saved[slot][8*reference +: 8], hint_bits);
    dist_num       <= src_backward[slot] ? -10'(num_raw) : 10'(num_raw);
  end

  // ----------------------------------------------------------------------
  // Stage 2: range check and reciprocal
  // ----------------------------------------------------------------------

  logic        range_valid;
  logic        range_last;
  logic        range_entry;
  logic [2:0]  range_reference;
  logic [4:0]  range_den;
  logic        range_negative;
  logic [4:0]  range_magnitude;
  logic [14:0] range_multiplier;
  logic [9:0]  num_magnitude;

  assign num_magnitude = dist_num[9] ? 10'(-dist_num) : 10'(dist_num);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_last  <= 1'b0;
    end else begin
      range_valid <= dist_valid;
      range_last  <= dist_last;
    end
  end

  always_ff @(posedge clk) begin
    range_reference  <= dist_reference;
    range_entry      <= (dist_den > 9'sd0) & (dist_den <= 9'sd31) & (num_magnitude <= 10'd31);
    range_den        <= dist_den[4:0];
    range_negative   <= dist_num[9];
    range_magnitude  <= num_magnitude[4:0];
    range_multiplier <= reciprocal(dist_den[4:0]);
  end

  // ----------------------------------------------------------------------
  // Stage 3: product magnitude
  // ----------------------------------------------------------------------

  logic        product_valid;
  logic        product_last;
  logic        product_entry;
  logic [2:0]  product_reference;
  logic [4:0]  product_den;
  logic        product_negative;
  logic [19:0] product_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= range_valid;
      product_last  <= range_last;
    end
  end

  always_ff @(posedge clk) begin
    product_reference <= range_reference;
    product_entry     <= range_entry;
    product_den       <= range_den;
    product_negative  <= range_negative;
    product_magnitude <= 20'(range_magnitude) * 20'(range_multiplier);
  end

  // ----------------------------------------------------------------------
  // Stage 4: sign and table write
  // ----------------------------------------------------------------------

  logic [19:0] scale;

  assign scale = product_negative ? -product_magnitude : product_magnitude;

  logic [25:0] table_word;

  assign table_word = product_entry ? {1'b1, product_den, scale} : 26'd0;

  // Constant part-selects only, because Yosys drops a variable part-select write of a packed array
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 7; entry++) begin
      if (product_valid && product_reference == 3'(entry)) begin
        table_entries[26*entry +: 26] <= table_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
    end else if (derive) begin
      table_done <= 1'b0;
    end else if (product_valid && product_last) begin
      table_done <= 1'b1;
    end
  end

endmodule
