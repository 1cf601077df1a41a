// ----------------------------------------------------------------------
// macro_models.v  Four-state SRAM and clock gate models
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Single-port SRAM core
// ----------------------------------------------------------------------

// An unknown enable, write or address corrupts every word that the access
// might have written, and the read port, as the kit's own model does.
module macro_ram_model #(
  parameter BITS = 64
) (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [7:0]      addr_in,
  input      [BITS-1:0] wd_in,
  output reg [BITS-1:0] rd_out
);

  reg [BITS-1:0] memory [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out          <= memory[addr_in];
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule

// ----------------------------------------------------------------------
// Macros of the kit
// ----------------------------------------------------------------------

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  macro_ram_model #(.BITS(64)) u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram7_256x34 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [33:0] wd_in,
  output [33:0] rd_out
);

  macro_ram_model #(.BITS(34)) u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  macro_ram_model #(.BITS(128)) u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

// ----------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------

// Latch open while CLK is low, as in the cell
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK !== 1'b1) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
