// ----------------------------------------------------------------------
// mfmv_write_back.sv  Saved segment buffers and DMA write bursts
// ----------------------------------------------------------------------

module mfmv_write_back (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic             save_enable,
  input  logic [35:0]      save_base,

  // compressed words from the slices
  input  logic [3:0]       cw_valid,
  output logic [3:0]       cw_ready,
  input  logic [3:0][63:0] cw_data,
  input  logic [3:0]       cw_end,

  // DMA write port
  output logic             wr_desc_valid,
  input  logic             wr_desc_ready,
  output logic [63:0]      wr_desc_data,
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [127:0]     wr_data,
  output logic [3:0]       wr_tag,
  output logic             wr_last,

  output logic [5:0]       saved_bands,
  output logic             idle
);

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  logic [3:0]       head_valid;
  logic [3:0]       head_end;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_pop;

  for (genvar s = 0; s < 4; s++) begin : g_input
    mfmv_stream_register #(
      .WIDTH (65)
    ) u_input (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cw_valid[s]),
      .in_ready  (cw_ready[s]),
      .in_data   ({cw_end[s], cw_data[s]}),
      .out_valid (head_valid[s]),
      .out_ready (head_pop[s]),
      .out_data  ({head_end[s], head_data[s]})
    );
  end

  // ----------------------------------------------------------------------
  // Per-slice regions: 128 words of buffer s/2 each
  // ----------------------------------------------------------------------

  logic [3:0][7:0] write_pointer;
  logic [3:0][7:0] read_pointer;
  logic [3:0][7:0] count;
  logic [3:0][9:0] length;
  logic [3:0][8:0] issued_words;
  logic [3:0]      ended;
  logic [3:0]      wants_write;
  logic [3:0]      write_grant;
  logic [3:0]      read_grant;
  logic [1:0]      write_priority;
  logic            band_complete;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count[s]       = write_pointer[s] - read_pointer[s];
      wants_write[s] = head_valid[s] & ~head_end[s] & save_enable & ~ended[s] & (count[s] != 8'd128);
    end
  end

  // Reads of the running burst come first; otherwise the two slices of a buffer alternate
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_grant[2*b]   = 1'b0;
      write_grant[2*b+1] = 1'b0;
      if (read_grant[2*b] || read_grant[2*b+1]) begin
        write_grant[2*b]   = 1'b0;
        write_grant[2*b+1] = 1'b0;
      end else if (wants_write[2*b] && (!wants_write[2*b+1] || !write_priority[b])) begin
        write_grant[2*b] = 1'b1;
      end else if (wants_write[2*b+1]) begin
        write_grant[2*b+1] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (head_end[s]) begin
        head_pop[s] = head_valid[s] & ~ended[s];
      end else if (save_enable) begin
        head_pop[s] = write_grant[s];
      end else begin
        head_pop[s] = head_valid[s] & ~ended[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_priority <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_grant[2*b]) begin
          write_priority[b] <= 1'b1;
        end else if (write_grant[2*b+1]) begin
          write_priority[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      length        <= '0;
      ended         <= 4'd0;
    end else if (band_complete) begin
      length <= '0;
      ended  <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_grant[s]) begin
          write_pointer[s] <= write_pointer[s] + 8'd1;
          length[s]        <= length[s] + 10'd1;
        end
        if (read_grant[s]) begin
          read_pointer[s] <= read_pointer[s] + 8'd1;
        end
        if (head_pop[s] && head_end[s]) begin
          ended[s] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Buffers
  // ----------------------------------------------------------------------

  logic [1:0][63:0] buffer_read;
  logic [1:0][63:0] buffer_word;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       read_now;
    logic       write_now;
    logic       upper;
    logic [7:0] address;

    assign read_now  = read_grant[2*b] | read_grant[2*b+1];
    assign write_now = write_grant[2*b] | write_grant[2*b+1];
    assign upper     = read_now ? read_grant[2*b+1] : write_grant[2*b+1];
    assign address   = read_now ? {upper, read_pointer[2*b+upper][6:0]} : {upper, write_pointer[2*b+upper][6:0]};

    mfmv_sram_256x64 u_buffer (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_now | write_now),
      .write      (write_now & ~read_now),
      .address    (address),
      .write_data (head_data[2*b+upper]),
      .read_data  (buffer_read[b])
    );

    // macro output registered before any logic
    always_ff @(posedge clk) begin
      buffer_word[b] <= buffer_read[b];
    end
  end

  // ----------------------------------------------------------------------
  // Burst engine
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    WB_IDLE,
    WB_ISSUE,
    WB_SLOTS,
    WB_LENGTHS
  } burst_state_t;

  burst_state_t state;
  logic [3:0]   eligible;
  logic         settled;
  logic         nothing_left;
  logic [3:0]   pick_grant;
  logic         pick_now;
  logic         lengths_now;
  logic [1:0]   burst_slice;
  logic [4:0]   burst_words;
  logic [3:0]   burst_beats_minus_one;
  logic [4:0]   slot_index;
  logic [4:0]   slot_total;
  logic         slot_issue;
  logic         slot_real;
  logic         slot_high;
  logic         slot_last;
  logic [1:0]   owed;
  logic         beat_done;
  logic [5:0]   band;
  logic [4:0]   picked_words;
  logic [16:0]  segment_word;
  logic [12:0]  segment_offset;
  logic [35:0]  segment_page;
  logic         all_ended;
  logic         all_empty;

  // Region state is registered before the pick. A burst's last read lands in
  // the cycle that returns to idle, so a pick waits for a second idle cycle
  // and never sees a count from before that read
  assign all_ended = &ended;
  assign all_empty = (count[0] == 8'd0) & (count[1] == 8'd0) & (count[2] == 8'd0) & (count[3] == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible     <= 4'd0;
      nothing_left <= 1'b0;
      settled      <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        eligible[s] <= save_enable & ((count[s] >= 8'd16) | (ended[s] & (count[s] != 8'd0)));
      end
      nothing_left <= save_enable & all_ended & all_empty;
      settled      <= (state == WB_IDLE) & ~pick_now & ~lengths_now;
    end
  end

  // words each region can give to a burst
  logic [3:0][4:0] available;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      available[s] <= (count[s] >= 8'd16) ? 5'd16 : count[s][4:0];
    end
  end

  assign pick_now    = (state == WB_IDLE) & settled & ~wr_desc_valid & (eligible != 4'd0);
  assign lengths_now = (state == WB_IDLE) & settled & ~wr_desc_valid & (eligible == 4'd0)
                     & nothing_left & (owed == 2'd0);

  mfmv_round_robin u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (pick_now),
    .grant   (pick_grant)
  );

  always_comb begin
    picked_words = 5'd0;
    for (int s = 0; s < 4; s++) begin
      if (pick_grant[s]) begin
        picked_words = available[s];
      end
    end
  end

  // A new beat starts only while the output queue can take it
  assign burst_beats_minus_one = 4'((burst_words - 5'd1) >> 1);

  assign slot_issue = (state == WB_SLOTS) & (slot_index[0] | (owed != 2'd2));
  assign slot_real  = slot_index < burst_words;
  assign slot_high  = slot_index[0];
  assign slot_last  = (slot_index == slot_total);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_grant[s] = slot_issue & slot_real & (burst_slice == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WB_IDLE;
    end else begin
      case (state)
        WB_IDLE: begin
          if (pick_now) begin
            state <= WB_ISSUE;
          end else if (lengths_now) begin
            state <= WB_LENGTHS;
          end
        end
        WB_ISSUE: begin
          state <= WB_SLOTS;
        end
        WB_SLOTS: begin
          if (slot_issue && slot_last) begin
            state <= WB_IDLE;
          end
        end
        WB_LENGTHS: begin
          if (owed != 2'd2) begin
            state <= WB_IDLE;
          end
        end
        default: begin
          state <= WB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      for (int s = 0; s < 4; s++) begin
        if (pick_grant[s]) begin
          burst_slice <= 2'(s);
        end
      end
      burst_words <= picked_words;
    end
    if (state == WB_ISSUE) begin
      slot_index <= 5'd0;
      slot_total <= {burst_beats_minus_one, 1'b1};
    end else if (slot_issue) begin
      slot_index <= slot_index + 5'd1;
    end
  end

  // The 9-bit count wraps only at the end of a full segment's last burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_words <= '0;
    end else if (band_complete) begin
      issued_words <= '0;
    end else if (slot_issue && slot_last) begin
      issued_words[burst_slice] <= issued_words[burst_slice] + 9'(burst_words);
    end
  end

  // ----------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------

  // Word k of band b, slice s lies at 0x400 + 8 {b, s, k} with k of 9 bits,
  // so a burst never leaves its segment. Only the 0x400 carries into the page
  assign segment_word   = {band, burst_slice, issued_words[burst_slice]};
  assign segment_offset = 13'h400 + {1'b0, segment_word[8:0], 3'd0};
  assign segment_page   = save_base + {28'd0, segment_word[16:9]} + {35'd0, segment_offset[12]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_desc_valid <= 1'b0;
    end else if (state == WB_ISSUE || lengths_now) begin
      wr_desc_valid <= 1'b1;
    end else if (wr_desc_ready) begin
      wr_desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lengths_now) begin
      wr_desc_data <= {8'h04, 8'd0, save_base, 2'd0, band, 4'd0};
    end else if (state == WB_ISSUE) begin
      wr_desc_data <= {6'd0, burst_slice, 4'd0, burst_beats_minus_one, segment_page, segment_offset[11:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Read pipeline: address, macro, output register
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       pad;
    logic       high;
    logic       last;
    logic       buffer;
    logic [1:0] tag;
  } slot_t;

  slot_t slot_read;
  slot_t slot_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read  <= '0;
      slot_macro <= '0;
    end else begin
      slot_read.valid  <= slot_issue;
      slot_read.pad    <= ~slot_real;
      slot_read.high   <= slot_high;
      slot_read.last   <= slot_last;
      slot_read.buffer <= burst_slice[1];
      slot_read.tag    <= burst_slice;
      slot_macro       <= slot_read;
    end
  end

  logic [63:0]  slot_word;
  logic [63:0]  low_word;
  logic         beat_push;
  logic [131:0] beat_entry;

  assign slot_word = slot_macro.pad ? 64'd0 : buffer_word[slot_macro.buffer];

  always_ff @(posedge clk) begin
    if (slot_macro.valid && !slot_macro.high) begin
      low_word <= slot_word;
    end
  end

  // ----------------------------------------------------------------------
  // Output queue of two beats
  // ----------------------------------------------------------------------

  // A beat is owed from its first slot, or from the length beat, until the DMA
  // takes it. The port reads the entry that the read pointer names, so wr_ready
  // reaches only the pointers and counts
  logic [1:0]        queue_count;
  logic [1:0][131:0] queue_entry;
  logic              queue_write;
  logic              queue_read;
  logic              queue_pop;
  logic              lengths_push;
  logic              beat_start;

  assign lengths_push  = (state == WB_LENGTHS) & (owed != 2'd2);
  assign beat_start    = (slot_issue & ~slot_high) | lengths_push;
  assign beat_push     = (slot_macro.valid & slot_macro.high) | lengths_push;
  assign beat_entry    = lengths_push
                       ? {1'b1, 3'd4, 64'd0, 6'd0, length[3], 6'd0, length[2], 6'd0, length[1], 6'd0, length[0]}
                       : {slot_macro.last, 1'b0, slot_macro.tag, slot_word, low_word};
  assign queue_pop     = wr_valid & wr_ready;
  assign beat_done     = queue_pop;
  assign wr_valid      = (queue_count != 2'd0);
  assign band_complete = lengths_push | ((state == WB_IDLE) & ~save_enable & all_ended);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      owed        <= 2'd0;
    end else begin
      if (beat_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !beat_push) begin
        queue_count <= queue_count - 2'd1;
      end
      if (beat_start && !beat_done) begin
        owed <= owed + 2'd1;
      end else if (beat_done && !beat_start) begin
        owed <= owed - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (beat_push) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (beat_push && queue_write == 1'(e)) begin
        queue_entry[e] <= beat_entry;
      end
    end
  end

  assign {wr_last, wr_tag[2:0], wr_data} = queue_entry[queue_read];
  assign wr_tag[3] = 1'b0;

  // ----------------------------------------------------------------------
  // Band count and idle
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band <= 6'd0;
    end else if (frame_start) begin
      band <= 6'd0;
    end else if (band_complete) begin
      band <= band + 6'd1;
    end
  end

  assign saved_bands = band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (state == WB_IDLE) & (owed == 2'd0) & ~wr_desc_valid;
    end
  end

endmodule
