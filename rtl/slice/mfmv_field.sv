// ----------------------------------------------------------------------
// mfmv_field.sv  Field banks, valid bits and field read port
// ----------------------------------------------------------------------

module mfmv_field (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              band_start,

  input  logic [3:0]        head_valid,
  input  logic [3:0]        head_write,
  input  logic [4*8-1:0]    head_address,
  input  logic [4*31-1:0]   head_vector,
  output logic [3:0]        head_pop,

  input  logic              fr_valid,
  input  logic [2:0]        fr_row,
  input  logic [5:0]        fr_pair,
  input  logic [1:0]        fr_tag,
  output logic              frr_valid,
  output logic [65:0]       frr_data,
  output logic [1:0]        frr_tag
);

  // ----------------------------------------------------------------------
  // Read request register
  // ----------------------------------------------------------------------

  logic       request_valid;
  logic [2:0] request_row;
  logic [5:0] request_pair;
  logic [1:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= fr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row  <= fr_row;
    request_pair <= fr_pair;
    request_tag  <= fr_tag;
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // An even pair lies in banks 0 and 1, an odd pair in banks 2 and 3
  logic [3:0]       read_bank;
  logic [3:0]       bank_write;
  logic [3:0][33:0] bank_data;
  logic [7:0]       read_address;

  assign read_address = {request_row, request_pair[5:1]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]  address;
    logic [30:0] vector;
    logic [33:0] word;

    assign read_bank[b]  = request_valid & (request_pair[0] == 1'(b / 2));
    assign head_pop[b]   = head_valid[b] & !read_bank[b];
    assign bank_write[b] = head_pop[b] & head_write[b];

    // Reads take the bank before queued writes
    assign address = read_bank[b] ? read_address : head_address[8*b +: 8];
    assign vector  = head_vector[31*b +: 31];
    assign word    = {3'b000, vector};

    mfmv_sram_256x34 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_bank[b] | bank_write[b]),
      .write      (bank_write[b]),
      .address    (address),
      .write_data (word),
      .read_data  (bank_data[b])
    );
  end

  // ----------------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------------

  // Position (r, c) is bit 128r + c, which is {address, bank} of its word
  logic [1023:0] valid;
  logic [1023:0] valid_set;
  logic          valid_clock;
  logic          valid_enable;

  // Address decode per bank, in two halves of four bits
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [15:0] high;
      logic [15:0] low;
      high = 16'd1 << head_address[8*b+4 +: 4];
      low  = 16'd1 << head_address[8*b +: 4];
      for (int a = 0; a < 256; a++) begin
        valid_set[4*a+b] = bank_write[b] & high[a/16] & low[a%16];
      end
    end
  end

  assign valid_enable = band_start | |bank_write;

  mfmv_clock_gate u_valid_gate (
    .clk          (clk),
    .enable       (valid_enable),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!rst_n || band_start) begin
      valid <= '0;
    end
    else begin
      valid <= valid | valid_set;
    end
  end

  // Valid bits of the requested pair as a one-hot select
  logic [511:0] pair_select;
  logic         low_valid;
  logic         high_valid;

  logic [63:0] pair_high;
  logic [7:0]  pair_low;

  always_comb begin
    pair_high = 64'd1 << {request_row, request_pair[5:3]};
    pair_low  = 8'd1 << request_pair[2:0];
    for (int q = 0; q < 512; q++) begin
      pair_select[q] = pair_high[q/8] & pair_low[q%8];
    end
    low_valid   = 1'b0;
    high_valid  = 1'b0;
    for (int q = 0; q < 512; q++) begin
      low_valid  = low_valid | (pair_select[q] & valid[2*q]);
      high_valid = high_valid | (pair_select[q] & valid[2*q+1]);
    end
  end

  // ----------------------------------------------------------------------
  // Read response
  // ----------------------------------------------------------------------

  logic       response_pending;
  logic       response_odd;
  logic       response_low_valid;
  logic       response_high_valid;
  logic [1:0] response_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
    end
    else begin
      response_pending <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_odd        <= request_pair[0];
    response_low_valid  <= low_valid;
    response_high_valid <= high_valid;
    response_tag        <= request_tag;
  end

  // The macro data passes one AND-OR level, whose selects come from
  // flops, so that the response leaves the unit from a register within
  // the three cycles
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic        low_from_bank0;
  logic        low_from_bank2;
  logic        high_from_bank1;
  logic        high_from_bank3;

  assign low_from_bank0  = response_low_valid & !response_odd;
  assign low_from_bank2  = response_low_valid & response_odd;
  assign high_from_bank1 = response_high_valid & !response_odd;
  assign high_from_bank3 = response_high_valid & response_odd;

  assign low_word  = ({32{low_from_bank0}} & bank_data[0][31:0]) | ({32{low_from_bank2}} & bank_data[2][31:0]);
  assign high_word = ({32{high_from_bank1}} & bank_data[1][31:0]) | ({32{high_from_bank3}} & bank_data[3][31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frr_valid <= 1'b0;
    end
    else begin
      frr_valid <= response_pending;
    end
  end

  always_ff @(posedge clk) begin
    frr_data <= {response_high_valid, high_word, response_low_valid, low_word};
    frr_tag  <= response_tag;
  end

endmodule
