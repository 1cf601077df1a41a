// ----------------------------------------------------------------------
// mfmv_decompressor.sv  Window walk and group unpacking
// ----------------------------------------------------------------------

module mfmv_decompressor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // source commands
  input  logic              src_valid,
  output logic              src_ready,
  input  logic              src_half,
  input  logic [1:0]        src_slot,
  input  logic              src_backward,
  input  logic [181:0]      src_table,
  output logic              src_done,

  // window writer state
  input  logic [255:0]      present,
  input  logic [1:0]        loaded,
  output logic [1:0]        half_release,

  // index reads
  output logic              index_read,
  output logic [7:0]        index_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]       index_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // window bank reads
  output logic [3:0]        bank_read,
  output logic [3:0][7:0]   bank_read_address,
  input  logic [3:0][63:0]  bank_read_data,

  // groups to the projection unit
  output logic              grp_valid,
  input  logic              grp_ready,
  output logic [231:0]      grp_records,
  output logic [2:0]        grp_row,
  output logic [3:0]        grp_group,
  output logic [7:0]        grp_mask,
  output logic              grp_half,

  // source parameters of each half, held while the projection uses them
  output logic [1:0][1:0]   half_slot,
  output logic [1:0]        half_backward,
  output logic [1:0][181:0] half_table,
  input  logic [1:0]        table_busy,

  output logic              idle
);

  // ----------------------------------------------------------------------
  // Carry-save sums
  // ----------------------------------------------------------------------

  // Three or four operands are reduced to two first, so that each sum holds one carry chain
  function automatic logic [12:0] sum3(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    logic [12:0] bit_sum;
    logic [11:0] carry;
    bit_sum = a ^ b ^ c;
    carry   = (a[11:0] & b[11:0]) | (a[11:0] & c[11:0]) | (b[11:0] & c[11:0]);
    return bit_sum + {carry, 1'b0};
  endfunction

  function automatic logic [12:0] sum4(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c, input logic [12:0] d);
    logic [12:0] bit_sum;
    logic [11:0] carry;
    bit_sum = a ^ b ^ c;
    carry   = (a[11:0] & b[11:0]) | (a[11:0] & c[11:0]) | (b[11:0] & c[11:0]);
    return sum3(bit_sum, {carry, 1'b0}, d);
  endfunction

  // ----------------------------------------------------------------------
  // Source commands
  // ----------------------------------------------------------------------

  logic [1:0]         outstanding;
  logic [1:0]         walked;
  logic [1:0]         draining;
  logic               oldest;

  logic               src_accept;
  logic [1:0]         half_busy;
  logic [1:0]         finish;
  logic [1:0]         outstanding_next;

  assign src_accept = src_valid & src_ready;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (src_accept & (src_half == h[0])) begin
        outstanding_next[h] = 1'b1;
      end else if (finish[h]) begin
        outstanding_next[h] = 1'b0;
      end else begin
        outstanding_next[h] = outstanding[h];
      end
    end
  end

  // Sources finish in acceptance order, so only the oldest may report
  assign finish[0] = draining[0] & ~half_busy[0] & (~oldest | ~outstanding[1]);
  assign finish[1] = draining[1] & ~half_busy[1] & (oldest | ~outstanding[0]) & ~finish[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding  <= 2'b00;
      oldest       <= 1'b0;
      half_release <= 2'b00;
      src_ready    <= 1'b0;
      src_done     <= 1'b0;
    end else begin
      half_release <= finish;
      src_done     <= finish != 2'b00;
      outstanding  <= outstanding_next;
      src_ready    <= ~(outstanding_next[0] & outstanding_next[1]);
      if (src_accept & (outstanding == 2'b00)) begin
        oldest <= src_half;
      end else if (finish[0]) begin
        oldest <= 1'b1;
      end else if (finish[1]) begin
        oldest <= 1'b0;
      end
    end
  end

  // Wide registers below run on gated clocks in place of load enables
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         half_clk;

    mfmv_clock_gate u_half_gate (
      .clk          (clk),
      .enable       (src_accept & (src_half == 1'(h))),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (half_clk)
    );

    logic [1:0]   slot_held;
    logic         backward_held;
    logic [181:0] table_held;

    always_ff @(posedge half_clk) begin
      slot_held     <= src_slot;
      backward_held <= src_backward;
      table_held    <= src_table;
    end

    assign half_slot[h]     = slot_held;
    assign half_backward[h] = backward_held;
    assign half_table[h]    = table_held;
  end

  // ----------------------------------------------------------------------
  // Walk over the present groups of a half
  // ----------------------------------------------------------------------

  logic               walking;
  logic               walk_half;
  logic [127:0]       pending;
  logic               candidate;
  logic               candidate_valid;
  logic               walk_start;
  logic               walk_end;

  always_comb begin
    if (outstanding[oldest] & ~walked[oldest]) begin
      candidate       = oldest;
      candidate_valid = 1'b1;
    end else begin
      candidate       = ~oldest;
      candidate_valid = outstanding[~oldest] & ~walked[~oldest];
    end
  end

  assign walk_start = ~walking & candidate_valid & loaded[candidate];
  assign walk_end   = walking & (pending == 128'd0);

  // lowest pending position, row first
  logic [7:0]         row_any;
  logic [2:0]         first_row;
  logic [15:0]        row_bits;
  logic [3:0]         first_group;
  logic [6:0]         pick_position;
  logic               pick;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_any[r] = |pending[16 * r +: 16];
    end
    first_row = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (row_any[r]) begin
        first_row = r[2:0];
      end
    end
    row_bits = pending[16 * first_row +: 16];
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (row_bits[g]) begin
        first_group = g[3:0];
      end
    end
    pick_position = {first_row, first_group};
  end

  // probe stage, ahead of the index read
  logic               probe_valid;
  logic [6:0]         probe_position;
  logic               probe_half;
  logic               index_go;

  assign pick = walking & ~walk_end & (~probe_valid | index_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking     <= 1'b0;
      walk_half   <= 1'b0;
      walked      <= 2'b00;
      draining    <= 2'b00;
      probe_valid <= 1'b0;
    end else begin
      if (walk_start) begin
        walking   <= 1'b1;
        walk_half <= candidate;
      end else if (walk_end) begin
        walking <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (finish[h]) begin
          walked[h]   <= 1'b0;
          draining[h] <= 1'b0;
        end else begin
          if (walk_start & (candidate == h[0])) begin
            walked[h] <= 1'b1;
          end
          if (walk_end & (walk_half == h[0])) begin
            draining[h] <= 1'b1;
          end
        end
      end
      if (pick) begin
        probe_valid <= 1'b1;
      end else if (index_go) begin
        probe_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      pending <= candidate ? present[255:128] : present[127:0];
    end else if (pick) begin
      pending[pick_position] <= 1'b0;
    end
    if (pick) begin
      probe_position <= pick_position;
      probe_half     <= walk_half;
    end
  end

  // ----------------------------------------------------------------------
  // Index read, index register queue
  // ----------------------------------------------------------------------

  // Credits count index reads in flight and queued, so that a read always finds room
  logic [1:0]         index_credits;
  logic               index_flight_valid;
  logic               index_flight_half;

  // The head stays in entry 0, so that no select lies before the bank read
  logic [1:0][33:0]   index_queue;
  logic               index_slot;
  logic [1:0]         index_queue_count;
  logic               index_pop;

  logic               head_valid;
  logic [9:0]         head_start;
  logic [1:0]         head_words;
  logic [7:0]         head_mask;
  logic [9:0]         head_second_start;
  logic [1:0]         head_second_words;
  logic               head_split;
  logic               head_half;

  assign index_go           = probe_valid & (index_credits != 2'd2);
  assign index_read         = index_go;
  assign index_read_address = {probe_half, probe_position};

  assign head_valid = index_queue_count != 2'd0;
  assign {head_half, head_split, head_second_words, head_second_start, head_mask, head_words, head_start} = index_queue[0];
  assign index_slot = index_queue_count[1] | (index_queue_count[0] & ~index_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_flight_valid <= 1'b0;
      index_credits      <= 2'd0;
      index_queue_count  <= 2'd0;
    end else begin
      index_flight_valid <= index_go;
      index_credits      <= index_credits + {1'b0, index_go} - {1'b0, index_pop};
      index_queue_count <= index_queue_count + {1'b0, index_flight_valid} - {1'b0, index_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (index_go) begin
      index_flight_half <= probe_half;
    end
    if (index_pop) begin
      index_queue[0] <= index_queue[1];
    end
    if (index_flight_valid) begin
      index_queue[index_slot] <= {index_flight_half, index_read_data[32:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Bank read
  // ----------------------------------------------------------------------

  // Credits count codings from the bank read to the output register, which has four slots.
  // The two codings of a split entry share the output register, so the second returns its
  // credit when it joins the first there.
  // The bank read is registered, so that the window writer sees the banks taken from flops.
  logic [2:0]         data_credits;
  logic               bank_go;
  logic               head_second;
  logic [9:0]         fetch_start;
  logic [1:0]         fetch_words;
  logic [1:0]         fetch_takes;
  logic               read_valid;
  logic [1:0]         read_start;
  logic [1:0]         read_format;
  logic [1:0]         read_takes;
  logic               read_half;
  logic               bank_flight_valid;
  logic [1:0]         bank_flight_start;
  logic [1:0]         bank_flight_format;
  logic [1:0]         bank_flight_takes;
  logic               bank_flight_half;
  logic               group_handoff;
  logic               group_join;

  // A split entry reads the coding at start first, then the one at second_start.
  // Takes bit 0 writes output records 0 to 3, bit 1 records 4 to 7.
  assign fetch_start = head_second ? head_second_start : head_start;
  assign fetch_words = head_second ? head_second_words : head_words;
  assign fetch_takes = head_split ? {head_second, ~head_second} : 2'b11;

  assign bank_go       = head_valid & (head_mask != 8'd0) & (data_credits != 3'd4);
  assign index_pop     = head_valid & ((head_mask == 8'd0) | (bank_go & (~head_split | head_second)));
  assign group_handoff = grp_valid & grp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_credits      <= 3'd0;
      head_second       <= 1'b0;
      read_valid        <= 1'b0;
      bank_read         <= 4'd0;
      bank_flight_valid <= 1'b0;
    end else begin
      data_credits      <= data_credits + {2'd0, bank_go} - {2'd0, group_handoff} - {2'd0, group_join};
      read_valid        <= bank_go;
      bank_flight_valid <= read_valid;
      if (bank_go) begin
        head_second <= head_split & ~head_second;
      end
      for (int b = 0; b < 4; b++) begin
        bank_read[b] <= bank_go & (2'(b[1:0] - fetch_start[1:0]) <= fetch_words);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_go) begin
      read_start  <= fetch_start[1:0];
      read_format <= fetch_words;
      read_takes  <= fetch_takes;
      read_half   <= head_half;
      for (int b = 0; b < 4; b++) begin
        bank_read_address[b] <= fetch_start[9:2] + {7'd0, b[1:0] < fetch_start[1:0]};
      end
    end
    if (read_valid) begin
      bank_flight_start  <= read_start;
      bank_flight_format <= read_format;
      bank_flight_takes  <= read_takes;
      bank_flight_half   <= read_half;
    end
  end

  // ----------------------------------------------------------------------
  // Bank data register, unpack stages, output register
  // ----------------------------------------------------------------------

  logic               data_valid;
  logic [3:0][63:0]   data_banks;
  logic [3:0][3:0]    data_select;
  logic [3:0]         data_format;
  logic [1:0]         data_takes;
  logic               data_half;

  // fields: record 0, then per record a delta pair or the raw vector, and the ref
  logic               field_valid;
  logic [28:0]        field_first;
  logic [7:1][25:0]   field_slot;
  logic [7:1][2:0]    field_ref;
  logic               field_raw;
  logic [2:0]         field_row;
  logic [3:0]         field_group;
  logic [1:0]         field_takes;
  logic               field_half;

  // partial sums of the deltas from record 1
  logic               partial_valid;
  logic [28:0]        partial_first;
  logic [7:1][25:0]   partial_slot;
  logic [7:1][2:0]    partial_ref;
  logic               partial_raw;
  logic [2:0]         partial_row;
  logic [3:0]         partial_group;
  logic [1:0]         partial_takes;
  logic               partial_half;

  logic               out_free;
  logic               partial_move;
  logic               partial_free;
  logic               field_move;
  logic               field_free;
  logic               data_move;

  assign out_free     = ~grp_valid | grp_ready;
  assign partial_move = partial_valid & out_free;
  assign partial_free = ~partial_valid | partial_move;
  assign field_move   = field_valid & partial_free;
  assign field_free   = ~field_valid | field_move;
  assign data_move    = data_valid & field_free;
  assign group_join   = partial_move & ~partial_takes[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid    <= 1'b0;
      field_valid   <= 1'b0;
      partial_valid <= 1'b0;
      grp_valid     <= 1'b0;
    end else begin
      data_valid    <= bank_flight_valid | (data_valid & ~data_move);
      field_valid   <= data_move | (field_valid & ~field_move);
      partial_valid <= field_move | (partial_valid & ~partial_move);
      grp_valid     <= (partial_move & partial_takes[1]) | (grp_valid & ~grp_ready);
    end
  end

  logic               data_clk;
  logic               field_clk;
  logic               partial_clk;
  logic               out_low_clk;
  logic               out_high_clk;

  mfmv_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (bank_flight_valid),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (data_clk)
  );

  mfmv_clock_gate u_field_gate (
    .clk          (clk),
    .enable       (data_move),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (field_clk)
  );

  mfmv_clock_gate u_partial_gate (
    .clk          (clk),
    .enable       (field_move),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (partial_clk)
  );

  mfmv_clock_gate u_out_low_gate (
    .clk          (clk),
    .enable       (partial_move & partial_takes[0]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (out_low_clk)
  );

  mfmv_clock_gate u_out_high_gate (
    .clk          (clk),
    .enable       (partial_move & partial_takes[1]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (out_high_clk)
  );

  // One-hot word selects and format, since each drives a few hundred unpack bits
  always_ff @(posedge data_clk) begin
    data_banks <= bank_read_data;
    data_takes <= bank_flight_takes;
    data_half  <= bank_flight_half;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        data_select[j][b] <= bank_flight_start + j[1:0] == b[1:0];
      end
      data_format[j] <= bank_flight_format == j[1:0];
    end
  end

  // word order and field extraction
  logic [255:0]       group_bits;
  logic [7:1][28:0]   raw_field;
  logic               half_group;
  logic               half_low;
  logic               half_high;
  logic               short_format;
  logic [28:0]        first;
  logic [7:1][25:0]   slot;
  logic [7:1][2:0]    slot_ref;

  // A half group has format 4's layout for its four records. It is placed here, where the
  // stage is shallow: the odd side's records go to slots 4 to 7 and record 0 becomes zero.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_bits[64 * j +: 64] = 64'd0;
      for (int b = 0; b < 4; b++) begin
        group_bits[64 * j +: 64] = group_bits[64 * j +: 64] | ({64{data_select[j][b]}} & data_banks[b]);
      end
    end
    half_group   = data_format[1] & group_bits[127];
    half_low     = half_group & ~group_bits[126];
    half_high    = half_group & group_bits[126];
    short_format = data_format[1] & ~group_bits[127];
    first        = {29{~half_high}} & group_bits[37:9];
    for (int i = 1; i < 8; i++) begin
      raw_field[i] = group_bits[38 + 29 * (i - 1) +: 29];
    end
    for (int i = 1; i < 8; i++) begin
      logic [11:0] short_field;
      logic [20:0] long_field;
      logic        raw_select;
      logic [28:0] placed_field;
      short_field  = group_bits[38 + 12 * (i - 1) +: 12];
      long_field   = group_bits[38 + 21 * (i - 1) +: 21];
      raw_select   = data_format[3] | (half_low & (i < 4));
      placed_field = (i == 4) ? group_bits[37:9] : raw_field[(i > 4) ? i - 4 : 1];
      slot[i]      = ({26{short_format}} & {{7{short_field[11]}}, short_field[11:6], {7{short_field[5]}}, short_field[5:0]})
                   | ({26{data_format[2]}} & {{4{long_field[17]}}, long_field[17:9], {4{long_field[8]}}, long_field[8:0]})
                   | ({26{raw_select}} & raw_field[i][25:0])
                   | ({26{half_high & (i >= 4)}} & placed_field[25:0]);
      slot_ref[i]  = ({3{data_format[0] | short_format}} & group_bits[37:35])
                   | ({3{data_format[2]}} & long_field[20:18])
                   | ({3{raw_select}} & raw_field[i][28:26])
                   | ({3{half_high & (i >= 4)}} & placed_field[28:26]);
    end
  end

  always_ff @(posedge field_clk) begin
    field_first <= first;
    field_slot  <= slot;
    field_ref   <= slot_ref;
    field_raw   <= data_format[3] | half_group;
    field_row   <= group_bits[4:2];
    field_group <= group_bits[8:5];
    field_takes <= data_takes;
    field_half  <= data_half;
  end

  // partial sums over records 1 to 4 and 5 to 7
  logic [7:1][25:0]   partial;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [7:1][12:0] delta;
      for (int i = 1; i < 8; i++) begin
        delta[i] = field_slot[i][13 * c +: 13];
      end
      partial[1][13 * c +: 13] = delta[1];
      partial[2][13 * c +: 13] = delta[1] + delta[2];
      partial[3][13 * c +: 13] = sum3(delta[1], delta[2], delta[3]);
      partial[4][13 * c +: 13] = sum4(delta[1], delta[2], delta[3], delta[4]);
      partial[5][13 * c +: 13] = delta[5];
      partial[6][13 * c +: 13] = delta[5] + delta[6];
      partial[7][13 * c +: 13] = sum3(delta[5], delta[6], delta[7]);
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_first <= field_first;
    partial_slot  <= field_raw ? field_slot : partial;
    partial_ref   <= field_ref;
    partial_raw   <= field_raw;
    partial_row   <= field_row;
    partial_group <= field_group;
    partial_takes <= field_takes;
    partial_half  <= field_half;
  end

  // running sums from record 0
  logic [7:0][28:0]   record;

  always_comb begin
    record[0] = partial_first;
    for (int i = 1; i < 8; i++) begin
      logic [12:0] sum_col;
      logic [12:0] sum_row;
      if (i < 5) begin
        sum_col = partial_first[12:0] + partial_slot[i][12:0];
        sum_row = partial_first[25:13] + partial_slot[i][25:13];
      end else begin
        sum_col = sum3(partial_first[12:0], partial_slot[4][12:0], partial_slot[i][12:0]);
        sum_row = sum3(partial_first[25:13], partial_slot[4][25:13], partial_slot[i][25:13]);
      end
      if (partial_raw) begin
        record[i] = {partial_ref[i], partial_slot[i]};
      end else begin
        record[i] = {partial_ref[i], sum_row, sum_col};
      end
    end
  end

  // The first coding of a split entry fills records 0 to 3, the second records 4 to 7
  logic [3:0][28:0]   out_low_records;
  logic [3:0][28:0]   out_high_records;
  logic [3:0]         out_low_mask;
  logic [3:0]         out_high_mask;

  always_ff @(posedge out_low_clk) begin
    out_low_records <= record[3:0];
    grp_row         <= partial_row;
    grp_group       <= partial_group;
    grp_half        <= partial_half;
    for (int i = 0; i < 4; i++) begin
      out_low_mask[i] <= record[i][28:26] != 3'd0;
    end
  end

  always_ff @(posedge out_high_clk) begin
    out_high_records <= record[7:4];
    for (int i = 0; i < 4; i++) begin
      out_high_mask[i] <= record[i + 4][28:26] != 3'd0;
    end
  end

  assign grp_records = {out_high_records, out_low_records};
  assign grp_mask    = {out_high_mask, out_low_mask};

  // ----------------------------------------------------------------------
  // Groups in flight per half
  // ----------------------------------------------------------------------

  logic [1:0]         queue_holds;

  // A first coding waiting in the output register needs no term of its own, because its
  // entry is still at the index queue head or its second coding is in a stage above.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      queue_holds[h] = ((index_queue_count != 2'd0) & (index_queue[0][33] == h[0]))
                     | ((index_queue_count == 2'd2) & (index_queue[1][33] == h[0]));
      half_busy[h] = (probe_valid & (probe_half == h[0]))
                   | (index_flight_valid & (index_flight_half == h[0]))
                   | queue_holds[h]
                   | (read_valid & (read_half == h[0]))
                   | (bank_flight_valid & (bank_flight_half == h[0]))
                   | (data_valid & (data_half == h[0]))
                   | (field_valid & (field_half == h[0]))
                   | (partial_valid & (partial_half == h[0]))
                   | (grp_valid & (grp_half == h[0]))
                   | table_busy[h]
                   | (walking & (walk_half == h[0]));
    end
  end

  assign idle = ~walking & ~probe_valid & ~index_flight_valid & (index_queue_count == 2'd0)
              & ~read_valid & ~bank_flight_valid & ~data_valid & ~field_valid & ~partial_valid & ~grp_valid;

endmodule
