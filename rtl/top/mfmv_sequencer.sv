// ----------------------------------------------------------------------
// mfmv_sequencer.sv  Frame and band sequence on clk
// ----------------------------------------------------------------------

module mfmv_sequencer (
  input  logic              clk,
  input  logic              rst_n,

  // register block, axil_clk registers timed synchronously
  input  logic              start_pulse,
  input  logic              done_clear_pulse,
  input  logic              irq_enable,
  input  logic              save_enable,
  input  logic [9:0]        frame_cols,
  input  logic [8:0]        frame_rows,
  input  logic [7:0]        cur_hint,
  input  logic [3:0]        hint_bits,
  input  logic [3:0]        pipes,
  input  logic [35:0]       save_base,
  input  logic [2:0]        src_enable,
  input  logic [2:0]        src_backward,
  input  logic [2:0][7:0]   src_hint,
  input  logic [2:0][55:0]  src_saved,
  input  logic [2:0][35:0]  src_base,
  output logic              busy,
  output logic              done,
  output logic [5:0]        band,
  output logic              irq,

  // slices
  output logic [3:0][7:0]   cfg_cols,
  output logic [3:0]        cfg_rows,
  output logic              band_start,
  output logic              save_end,
  output logic [3:0]        src_valid,
  input  logic [3:0]        src_ready,
  output logic              src_half,
  output logic [1:0]        src_slot,
  output logic              src_backward_flag,
  output logic [181:0]      src_table,
  input  logic [3:0]        src_done,
  input  logic [3:0]        slice_idle,
  input  logic [2:0]        boundary_empty,

  // DMA read router
  output logic              frame_start,
  output logic              load_valid,
  input  logic              load_ready,
  output logic [6:0]        load_index,
  output logic [5:0]        load_band,
  output logic [35:0]       load_base,
  output logic [3:0][6:0]   done_total,
  input  logic [3:0][6:0]   delivered_total,

  // write-back path
  output logic              save_copy,
  output logic [35:0]       save_base_copy,
  input  logic [5:0]        saved_bands,
  input  logic              write_back_idle,

  // read crossbar
  output logic [3:0]        pipe_active,
  output logic              mark_clear,
  input  logic [3:0]        pipe_marked,
  input  logic              writes_drained,
  input  logic              reads_drained,
  output logic              running,
  output logic [5:0]        band_next,
  output logic              band_next_exists,
  output logic [3:0]        slice_open,
  output logic              read_hold
);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_ARM,
    SEQ_CONFIG,
    SEQ_TABLE,
    SEQ_BEGIN,
    SEQ_RUN,
    SEQ_CLOSE,
    SEQ_FINISH,
    SEQ_END
  } state_t;

  state_t state;

  // ----------------------------------------------------------------------
  // Start and done-clear edges from the register block
  // ----------------------------------------------------------------------

  logic start_seen;
  logic start_last;
  logic clear_seen;
  logic clear_last;
  logic start_request;
  logic clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_last <= 1'b0;
      clear_seen <= 1'b0;
      clear_last <= 1'b0;
    end else begin
      start_seen <= start_pulse;
      start_last <= start_seen;
      clear_seen <= done_clear_pulse;
      clear_last <= clear_seen;
    end
  end

  assign start_request = start_seen & ~start_last;
  assign clear_request = clear_seen & ~clear_last;

  // ----------------------------------------------------------------------
  // Parameter copy
  // ----------------------------------------------------------------------

  logic [9:0]        cols_copy;
  logic [8:0]        rows_copy;
  logic [7:0]        cur_hint_copy;
  logic [3:0]        hint_bits_copy;
  logic [2:0]        enable_copy;
  logic [2:0]        backward_copy;
  logic [2:0][7:0]   hint_copy;
  logic [2:0][55:0]  saved_copy;
  logic [2:0][35:0]  base_copy;
  logic              copy_now;

  assign copy_now = (state == SEQ_ARM);

  always_ff @(posedge clk) begin
    if (copy_now) begin
      cols_copy      <= frame_cols;
      rows_copy      <= frame_rows;
      cur_hint_copy  <= cur_hint;
      hint_bits_copy <= hint_bits;
      enable_copy    <= src_enable;
      backward_copy  <= src_backward;
      hint_copy      <= src_hint;
      saved_copy     <= src_saved;
      base_copy      <= src_base;
      save_base_copy <= save_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_copy <= 1'b0;
    end else if (copy_now) begin
      save_copy <= save_enable;
    end
  end

  // ----------------------------------------------------------------------
  // Derived frame values
  // ----------------------------------------------------------------------

  logic [5:0] band_count;
  logic [1:0] source_count;
  logic [1:0] first_slot;
  logic [8:0] rows_left;
  logic [6:0] bands_rounded;

  assign bands_rounded = {1'b0, rows_copy[8:3]} + {6'd0, |rows_copy[2:0]};

  always_ff @(posedge clk) begin
    if (state == SEQ_CONFIG) begin
      band_count   <= bands_rounded[6] ? 6'd63 : bands_rounded[5:0];
      source_count <= {1'b0, enable_copy[0]} + {1'b0, enable_copy[1]} + {1'b0, enable_copy[2]};
      first_slot   <= enable_copy[0] ? 2'd0 : (enable_copy[1] ? 2'd1 : 2'd2);
      for (int s = 0; s < 4; s++) begin
        if (cols_copy <= 10'(128 * s)) begin
          cfg_cols[s] <= 8'd0;
        end else if (cols_copy >= 10'(128 * s + 128)) begin
          cfg_cols[s] <= 8'd128;
        end else begin
          cfg_cols[s] <= 8'(cols_copy - 10'(128 * s));
        end
      end
    end
  end

  // next enabled slot after the given one, with a flag when the band wraps
  function automatic logic [2:0] next_source(input logic [1:0] slot, input logic [2:1] enable, input logic [1:0] first);
    logic [2:0] result;
    result = {1'b1, first};
    if (slot == 2'd0 && enable[1]) begin
      result = 3'b001;
    end else if (slot <= 2'd1 && enable[2]) begin
      result = 3'b010;
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Source tables
  // ----------------------------------------------------------------------

  // The table of the next command is derived as soon as the slices have taken
  // the one before, so only one table is held
  logic       table_done;
  logic       table_derive;
  logic [1:0] table_slot;
  logic       command_finish;
  logic [2:0] command_next;

  assign table_derive = (state == SEQ_CONFIG) | command_finish;
  assign table_slot   = (state == SEQ_CONFIG) ? (enable_copy[0] ? 2'd0 : (enable_copy[1] ? 2'd1 : 2'd2))
                                              : command_next[1:0];

  mfmv_source_table u_source_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .derive        (table_derive),
    .derive_slot   (table_slot),
    .hint_bits     (hint_bits_copy),
    .cur_hint      (cur_hint_copy),
    .src_backward  (backward_copy),
    .src_hint      (hint_copy),
    .src_saved     (saved_copy),
    .table_entries (src_table),
    .table_done    (table_done)
  );

  // ----------------------------------------------------------------------
  // Band opening
  // ----------------------------------------------------------------------

  logic       advance;
  logic       open_clear;
  logic [3:0] src_done_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_done_held <= 4'd0;
    end else begin
      src_done_held <= src_done;
    end
  end

  assign open_clear = advance | copy_now;

  mfmv_band_open u_band_open (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (open_clear),
    .source_count   (source_count),
    .src_done       (src_done_held),
    .slice_idle     (slice_idle),
    .boundary_empty (boundary_empty),
    .slice_open     (slice_open)
  );

  // ----------------------------------------------------------------------
  // Band sequence
  // ----------------------------------------------------------------------

  logic       all_marked;
  logic       drained;
  logic [2:0] drain_count;
  logic       last_band;
  logic       band_started;
  logic       frame_written;

  assign all_marked    = &(pipe_marked | ~pipe_active);
  assign drained       = writes_drained & reads_drained;
  assign last_band     = (band == band_count - 6'd1);
  assign advance       = (state == SEQ_CLOSE) & drained & (drain_count == 3'd7);
  assign frame_written = (saved_bands == band_count) & write_back_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= SEQ_IDLE;
      busy             <= 1'b0;
      done             <= 1'b0;
      running          <= 1'b0;
      band             <= 6'd0;
      band_next        <= 6'd1;
      band_next_exists <= 1'b0;
      band_started     <= 1'b0;
      read_hold        <= 1'b0;
      drain_count      <= 3'd0;
      pipe_active      <= 4'd0;
      frame_start      <= 1'b0;
      band_start       <= 1'b0;
      save_end         <= 1'b0;
      mark_clear       <= 1'b0;
      rows_left        <= 9'd0;
      cfg_rows         <= 4'd0;
    end else begin
      frame_start <= 1'b0;
      band_start  <= 1'b0;
      save_end    <= 1'b0;
      mark_clear  <= 1'b0;

      if (clear_request) begin
        done <= 1'b0;
      end

      case (state)
        SEQ_IDLE: begin
          if (start_request) begin
            state     <= SEQ_ARM;
            read_hold <= 1'b1;
          end
        end

        // Read gating changes only after a cycle of read_hold, so that a ready
        // computed on the old state never accepts a read under the new one
        SEQ_ARM: begin
          state            <= SEQ_CONFIG;
          busy             <= 1'b1;
          done             <= 1'b0;
          running          <= 1'b1;
          band             <= 6'd0;
          band_next        <= 6'd1;
          band_next_exists <= (frame_rows > 9'd8);
          band_started     <= 1'b0;
          read_hold        <= 1'b0;
          pipe_active      <= pipes;
          frame_start      <= 1'b1;
          rows_left        <= frame_rows;
        end

        SEQ_CONFIG: begin
          state <= SEQ_TABLE;
        end

        SEQ_TABLE: begin
          if (band_count == 6'd0) begin
            state       <= SEQ_FINISH;
            pipe_active <= 4'd0;
          end else if (table_done) begin
            state <= SEQ_BEGIN;
          end
        end

        SEQ_BEGIN: begin
          state        <= SEQ_RUN;
          band_start   <= 1'b1;
          band_started <= 1'b1;
          cfg_rows     <= (rows_left >= 9'd8) ? 4'd8 : rows_left[3:0];
        end

        SEQ_RUN: begin
          if (&slice_open && all_marked) begin
            state       <= SEQ_CLOSE;
            read_hold   <= 1'b1;
            drain_count <= 3'd0;
          end
        end

        // Routed reads must reach the slices before the field is cleared
        SEQ_CLOSE: begin
          if (!drained) begin
            drain_count <= 3'd0;
          end else if (drain_count != 3'd7) begin
            drain_count <= drain_count + 3'd1;
          end
          if (advance) begin
            save_end     <= 1'b1;
            mark_clear   <= 1'b1;
            read_hold    <= 1'b0;
            band_started <= 1'b0;
            if (last_band) begin
              state       <= SEQ_FINISH;
              pipe_active <= 4'd0;
            end else begin
              state            <= SEQ_BEGIN;
              band             <= band + 6'd1;
              band_next        <= band_next + 6'd1;
              band_next_exists <= (band_next + 6'd1 < band_count);
              rows_left        <= rows_left - 9'd8;
            end
          end
        end

        SEQ_FINISH: begin
          if (frame_written) begin
            state     <= SEQ_END;
            read_hold <= 1'b1;
          end
        end

        SEQ_END: begin
          state     <= SEQ_IDLE;
          busy      <= 1'b0;
          done      <= 1'b1;
          running   <= 1'b0;
          read_hold <= 1'b0;
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= done & irq_enable;
    end
  end

  // ----------------------------------------------------------------------
  // Source loads, in band and slot order
  // ----------------------------------------------------------------------

  // The first source of a band may load while the band before it runs; the
  // others wait for their own band
  logic       loads_enabled;
  logic [6:0] load_count;
  logic [1:0] load_slot;
  logic       load_first;
  logic [2:0] load_next;

  assign load_index = load_count;
  assign load_base  = base_copy[load_slot];
  assign load_next  = next_source(load_slot, enable_copy[2:1], first_slot);

  // The load condition is registered; the router stays busy for several cycles
  // after taking a load, so the copy one cycle old never offers the same load twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= loads_enabled & (source_count != 2'd0) & (load_band < band_count)
                  & (load_first ? (load_band <= band_next) : (load_band <= band))
                  & ~(load_valid & load_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_enabled <= 1'b0;
      load_count    <= 7'd0;
      load_band     <= 6'd0;
      load_slot     <= 2'd0;
      load_first    <= 1'b1;
    end else if (state == SEQ_CONFIG) begin
      loads_enabled <= 1'b1;
      load_count    <= 7'd0;
      load_band     <= 6'd0;
      load_slot     <= enable_copy[0] ? 2'd0 : (enable_copy[1] ? 2'd1 : 2'd2);
      load_first    <= 1'b1;
    end else if (state == SEQ_IDLE) begin
      loads_enabled <= 1'b0;
    end else if (load_valid && load_ready) begin
      load_count <= load_count + 7'd1;
      load_slot  <= load_next[1:0];
      load_first <= load_next[2];
      if (load_next[2]) begin
        load_band <= load_band + 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Source commands, after the slice holds the whole segment
  // ----------------------------------------------------------------------

  logic [6:0] command_count;
  logic [5:0] command_band;
  logic [1:0] command_slot;
  logic       command_active;
  logic [3:0] command_pending;
  logic       command_start;
  logic [3:0] delivered;

  assign command_next   = next_source(command_slot, enable_copy[2:1], first_slot);
  assign command_finish = command_active & (command_pending == 4'd0);
  assign command_start  = ~command_active & (state == SEQ_RUN) & band_started & (source_count != 2'd0)
                        & (command_band == band) & (command_count < load_count) & table_done;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      delivered[s] = (delivered_total[s] > command_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count   <= 7'd0;
      command_band    <= 6'd0;
      command_slot    <= 2'd0;
      command_active  <= 1'b0;
      command_pending <= 4'd0;
      src_valid       <= 4'd0;
    end else if (state == SEQ_CONFIG) begin
      command_count   <= 7'd0;
      command_band    <= 6'd0;
      command_slot    <= enable_copy[0] ? 2'd0 : (enable_copy[1] ? 2'd1 : 2'd2);
      command_active  <= 1'b0;
      command_pending <= 4'd0;
      src_valid       <= 4'd0;
    end else begin
      if (command_start) begin
        command_active  <= 1'b1;
        command_pending <= 4'hf;
      end
      for (int s = 0; s < 4; s++) begin
        if (src_valid[s] && src_ready[s]) begin
          src_valid[s]       <= 1'b0;
          command_pending[s] <= 1'b0;
        end else if (command_pending[s] && delivered[s]) begin
          src_valid[s] <= 1'b1;
        end
      end
      if (command_finish) begin
        command_active <= 1'b0;
        command_count  <= command_count + 7'd1;
        command_slot   <= command_next[1:0];
        if (command_next[2]) begin
          command_band <= command_band + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      src_half          <= command_count[0];
      src_slot          <= command_slot;
      src_backward_flag <= backward_copy[command_slot];
    end
  end

  // ----------------------------------------------------------------------
  // Completed sources per slice over the frame
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_total <= '0;
    end else if (copy_now) begin
      done_total <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (src_done_held[s]) begin
          done_total[s] <= done_total[s] + 7'd1;
        end
      end
    end
  end

endmodule
