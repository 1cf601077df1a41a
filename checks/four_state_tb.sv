// ----------------------------------------------------------------------
// four_state_tb.sv  Control outputs after reset, registers from X
// ----------------------------------------------------------------------

`timescale 1ps/10fs

module four_state_tb;

  localparam real    HALF_PERIOD   = 444.45;
  localparam integer RESET_CYCLES  = 24;
  localparam integer IDLE_CYCLES   = 64;
  localparam integer CONTROLS      = 32;

  // ====================================================================
  // Ports of the unit
  // ====================================================================

  reg          clk;
  reg          rst_n;
  reg          axil_clk;
  reg          axil_rst_n;
  wire         irq;
  reg          scan_en;
  reg          test_mode;
  reg  [75:0]  scan_in;
  wire [75:0]  scan_out;

  reg  [3:0]   mw_valid;
  wire [3:0]   mw_ready;
  reg  [127:0] mw_data;
  reg  [3:0]   sr_valid;
  wire [3:0]   sr_ready;
  reg  [9:0]   sr_col;
  wire [3:0]   srr_valid;
  reg  [3:0]   srr_ready;
  wire [75:0]  srr_data [0:3];
  reg  [3:0]   fr_valid;
  wire [3:0]   fr_ready;
  reg  [5:0]   fr_band;
  reg  [2:0]   fr_row;
  reg  [7:0]   fr_pair;
  wire [3:0]   frr_valid;
  reg  [3:0]   frr_ready;
  wire [65:0]  frr_data [0:3];

  wire         dma_rd_desc_valid;
  reg          dma_rd_desc_ready;
  wire [63:0]  dma_rd_desc_data;
  reg          dma_rd_valid;
  wire         dma_rd_ready;
  reg  [127:0] dma_rd_data;
  reg  [3:0]   dma_rd_tag;
  reg          dma_rd_last;
  wire         dma_wr_desc_valid;
  reg          dma_wr_desc_ready;
  wire [63:0]  dma_wr_desc_data;
  wire         dma_wr_valid;
  reg          dma_wr_ready;
  wire [127:0] dma_wr_data;
  wire [3:0]   dma_wr_tag;
  wire         dma_wr_last;

  reg          axil_awvalid;
  wire         axil_awready;
  reg  [11:0]  axil_awaddr;
  reg          axil_wvalid;
  wire         axil_wready;
  reg  [31:0]  axil_wdata;
  reg  [3:0]   axil_wstrb;
  wire         axil_bvalid;
  reg          axil_bready;
  wire [1:0]   axil_bresp;
  reg          axil_arvalid;
  wire         axil_arready;
  reg  [11:0]  axil_araddr;
  wire         axil_rvalid;
  reg          axil_rready;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;

  // ====================================================================
  // Unit
  // ====================================================================

  mfmv_top dut (
    .pipe0_mw_valid    (mw_valid[0]),
    .pipe0_mw_ready    (mw_ready[0]),
    .pipe0_mw_data     (mw_data),
    .pipe0_sr_valid    (sr_valid[0]),
    .pipe0_sr_ready    (sr_ready[0]),
    .pipe0_sr_col      (sr_col),
    .pipe0_srr_valid   (srr_valid[0]),
    .pipe0_srr_ready   (srr_ready[0]),
    .pipe0_srr_data    (srr_data[0]),
    .pipe0_fr_valid    (fr_valid[0]),
    .pipe0_fr_ready    (fr_ready[0]),
    .pipe0_fr_band     (fr_band),
    .pipe0_fr_row      (fr_row),
    .pipe0_fr_pair     (fr_pair),
    .pipe0_frr_valid   (frr_valid[0]),
    .pipe0_frr_ready   (frr_ready[0]),
    .pipe0_frr_data    (frr_data[0]),

    .pipe1_mw_valid    (mw_valid[1]),
    .pipe1_mw_ready    (mw_ready[1]),
    .pipe1_mw_data     (mw_data),
    .pipe1_sr_valid    (sr_valid[1]),
    .pipe1_sr_ready    (sr_ready[1]),
    .pipe1_sr_col      (sr_col),
    .pipe1_srr_valid   (srr_valid[1]),
    .pipe1_srr_ready   (srr_ready[1]),
    .pipe1_srr_data    (srr_data[1]),
    .pipe1_fr_valid    (fr_valid[1]),
    .pipe1_fr_ready    (fr_ready[1]),
    .pipe1_fr_band     (fr_band),
    .pipe1_fr_row      (fr_row),
    .pipe1_fr_pair     (fr_pair),
    .pipe1_frr_valid   (frr_valid[1]),
    .pipe1_frr_ready   (frr_ready[1]),
    .pipe1_frr_data    (frr_data[1]),

    .pipe2_mw_valid    (mw_valid[2]),
    .pipe2_mw_ready    (mw_ready[2]),
    .pipe2_mw_data     (mw_data),
    .pipe2_sr_valid    (sr_valid[2]),
    .pipe2_sr_ready    (sr_ready[2]),
    .pipe2_sr_col      (sr_col),
    .pipe2_srr_valid   (srr_valid[2]),
    .pipe2_srr_ready   (srr_ready[2]),
    .pipe2_srr_data    (srr_data[2]),
    .pipe2_fr_valid    (fr_valid[2]),
    .pipe2_fr_ready    (fr_ready[2]),
    .pipe2_fr_band     (fr_band),
    .pipe2_fr_row      (fr_row),
    .pipe2_fr_pair     (fr_pair),
    .pipe2_frr_valid   (frr_valid[2]),
    .pipe2_frr_ready   (frr_ready[2]),
    .pipe2_frr_data    (frr_data[2]),

    .pipe3_mw_valid    (mw_valid[3]),
    .pipe3_mw_ready    (mw_ready[3]),
    .pipe3_mw_data     (mw_data),
    .pipe3_sr_valid    (sr_valid[3]),
    .pipe3_sr_ready    (sr_ready[3]),
    .pipe3_sr_col      (sr_col),
    .pipe3_srr_valid   (srr_valid[3]),
    .pipe3_srr_ready   (srr_ready[3]),
    .pipe3_srr_data    (srr_data[3]),
    .pipe3_fr_valid    (fr_valid[3]),
    .pipe3_fr_ready    (fr_ready[3]),
    .pipe3_fr_band     (fr_band),
    .pipe3_fr_row      (fr_row),
    .pipe3_fr_pair     (fr_pair),
    .pipe3_frr_valid   (frr_valid[3]),
    .pipe3_frr_ready   (frr_ready[3]),
    .pipe3_frr_data    (frr_data[3]),

    .dma_rd_desc_valid (dma_rd_desc_valid),
    .dma_rd_desc_ready (dma_rd_desc_ready),
    .dma_rd_desc_data  (dma_rd_desc_data),
    .dma_rd_valid      (dma_rd_valid),
    .dma_rd_ready      (dma_rd_ready),
    .dma_rd_data       (dma_rd_data),
    .dma_rd_tag        (dma_rd_tag),
    .dma_rd_last       (dma_rd_last),
    .dma_wr_desc_valid (dma_wr_desc_valid),
    .dma_wr_desc_ready (dma_wr_desc_ready),
    .dma_wr_desc_data  (dma_wr_desc_data),
    .dma_wr_valid      (dma_wr_valid),
    .dma_wr_ready      (dma_wr_ready),
    .dma_wr_data       (dma_wr_data),
    .dma_wr_tag        (dma_wr_tag),
    .dma_wr_last       (dma_wr_last),

    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),

    .irq               (irq),
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ====================================================================
  // Control outputs
  // ====================================================================

  wire [1:0] control [0:CONTROLS-1];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pipe
      assign control[5*p]   = {1'b0, mw_ready[p]};
      assign control[5*p+1] = {1'b0, sr_ready[p]};
      assign control[5*p+2] = {1'b0, srr_valid[p]};
      assign control[5*p+3] = {1'b0, fr_ready[p]};
      assign control[5*p+4] = {1'b0, frr_valid[p]};
    end
  endgenerate

  assign control[20] = {1'b0, dma_rd_desc_valid};
  assign control[21] = {1'b0, dma_rd_ready};
  assign control[22] = {1'b0, dma_wr_desc_valid};
  assign control[23] = {1'b0, dma_wr_valid};
  assign control[24] = {1'b0, axil_awready};
  assign control[25] = {1'b0, axil_wready};
  assign control[26] = {1'b0, axil_bvalid};
  assign control[27] = axil_bresp;
  assign control[28] = {1'b0, axil_arready};
  assign control[29] = {1'b0, axil_rvalid};
  assign control[30] = axil_rresp;
  assign control[31] = {1'b0, irq};

  function [8*20-1:0] control_name(input integer index);
    case (index)
      20:      control_name = "dma_rd_desc_valid";
      21:      control_name = "dma_rd_ready";
      22:      control_name = "dma_wr_desc_valid";
      23:      control_name = "dma_wr_valid";
      24:      control_name = "axil_awready";
      25:      control_name = "axil_wready";
      26:      control_name = "axil_bvalid";
      27:      control_name = "axil_bresp";
      28:      control_name = "axil_arready";
      29:      control_name = "axil_rvalid";
      30:      control_name = "axil_rresp";
      31:      control_name = "irq";
      default: control_name = "";
    endcase
  endfunction

  function [8*20-1:0] pipe_name(input integer index);
    case (index % 5)
      0:       pipe_name = "mw_ready";
      1:       pipe_name = "sr_ready";
      2:       pipe_name = "srr_valid";
      3:       pipe_name = "fr_ready";
      default: pipe_name = "frr_valid";
    endcase
  endfunction

  // ====================================================================
  // Clocks from one source
  // ====================================================================

  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
  end

  always begin
    #(HALF_PERIOD);
    clk      = 1'b1;
    axil_clk = ~axil_clk;
    #(HALF_PERIOD);
    clk      = 1'b0;
  end

  // ====================================================================
  // Stimulus and checks
  // ====================================================================

  // Data inputs stay unknown throughout: control must not depend on a
  // payload whose valid is low.
  initial begin
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = 76'd0;
    rst_n             = 1'b0;
    axil_rst_n        = 1'b0;

    mw_valid          = 4'b0000;
    sr_valid          = 4'b0000;
    fr_valid          = 4'b0000;
    srr_ready         = 4'b1111;
    frr_ready         = 4'b1111;
    mw_data           = {128{1'bx}};
    sr_col            = {10{1'bx}};
    fr_band           = {6{1'bx}};
    fr_row            = {3{1'bx}};
    fr_pair           = {8{1'bx}};

    dma_rd_desc_ready = 1'b1;
    dma_rd_valid      = 1'b0;
    dma_rd_data       = {128{1'bx}};
    dma_rd_tag        = {4{1'bx}};
    dma_rd_last       = 1'bx;
    dma_wr_desc_ready = 1'b1;
    dma_wr_ready      = 1'b1;

    axil_awvalid      = 1'b0;
    axil_awaddr       = {12{1'bx}};
    axil_wvalid       = 1'b0;
    axil_wdata        = {32{1'bx}};
    axil_wstrb        = {4{1'bx}};
    axil_bready       = 1'b1;
    axil_arvalid      = 1'b0;
    axil_araddr       = {12{1'bx}};
    axil_rready       = 1'b1;
  end

  integer cycle;
  integer index;
  integer unknown_samples [0:CONTROLS-1];
  integer failures;
  integer unknown_at_start;
  reg [1:0] first_value [0:CONTROLS-1];

  initial begin
    failures         = 0;
    unknown_at_start = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown_samples[index] = 0;
    end

    // Registers must start unknown, or the check proves nothing
    @(negedge clk);
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (^control[index] === 1'bx) begin
        unknown_at_start = unknown_at_start + 1;
      end
    end
    $display("start %0d of %0d control outputs unknown before the resets act",
             unknown_at_start, CONTROLS);

    // Both resets, released together between rising edges
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;

    // Idle: sample every control output between rising edges
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (^control[index] === 1'bx) begin
          unknown_samples[index] = unknown_samples[index] + 1;
        end
        if (cycle == 0) begin
          first_value[index] = control[index];
        end
      end
    end

    // Report
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown_samples[index] != 0) begin
        failures = failures + 1;
      end
      if (index < 20) begin
        $display("  pipe%0d_%-14s first %b  last %b  unknown in %0d of %0d cycles",
                 index / 5, pipe_name(index), first_value[index][0], control[index][0],
                 unknown_samples[index], IDLE_CYCLES);
      end
      else if (index == 27 || index == 30) begin
        $display("  %-20s first %b last %b  unknown in %0d of %0d cycles",
                 control_name(index), first_value[index], control[index],
                 unknown_samples[index], IDLE_CYCLES);
      end
      else begin
        $display("  %-20s first %b  last %b  unknown in %0d of %0d cycles",
                 control_name(index), first_value[index][0], control[index][0],
                 unknown_samples[index], IDLE_CYCLES);
      end
    end
    $display("result %0d of %0d control outputs unknown after reset, %0d reset and %0d idle cycles",
             failures, CONTROLS, RESET_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule
