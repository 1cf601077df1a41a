// ----------------------------------------------------------------------
// mfmv_proj.sv  Slice projection unit
// ----------------------------------------------------------------------

module mfmv_proj #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    cfg_cols,
  input  logic [3:0]    cfg_rows,
  input  logic          band_start,

  input  logic          grp_valid,
  output logic          grp_ready,
  input  logic [231:0]  grp_records,
  input  logic [2:0]    grp_row,
  input  logic [3:0]    grp_group,
  input  logic [7:0]    grp_mask,
  input  logic [1:0]    grp_slot,
  input  logic          grp_backward,
  input  logic [181:0]  grp_table,
  output logic          idle,

  output logic          west_out_valid,
  input  logic          west_out_ready,
  output logic [41:0]   west_out_data,
  output logic          east_out_valid,
  input  logic          east_out_ready,
  output logic [41:0]   east_out_data,
  input  logic          west_in_valid,
  output logic          west_in_ready,
  input  logic [41:0]   west_in_data,
  input  logic          east_in_valid,
  output logic          east_in_ready,
  input  logic [41:0]   east_in_data,

  input  logic          fr_valid,
  input  logic [2:0]    fr_row,
  input  logic [5:0]    fr_pair,
  input  logic [1:0]    fr_tag,
  output logic          frr_valid,
  output logic [65:0]   frr_data,
  output logic [1:0]    frr_tag
);

  localparam int CHUNKS    = (8 + LANES - 1) / LANES;
  localparam int OUT_DEPTH = LANES + 2;

  // ----------------------------------------------------------------------
  // Stall
  // ----------------------------------------------------------------------

  // Lanes move only when every bank queue and both exchange outputs can
  // take a full cycle of pushes
  logic bank_room;
  logic west_room;
  logic east_room;
  logic advance;

  assign advance = bank_room & west_room & east_room;

  // ----------------------------------------------------------------------
  // P4  group register and record select
  // ----------------------------------------------------------------------

  // One bit per chunk of LANES records that still holds a projectable record
  logic [CHUNKS-1:0] group_chunks;
  logic [CHUNKS-1:0] incoming_chunks;
  logic [CHUNKS-1:0] chunk_first;
  logic [CHUNKS-1:0] chunk_rest;
  logic              group_held;
  logic              group_last;
  logic              accept;
  logic              issue;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      incoming_chunks[c] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (LANES * c + k < 8) begin
          incoming_chunks[c] = incoming_chunks[c] | grp_mask[LANES*c+k];
        end
      end
    end
  end

  assign chunk_first = group_chunks & (~group_chunks + 1'b1);
  assign chunk_rest  = group_chunks & ~chunk_first;
  assign group_held  = group_chunks != '0;
  assign group_last  = chunk_rest == '0;
  assign grp_ready   = !group_held | (group_last & advance);
  assign accept      = grp_valid & grp_ready;
  assign issue       = group_held & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_chunks <= '0;
    end
    else if (accept) begin
      group_chunks <= incoming_chunks;
    end
    else if (issue) begin
      group_chunks <= chunk_rest;
    end
  end

  // Group payload, clocked only when a group is taken
  logic         group_clock;
  logic [231:0] group_records;
  logic [2:0]   group_row;
  logic [3:0]   group_number;
  logic [7:0]   group_mask;
  logic [1:0]   group_slot;
  logic         group_backward;
  logic [181:0] group_table;

  mfmv_clock_gate u_group_gate (
    .clk          (clk),
    .enable       (accept),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_records  <= grp_records;
    group_row      <= grp_row;
    group_number   <= grp_group;
    group_mask     <= grp_mask;
    group_slot     <= grp_slot;
    group_backward <= grp_backward;
    group_table    <= grp_table;
  end

  // Record and table entry for each lane
  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][28:0] lane_record;
  logic [LANES-1:0]       lane_present;
  logic [LANES-1:0][25:0] lane_entry;
  logic [LANES-1:0][25:0] lane_in_vector;
  logic [LANES-1:0][4:0]  lane_in_ref_offset;
  logic [LANES-1:0][19:0] lane_in_scale;
  logic [LANES-1:0][2:0]  lane_in_index;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_record[k]   = '0;
      lane_present[k]  = 1'b0;
      lane_in_index[k] = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        if (LANES * c + k < 8) begin
          lane_record[k]   = lane_record[k] | ({29{chunk_first[c]}} & group_records[29*(LANES*c+k) +: 29]);
          lane_present[k]  = lane_present[k] | (chunk_first[c] & group_mask[LANES*c+k]);
          lane_in_index[k] = lane_in_index[k] | ({3{chunk_first[c]}} & 3'(LANES * c + k));
        end
      end

      // Reference 0 selects no entry, so it reads as not valid
      lane_entry[k] = '0;
      for (int j = 1; j < 8; j++) begin
        lane_entry[k] = lane_entry[k] | ({26{lane_record[k][28:26] == 3'(j)}} & group_table[26*(j-1) +: 26]);
      end

      lane_in_valid[k]      = issue & lane_present[k] & lane_entry[k][25];
      lane_in_vector[k]     = lane_record[k][25:0];
      lane_in_ref_offset[k] = lane_entry[k][24:20];
      lane_in_scale[k]      = lane_entry[k][19:0];
    end
  end

  // ----------------------------------------------------------------------
  // P5 to P8  lanes
  // ----------------------------------------------------------------------

  // Every lane carries the same next rank; lane 0's copy is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][6:0]  lane_next_rank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_local;
  logic [LANES-1:0]       lane_west;
  logic [LANES-1:0]       lane_east;
  logic [LANES-1:0]       lane_edge;
  logic [3*LANES-1:0]     lane_row;
  logic [7*LANES-1:0]     lane_column;
  logic [7*LANES-1:0]     lane_rank;
  logic [31*LANES-1:0]    lane_vector;
  logic [42*LANES-1:0]    lane_exchange;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    mfmv_proj_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .cfg_cols      (cfg_cols),
      .cfg_rows      (cfg_rows),
      .in_valid      (lane_in_valid[k]),
      .in_vector     (lane_in_vector[k]),
      .in_ref_offset (lane_in_ref_offset[k]),
      .in_scale      (lane_in_scale[k]),
      .in_backward   (group_backward),
      .in_slot       (group_slot),
      .in_row        (group_row),
      .in_group      (group_number),
      .in_index      (lane_in_index[k]),
      .next_rank     (lane_next_rank[k]),
      .busy          (lane_busy[k]),
      .out_local     (lane_local[k]),
      .out_west      (lane_west[k]),
      .out_east      (lane_east[k]),
      .out_edge      (lane_edge[k]),
      .out_row       (lane_row[3*k +: 3]),
      .out_column    (lane_column[7*k +: 7]),
      .out_rank      (lane_rank[7*k +: 7]),
      .out_vector    (lane_vector[31*k +: 31])
    );

    // Exchange vector: slot, source row, target row, edge column, vector
    assign lane_exchange[42*k +: 42] = {lane_rank[7*k+2 +: 5], lane_row[3*k +: 3], lane_column[7*k +: 3], lane_vector[31*k +: 31]};
  end

  // ----------------------------------------------------------------------
  // Exchange outputs
  // ----------------------------------------------------------------------

  logic west_out_empty;
  logic east_out_empty;

  mfmv_write_queue #(
    .WIDTH  (42),
    .DEPTH  (OUT_DEPTH),
    .PUSHES (LANES)
  ) u_west_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lane_west & {LANES{advance}}),
    .push_data  (lane_exchange),
    .pop        (west_out_ready),
    .head_valid (west_out_valid),
    .head_data  (west_out_data),
    .room       (west_room),
    .empty      (west_out_empty)
  );

  mfmv_write_queue #(
    .WIDTH  (42),
    .DEPTH  (OUT_DEPTH),
    .PUSHES (LANES)
  ) u_east_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lane_east & {LANES{advance}}),
    .push_data  (lane_exchange),
    .pop        (east_out_ready),
    .head_valid (east_out_valid),
    .head_data  (east_out_data),
    .room       (east_room),
    .empty      (east_out_empty)
  );

  // ----------------------------------------------------------------------
  // Exchange inputs
  // ----------------------------------------------------------------------

  // One register each way; ready comes straight from its flop, so a side
  // takes at most one vector every second cycle
  logic        west_full;
  logic        east_full;
  logic [41:0] west_held;
  logic [41:0] east_held;
  logic        last_from_west;
  logic        pick_west;

  assign west_in_ready = !west_full;
  assign east_in_ready = !east_full;
  assign pick_west     = west_full & (!east_full | !last_from_west);

  // A held vector is chosen in one cycle, which reads its stored rank,
  // and compared in the next
  logic        exchange_phase;
  logic        exchange_west;
  logic        exchange_taken;
  logic [41:0] exchange_data;
  logic [6:0]  exchange_column;
  logic        next_west;
  logic [2:0]  next_row;
  logic [2:0]  next_edge_column;

  assign exchange_data   = exchange_west ? west_held : east_held;
  assign exchange_column = {exchange_west ? 4'b0000 : 4'b1111, exchange_data[33:31]};
  assign next_west       = exchange_phase ? exchange_west : pick_west;
  assign next_row        = next_west ? west_held[36:34] : east_held[36:34];
  assign next_edge_column = next_west ? west_held[33:31] : east_held[33:31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_full      <= 1'b0;
      east_full      <= 1'b0;
      last_from_west <= 1'b0;
      exchange_phase <= 1'b0;
    end
    else begin
      if (west_in_valid && !west_full) begin
        west_full <= 1'b1;
      end
      else if (exchange_taken && exchange_west) begin
        west_full <= 1'b0;
      end

      if (east_in_valid && !east_full) begin
        east_full <= 1'b1;
      end
      else if (exchange_taken && !exchange_west) begin
        east_full <= 1'b0;
      end

      if (!exchange_phase) begin
        exchange_phase <= west_full | east_full;
      end
      else if (exchange_taken) begin
        exchange_phase <= 1'b0;
        last_from_west <= exchange_west;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!exchange_phase) begin
      exchange_west <= pick_west;
    end
    if (west_in_valid && !west_full) begin
      west_held <= west_in_data;
    end
    if (east_in_valid && !east_full) begin
      east_held <= east_in_data;
    end
  end

  // ----------------------------------------------------------------------
  // P9  resolver and bank queues
  // ----------------------------------------------------------------------

  logic [3:0]        head_valid;
  logic [3:0]        head_write;
  logic [4*8-1:0]    head_address;
  logic [4*31-1:0]   head_vector;
  logic [3:0]        head_pop;
  logic              queues_empty;

  mfmv_resolver #(
    .LANES (LANES)
  ) u_resolver (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .band_start      (band_start),
    .advance         (advance),
    .room            (bank_room),
    .lane_valid      (lane_local),
    .lane_edge       (lane_edge),
    .lane_row        (lane_row),
    .lane_column     (lane_column),
    .lane_rank       (lane_rank),
    .lane_next_rank  (lane_next_rank[0]),
    .lane_vector     (lane_vector),
    .exchange_valid  (exchange_phase),
    .exchange_keep   ({1'b0, exchange_column} < cfg_cols),
    .exchange_row    (exchange_data[36:34]),
    .exchange_column (exchange_column),
    .exchange_rank   ({exchange_data[41:37], exchange_west ? 2'd0 : 2'd2}),
    .exchange_vector (exchange_data[30:0]),
    .exchange_next_east   (!next_west),
    .exchange_next_row    (next_row),
    .exchange_next_column (next_edge_column),
    .exchange_taken  (exchange_taken),
    .head_valid      (head_valid),
    .head_write      (head_write),
    .head_address    (head_address),
    .head_vector     (head_vector),
    .head_pop        (head_pop),
    .empty           (queues_empty)
  );

  // ----------------------------------------------------------------------
  // P10  field banks and read port
  // ----------------------------------------------------------------------

  mfmv_field u_field (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .band_start   (band_start),
    .head_valid   (head_valid),
    .head_write   (head_write),
    .head_address (head_address),
    .head_vector  (head_vector),
    .head_pop     (head_pop),
    .fr_valid     (fr_valid),
    .fr_row       (fr_row),
    .fr_pair      (fr_pair),
    .fr_tag       (fr_tag),
    .frr_valid    (frr_valid),
    .frr_data     (frr_data),
    .frr_tag      (frr_tag)
  );

  // ----------------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------------

  assign idle = !group_held & (lane_busy == '0) & queues_empty & !west_full & !east_full & west_out_empty & east_out_empty;

endmodule
