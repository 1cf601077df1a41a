// ----------------------------------------------------------------------
// mfmv_window_writer.sv  Window bank writes and group index
// ----------------------------------------------------------------------

module mfmv_window_writer (
  input  logic              clk,
  input  logic              rst_n,

  // DMA beats
  input  logic              win_valid,
  output logic              win_ready,
  input  logic [127:0]      win_data,
  input  logic [1:0]        win_words,
  input  logic              win_half,
  input  logic              win_end,

  // decompressor reads, which take priority
  input  logic              index_read,
  input  logic [7:0]        index_read_address,
  input  logic [3:0]        bank_read,
  input  logic [3:0][7:0]   bank_read_address,

  // half state
  input  logic [1:0]        half_release,
  output logic [255:0]      present,
  output logic [1:0]        loaded,

  // index macro
  output logic              index_enable,
  output logic              index_write,
  output logic [7:0]        index_address,
  output logic [33:0]       index_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]       index_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // window bank macros
  output logic [3:0]        bank_enable,
  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][63:0]  bank_write_data
);

  // ----------------------------------------------------------------------
  // Reference mask of one word of a group
  // ----------------------------------------------------------------------

  // Bit i is set when record i's ref lies in this word and is nonzero
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] word_mask(input logic [63:0] word, input logic [1:0] format, input logic [1:0] index);
    logic [7:0] mask;
    mask = 8'd0;
    case ({format, index})
      4'b00_00: mask = {8{|word[37:35]}};
      4'b01_00: mask = {8{|word[37:35]}};
      4'b10_00: mask[1:0] = {|word[58:56], |word[37:35]};
      4'b10_01: mask[4:2] = {|word[57:55], |word[36:34], |word[15:13]};
      4'b10_10: mask[7:5] = {|word[56:54], |word[35:33], |word[14:12]};
      4'b11_00: mask[0] = |word[37:35];
      4'b11_01: mask[3:1] = {|word[60:58], |word[31:29], |word[2:0]};
      4'b11_10: mask[5:4] = {|word[54:52], |word[25:23]};
      4'b11_11: mask[7:6] = {|word[48:46], |word[19:17]};
      default: mask = 8'd0;
    endcase
    return mask;
  endfunction

  // Mask of a half group from its second word, placed by the side in bit 62.
  // Record 0's ref sits in the first word and is taken from the format 2 mask.
  function automatic logic [7:0] half_mask(input logic [63:0] word, input logic first_ref);
    logic [3:0] mask;
    mask = {|word[60:58], |word[31:29], |word[2:0], first_ref};
    return word[62] ? {mask, 4'd0} : {4'd0, mask};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ----------------------------------------------------------------------
  // Beat buffer
  // ----------------------------------------------------------------------

  // The head beat always sits in slot 0, so that no select lies in front of the parser
  logic [1:0][127:0]  beat_data;
  logic [1:0][1:0]    beat_words;
  logic [1:0]         beat_half;
  logic [1:0]         beat_end;
  logic [1:0]         beat_count;

  logic               beat_push;
  logic               beat_pop;
  logic               head_from_input;
  logic               head_from_second;
  logic               second_from_input;

  logic               head_valid;
  logic [127:0]       head_data;
  logic [1:0]         head_words;
  logic               head_half;
  logic               head_end;

  logic [1:0]         beat_count_next;

  assign beat_push       = win_valid & win_ready;
  assign beat_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};

  assign head_valid = beat_count != 2'd0;
  assign head_data  = beat_data[0];
  assign head_words = beat_words[0];
  assign head_half  = beat_half[0];
  assign head_end   = beat_end[0];

  assign head_from_second  = beat_pop & (beat_count == 2'd2);
  assign head_from_input   = beat_push & ((beat_count == 2'd0) | beat_pop);
  assign second_from_input = beat_push & (beat_count == 2'd1) & ~beat_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      win_ready  <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      win_ready  <= beat_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      beat_data[0]  <= beat_data[1];
      beat_words[0] <= beat_words[1];
      beat_half[0]  <= beat_half[1];
      beat_end[0]   <= beat_end[1];
    end else if (head_from_input) begin
      beat_data[0]  <= win_data;
      beat_words[0] <= win_words;
      beat_half[0]  <= win_half;
      beat_end[0]   <= win_end;
    end
    if (second_from_input) begin
      beat_data[1]  <= win_data;
      beat_words[1] <= win_words;
      beat_half[1]  <= win_half;
      beat_end[1]   <= win_end;
    end
  end

  // ----------------------------------------------------------------------
  // Word addresses and bank slots
  // ----------------------------------------------------------------------

  logic [1:0][8:0]    word_count;
  logic [8:0]         head_offset;
  logic [9:0]         address_low;
  logic [9:0]         address_high;
  logic [63:0]        word_low;
  logic [63:0]        word_high;
  logic               bank_conflict;
  logic               queue_room;

  assign head_offset   = word_count[head_half];
  assign address_low   = {head_half, head_offset};
  assign address_high  = {head_half, head_offset + {8'd0, head_words[0]}};
  assign word_low      = head_data[63:0];
  assign word_high     = head_data[127:64];

  assign bank_conflict = (head_words[0] & bank_read[address_low[1:0]])
                       | (head_words[1] & bank_read[address_high[1:0]]);

  assign beat_pop      = head_valid & ~bank_conflict & queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (beat_pop) begin
      if (head_end) begin
        word_count[head_half] <= 9'd0;
      end else begin
        word_count[head_half] <= head_offset + {8'd0, head_words[0]} + {8'd0, head_words[1]};
      end
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic high_slot;
      logic low_slot;
      high_slot          = head_words[1] & (address_high[1:0] == b[1:0]);
      low_slot           = head_words[0] & (address_low[1:0] == b[1:0]);
      bank_enable[b]     = bank_read[b] | (beat_pop & (low_slot | high_slot));
      bank_write[b]      = beat_pop & (low_slot | high_slot);
      bank_write_data[b] = high_slot ? word_high : word_low;
      if (bank_read[b]) begin
        bank_address[b] = bank_read_address[b];
      end else if (high_slot) begin
        bank_address[b] = address_high[9:2];
      end else begin
        bank_address[b] = address_low[9:2];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Group parser
  // ----------------------------------------------------------------------

  logic               in_group;
  logic [1:0]         group_format;
  logic [1:0]         group_index;
  logic [9:0]         group_start;
  logic [2:0]         group_row;
  logic [3:0]         group_number;
  logic [7:0]         group_mask;

  // low word
  logic               low_header;
  logic [1:0]         low_format;
  logic [1:0]         low_index;
  logic [9:0]         low_start;
  logic [2:0]         low_row;
  logic [3:0]         low_number;
  logic [7:0]         low_mask;
  logic               low_last;

  // state after the low word
  logic               mid_in_group;
  logic [1:0]         mid_format;
  logic [1:0]         mid_index;
  logic [9:0]         mid_start;
  logic [2:0]         mid_row;
  logic [3:0]         mid_number;
  logic [7:0]         mid_mask;

  // high word
  logic               high_header;
  logic [1:0]         high_format;
  logic [1:0]         high_index;
  logic [9:0]         high_start;
  logic [2:0]         high_row;
  logic [3:0]         high_number;
  logic [7:0]         high_mask;
  logic               high_last;

  // half groups, recognised at their second word
  logic               low_half_group;
  logic               high_half_group;
  logic [7:0]         low_placed;
  logic [7:0]         high_placed;

  // completed groups of the beat
  logic               entry_low_valid;
  logic               entry_high_valid;
  logic [29:0]        entry_low;
  logic [29:0]        entry_high;

  always_comb begin
    low_header = ~in_group;
    low_format = low_header ? word_low[1:0] : group_format;
    low_index  = low_header ? 2'd0 : group_index;
    low_start  = low_header ? address_low : group_start;
    low_row    = low_header ? word_low[4:2] : group_row;
    low_number = low_header ? word_low[8:5] : group_number;
    low_mask   = (low_header ? 8'd0 : group_mask) | word_mask(word_low, low_format, low_index);
    low_last   = low_index == low_format;

    if (head_words[0]) begin
      mid_in_group = ~low_last;
      mid_format   = low_format;
      mid_index    = low_index + 2'd1;
      mid_start    = low_start;
      mid_row      = low_row;
      mid_number   = low_number;
      mid_mask     = low_mask;
    end else begin
      mid_in_group = in_group;
      mid_format   = group_format;
      mid_index    = group_index;
      mid_start    = group_start;
      mid_row      = group_row;
      mid_number   = group_number;
      mid_mask     = group_mask;
    end

    high_header = ~mid_in_group;
    high_format = high_header ? word_high[1:0] : mid_format;
    high_index  = high_header ? 2'd0 : mid_index;
    high_start  = high_header ? address_high : mid_start;
    high_row    = high_header ? word_high[4:2] : mid_row;
    high_number = high_header ? word_high[8:5] : mid_number;
    high_mask   = (high_header ? 8'd0 : mid_mask) | word_mask(word_high, high_format, high_index);
    high_last   = high_index == high_format;

    low_half_group  = (low_format == 2'd1) & word_low[63];
    high_half_group = (high_format == 2'd1) & word_high[63];
    low_placed      = half_mask(word_low, low_mask[0]);
    high_placed     = half_mask(word_high, high_mask[0]);

    entry_low_valid  = head_words[0] & low_last;
    entry_high_valid = head_words[1] & high_last;
    entry_low        = {word_low[62], low_half_group, head_half, low_row, low_number,
                        low_half_group ? low_placed : low_mask, low_format, low_start};
    entry_high       = {word_high[62], high_half_group, head_half, high_row, high_number,
                        high_half_group ? high_placed : high_mask, high_format, high_start};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_group <= 1'b0;
    end else if (beat_pop) begin
      if (head_end) begin
        in_group <= 1'b0;
      end else if (head_words[1]) begin
        in_group <= ~high_last;
      end else begin
        in_group <= mid_in_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      if (head_words[1]) begin
        group_format <= high_format;
        group_index  <= high_index + 2'd1;
        group_start  <= high_start;
        group_row    <= high_row;
        group_number <= high_number;
        group_mask   <= high_mask;
      end else begin
        group_format <= mid_format;
        group_index  <= mid_index;
        group_start  <= mid_start;
        group_row    <= mid_row;
        group_number <= mid_number;
        group_mask   <= mid_mask;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Parsed groups and index write queue
  // ----------------------------------------------------------------------

  // entry: side [29], half group [28], address [27:20], mask [19:12], words [11:10], start [9:0]
  logic [1:0]         parsed_valid;
  logic [1:0][29:0]   parsed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsed_valid <= 2'b00;
    end else begin
      parsed_valid <= beat_pop ? {entry_high_valid, entry_low_valid} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      parsed_entry <= {entry_high, entry_low};
    end
  end

  logic [15:0][29:0]  queue;
  logic [3:0]         queue_write;
  logic [3:0]         queue_read;
  logic [4:0]         queue_count;
  logic [1:0]         queue_push_count;
  logic               queue_pop;
  logic [29:0]        queue_head;

  // Room for two parsed groups and the two of the next beat
  assign queue_room       = queue_count <= 5'd12;
  assign queue_push_count = {1'b0, parsed_valid[0]} + {1'b0, parsed_valid[1]};
  assign queue_head       = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      queue_write <= queue_write + {2'd0, queue_push_count};
      queue_read  <= queue_read + {3'd0, queue_pop};
      queue_count <= queue_count + {3'd0, queue_push_count} - {4'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (parsed_valid[0]) begin
      queue[queue_write] <= parsed_entry[0];
    end else if (parsed_valid[1]) begin
      queue[queue_write] <= parsed_entry[1];
    end
    if (parsed_valid[0] & parsed_valid[1]) begin
      queue[queue_write + 4'd1] <= parsed_entry[1];
    end
  end

  // ----------------------------------------------------------------------
  // Index update
  // ----------------------------------------------------------------------

  // Each entry waits in one stage register for the index port. A full group is written
  // as it stands. A half group reads the old entry first and merges with it when present.
  localparam logic [1:0] STEP_READ  = 2'd0;
  localparam logic [1:0] STEP_WAIT  = 2'd1;
  localparam logic [1:0] STEP_WRITE = 2'd2;

  logic               stage_valid;
  logic [1:0]         stage_step;
  logic [29:0]        stage_entry;
  logic               stage_read;
  logic               stage_write;

  logic               stage_side;
  logic               stage_half_group;
  logic [7:0]         stage_address;
  logic [7:0]         stage_mask;
  logic [11:0]        stage_coding;

  assign {stage_side, stage_half_group, stage_address, stage_mask, stage_coding} = stage_entry;

  assign stage_read  = stage_valid & (stage_step == STEP_READ) & ~index_read;
  assign stage_write = stage_valid & (stage_step == STEP_WRITE) & ~index_read;
  assign queue_pop   = (queue_count != 5'd0) & (~stage_valid | stage_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (queue_pop) begin
      stage_valid <= 1'b1;
    end else if (stage_write) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      stage_entry <= queue_head;
      stage_step  <= queue_head[28] ? STEP_READ : STEP_WRITE;
    end else if (stage_read) begin
      stage_step <= STEP_WAIT;
    end else if (stage_step == STEP_WAIT) begin
      stage_step <= STEP_WRITE;
    end
  end

  // Old entry, registered straight from the macro. The present bit is taken in the same
  // cycle, at least two cycles after the previous index write, so it already shows that write.
  logic [32:0]        old_entry;
  logic               old_present;

  logic [11:0]        old_coding;
  logic [7:0]         old_mask;
  logic [11:0]        old_second;
  logic               old_split;

  assign {old_split, old_second, old_mask, old_coding} = old_entry;

  always_ff @(posedge clk) begin
    if (stage_step == STEP_WAIT) begin
      old_entry   <= index_read_data[32:0];
      old_present <= present[stage_address];
    end
  end

  // merge
  logic [32:0]        stage_index;

  always_comb begin
    stage_index = {13'd0, stage_mask, stage_coding};
    if (stage_half_group & old_present) begin
      if (stage_side) begin
        stage_index = {1'b1, stage_coding, stage_mask[7:4], old_mask[3:0], old_coding};
      end else begin
        stage_index = {1'b1, old_split ? old_second : old_coding, old_mask[7:4], stage_mask[3:0], stage_coding};
      end
    end
  end

  // index port
  assign index_enable     = index_read | stage_read | stage_write;
  assign index_write      = stage_write;
  assign index_address    = index_read ? index_read_address : stage_address;
  assign index_write_data = {1'b0, stage_index};

  // ----------------------------------------------------------------------
  // Present bits and loaded halves
  // ----------------------------------------------------------------------

  // A half counts as loaded once its end beat is written and the index queue has drained.
  // The present bit follows the index write by a cycle, which keeps the port's arbitration
  // off the 256 present flops.
  logic [1:0]         end_seen;
  logic               index_settled;
  logic               mark_valid;
  logic [7:0]         mark_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      mark_address <= stage_address;
    end
  end

  // Mark decode in two halves of four bits
  logic [15:0]        mark_high;
  logic [15:0]        mark_low;

  assign mark_high = {16{mark_valid}} & (16'd1 << mark_address[7:4]);
  assign mark_low  = 16'd1 << mark_address[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (half_release[i / 128]) begin
          present[i] <= 1'b0;
        end else if (mark_high[i / 16] & mark_low[i % 16]) begin
          present[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          end_seen[h] <= 1'b0;
        end else if (beat_pop & head_end & (head_half == h[0])) begin
          end_seen[h] <= 1'b1;
        end
      end
    end
  end

  assign index_settled = (queue_count == 5'd0) & (parsed_valid == 2'b00) & ~stage_valid & ~mark_valid;
  assign loaded        = end_seen & {2{index_settled}};

endmodule
