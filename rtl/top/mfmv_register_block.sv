// ----------------------------------------------------------------------
// mfmv_register_block.sv  AXI4-Lite registers for the next frame
// ----------------------------------------------------------------------

module mfmv_register_block (
  input  logic              axil_clk,
  input  logic              rst_n,

  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [11:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [11:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  input  logic              status_busy,
  input  logic              status_done,
  input  logic [5:0]        status_band,

  output logic              start_pulse,
  output logic              done_clear_pulse,
  output logic              irq_enable,
  output logic              save_enable,
  output logic [9:0]        frame_cols,
  output logic [8:0]        frame_rows,
  output logic [7:0]        cur_hint,
  output logic [3:0]        hint_bits,
  output logic [3:0]        pipes,
  output logic [35:0]       save_base,
  output logic [2:0]        src_enable,
  output logic [2:0]        src_backward,
  output logic [2:0][7:0]   src_hint,
  output logic [2:0][55:0]  src_saved,
  output logic [2:0][35:0]  src_base
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [9:0] WORD_CTRL    = 10'h000;
  localparam logic [9:0] WORD_STATUS  = 10'h001;
  localparam logic [9:0] WORD_FRAME   = 10'h002;
  localparam logic [9:0] WORD_ORDER   = 10'h003;
  localparam logic [9:0] WORD_SAVE_LO = 10'h004;
  localparam logic [9:0] WORD_SAVE_HI = 10'h005;
  localparam logic [9:0] WORD_SOURCE  = 10'h008;

  // Byte lanes follow the strobes; an address that is not word aligned maps no register
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_held;
  logic        data_held;
  logic        write_now;
  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic [5:0]  status_copy_band;
  logic        status_copy_busy;
  logic        status_copy_done;

  assign axil_bresp   = 2'b00;
  assign axil_rresp   = 2'b00;
  assign address_take = axil_awvalid & axil_awready;
  assign data_take    = axil_wvalid & axil_wready;
  assign read_take    = axil_arvalid & axil_arready;
  assign write_now    = address_held & data_held & ~axil_bvalid;

  // ----------------------------------------------------------------------
  // Write channels
  // ----------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_bvalid  <= 1'b0;
    end else begin
      address_held <= (address_held & ~write_now) | address_take;
      data_held    <= (data_held & ~write_now) | data_take;
      axil_awready <= ~((address_held & ~write_now) | address_take);
      axil_wready  <= ~((data_held & ~write_now) | data_take);
      axil_bvalid  <= (axil_bvalid & ~axil_bready) | write_now;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (address_take) begin
      write_address <= axil_awaddr;
    end
    if (data_take) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // ----------------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------------

  logic [9:0] write_word;
  logic       write_aligned;
  logic       write_ctrl;
  logic       write_status;
  logic       write_frame;
  logic       write_order;
  logic       write_save_lo;
  logic       write_save_hi;
  logic [2:0] write_src_ctrl;
  logic [2:0] write_src_hints0;
  logic [2:0] write_src_hints1;
  logic [2:0] write_src_base_lo;
  logic [2:0] write_src_base_hi;

  assign write_word    = write_address[11:2];
  assign write_aligned = write_now & (write_address[1:0] == 2'd0);
  assign write_ctrl    = write_aligned & (write_word == WORD_CTRL);
  assign write_status  = write_aligned & (write_word == WORD_STATUS);
  assign write_frame   = write_aligned & (write_word == WORD_FRAME);
  assign write_order   = write_aligned & (write_word == WORD_ORDER);
  assign write_save_lo = write_aligned & (write_word == WORD_SAVE_LO);
  assign write_save_hi = write_aligned & (write_word == WORD_SAVE_HI);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      write_src_ctrl[k]    = write_aligned & (write_word == WORD_SOURCE + 10'(8 * k));
      write_src_hints0[k]  = write_aligned & (write_word == WORD_SOURCE + 10'(8 * k + 1));
      write_src_hints1[k]  = write_aligned & (write_word == WORD_SOURCE + 10'(8 * k + 2));
      write_src_base_lo[k] = write_aligned & (write_word == WORD_SOURCE + 10'(8 * k + 3));
      write_src_base_hi[k] = write_aligned & (write_word == WORD_SOURCE + 10'(8 * k + 4));
    end
  end

  // control, frame, order and save base
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      irq_enable  <= 1'b0;
      save_enable <= 1'b0;
      frame_cols  <= 10'd0;
      frame_rows  <= 9'd0;
      cur_hint    <= 8'd0;
      hint_bits   <= 4'd0;
      pipes       <= 4'd0;
      save_base   <= 36'd0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        irq_enable  <= write_data[1];
        save_enable <= write_data[2];
      end
      if (write_frame && write_strobe[0]) begin
        frame_cols[7:0] <= write_data[7:0];
      end
      if (write_frame && write_strobe[1]) begin
        frame_cols[9:8] <= write_data[9:8];
      end
      if (write_frame && write_strobe[2]) begin
        frame_rows[7:0] <= write_data[23:16];
      end
      if (write_frame && write_strobe[3]) begin
        frame_rows[8] <= write_data[24];
      end
      if (write_order && write_strobe[0]) begin
        cur_hint <= write_data[7:0];
      end
      if (write_order && write_strobe[1]) begin
        hint_bits <= write_data[11:8];
      end
      if (write_order && write_strobe[2]) begin
        pipes <= write_data[19:16];
      end
      if (write_save_lo && write_strobe[1]) begin
        save_base[3:0] <= write_data[15:12];
      end
      if (write_save_lo && write_strobe[2]) begin
        save_base[11:4] <= write_data[23:16];
      end
      if (write_save_lo && write_strobe[3]) begin
        save_base[19:12] <= write_data[31:24];
      end
      if (write_save_hi && write_strobe[0]) begin
        save_base[27:20] <= write_data[7:0];
      end
      if (write_save_hi && write_strobe[1]) begin
        save_base[35:28] <= write_data[15:8];
      end
    end
  end

  // source slots
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      src_enable   <= 3'd0;
      src_backward <= 3'd0;
      src_hint     <= '0;
      src_saved    <= '0;
      src_base     <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (write_src_ctrl[k] && write_strobe[0]) begin
          src_enable[k]   <= write_data[0];
          src_backward[k] <= write_data[1];
        end
        if (write_src_ctrl[k] && write_strobe[1]) begin
          src_hint[k] <= write_data[15:8];
        end
        for (int b = 0; b < 4; b++) begin
          if (write_src_hints0[k] && write_strobe[b]) begin
            src_saved[k][8*b +: 8] <= write_data[8*b +: 8];
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (write_src_hints1[k] && write_strobe[b]) begin
            src_saved[k][32 + 8*b +: 8] <= write_data[8*b +: 8];
          end
        end
        if (write_src_base_lo[k] && write_strobe[1]) begin
          src_base[k][3:0] <= write_data[15:12];
        end
        if (write_src_base_lo[k] && write_strobe[2]) begin
          src_base[k][11:4] <= write_data[23:16];
        end
        if (write_src_base_lo[k] && write_strobe[3]) begin
          src_base[k][19:12] <= write_data[31:24];
        end
        if (write_src_base_hi[k] && write_strobe[0]) begin
          src_base[k][27:20] <= write_data[7:0];
        end
        if (write_src_base_hi[k] && write_strobe[1]) begin
          src_base[k][35:28] <= write_data[15:8];
        end
      end
    end
  end

  // Start and done-clear are one axil_clk cycle long; the clk side takes their rising edge
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      start_pulse      <= 1'b0;
      done_clear_pulse <= 1'b0;
    end else begin
      start_pulse      <= write_ctrl & write_strobe[0] & write_data[0];
      done_clear_pulse <= write_status & write_strobe[0] & write_data[1];
    end
  end

  // ----------------------------------------------------------------------
  // Status copy from the clk domain
  // ----------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      status_copy_busy <= 1'b0;
      status_copy_done <= 1'b0;
      status_copy_band <= 6'd0;
    end else begin
      status_copy_busy <= status_busy;
      status_copy_done <= status_done;
      status_copy_band <= status_band;
    end
  end

  // ----------------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------------

  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign read_word = axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_CTRL:    read_value = {29'd0, save_enable, irq_enable, 1'b0};
      WORD_STATUS:  read_value = {18'd0, status_copy_band, 6'd0, status_copy_done, status_copy_busy};
      WORD_FRAME:   read_value = {7'd0, frame_rows, 6'd0, frame_cols};
      WORD_ORDER:   read_value = {12'd0, pipes, 4'd0, hint_bits, cur_hint};
      WORD_SAVE_LO: read_value = {save_base[19:0], 12'd0};
      WORD_SAVE_HI: read_value = {16'd0, save_base[35:20]};
      default: begin
        for (int k = 0; k < 3; k++) begin
          if (read_word == WORD_SOURCE + 10'(8 * k)) begin
            read_value = {16'd0, src_hint[k], 6'd0, src_backward[k], src_enable[k]};
          end
          if (read_word == WORD_SOURCE + 10'(8 * k + 1)) begin
            read_value = src_saved[k][31:0];
          end
          if (read_word == WORD_SOURCE + 10'(8 * k + 2)) begin
            read_value = {8'd0, src_saved[k][55:32]};
          end
          if (read_word == WORD_SOURCE + 10'(8 * k + 3)) begin
            read_value = {src_base[k][19:0], 12'd0};
          end
          if (read_word == WORD_SOURCE + 10'(8 * k + 4)) begin
            read_value = {16'd0, src_base[k][35:20]};
          end
        end
      end
    endcase
    if (axil_araddr[1:0] != 2'd0) begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      axil_rvalid  <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_rvalid  <= (axil_rvalid & ~axil_rready) | read_take;
      axil_arready <= ~((axil_rvalid & ~axil_rready) | read_take);
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_take) begin
      axil_rdata <= read_value;
    end
  end

endmodule
