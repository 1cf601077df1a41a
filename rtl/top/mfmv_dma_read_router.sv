// ----------------------------------------------------------------------
// mfmv_dma_read_router.sv  Source read descriptors and beat steering
// ----------------------------------------------------------------------

module mfmv_dma_read_router #(
  parameter int OUTSTANDING = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,

  // source loads from the sequencer
  input  logic             load_valid,
  output logic             load_ready,
  input  logic [6:0]       load_index,
  input  logic [5:0]       load_band,
  input  logic [35:0]      load_base,
  input  logic [3:0][6:0]  done_total,
  output logic [3:0][6:0]  delivered_total,

  // DMA read port
  output logic             rd_desc_valid,
  input  logic             rd_desc_ready,
  output logic [63:0]      rd_desc_data,
  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [127:0]     rd_data,
  input  logic [3:0]       rd_tag,
  input  logic             rd_last,

  // slice windows
  output logic [3:0]       win_valid,
  input  logic [3:0]       win_ready,
  output logic [127:0]     win_data,
  output logic [1:0]       win_words,
  output logic             win_half,
  output logic             win_end
);

  localparam int POINTER = $clog2(OUTSTANDING);

  localparam logic [2:0] TAG_LENGTH = 3'd4;

  // ----------------------------------------------------------------------
  // Issued descriptors, oldest first
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic       end_only;
    logic       half;
    logic       odd_end;
    logic       final_burst;
    logic [2:0] beats_minus_one;
    logic [2:0] tag;
  } issued_t;

  issued_t            issued [OUTSTANDING];
  issued_t            issued_head;
  issued_t            issued_new;
  logic [POINTER-1:0] issued_read;
  logic [POINTER-1:0] issued_write;
  logic [POINTER:0]   issued_count;
  logic               issued_push;
  logic               issued_pop;
  logic               issued_any;
  logic               issued_space;

  logic [POINTER:0]   issued_count_next;

  assign issued_head       = issued[issued_read];
  assign issued_any        = (issued_count != '0);
  assign issued_count_next = issued_count + (POINTER+1)'(issued_push) - (POINTER+1)'(issued_pop);

  // room flag registered from the next count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_read  <= '0;
      issued_write <= '0;
      issued_count <= '0;
      issued_space <= 1'b0;
    end else begin
      if (issued_push) begin
        issued_write <= issued_write + 1'b1;
      end
      if (issued_pop) begin
        issued_read <= issued_read + 1'b1;
      end
      issued_count <= issued_count_next;
      issued_space <= (issued_count_next != (POINTER+1)'(OUTSTANDING));
    end
  end

  always_ff @(posedge clk) begin
    if (issued_push) begin
      issued[issued_write] <= issued_new;
    end
  end

  // ----------------------------------------------------------------------
  // Returned beats
  // ----------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_pop;
  logic [127:0] beat_data;
  logic [3:0]   beat_tag;
  logic         beat_final;

  mfmv_skid_buffer #(
    .WIDTH (133)
  ) u_beat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rd_valid),
    .in_ready  (rd_ready),
    .in_data   ({rd_last, rd_tag, rd_data}),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  ({beat_final, beat_tag, beat_data})
  );

  // ----------------------------------------------------------------------
  // Beat steering to the window stage
  // ----------------------------------------------------------------------

  // A beat that no issued descriptor owns, such as one left over from before a
  // reset, is taken and dropped; so is one whose last flag is out of step with
  // the descriptor at the head
  logic       window_free;
  logic       beat_match;
  logic       beat_last;
  logic [2:0] beat_count;
  logic       send_end_only;
  logic       send_beat;
  logic       take_lengths;
  logic       lengths_ready;
  logic       lengths_taken;
  logic [3:0][9:0] lengths;

  assign beat_last     = (beat_count == issued_head.beats_minus_one);
  assign beat_match    = issued_any & ~issued_head.end_only & (beat_tag == {1'b0, issued_head.tag})
                       & (beat_final == beat_last);
  assign send_end_only = issued_any & issued_head.end_only & window_free;
  assign take_lengths  = beat_valid & beat_match & (issued_head.tag == TAG_LENGTH);
  assign send_beat     = beat_valid & beat_match & (issued_head.tag != TAG_LENGTH) & window_free;
  assign beat_pop      = beat_valid & ~(issued_any & issued_head.end_only) & (~beat_match | take_lengths | send_beat);
  assign issued_pop    = send_end_only | take_lengths | (send_beat & beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (send_beat) begin
      beat_count <= beat_last ? 3'd0 : beat_count + 3'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Window stage: a head register at the slice ports and a spare
  // ----------------------------------------------------------------------

  // The slices' ready reaches only the head's load enable and the spare's
  // valid flag; the steering above sees only the spare's flag
  typedef struct packed {
    logic [1:0]   slice;
    logic         half;
    logic         last;
    logic [1:0]   words;
    logic [127:0] data;
  } window_t;

  window_t    window_new;
  window_t    spare;
  logic       spare_valid;
  logic       window_push;
  logic       head_take;
  logic       head_pop;

  assign window_free = ~spare_valid;
  assign window_push = send_end_only | send_beat;
  assign head_pop    = |(win_valid & win_ready);
  assign head_take   = ~(|win_valid) | head_pop;

  always_comb begin
    window_new.slice = issued_head.tag[1:0];
    window_new.half  = issued_head.half;
    window_new.last  = send_end_only | (issued_head.final_burst & beat_last);
    window_new.words = send_end_only ? 2'b00 : ((issued_head.odd_end & beat_last) ? 2'b01 : 2'b11);
    window_new.data  = send_end_only ? 128'd0 : beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid   <= 4'd0;
      spare_valid <= 1'b0;
    end else begin
      if (head_take) begin
        for (int s = 0; s < 4; s++) begin
          win_valid[s] <= spare_valid ? (spare.slice == 2'(s)) : (window_push & (window_new.slice == 2'(s)));
        end
      end
      spare_valid <= spare_valid ? ~head_take : (window_push & ~head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      {win_half, win_end, win_words, win_data} <= spare_valid ? {spare.half, spare.last, spare.words, spare.data}
                                                              : {window_new.half, window_new.last, window_new.words, window_new.data};
    end
    if (window_push) begin
      spare <= window_new;
    end
  end

  // segment lengths in words, held to the 512 that a segment can hold
  always_ff @(posedge clk) begin
    if (take_lengths) begin
      for (int s = 0; s < 4; s++) begin
        lengths[s] <= (beat_data[16*s +: 16] > 16'd512) ? 10'd512 : beat_data[16*s +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_ready <= 1'b0;
    end else if (take_lengths) begin
      lengths_ready <= 1'b1;
    end else if (lengths_taken) begin
      lengths_ready <= 1'b0;
    end
  end

  // segment ends delivered to each slice, counted a cycle after the transfer
  logic [3:0] delivered_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_now   <= 4'd0;
      delivered_total <= '0;
    end else begin
      delivered_now <= win_valid & win_ready & {4{win_end}};
      if (frame_start) begin
        delivered_total <= '0;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (delivered_now[s]) begin
            delivered_total[s] <= delivered_total[s] + 7'd1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Descriptor issue
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_LENGTHS,
    LOAD_PICK,
    LOAD_ISSUE
  } load_state_t;

  load_state_t     load_state;
  logic [6:0]      current_index;
  logic [5:0]      current_band;
  logic [35:0]     current_base;
  logic [3:0][8:0] remaining;
  logic [3:0][8:0] offset;
  logic [3:0]      odd_length;
  logic [3:0]      pending;
  logic [3:0]      half_free;
  logic [3:0]      pick_request;
  logic [3:0]      remaining_last;
  logic [3:0]      remaining_none;
  logic [3:0][3:0] remaining_beats;
  logic [3:0]      pick_grant;
  logic            pick_now;
  logic            issue_room;
  logic [1:0]      pick_slice;
  logic [3:0]      pick_beats;
  logic            pick_final;
  logic            pick_end_only;
  logic [8:0]      pick_offset;
  logic [8:0]      segment_beat;
  logic [35:0]     segment_page;

  // Load l reuses the half of load l-2, which each slice must have finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_free <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        half_free[s] <= ({1'b0, done_total[s]} + 8'd1 >= {1'b0, current_index});
      end
    end
  end

  // Pick inputs are registered; an issue cycle follows every pick, so they
  // are current again by the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_request <= 4'd0;
    end else begin
      pick_request <= pending & half_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      remaining_last[s]  <= (remaining[s] <= 9'd8);
      remaining_none[s]  <= (remaining[s] == 9'd0);
      remaining_beats[s] <= (remaining[s] > 9'd8) ? 4'd8 : remaining[s][3:0];
    end
  end

  assign issue_room   = ~rd_desc_valid & issued_space;
  assign pick_now     = (load_state == LOAD_PICK) & issue_room & (pick_request != 4'd0);
  assign load_ready   = (load_state == LOAD_IDLE) & load_valid & issue_room;

  mfmv_round_robin u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pick_request),
    .advance (pick_now),
    .grant   (pick_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      pending    <= 4'd0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_ready) begin
            load_state <= LOAD_LENGTHS;
          end
        end
        LOAD_LENGTHS: begin
          if (lengths_ready) begin
            load_state <= LOAD_PICK;
            pending    <= 4'hf;
          end
        end
        LOAD_PICK: begin
          if (pending == 4'd0) begin
            load_state <= LOAD_IDLE;
          end else if (pick_now) begin
            load_state <= LOAD_ISSUE;
            for (int s = 0; s < 4; s++) begin
              if (pick_grant[s] && remaining_last[s]) begin
                pending[s] <= 1'b0;
              end
            end
          end
        end
        default: begin
          load_state <= LOAD_PICK;
        end
      endcase
    end
  end

  assign lengths_taken = (load_state == LOAD_LENGTHS) & lengths_ready;

  always_ff @(posedge clk) begin
    if (load_ready) begin
      current_index <= load_index;
      current_band  <= load_band;
      current_base  <= load_base;
    end
    if (lengths_taken) begin
      for (int s = 0; s < 4; s++) begin
        remaining[s]  <= 9'((11'(lengths[s]) + 11'd1) >> 1);
        offset[s]     <= 9'd0;
        odd_length[s] <= lengths[s][0];
      end
    end else if (pick_now) begin
      for (int s = 0; s < 4; s++) begin
        if (pick_grant[s]) begin
          remaining[s] <= (remaining[s] > 9'd8) ? remaining[s] - 9'd8 : 9'd0;
          offset[s]    <= offset[s] + 9'd8;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_final    <= |(pick_grant & remaining_last);
      pick_end_only <= |(pick_grant & remaining_none);
      for (int s = 0; s < 4; s++) begin
        if (pick_grant[s]) begin
          pick_beats  <= remaining_beats[s];
          pick_slice  <= 2'(s);
          pick_offset <= offset[s];
        end
      end
    end
  end

  // Segment of band b, slice s starts at 0x400 + 0x1000 (4b + s); the low part
  // can carry into the 4 KiB page number
  assign segment_beat = pick_offset + 9'd64;
  assign segment_page = current_base + {28'd0, current_band, pick_slice} + {35'd0, segment_beat[8]};

  // descriptor register and issued entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_desc_valid <= 1'b0;
    end else if (load_ready) begin
      rd_desc_valid <= 1'b1;
    end else if (load_state == LOAD_ISSUE && !pick_end_only) begin
      rd_desc_valid <= 1'b1;
    end else if (rd_desc_ready) begin
      rd_desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_ready) begin
      rd_desc_data <= {4'd0, 1'b0, TAG_LENGTH, 8'd0, load_base, 2'd0, load_band, 4'd0};
    end else if (load_state == LOAD_ISSUE) begin
      rd_desc_data <= {4'd0, 2'b00, pick_slice, 4'd0, 4'(pick_beats - 4'd1), segment_page, segment_beat[7:0], 4'd0};
    end
  end

  assign issued_push = load_ready | (load_state == LOAD_ISSUE);

  always_comb begin
    issued_new = '0;
    if (load_ready) begin
      issued_new.tag = TAG_LENGTH;
    end else begin
      issued_new.end_only        = pick_end_only;
      issued_new.half            = current_index[0];
      issued_new.odd_end         = pick_final & odd_length[pick_slice];
      issued_new.final_burst     = pick_final;
      issued_new.beats_minus_one = 3'(pick_beats - 4'd1);
      issued_new.tag             = {1'b0, pick_slice};
    end
  end

endmodule
