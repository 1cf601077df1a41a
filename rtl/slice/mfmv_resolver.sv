// ----------------------------------------------------------------------
// mfmv_resolver.sv  Edge ranks and field bank write queues
// ----------------------------------------------------------------------

module mfmv_resolver #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 band_start,
  input  logic                 advance,
  output logic                 room,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_edge,
  input  logic [3*LANES-1:0]   lane_row,
  input  logic [7*LANES-1:0]   lane_column,
  input  logic [7*LANES-1:0]   lane_rank,
  input  logic [6:0]           lane_next_rank,
  input  logic [31*LANES-1:0]  lane_vector,

  input  logic                 exchange_valid,
  input  logic                 exchange_keep,
  input  logic [2:0]           exchange_row,
  input  logic [6:0]           exchange_column,
  input  logic [6:0]           exchange_rank,
  input  logic [30:0]          exchange_vector,
  input  logic                 exchange_next_east,
  input  logic [2:0]           exchange_next_row,
  input  logic [2:0]           exchange_next_column,
  output logic                 exchange_taken,

  output logic [3:0]           head_valid,
  output logic [3:0]           head_write,
  output logic [4*8-1:0]       head_address,
  output logic [4*31-1:0]      head_vector,
  input  logic [3:0]           head_pop,
  output logic                 empty
);

  localparam int CANDIDATES  = LANES + 1;
  localparam int QUEUE_DEPTH = LANES + 3;
  localparam int ENTRY_WIDTH = 40;

  // ----------------------------------------------------------------------
  // Candidates
  // ----------------------------------------------------------------------

  // The exchange vector is the last candidate
  logic [CANDIDATES-1:0]       push;
  logic [CANDIDATES-1:0]       edge_position;
  logic [CANDIDATES-1:0][2:0]  row;
  logic [CANDIDATES-1:0][6:0]  column;
  logic [CANDIDATES-1:0][6:0]  rank;
  logic [CANDIDATES-1:0][30:0] vector;
  logic [CANDIDATES-1:0][6:0]  slot_index;

  assign exchange_taken = exchange_valid & room;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      push[i]          = lane_valid[i] & advance;
      edge_position[i] = lane_edge[i];
      row[i]           = lane_row[3*i +: 3];
      column[i]        = lane_column[7*i +: 7];
      rank[i]          = lane_rank[7*i +: 7];
      vector[i]        = lane_vector[31*i +: 31];
    end
    push[LANES]          = exchange_taken;
    edge_position[LANES] = 1'b1;
    row[LANES]           = exchange_row;
    column[LANES]        = exchange_column;
    rank[LANES]          = exchange_rank;
    vector[LANES]        = exchange_vector;
    for (int i = 0; i < CANDIDATES; i++) begin
      slot_index[i] = {column[i][6], row[i], column[i][2:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Rank compare
  // ----------------------------------------------------------------------

  // A cleared rank is 0 and every rank is at least 0, so a position that
  // is not valid needs no separate test
  logic [127:0][6:0]            stored_rank;
  logic [CANDIDATES-1:0][15:0]  slot_high;
  logic [CANDIDATES-1:0][7:0]   slot_low;
  logic [CANDIDATES-1:0][127:0] slot_select;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      slot_high[i] = 16'd1 << slot_index[i][6:3];
      slot_low[i]  = 8'd1 << slot_index[i][2:0];
      for (int e = 0; e < 128; e++) begin
        slot_select[i][e] = slot_high[i][e/8] & slot_low[i][e%8];
      end
    end
  end

  // The lanes of one cycle carry one group and so one rank. Their compare
  // with all 128 stored ranks is made a cycle ahead and registered, so a
  // lane only selects one bit. Lane ranks never fall within a band, since
  // groups arrive in scan order and sources in slot order, so a position
  // that a lane writes now still passes for the lanes that follow.
  logic [6:0]       lane_rank_shared;
  logic [6:0]       lane_rank_upcoming;
  logic             upcoming_passes_exchange;
  logic [127:0]     lane_not_lower;
  logic [127:0]     lane_not_lower_next;
  logic [LANES-1:0] lane_passes;

  assign lane_rank_shared         = rank[0];
  assign lane_rank_upcoming       = advance ? lane_next_rank : lane_rank_shared;
  assign upcoming_passes_exchange = lane_rank_upcoming >= rank[LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_passes[i] = |(slot_select[i] & lane_not_lower);
    end
  end

  // The exchange vector's stored rank was read a cycle earlier. It is
  // queued after the lanes, so a lane that it outranks in the same cycle
  // may still be written, because the exchange vector lands last and its
  // rank is kept.
  logic [6:0]            exchange_stored;
  logic [CANDIDATES-1:0] write;
  logic [LANES-1:0]      lane_collides;
  logic [LANES-1:0]      lane_beats_exchange;
  logic                  exchange_wins;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_collides[i]       = push[i] & edge_position[i] & push[LANES] & slot_index[i] == slot_index[LANES];
      lane_beats_exchange[i] = lane_collides[i] & rank[i] > rank[LANES];
      write[i]               = !edge_position[i] || lane_passes[i];
    end
    exchange_wins = exchange_keep && rank[LANES] >= exchange_stored;
    write[LANES]  = exchange_wins && lane_beats_exchange == '0;
  end

  // Ranks written this cycle
  logic [127:0] lane_hit;
  logic [127:0] exchange_hit;

  always_comb begin
    lane_hit = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_hit = lane_hit | ({128{push[i] & edge_position[i] & write[i]}} & slot_select[i]);
    end
    exchange_hit = {128{push[LANES] & write[LANES]}} & slot_select[LANES];
  end

  // Rank flops, clocked only when an edge candidate arrives
  logic rank_clock;
  logic rank_enable;

  assign rank_enable = band_start | exchange_taken | |(push[LANES-1:0] & lane_edge);

  mfmv_clock_gate u_rank_gate (
    .clk          (clk),
    .enable       (rank_enable),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (rank_clock)
  );

  always_ff @(posedge rank_clock) begin
    if (!rst_n || band_start) begin
      stored_rank <= '0;
    end
    else begin
      for (int e = 0; e < 128; e++) begin
        if (exchange_hit[e]) begin
          stored_rank[e] <= rank[LANES];
        end
        else if (lane_hit[e]) begin
          stored_rank[e] <= lane_rank_shared;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      if (exchange_hit[e]) begin
        lane_not_lower_next[e] = upcoming_passes_exchange;
      end
      else if (lane_hit[e]) begin
        lane_not_lower_next[e] = 1'b1;
      end
      else begin
        lane_not_lower_next[e] = lane_rank_upcoming >= stored_rank[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || band_start) begin
      lane_not_lower <= '1;
    end
    else begin
      lane_not_lower <= lane_not_lower_next;
    end
  end

  // Read for the next exchange vector, with this cycle's rank writes
  // forwarded, since they land in the same edge
  logic [6:0]       next_index;
  logic [15:0]      next_high;
  logic [7:0]       next_low;
  logic [6:0]       next_stored;
  logic [LANES-1:0] next_from_lane;
  logic             next_from_exchange;

  assign next_index = {exchange_next_east, exchange_next_row, exchange_next_column};

  always_comb begin
    next_high   = 16'd1 << next_index[6:3];
    next_low    = 8'd1 << next_index[2:0];
    next_stored = '0;
    for (int e = 0; e < 128; e++) begin
      next_stored = next_stored | ({7{next_high[e/8] & next_low[e%8]}} & stored_rank[e]);
    end
    for (int i = 0; i < LANES; i++) begin
      next_from_lane[i] = push[i] & edge_position[i] & write[i] & slot_index[i] == next_index;
    end
    next_from_exchange = push[LANES] & write[LANES] & slot_index[LANES] == next_index;
  end

  always_ff @(posedge clk) begin
    if (band_start) begin
      exchange_stored <= '0;
    end
    else if (next_from_exchange) begin
      exchange_stored <= rank[LANES];
    end
    else if (next_from_lane != '0) begin
      exchange_stored <= lane_rank_shared;
    end
    else begin
      exchange_stored <= next_stored;
    end
  end

  // ----------------------------------------------------------------------
  // Bank queues
  // ----------------------------------------------------------------------

  // Every candidate takes a queue entry, so that the allocation waits for
  // no rank compare; a losing candidate leaves an entry with write low
  logic [3:0] bank_room;
  logic [3:0] bank_empty;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [CANDIDATES-1:0]             bank_push;
    logic [CANDIDATES*ENTRY_WIDTH-1:0] bank_data;
    logic [ENTRY_WIDTH-1:0]            head;

    always_comb begin
      for (int i = 0; i < CANDIDATES; i++) begin
        bank_push[i]                            = push[i] & column[i][1:0] == 2'(b);
        bank_data[i*ENTRY_WIDTH +: ENTRY_WIDTH] = {write[i], row[i], column[i][6:2], vector[i]};
      end
    end

    mfmv_write_queue #(
      .WIDTH  (ENTRY_WIDTH),
      .DEPTH  (QUEUE_DEPTH),
      .PUSHES (CANDIDATES)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (bank_push),
      .push_data  (bank_data),
      .pop        (head_pop[b]),
      .head_valid (head_valid[b]),
      .head_data  (head),
      .room       (bank_room[b]),
      .empty      (bank_empty[b])
    );

    assign head_write[b]            = head[39];
    assign head_address[8*b +: 8]   = head[38:31];
    assign head_vector[31*b +: 31]  = head[30:0];
  end

  assign room  = &bank_room;
  assign empty = &bank_empty;

endmodule
