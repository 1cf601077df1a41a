// ----------------------------------------------------------------------
// mfmv_tb.sv  Self-checking testbench of the motion field unit
// ----------------------------------------------------------------------

module mfmv_tb;

  // ====================================================================
  // Limits and register addresses
  // ====================================================================

  localparam int MAX_BANDS   = 8;
  localparam int MAX_REGS    = 64;
  localparam int MAX_BEATS   = 32768;
  localparam int MAX_WRITES  = 32768;
  localparam int SHOW_ERRORS = 20;
  localparam int LOOK_BACK   = 64;

  localparam logic [11:0] REG_CTRL    = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_FRAME   = 12'h008;
  localparam logic [11:0] REG_ORDER   = 12'h00C;
  localparam logic [11:0] REG_SAVE_LO = 12'h010;
  localparam logic [11:0] REG_SAVE_HI = 12'h014;

  // ====================================================================
  // Ports of the unit
  // ====================================================================

  logic              clk;
  logic              rst_n;
  logic              axil_clk;
  logic              axil_rst_n;
  logic              irq;
  logic              scan_en;
  logic              test_mode;
  logic [75:0]       scan_in;
  logic [75:0]       scan_out;

  logic [3:0]        mw_valid;
  logic [3:0]        mw_ready;
  logic [3:0][127:0] mw_data;
  logic [3:0]        sr_valid;
  logic [3:0]        sr_ready;
  logic [3:0][9:0]   sr_col;
  logic [3:0]        srr_valid;
  logic [3:0]        srr_ready;
  logic [3:0][75:0]  srr_data;
  logic [3:0]        fr_valid;
  logic [3:0]        fr_ready;
  logic [3:0][5:0]   fr_band;
  logic [3:0][2:0]   fr_row;
  logic [3:0][7:0]   fr_pair;
  logic [3:0]        frr_valid;
  logic [3:0]        frr_ready;
  logic [3:0][65:0]  frr_data;

  logic              dma_rd_desc_valid;
  logic              dma_rd_desc_ready;
  logic [63:0]       dma_rd_desc_data;
  logic              dma_rd_valid;
  logic              dma_rd_ready;
  logic [127:0]      dma_rd_data;
  logic [3:0]        dma_rd_tag;
  logic              dma_rd_last;
  logic              dma_wr_desc_valid;
  logic              dma_wr_desc_ready;
  logic [63:0]       dma_wr_desc_data;
  logic              dma_wr_valid;
  logic              dma_wr_ready;
  logic [127:0]      dma_wr_data;
  logic [3:0]        dma_wr_tag;
  logic              dma_wr_last;

  logic              axil_awvalid;
  logic              axil_awready;
  logic [11:0]       axil_awaddr;
  logic              axil_wvalid;
  logic              axil_wready;
  logic [31:0]       axil_wdata;
  logic [3:0]        axil_wstrb;
  logic              axil_bvalid;
  logic              axil_bready;
  logic [1:0]        axil_bresp;
  logic              axil_arvalid;
  logic              axil_arready;
  logic [11:0]       axil_araddr;
  logic              axil_rvalid;
  logic              axil_rready;
  logic [31:0]       axil_rdata;
  logic [1:0]        axil_rresp;

  mfmv_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .irq               (irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .pipe0_mw_valid    (mw_valid[0]),
    .pipe0_mw_ready    (mw_ready[0]),
    .pipe0_mw_data     (mw_data[0]),
    .pipe0_sr_valid    (sr_valid[0]),
    .pipe0_sr_ready    (sr_ready[0]),
    .pipe0_sr_col      (sr_col[0]),
    .pipe0_srr_valid   (srr_valid[0]),
    .pipe0_srr_ready   (srr_ready[0]),
    .pipe0_srr_data    (srr_data[0]),
    .pipe0_fr_valid    (fr_valid[0]),
    .pipe0_fr_ready    (fr_ready[0]),
    .pipe0_fr_band     (fr_band[0]),
    .pipe0_fr_row      (fr_row[0]),
    .pipe0_fr_pair     (fr_pair[0]),
    .pipe0_frr_valid   (frr_valid[0]),
    .pipe0_frr_ready   (frr_ready[0]),
    .pipe0_frr_data    (frr_data[0]),
    .pipe1_mw_valid    (mw_valid[1]),
    .pipe1_mw_ready    (mw_ready[1]),
    .pipe1_mw_data     (mw_data[1]),
    .pipe1_sr_valid    (sr_valid[1]),
    .pipe1_sr_ready    (sr_ready[1]),
    .pipe1_sr_col      (sr_col[1]),
    .pipe1_srr_valid   (srr_valid[1]),
    .pipe1_srr_ready   (srr_ready[1]),
    .pipe1_srr_data    (srr_data[1]),
    .pipe1_fr_valid    (fr_valid[1]),
    .pipe1_fr_ready    (fr_ready[1]),
    .pipe1_fr_band     (fr_band[1]),
    .pipe1_fr_row      (fr_row[1]),
    .pipe1_fr_pair     (fr_pair[1]),
    .pipe1_frr_valid   (frr_valid[1]),
    .pipe1_frr_ready   (frr_ready[1]),
    .pipe1_frr_data    (frr_data[1]),
    .pipe2_mw_valid    (mw_valid[2]),
    .pipe2_mw_ready    (mw_ready[2]),
    .pipe2_mw_data     (mw_data[2]),
    .pipe2_sr_valid    (sr_valid[2]),
    .pipe2_sr_ready    (sr_ready[2]),
    .pipe2_sr_col      (sr_col[2]),
    .pipe2_srr_valid   (srr_valid[2]),
    .pipe2_srr_ready   (srr_ready[2]),
    .pipe2_srr_data    (srr_data[2]),
    .pipe2_fr_valid    (fr_valid[2]),
    .pipe2_fr_ready    (fr_ready[2]),
    .pipe2_fr_band     (fr_band[2]),
    .pipe2_fr_row      (fr_row[2]),
    .pipe2_fr_pair     (fr_pair[2]),
    .pipe2_frr_valid   (frr_valid[2]),
    .pipe2_frr_ready   (frr_ready[2]),
    .pipe2_frr_data    (frr_data[2]),
    .pipe3_mw_valid    (mw_valid[3]),
    .pipe3_mw_ready    (mw_ready[3]),
    .pipe3_mw_data     (mw_data[3]),
    .pipe3_sr_valid    (sr_valid[3]),
    .pipe3_sr_ready    (sr_ready[3]),
    .pipe3_sr_col      (sr_col[3]),
    .pipe3_srr_valid   (srr_valid[3]),
    .pipe3_srr_ready   (srr_ready[3]),
    .pipe3_srr_data    (srr_data[3]),
    .pipe3_fr_valid    (fr_valid[3]),
    .pipe3_fr_ready    (fr_ready[3]),
    .pipe3_fr_band     (fr_band[3]),
    .pipe3_fr_row      (fr_row[3]),
    .pipe3_fr_pair     (fr_pair[3]),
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
    .axil_rresp        (axil_rresp)
  );

  // ====================================================================
  // Run settings and error log
  // ====================================================================

  string  test_name;
  string  case_name;
  string  then_case;
  string  cases_root;
  string  phase;
  real    period_ns;
  int     seed;
  int     lanes;
  int     watchdog_cycles;
  bit     stalls;
  bit     axil_mixed;
  bit     stale_beats;
  bit     d2_mode;
  bit     late_mode;
  bit     contend_mode;
  bit     write_barrier;
  int     errors;
  int     cyc;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOW_ERRORS)
      $display("ERROR %0d at cycle %0d (%0.1f ns): %s", errors, cyc, $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Inputs change at the falling edge of clk and outputs are sampled at
  // three quarters of the period, so no result depends on the order of
  // events within a clock edge, in RTL or in a netlist.
  logic sample;

  initial begin
    real period;
    clk      = 1'b0;
    axil_clk = 1'b0;
    sample   = 1'b0;
    cyc      = 0;
    if (!$value$plusargs("period_ns=%f", period) || period < 0.1 || period > 1000.0) period = 0.8889;
    #(period / 2.0);
    forever begin
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      cyc      = cyc + 1;
      sample   = 1'b0;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 4.0);
      sample = 1'b1;
      #(period / 4.0);
    end
  end

  task automatic drive_point();
    @(negedge clk);
  endtask

  task automatic sample_point();
    @(posedge sample);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ====================================================================
  // Case data
  // ====================================================================

  logic [31:0]  params      [0:15];
  logic [43:0]  reg_writes  [0:MAX_REGS-1];
  logic [175:0] mem_beats   [0:MAX_BEATS-1];
  logic [135:0] motion      [0:MAX_WRITES-1];
  logic [65:0]  field_table [0:MAX_BANDS*2048-1];
  logic [257:0] group_table [0:MAX_BANDS*512-1];
  logic [257:0] twin_table  [0:MAX_BANDS*512-1];
  logic [15:0]  length_table[0:MAX_BANDS*4-1];

  int           cols;
  int           rows;
  int           bands;
  logic [3:0]   pipes;
  int           reg_count;
  int           beat_count;
  int           write_count;
  bit           save_on;
  int           tile_lo [4];
  int           tile_hi [4];
  longint       save_base;
  longint       source_base [3];
  bit           source_on [3];
  int           write_first [MAX_BANDS][4];
  int           write_total [MAX_BANDS][4];
  bit           group_wanted [MAX_BANDS*512];

  logic [127:0] source_memory [longint];
  logic [127:0] saved_memory  [longint];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string dir;
    string names [7];
    bit    missing;

    names = '{"params.hex", "regs.hex", "mem.hex", "writes.hex", "field.hex", "groups.hex", "lengths.hex"};
    dir = {cases_root, "/", case_name, "/"};
    missing = 0;
    foreach (names[i]) begin
      if (!file_exists({dir, names[i]})) begin
        $display("case file %s%s is missing", dir, names[i]);
        missing = 1;
      end
    end
    if (missing) begin
      $display("BENCH FAIL: case %s cannot be read", case_name);
      $finish;
    end

    for (int i = 0; i < 16; i++) params[i] = '0;
    for (int i = 0; i < MAX_BANDS*2048; i++) field_table[i] = '0;
    for (int i = 0; i < MAX_BANDS*512; i++) group_table[i] = '0;
    for (int i = 0; i < MAX_BANDS*512; i++) twin_table[i] = '0;
    for (int i = 0; i < MAX_BANDS*4; i++) length_table[i] = '0;
    $readmemh({dir, "params.hex"}, params);

    cols        = params[0];
    rows        = params[1];
    bands       = params[2];
    pipes       = params[3][3:0];
    reg_count   = params[4];
    beat_count  = params[5];
    write_count = params[6];
    save_on     = params[7][0];
    late_slice  = late_mode ? int'(params[13]) - 1 : -1;
    late_cycles = late_mode ? int'(params[14]) : 0;
    if (bands < 1 || bands > MAX_BANDS || bands != (rows + 7) / 8 || cols < 1 || cols > 512 ||
        reg_count > MAX_REGS || beat_count > MAX_BEATS || write_count > MAX_WRITES || pipes == 0) begin
      $display("BENCH FAIL: case %s has parameters out of the bench's range", case_name);
      $finish;
    end

    $readmemh({dir, "regs.hex"}, reg_writes);
    $readmemh({dir, "mem.hex"}, mem_beats);
    $readmemh({dir, "writes.hex"}, motion);
    $readmemh({dir, "field.hex"}, field_table);
    $readmemh({dir, "groups.hex"}, group_table);
    if (file_exists({dir, "twins.hex"})) $readmemh({dir, "twins.hex"}, twin_table);
    $readmemh({dir, "lengths.hex"}, length_table);

    // tiles
    tile_lo[0] = params[12];
    for (int p = 1; p < 4; p++) tile_lo[p] = params[7 + p];
    for (int p = 0; p < 4; p++) begin
      tile_hi[p] = cols;
      for (int q = 0; q < 4; q++) begin
        if (q != p && pipes[q] && tile_lo[q] > tile_lo[p] && tile_lo[q] < tile_hi[p]) tile_hi[p] = tile_lo[q];
      end
    end

    // register image
    save_base = 0;
    for (int k = 0; k < 3; k++) begin
      source_base[k] = 0;
      source_on[k]   = 0;
    end
    for (int i = 0; i < reg_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = reg_writes[i][43:32];
      data    = reg_writes[i][31:0];
      if (address == REG_SAVE_LO) save_base[31:12] = data[31:12];
      if (address == REG_SAVE_HI) save_base[47:32] = data[15:0];
      for (int k = 0; k < 3; k++) begin
        if (address == 12'h020 + 12'(32 * k)) source_on[k] = data[0];
        if (address == 12'h02C + 12'(32 * k)) source_base[k][31:12] = data[31:12];
        if (address == 12'h030 + 12'(32 * k)) source_base[k][47:32] = data[15:0];
      end
    end

    // source memory
    source_memory.delete();
    for (int i = 0; i < beat_count; i++) source_memory[longint'(mem_beats[i][175:128])] = mem_beats[i][127:0];

    // motion writes by band and pipe
    for (int b = 0; b < MAX_BANDS; b++) begin
      for (int p = 0; p < 4; p++) begin
        write_first[b][p] = -1;
        write_total[b][p] = 0;
      end
    end
    for (int i = 0; i < MAX_BANDS*512; i++) group_wanted[i] = 0;
    for (int i = 0; i < write_count; i++) begin
      int b;
      int p;
      b = motion[i][135:130];
      p = motion[i][129:128];
      if (b >= bands) begin
        fail($sformatf("case: motion write %0d names band %0d", i, b));
        continue;
      end
      if (write_first[b][p] < 0) write_first[b][p] = i;
      else if (write_first[b][p] + write_total[b][p] != i) fail($sformatf("case: motion writes of band %0d pipe %0d not contiguous", b, p));
      write_total[b][p]++;
      if (!motion[i][127] && pipes[p]) group_wanted[b*512 + motion[i][118:116]*64 + motion[i][125:120]] = 1;
    end
    for (int b = 0; b < bands; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (!pipes[p]) continue;
        if (write_total[b][p] == 0) begin
          fail($sformatf("case: pipe %0d has no motion write in band %0d", p, b));
          continue;
        end
        for (int i = 0; i < write_total[b][p]; i++) begin
          if (motion[write_first[b][p] + i][126] != (i == write_total[b][p] - 1))
            fail($sformatf("case: band mark of band %0d pipe %0d misplaced", b, p));
        end
      end
    end
    for (int i = 0; i < bands*512; i++) begin
      if (group_table[i] != '0 && !group_wanted[i]) fail($sformatf("case: group %0d expected but never written", i));
      if (twin_table[i] != '0 && group_table[i] == '0) fail($sformatf("case: group %0d has a second coding only", i));
      if (!save_on) group_wanted[i] = 0;
    end
    $display("case %s: %0d x %0d positions, %0d bands, pipes %b, %0d beats, %0d motion writes, ratio %0d.%02d",
             case_name, cols, rows, bands, pipes, beat_count, write_count, params[11] / 100, params[11] % 100);
  endtask

  // ====================================================================
  // State of the directed tests
  // ====================================================================

  localparam int STYLE_RAW      = 0;
  localparam int STYLE_SAME     = 1;
  localparam int STYLE_SMALL    = 2;
  localparam int STYLE_MEDIUM   = 3;
  localparam int DIRECTED_SHOWN = 6;

  // Order hints of the source slots of directed tests. Reference j of each
  // slot is saved at the slot's hint minus j, so every table entry is valid
  // with ref_offset j.
  localparam int SOURCE_HINT [3] = '{14, 18, 20};

  // A scan read waits for at most five context writes of its column, one at
  // each pipe port and one in the slice's write register, and the slice takes
  // each in two cycles while no other read is at its context port, so the
  // read returns within 2 x 5 cycles over the 8-cycle read latency.
  localparam int HOLD_BOUND = 8 + 2 * 5;

  string        also_list;
  string        directed_name;
  bit           directed_on;
  bit           context_check;
  int           directed_budget;
  int           directed_count;
  int           directed_total;
  logic [28:0]  expect_record  [MAX_BANDS][8][512];
  logic [28:0]  decoded_record [MAX_BANDS][8][512];
  bit           wrote_group    [MAX_BANDS][8][64];
  logic [127:0] plan      [4][$];
  int           plan_band [4][$];
  int           plan_done [4];
  int           segment_beats [MAX_BANDS][4];
  bit           length_seen   [MAX_BANDS];
  bit           segment_decoded [MAX_BANDS][4];
  int           write_limit;
  int           end_limit;
  int           last_write_desc_edge;
  int           stray_descs;
  int           context_edges  [1024][$];
  logic [75:0]  context_values [1024][$];
  int           context_pipes  [1024][$];
  int           context_columns [16];
  int           context_column [4][$];
  int           context_accept [4][$];
  int           context_reads;
  int           context_late;
  int           context_late_min;
  int           context_late_max;
  bit           bound_check;
  int           bound_length [MAX_BANDS][4];
  bit           hold_check;
  int           hold_column;
  int           hold_reader;
  int           hold_record;
  logic [75:0]  hold_answer;

  // Codings sent after the segment nears its bound
  typedef struct {
    int           band;
    int           row;
    int           group;
    logic [231:0] records;
    bit           lone;
    bit           kept;
    int           start;
    int           words;
    string        kind;
  } bound_probe_t;

  bound_probe_t bound_probes [$];

  // ====================================================================
  // Reset history and state of the bench
  // ====================================================================

  logic [7:0] core_history;
  logic [7:0] axil_history;
  bit         core_abort;
  int         drivers_alive;
  int         mark_edge [MAX_BANDS][4];
  int         first_slice_read [MAX_BANDS][4];
  int         first_pipe_read [MAX_BANDS][4];
  bit         pipe_waiting [4];
  bit         reads_done [MAX_BANDS][4];
  bit         writes_begun [MAX_BANDS][4];
  bit         crossing_done [MAX_BANDS][4];

  // Scoreboard of context entries
  logic [75:0] context_new  [1024];
  logic [75:0] context_old  [1024];
  bit          context_known [1024];
  bit          context_old_known [1024];
  int          context_edge [1024];

  // Expected responses
  typedef struct {
    logic [65:0] data;
    int          record;
    int          band;
    int          row;
    int          pair;
  } field_expect_t;

  typedef struct {
    logic [75:0] data;
    logic [75:0] other;
    int          mode;
    int          record;
  } scan_expect_t;

  field_expect_t field_queue [4][$];
  scan_expect_t  scan_queue  [4][$];

  // Read latency records
  int field_checked;
  int field_valid_seen;
  int scan_checked;
  int latency_accept [$];
  int latency_valid  [$];
  int latency_pipe   [$];
  bit latency_scan   [$];
  int latency_slice  [$];
  bit latency_held   [$];
  int held_record    [4];
  int slice_reads    [4][$];
  int slice_writes   [4][$];

  task automatic clear_frame_state();
    for (int b = 0; b < MAX_BANDS; b++) begin
      for (int p = 0; p < 4; p++) begin
        mark_edge[b][p]        = 0;
        first_slice_read[b][p] = 0;
        first_pipe_read[b][p]  = 0;
        reads_done[b][p]       = 0;
        writes_begun[b][p]     = 0;
        crossing_done[b][p]    = 0;
      end
    end
    for (int p = 0; p < 4; p++) pipe_waiting[p] = 0;
  endtask

  function automatic int new_read(int slice, int accepted, int pipe, bit scan);
    latency_accept.push_back(accepted);
    latency_valid.push_back(0);
    latency_pipe.push_back(pipe);
    latency_scan.push_back(scan);
    latency_slice.push_back(slice);
    latency_held.push_back(0);
    slice_reads[slice].push_back(latency_accept.size() - 1);
    return latency_accept.size() - 1;
  endfunction

  function automatic bit marks_before(int band, int accepted);
    for (int q = 0; q < 4; q++) begin
      if (pipes[q] && (mark_edge[band][q] == 0 || mark_edge[band][q] >= accepted)) return 0;
    end
    return 1;
  endfunction

  // ====================================================================
  // Pipe requests
  // ====================================================================

  task automatic field_read(int p, int band, int row, int pair, logic [65:0] expect_data, bit served);
    int accepted;
    int slice;
    drive_point();
    while (stalls && chance(25)) begin
      fr_valid[p] = 1'b0;
      drive_point();
    end
    fr_valid[p] = 1'b1;
    fr_band[p]  = 6'(band);
    fr_row[p]   = 3'(row);
    fr_pair[p]  = 8'(pair);
    forever begin
      sample_point();
      if (core_abort) return;
      if (fr_ready[p]) break;
    end
    accepted = cyc + 1;
    slice    = pair / 64;
    field_queue[p].push_back('{data: expect_data, record: new_read(slice, accepted, p, 0), band: band, row: row, pair: pair});
    if (served) begin
      if (first_slice_read[band][slice] == 0) first_slice_read[band][slice] = accepted;
      if (first_pipe_read[band][p] == 0) first_pipe_read[band][p] = accepted;
      if (band > 0 && !marks_before(band - 1, accepted))
        fail($sformatf("pipe %0d field read of band %0d accepted before every mark of band %0d", p, band, band - 1));
    end
  endtask

  task automatic field_stop(int p);
    drive_point();
    fr_valid[p] = 1'b0;
  endtask

  task automatic scan_read(int p, int column);
    int           accepted;
    scan_expect_t entry;
    drive_point();
    while (stalls && chance(25)) begin
      sr_valid[p] = 1'b0;
      drive_point();
    end
    sr_valid[p] = 1'b1;
    sr_col[p]   = 10'(column);
    forever begin
      sample_point();
      if (core_abort) return;
      if (sr_ready[p]) break;
    end
    accepted = cyc + 1;
    entry.data  = context_new[column];
    entry.other = context_old[column];
    if (!context_known[column]) entry.mode = 0;
    else if (accepted - context_edge[column] >= 16) entry.mode = 1;
    else if (context_old_known[column]) entry.mode = 2;
    else entry.mode = 3;
    if (hold_check) entry.mode = 5;
    if (context_check) begin
      entry.mode = 4;
      context_column[p].push_back(column);
      context_accept[p].push_back(accepted);
    end
    entry.record = new_read(column / 256, accepted, p, 1);
    if (context_edge[column] != 0 && accepted - context_edge[column] <= HELD_WINDOW) latency_held[entry.record] = 1;
    if (held_record[p] >= 0 && latency_valid[held_record[p]] == 0) latency_held[entry.record] = 1;
    if (latency_held[entry.record]) held_record[p] = entry.record;
    scan_queue[p].push_back(entry);
  endtask

  task automatic scan_stop(int p);
    drive_point();
    sr_valid[p] = 1'b0;
  endtask

  task automatic motion_write(int p, int band, logic [127:0] data);
    int accepted;
    int column;
    drive_point();
    while (stalls && chance(25)) begin
      mw_valid[p] = 1'b0;
      drive_point();
    end
    mw_valid[p] = 1'b1;
    mw_data[p]  = data;
    forever begin
      sample_point();
      if (core_abort) return;
      if (mw_ready[p]) break;
    end
    accepted = cyc + 1;
    if (!pipes[p]) return;
    if (band > 0 && !marks_before(band - 1, accepted))
      fail($sformatf("pipe %0d motion write of band %0d accepted before every mark of band %0d", p, band, band - 1));
    if (data[126]) mark_edge[band][p] = accepted;
    if (data[127]) begin
      column = data[85:76];
      context_old[column]       = context_new[column];
      context_old_known[column] = context_known[column];
      context_new[column]       = data[75:0];
      context_known[column]     = 1;
      context_edge[column]      = accepted;
      slice_writes[column / 256].push_back(accepted);
      if (directed_on) note_context_write(p, column, data[75:0], accepted);
    end else begin
      slice_writes[data[125:119] / 32].push_back(accepted);
    end
  endtask

  task automatic motion_stop(int p);
    drive_point();
    mw_valid[p] = 1'b0;
  endtask

  task automatic wait_responses(int p);
    int guard;
    guard = 0;
    while ((field_queue[p].size() != 0 || scan_queue[p].size() != 0) && !core_abort) begin
      sample_point();
      guard++;
      if (guard == 4000) begin
        fail($sformatf("pipe %0d: responses missing after 4000 cycles (%0d field, %0d scan)",
                       p, field_queue[p].size(), scan_queue[p].size()));
        field_queue[p].delete();
        scan_queue[p].delete();
      end
    end
  endtask

  // ====================================================================
  // Pipe driver
  // ====================================================================

  task automatic send_field_reads(int p, int band, int pause_at);
    int band_rows;
    int first_pair;
    int end_pair;
    int count;
    first_pair = tile_lo[p] / 2;
    end_pair   = (tile_hi[p] + 1) / 2;
    count      = 0;

    // The east pipe also reads the positions that a projection could reach
    // beyond the frame's east edge and last row, which must not be valid.
    band_rows = (rows - 8 * band) < 8 ? (rows - 8 * band) : 8;
    if (tile_hi[p] == cols) begin
      band_rows = 8;
      end_pair  = (cols + 17) / 2 < 256 ? (cols + 17) / 2 : 256;
    end
    for (int row = 0; row < band_rows; row++) begin
      for (int pair = first_pair; pair < end_pair; pair++) begin
        if (core_abort) return;
        if (count == pause_at) begin
          field_stop(p);
          while (!pipe_waiting[0] && !core_abort) drive_point();
        end
        field_read(p, band, row, pair, field_table[band*2048 + row*256 + pair], 1);
        count++;

        // The first read of a band stands alone, for the idle latency.
        if (count == 1) begin
          field_stop(p);
          wait_responses(p);
        end
      end
    end
    field_stop(p);
  endtask

  // Positions next to the tile's ends, presented as the band starts, so that
  // they wait for the opening of the band
  task automatic send_edge_reads(int p, int band);
    int band_rows;
    int first_pair;
    int end_pair;
    band_rows  = (rows - 8 * band) < 8 ? (rows - 8 * band) : 8;
    first_pair = tile_lo[p] / 2;
    end_pair   = (tile_hi[p] + 1) / 2;
    for (int row = band_rows - 1; row >= 0; row--) begin
      for (int pair = first_pair; pair < end_pair; pair++) begin
        if (core_abort) return;
        if (pair >= first_pair + 4 && pair < end_pair - 4) continue;
        field_read(p, band, row, pair, field_table[band*2048 + row*256 + pair], 1);
      end
    end
    field_stop(p);
  endtask

  // Three pipes read one slice at once while the fourth reads another, so
  // that an arbiter which favours one pipe of the three shows as a late
  // response. Each band loads the field arbiter of slice band % 4 and the
  // scan arbiter of the next slice.
  task automatic send_shared_reads(int p, int band);
    int field_slice;
    int scan_slice;
    field_slice = band % 4;
    scan_slice  = (band + 1) % 4;
    if (p == field_slice) field_slice = (field_slice + 2) % 4;
    if (p == scan_slice) scan_slice = (scan_slice + 2) % 4;
    for (int pair = 64 * field_slice; pair < 64 * field_slice + 64; pair++) begin
      if (core_abort) return;
      field_read(p, band, p, pair, field_table[band*2048 + p*256 + pair], 1);
    end
    field_stop(p);
    for (int column = 256 * scan_slice + 64 * p; column < 256 * scan_slice + 64 * p + 48; column++) begin
      if (core_abort) return;
      scan_read(p, column);
    end
    scan_stop(p);
  endtask

  // Scan reads of the next pipe's tile, from its east end down, while that
  // pipe writes its context from the west end up, so that reads and writes
  // meet at the context memory
  task automatic send_crossing_scans(int p);
    int q;
    q = (p + 1) % 4;
    for (int column = 2 * tile_hi[q] - 1; column >= 2 * tile_lo[q]; column--) begin
      if (core_abort) return;
      scan_read(p, column);
    end
    scan_stop(p);
  endtask

  // Reads leave the field as it is, so row 0 reads the same a second time
  task automatic repeat_field_reads(int p, int band);
    for (int pair = tile_lo[p] / 2; pair < (tile_hi[p] + 1) / 2; pair++) begin
      if (core_abort) return;
      field_read(p, band, 0, pair, field_table[band*2048 + pair], 1);
    end
    field_stop(p);
  endtask

  task automatic send_scan_reads(int p);
    int count;
    count = 0;
    wait_responses(p);
    for (int column = 2 * tile_lo[p]; column < 2 * tile_hi[p]; column++) begin
      if (core_abort) return;
      scan_read(p, column);
      count++;
      if (count == 1) begin
        scan_stop(p);
        wait_responses(p);
      end
    end
    scan_stop(p);
  endtask

  task automatic send_writes(int p, int band);
    for (int i = 0; i < write_total[band][p]; i++) begin
      if (core_abort) return;
      motion_write(p, band, motion[write_first[band][p] + i][127:0]);
    end
    motion_stop(p);
  endtask

  task automatic pipe_band(int p, int band);
    bit writes_first;
    int pause_at;
    writes_first = d2_mode && p == 0 && band == 2;
    pause_at     = (d2_mode && p == 1 && band == 0) ? 64 : -1;

    if (writes_first) send_writes(p, band);

    // In d2 pipe 1 presents its first read in the cycle after pipe 0's
    // first read of the band is accepted.
    if (d2_mode && p == 1 && band >= 1) begin
      while (first_pipe_read[band][0] == 0 && !core_abort) sample_point();
    end

    if (d2_mode && p == 0 && band == 1) pipe_waiting[0] = 1;
    if (late_mode) send_edge_reads(p, band);
    if (contend_mode) send_shared_reads(p, band);
    send_field_reads(p, band, pause_at);
    send_scan_reads(p);
    repeat_field_reads(p, band);

    // Reads of other bands return zero
    if (d2_mode && p == 0) begin
      if (band >= 1) field_read(p, band - 1, 0, tile_lo[p] / 2, '0, 0);
      if (band + 2 < bands) field_read(p, band + 2, 0, tile_lo[p] / 2, '0, 0);
      field_read(p, 33, 1, tile_lo[p] / 2 + 1, '0, 0);
      field_stop(p);
    end
    wait_responses(p);
    reads_done[band][p] = 1;

    // Pipes finish the band far apart
    if (d2_mode && p == 1) begin
      if (band == 0) cycles(3000);
      if (band == 1) cycles(1500);
      if (band >= 1) begin
        while (!reads_done[band][0] && !core_abort) drive_point();
      end
    end

    // Pipes that share a slice start their writes together, so that the
    // slice takes them interleaved
    while (write_barrier && !all_reads_done(band) && !core_abort) drive_point();

    if (!writes_first) begin
      writes_begun[band][p] = 1;
      send_writes(p, band);
    end

    // The scan port is free again for the next band
    while (contend_mode && !crossing_done[band][p] && !core_abort) drive_point();
  endtask

  // The crossing scans run beside the pipe's writes, in a thread of their own
  task automatic crossing_run(int p);
    drivers_alive++;
    for (int band = 0; band < bands && !core_abort; band++) begin
      while (!writes_begun[band][p] && !core_abort) drive_point();
      send_crossing_scans(p);
      crossing_done[band][p] = 1;
    end
    drivers_alive--;
  endtask

  function automatic bit all_reads_done(int band);
    for (int q = 0; q < 4; q++) begin
      if (pipes[q] && !reads_done[band][q]) return 0;
    end
    return 1;
  endfunction

  task automatic pipe_run(int p);
    drivers_alive++;
    for (int band = 0; band < bands && !core_abort; band++) pipe_band(p, band);
    drivers_alive--;
  endtask

  // Writes of a pipe that is not active are accepted and discarded
  task automatic inactive_writes(int p);
    logic [127:0] data;
    drivers_alive++;
    for (int i = 0; i < 6 && !core_abort; i++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      data[127]     = 1'b0;
      data[126]     = (i == 5);
      data[125:119] = 7'(2 * i);
      data[28:26]   = 3'd1;
      motion_write(p, 0, data);
    end
    motion_stop(p);
    drivers_alive--;
  endtask

  // ====================================================================
  // Response checkers and protocol on the unit's outputs
  // ====================================================================

  logic [3:0]        last_srr_valid;
  logic [3:0]        last_srr_ready;
  logic [3:0][75:0]  last_srr_data;
  logic [3:0]        last_frr_valid;
  logic [3:0]        last_frr_ready;
  logic [3:0][65:0]  last_frr_data;
  logic              last_rdd_valid;
  logic              last_rdd_ready;
  logic [63:0]       last_rdd_data;
  logic              last_wrd_valid;
  logic              last_wrd_ready;
  logic [63:0]       last_wrd_data;
  logic              last_wr_valid;
  logic              last_wr_ready;
  logic [132:0]      last_wr_beat;

  // Outputs are judged only once a reset has acted
  bit  core_reset_seen;
  wire core_resting = core_history[3:0] == 4'h0;
  wire core_live    = core_reset_seen && core_history[5:0] == 6'h3F;

  // Stalls come singly or in long runs, so that every queue fills
  int stall_run [10];

  function automatic bit stall(int source, int percent);
    if (!stalls) return 0;
    if (stall_run[source] > 0) begin
      stall_run[source]--;
      return 1;
    end
    if (chance(2)) stall_run[source] = 20 + $urandom % 40;
    return chance(percent);
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      srr_ready[p] = !stall(p, 30);
      frr_ready[p] = !stall(4 + p, 30);
    end
  end

  // Round robin lets each other pipe with a read of the same kind at the
  // same slice go ahead of a read at most once, so with responses always
  // taken a read returns within the idle bound plus one cycle for each
  // such pipe. A scan read waits behind an earlier context write of its
  // column, and the pipe's later scan reads wait behind it, so a scan read
  // within HELD_WINDOW cycles of a context write of its column, and the
  // pipe's scan reads queued behind it, have no bound.
  localparam int HELD_WINDOW = 32;
  int worst_latency;
  int held_reads;

  function automatic void check_shared_latency(int p, string kind, int record);
    int latency;
    int answered;
    int rivals;
    bit rival [4];
    latency  = cyc + 1 - latency_accept[record];
    answered = cyc + 1;
    if (latency > worst_latency) worst_latency = latency;
    foreach (rival[q]) rival[q] = 0;
    for (int i = record - 1; i >= 0 && latency_accept[i] >= latency_accept[record] - LOOK_BACK; i--) begin
      if (latency_slice[i] == latency_slice[record] && latency_scan[i] == latency_scan[record] && latency_pipe[i] != p &&
          (latency_valid[i] == 0 || latency_valid[i] >= latency_accept[record])) rival[latency_pipe[i]] = 1;
    end
    for (int i = record + 1; i < latency_accept.size() && latency_accept[i] <= answered; i++) begin
      if (latency_slice[i] == latency_slice[record] && latency_scan[i] == latency_scan[record] && latency_pipe[i] != p)
        rival[latency_pipe[i]] = 1;
    end
    rivals = 0;
    foreach (rival[q]) rivals += rival[q];
    if (latency_held[record]) begin
      held_reads++;
      return;
    end
    if (!stalls && latency > 8 + rivals)
      fail($sformatf("pipe %0d: %s read accepted at edge %0d answered at edge %0d, over %0d cycles with %0d other pipes at its slice",
                     p, kind, latency_accept[record], answered, 8 + rivals, rivals));
  endfunction

  always @(posedge sample) begin
    core_history = {core_history[6:0], rst_n};
    if (core_resting) core_reset_seen = 1;

    // no transfer while in reset
    if (core_resting) begin
      if (mw_ready != 0 || sr_ready != 0 || fr_ready != 0 || srr_valid != 0 || frr_valid != 0)
        fail($sformatf("pipe port ready or valid high in core reset (mw %b sr %b fr %b srr %b frr %b)",
                       mw_ready, sr_ready, fr_ready, srr_valid, frr_valid));
      if (dma_rd_desc_valid || dma_rd_ready || dma_wr_desc_valid || dma_wr_valid)
        fail("DMA port ready or valid high in core reset");
      if (irq) fail("irq high in core reset");
    end

    // responses
    for (int p = 0; p < 4; p++) begin
      if (core_live && frr_valid[p]) begin
        if (field_queue[p].size() == 0) begin
          fail($sformatf("pipe %0d: field response %h with no read outstanding", p, frr_data[p]));
        end else begin
          if (latency_valid[field_queue[p][0].record] == 0) begin
            latency_valid[field_queue[p][0].record] = cyc + 1;
            check_shared_latency(p, "field", field_queue[p][0].record);
          end
          if (frr_ready[p]) begin
            field_checked++;
            if (frr_data[p][32] || frr_data[p][65]) field_valid_seen++;
            if (frr_data[p] !== field_queue[p][0].data)
              fail($sformatf("pipe %0d: field mismatch at band %0d row %0d pair %0d, got %h expected %h", p, field_queue[p][0].band,
                             field_queue[p][0].row, field_queue[p][0].pair, frr_data[p], field_queue[p][0].data));
            void'(field_queue[p].pop_front());
          end
        end
      end
      if (core_live && srr_valid[p]) begin
        if (scan_queue[p].size() == 0) begin
          fail($sformatf("pipe %0d: scan response %h with no read outstanding", p, srr_data[p]));
        end else begin
          if (latency_valid[scan_queue[p][0].record] == 0) begin
            latency_valid[scan_queue[p][0].record] = cyc + 1;
            check_shared_latency(p, "scan", scan_queue[p][0].record);
          end
          if (srr_ready[p]) begin
            if (scan_queue[p][0].mode != 0) scan_checked++;
            case (scan_queue[p][0].mode)
              1: if (srr_data[p] !== scan_queue[p][0].data)
                   fail($sformatf("pipe %0d: scan mismatch, got %h expected %h", p, srr_data[p], scan_queue[p][0].data));
              2: if (srr_data[p] !== scan_queue[p][0].data && srr_data[p] !== scan_queue[p][0].other)
                   fail($sformatf("pipe %0d: scan mismatch, got %h expected %h or %h", p, srr_data[p],
                                  scan_queue[p][0].data, scan_queue[p][0].other));
              4: check_context_read(p, srr_data[p]);
              5: begin
                hold_record = scan_queue[p][0].record;
                hold_answer = srr_data[p];
              end
              default: ;
            endcase
            void'(scan_queue[p].pop_front());
          end
        end
      end
    end

    // valid held until ready, payload stable
    if (core_live) begin
      for (int p = 0; p < 4; p++) begin
        if (last_srr_valid[p] && !last_srr_ready[p] && (!srr_valid[p] || srr_data[p] !== last_srr_data[p]))
          fail($sformatf("pipe %0d: scan response dropped or changed before ready", p));
        if (last_frr_valid[p] && !last_frr_ready[p] && (!frr_valid[p] || frr_data[p] !== last_frr_data[p]))
          fail($sformatf("pipe %0d: field response dropped or changed before ready", p));
      end
      if (last_rdd_valid && !last_rdd_ready && (!dma_rd_desc_valid || dma_rd_desc_data !== last_rdd_data))
        fail("read descriptor dropped or changed before ready");
      if (last_wrd_valid && !last_wrd_ready && (!dma_wr_desc_valid || dma_wr_desc_data !== last_wrd_data))
        fail("write descriptor dropped or changed before ready");
      if (last_wr_valid && !last_wr_ready && (!dma_wr_valid || {dma_wr_data, dma_wr_tag, dma_wr_last} !== last_wr_beat))
        fail("write beat dropped or changed before ready");
    end
    last_srr_valid = srr_valid;
    last_srr_ready = srr_ready;
    last_srr_data  = srr_data;
    last_frr_valid = frr_valid;
    last_frr_ready = frr_ready;
    last_frr_data  = frr_data;
    last_rdd_valid = dma_rd_desc_valid;
    last_rdd_ready = dma_rd_desc_ready;
    last_rdd_data  = dma_rd_desc_data;
    last_wrd_valid = dma_wr_desc_valid;
    last_wrd_ready = dma_wr_desc_ready;
    last_wrd_data  = dma_wr_desc_data;
    last_wr_valid  = dma_wr_valid;
    last_wr_ready  = dma_wr_ready;
    last_wr_beat   = {dma_wr_data, dma_wr_tag, dma_wr_last};
  end

  // ====================================================================
  // DMA engine model
  // ====================================================================

  typedef struct {
    logic [127:0] data;
    logic [3:0]   tag;
    bit           last;
    bit           first;
    int           band;
    int           slot;
  } read_beat_t;

  typedef struct {
    longint address;
    int     count;
    int     tag;
    int     done;
  } write_desc_t;

  read_beat_t  read_beats [$];
  write_desc_t write_descs [$];
  bit          read_taken;
  bit          read_freeze;
  bit          write_freeze;
  bit          freeze_armed;
  int          read_descs_seen;
  int          write_descs_seen;
  int          write_beats_seen;
  int          missing_beats;
  int          dma_stall_percent;
  int          source_beats_read [3][MAX_BANDS][4];
  bit          source_length_read [3][MAX_BANDS];
  int          segment_beats_saved [MAX_BANDS];
  int          last_source_beat [MAX_BANDS][4];
  int          last_slot_beat [3][MAX_BANDS];
  int          late_slice;
  int          late_cycles;
  int          late_hold;

  function automatic int source_length(int k, int band, int slice);
    longint address;
    address = source_base[k] + 16 * band;
    if (!source_memory.exists(address)) return 0;
    return source_memory[address][16*slice +: 16];
  endfunction

  task automatic reset_dma_counts();
    read_descs_seen  = 0;
    write_descs_seen = 0;
    write_beats_seen = 0;
    for (int b = 0; b < MAX_BANDS; b++) begin
      segment_beats_saved[b] = 0;
      for (int s = 0; s < 4; s++) last_source_beat[b][s] = 0;
      for (int k = 0; k < 3; k++) begin
        last_slot_beat[k][b] = 0;
        source_length_read[k][b] = 0;
        for (int s = 0; s < 4; s++) source_beats_read[k][b][s] = 0;
      end
    end
  endtask

  function automatic void check_read_desc(logic [63:0] desc);
    longint address;
    int     count;
    int     tag;
    bit     owned;
    address = longint'(desc[47:0]);
    count   = int'(desc[55:48]) + 1;
    tag     = desc[59:56];
    owned   = 0;
    if (desc[63:60] != 0 || desc[3:0] != 0) fail($sformatf("read descriptor %h malformed", desc));
    for (int k = 0; k < 3 && !owned; k++) begin
      longint offset;
      int     band;
      int     segment_offset;
      offset = address - source_base[k];
      if (!source_on[k] || offset < 0 || offset >= 'sh400 + 'sh4000 * bands) continue;
      if (tag == 4 && count == 1 && offset < 16 * bands) begin
        owned = 1;
        source_length_read[k][offset / 16] = 1;
      end
      if (tag < 4 && offset >= 'sh400 && ((offset - 'sh400) >> 12) % 4 == tag && count <= 8 &&
          ((offset - 'sh400) % 4096) + 16 * count <= 4096) begin
        owned  = 1;
        band   = int'((offset - 'sh400) >> 14);
        segment_offset = int'((offset - 'sh400) % 4096);
        if (!source_length_read[k][band])
          fail($sformatf("read descriptor %h: segment read before the length beat of its band", desc));
        if (segment_offset + 16 * count > 16 * ((source_length(k, band, tag) + 1) / 2))
          fail($sformatf("read descriptor %h reads past the segment length of %0d words", desc, source_length(k, band, tag)));
        source_beats_read[k][band][tag] += count;
      end
    end
    if (!owned) fail($sformatf("read descriptor %h names no length beat or segment of an enabled source", desc));
  endfunction

  // Band of a source segment beat, -1 for a length beat
  function automatic int source_band(longint address);
    for (int k = 0; k < 3; k++) begin
      longint offset;
      offset = address - source_base[k];
      if (source_on[k] && offset >= 'sh400 && offset < 'sh400 + 'sh4000 * bands) return int'((offset - 'sh400) >> 14);
    end
    return -1;
  endfunction

  function automatic int source_slot(longint address);
    for (int k = 0; k < 3; k++) begin
      longint offset;
      offset = address - source_base[k];
      if (source_on[k] && offset >= 'sh400 && offset < 'sh400 + 'sh4000 * bands) return k;
    end
    return -1;
  endfunction

  // The length beat of a band follows every segment beat of the band
  function automatic void note_saved_beat(longint address, int tag);
    longint offset;
    int     band;
    int     wanted;
    offset = address - save_base;
    if (tag < 4 && offset >= 'sh400 && offset < 'sh400 + 'sh4000 * bands) begin
      segment_beats_saved[(offset - 'sh400) >> 14]++;
    end else if (tag == 4 && offset >= 0 && offset < 16 * bands) begin
      band   = int'(offset / 16);
      wanted = 0;
      for (int s = 0; s < 4; s++) wanted += (length_table[4*band + s] + 1) / 2;
      if (segment_beats_saved[band] != wanted)
        fail($sformatf("length beat of band %0d written after %0d of its %0d segment beats", band, segment_beats_saved[band], wanted));
    end
  endfunction

  function automatic void check_write_desc(logic [63:0] desc);
    longint offset;
    int     count;
    int     tag;
    bit     owned;
    offset = longint'(desc[47:0]) - save_base;
    count  = int'(desc[55:48]) + 1;
    tag    = desc[59:56];
    owned  = 0;
    if (desc[63:60] != 0 || desc[3:0] != 0) fail($sformatf("write descriptor %h malformed", desc));
    if (!save_on) fail($sformatf("write descriptor %h while saving is off", desc));
    if (offset >= 0 && tag == 4 && count == 1 && offset < 16 * bands) owned = 1;
    if (offset >= 64'h400 && offset < 64'h400 + 64'h4000 * bands && tag < 4 && ((offset - 64'h400) >> 12) % 4 == tag &&
        count <= 8 && ((offset - 64'h400) % 4096) + 16 * count <= 4096) owned = 1;
    if (!owned) fail($sformatf("write descriptor %h names no length beat or segment of the save buffer", desc));
  endfunction

  always @(posedge sample) begin
    if (!rst_n && !stale_beats) begin
      read_beats.delete();
      write_descs.delete();
    end else if (!rst_n) begin
      write_descs.delete();
    end else begin
      if (dma_rd_valid && dma_rd_ready) begin
        if (read_beats.size() != 0 && read_beats[0].band >= 0 && read_beats[0].tag < 4) begin
          last_source_beat[read_beats[0].band][read_beats[0].tag] = cyc + 1;
          last_slot_beat[read_beats[0].slot][read_beats[0].band]  = cyc + 1;
        end
        void'(read_beats.pop_front());
        read_taken = 1;
      end
      if (dma_rd_desc_valid && dma_rd_desc_ready) begin
        longint address;
        int     count;
        check_read_desc(dma_rd_desc_data);
        read_descs_seen++;
        address = longint'(dma_rd_desc_data[47:0]);
        count   = int'(dma_rd_desc_data[55:48]) + 1;
        for (int i = 0; i < count; i++) begin
          read_beat_t beat;
          if (source_memory.exists(address + 16 * i)) begin
            beat.data = source_memory[address + 16 * i];
          end else begin
            beat.data = '0;
            missing_beats++;
          end
          beat.tag   = dma_rd_desc_data[59:56];
          beat.last  = (i == count - 1);
          beat.first = (i == 0);
          beat.band  = source_band(address + 16 * i);
          beat.slot  = source_slot(address + 16 * i);
          read_beats.push_back(beat);
        end
      end
      if (dma_wr_valid && write_descs.size() == 0 && !dma_wr_desc_valid && core_live)
        fail("write beat presented before its descriptor");
      if (dma_wr_valid && dma_wr_ready) begin
        if (write_descs.size() == 0) begin
          fail("write beat accepted with no descriptor");
        end else begin
          if (dma_wr_tag != 4'(write_descs[0].tag))
            fail($sformatf("write beat tag %0d, descriptor tag %0d", dma_wr_tag, write_descs[0].tag));
          if (dma_wr_last != (write_descs[0].done == write_descs[0].count - 1))
            fail($sformatf("write beat last %0d at beat %0d of %0d", dma_wr_last, write_descs[0].done, write_descs[0].count));
          saved_memory[write_descs[0].address + 16 * write_descs[0].done] = dma_wr_data;
          if (directed_on) directed_saved_beat(write_descs[0].address + 16 * write_descs[0].done, write_descs[0].tag, dma_wr_data);
          else note_saved_beat(write_descs[0].address + 16 * write_descs[0].done, write_descs[0].tag);
          write_beats_seen++;
          write_descs[0].done++;
          if (write_descs[0].done == write_descs[0].count) void'(write_descs.pop_front());
        end
      end
      if (dma_wr_desc_valid && dma_wr_desc_ready) begin
        write_desc_t entry;
        if (directed_on) directed_write_desc(dma_wr_desc_data);
        else check_write_desc(dma_wr_desc_data);
        write_descs_seen++;
        entry.address = longint'(dma_wr_desc_data[47:0]);
        entry.count   = int'(dma_wr_desc_data[55:48]) + 1;
        entry.tag     = dma_wr_desc_data[59:56];
        entry.done    = 0;
        write_descs.push_back(entry);
      end

      // Hold both streams in mid-burst before the core reset of d4
      if (freeze_armed && !read_freeze && dma_rd_valid && dma_rd_ready && !dma_rd_last && dma_rd_tag < 4 &&
          read_beats.size() >= 1 && !read_beats[0].first) read_freeze = 1;
      if (freeze_armed && !write_freeze && dma_wr_valid && dma_wr_ready && !dma_wr_last) write_freeze = 1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && !stale_beats) begin
      dma_rd_valid = 1'b0;
      read_taken   = 1'b0;
    end else if (!dma_rd_valid || read_taken) begin
      read_taken = 1'b0;
      // Bursts of the late slice wait before their first beat
      if (read_beats.size() != 0 && read_beats[0].first && int'(read_beats[0].tag) == late_slice && late_hold < late_cycles) begin
        late_hold++;
        dma_rd_valid = 1'b0;
      end else if (read_beats.size() != 0 && !read_freeze && !stall(8, dma_stall_percent)) begin
        late_hold    = 0;
        dma_rd_valid = 1'b1;
        dma_rd_data  = read_beats[0].data;
        dma_rd_tag   = read_beats[0].tag;
        dma_rd_last  = read_beats[0].last;
      end else begin
        dma_rd_valid = 1'b0;
      end
    end
    dma_rd_desc_ready = !(dma_stall_percent > 0 && chance(dma_stall_percent));
    dma_wr_desc_ready = !(dma_stall_percent > 0 && chance(dma_stall_percent));
    dma_wr_ready      = write_descs.size() != 0 && !write_freeze && !stall(9, dma_stall_percent);
  end

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  int read_accept_edge;
  int writes_accepted;
  int writes_answered;
  int reads_accepted;
  int reads_answered;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [33:0] last_rbeat;

  bit  axil_reset_seen;
  wire axil_resting = axil_history[3:0] == 4'h0;
  wire axil_live    = axil_reset_seen && axil_history[4:0] == 5'h1F;

  // sample point ahead of a rising edge of axil_clk
  task automatic axil_point();
    sample_point();
    while (axil_clk) sample_point();
  endtask

  always @(negedge clk) begin
    if (axil_clk) begin
      axil_bready = !stalls || chance(60);
      axil_rready = !stalls || chance(60);
    end
  end

  always @(posedge sample) begin
    if (!axil_clk) begin
      axil_history = {axil_history[6:0], axil_rst_n};
      if (axil_resting) axil_reset_seen = 1;
      if (axil_resting && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
        fail("AXI4-Lite ready or valid high in register reset");
      if (axil_live) begin
        if (last_bvalid && !last_bready && (!axil_bvalid || axil_bresp !== last_bresp))
          fail("AXI4-Lite write response dropped or changed before bready");
        if (last_rvalid && !last_rready && (!axil_rvalid || {axil_rdata, axil_rresp} !== last_rbeat))
          fail("AXI4-Lite read response dropped or changed before rready");
        if (axil_bvalid && writes_accepted == writes_answered) fail("AXI4-Lite write response with no write open");
        if (axil_rvalid && reads_accepted == reads_answered) fail("AXI4-Lite read response with no read open");
      end
      if (!axil_rst_n) begin
        writes_accepted = 0;
        writes_answered = 0;
        reads_accepted  = 0;
        reads_answered  = 0;
      end
      if (axil_awvalid && axil_awready) writes_accepted++;
      if (axil_bvalid && axil_bready) writes_answered++;
      if (axil_arvalid && axil_arready) reads_accepted++;
      if (axil_rvalid && axil_rready) reads_answered++;
      last_bvalid = axil_bvalid;
      last_bready = axil_bready;
      last_bresp  = axil_bresp;
      last_rvalid = axil_rvalid;
      last_rready = axil_rready;
      last_rbeat  = {axil_rdata, axil_rresp};
    end
  end

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int data_delay;
    int address_delay;
    int guard;
    address_done = 0;
    data_done    = 0;
    guard        = 0;
    drive_point();
    while (stalls && chance(30)) drive_point();
    data_delay    = axil_mixed && chance(40) ? 1 + $urandom % 3 : 0;
    address_delay = axil_mixed && data_delay == 0 && chance(60) ? 1 + $urandom % 3 : 0;
    axil_awaddr   = address;
    axil_awvalid  = address_delay == 0;
    axil_wvalid   = data_delay == 0;
    axil_wdata    = data;
    axil_wstrb    = strobe;
    while (!(address_done && data_done)) begin
      axil_point();
      if (axil_awvalid && axil_awready) address_done = 1;
      if (axil_wvalid && axil_wready) data_done = 1;
      drive_point();
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (data_delay > 0) begin
        data_delay--;
        if (data_delay == 0) axil_wvalid = 1'b1;
      end
      if (address_delay > 0) begin
        address_delay--;
        if (address_delay == 0) axil_awvalid = 1'b1;
      end
      guard++;
      if (guard == 2000) begin
        fail($sformatf("AXI4-Lite write to %h not accepted", address));
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        return;
      end
    end
    guard = 0;
    forever begin
      axil_point();
      if (axil_bvalid && axil_bready) begin
        if (axil_bresp != 2'b00) fail($sformatf("AXI4-Lite write to %h responded %0d", address, axil_bresp));
        break;
      end
      guard++;
      if (guard == 2000) begin
        fail($sformatf("AXI4-Lite write to %h got no response", address));
        break;
      end
    end
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, input bit first_cycle = 0);
    int guard;
    guard = 0;
    data  = '0;
    if (!first_cycle) begin
      drive_point();
      while (stalls && chance(30)) drive_point();
    end
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    forever begin
      axil_point();
      read_accept_edge = cyc + 1;
      if (axil_arready) break;
      guard++;
      if (guard == 2000) begin
        fail($sformatf("AXI4-Lite read of %h not accepted", address));
        drive_point();
        axil_arvalid = 1'b0;
        return;
      end
    end
    drive_point();
    axil_arvalid = 1'b0;
    guard = 0;
    forever begin
      axil_point();
      if (axil_rvalid && axil_rready) begin
        if (axil_rresp != 2'b00) fail($sformatf("AXI4-Lite read of %h responded %0d", address, axil_rresp));
        data = axil_rdata;
        break;
      end
      guard++;
      if (guard == 2000) begin
        fail($sformatf("AXI4-Lite read of %h got no response", address));
        break;
      end
    end
  endtask

  task automatic axil_expect(logic [11:0] address, logic [31:0] expect_data, string what);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expect_data) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expect_data));
  endtask

  // ====================================================================
  // Frame control
  // ====================================================================

  task automatic configure(bit irq_enable);
    logic [31:0] status;
    for (int i = 0; i < reg_count; i++) axil_write(reg_writes[i][43:32], reg_writes[i][31:0]);
    axil_write(REG_CTRL, {29'b0, save_on, irq_enable, 1'b1});
    cycles(10);
    axil_read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("STATUS.busy not set 8 cycles after the start (STATUS %h)", status));
    if (status[1]) fail($sformatf("STATUS.done not cleared by the start (STATUS %h)", status));
  endtask

  task automatic start_pipes();
    clear_frame_state();
    saved_memory.delete();
    for (int p = 0; p < 4; p++) begin
      if (pipes[p]) begin
        fork
          automatic int q = p;
          pipe_run(q);
        join_none
        if (contend_mode) begin
          fork
            automatic int q = p;
            crossing_run(q);
          join_none
        end
      end
    end
    #0;
  endtask

  task automatic wait_frame_done(bit use_irq);
    logic [31:0] status;
    int guard;
    phase = "pipes";
    while (drivers_alive != 0) drive_point();
    phase = "frame end";
    guard = 0;
    if (use_irq) begin
      while (!irq) begin
        drive_point();
        guard++;
        if (guard == 20000) begin
          fail("irq not raised 20000 cycles after the last band mark");
          return;
        end
      end
    end else begin
      status = '0;
      while (!status[1]) begin
        axil_read(REG_STATUS, status);
        guard++;
        if (guard == 2000) begin
          fail("STATUS.done not set long after the last band mark");
          return;
        end
      end
    end
    axil_read(REG_STATUS, status);
    if (status[1:0] != 2'b10) fail($sformatf("STATUS %h at the frame end, expected done and not busy", status));
    for (int p = 0; p < 4; p++) begin
      if (field_queue[p].size() != 0 || scan_queue[p].size() != 0) fail($sformatf("pipe %0d: responses outstanding at the frame end", p));
    end
    if (read_beats.size() != 0) fail($sformatf("%0d read beats not taken at the frame end", read_beats.size()));
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < bands && source_on[k]; b++) begin
        if (!source_length_read[k][b]) fail($sformatf("length beat of source %0d band %0d never read", k, b));
        for (int s = 0; s < 4; s++) begin
          if (source_beats_read[k][b][s] != (source_length(k, b, s) + 1) / 2)
            fail($sformatf("source %0d band %0d slice %0d: %0d beats read, segment has %0d", k, b, s,
                           source_beats_read[k][b][s], (source_length(k, b, s) + 1) / 2));
        end
      end
    end
    if (write_descs.size() != 0) fail("write beats outstanding when done was set");
    check_opening();
  endtask

  // A slice opens a band only after it and both neighbours have finished
  // every source of the band, which is after their last source beat
  task automatic check_opening();
    for (int b = 0; b < bands; b++) begin
      for (int t = 0; t < 4; t++) begin
        if (first_slice_read[b][t] == 0) continue;
        for (int s = t - 1; s <= t + 1; s++) begin
          if (s < 0 || s > 3) continue;
          if (first_slice_read[b][t] <= last_source_beat[b][s])
            fail($sformatf("band %0d: slice %0d served a field read at edge %0d, before slice %0d's last source beat at edge %0d",
                           b, t, first_slice_read[b][t], s, last_source_beat[b][s]));
        end
      end
      if (late_slice >= 0) begin
        int neighbour;
        neighbour = 0;
        for (int s = late_slice - 1; s <= late_slice + 1; s += 2) begin
          if (s < 0 || s > 3) continue;
          if (last_source_beat[b][s] > neighbour) neighbour = last_source_beat[b][s];
          $display("band %0d: slice %0d's first field read %0d cycles after slice %0d's last source beat", b, s,
                   first_slice_read[b][s] - last_source_beat[b][late_slice], late_slice);
        end
        $display("band %0d: slice %0d's last source beat %0d cycles after its neighbours'", b, late_slice,
                 last_source_beat[b][late_slice] - neighbour);
        if (last_source_beat[b][late_slice] - neighbour < 100)
          fail($sformatf("band %0d: slice %0d's source beats ended only %0d cycles after its neighbours'", b, late_slice,
                         last_source_beat[b][late_slice] - neighbour));
      end
    end
  endtask

  task automatic clear_done();
    logic [31:0] status;
    axil_write(REG_STATUS, 32'h2);
    cycles(8);
    if (irq) fail("irq high after STATUS.done was cleared");
    axil_read(REG_STATUS, status);
    if (status[1:0] != 2'b00) fail($sformatf("STATUS %h after clearing done", status));
  endtask

  // ====================================================================
  // Saved motion
  // ====================================================================

  function automatic logic [63:0] saved_word(longint segment, int index, output bit present);
    longint address;
    address = segment + 16 * (index / 2);
    present = saved_memory.exists(address);
    if (!present) return '0;
    return index % 2 ? saved_memory[address][127:64] : saved_memory[address][63:0];
  endfunction

  task automatic check_save();
    int  seen [MAX_BANDS*512];
    bit  twin_seen [MAX_BANDS*512];
    bit  main_seen [MAX_BANDS*512];
    int  length;
    int  groups_found;
    int  groups_wanted;
    int  extra;

    if (!save_on) begin
      if (write_descs_seen != 0) fail($sformatf("%0d write descriptors with saving off", write_descs_seen));
      return;
    end
    for (int i = 0; i < MAX_BANDS*512; i++) begin
      seen[i]      = 0;
      twin_seen[i] = 0;
      main_seen[i] = 0;
    end
    groups_found = 0;
    groups_wanted = 0;

    for (int b = 0; b < bands; b++) begin
      logic [127:0] lengths;
      longint       entry;
      entry = save_base + 16 * b;
      if (!saved_memory.exists(entry)) begin
        fail($sformatf("length beat of band %0d never written", b));
        continue;
      end
      lengths = saved_memory[entry];
      if (lengths[127:64] != 0) fail($sformatf("length beat of band %0d has %h in bits 127:64", b, lengths[127:64]));
      for (int s = 0; s < 4; s++) begin
        longint segment;
        int     k;
        length  = lengths[16*s +: 16];
        segment = save_base + 64'h400 + 64'h1000 * (4 * b + s);
        if (length != length_table[4*b + s])
          fail($sformatf("band %0d slice %0d: segment length %0d, expected %0d", b, s, length, length_table[4*b + s]));
        if (length > 512) begin
          fail($sformatf("band %0d slice %0d: segment length %0d over 512", b, s, length));
          continue;
        end

        // walk the groups by their headers
        k = 0;
        while (k < length) begin
          logic [63:0]  words [4];
          logic [257:0] got;
          bit           present;
          int           count;
          int           row;
          int           group;
          int           position;
          words[0] = saved_word(segment, k, present);
          if (!present) begin
            fail($sformatf("band %0d slice %0d: word %0d never written", b, s, k));
            break;
          end
          count = words[0][1:0] + 1;
          row   = words[0][4:2];
          group = words[0][8:5];
          if (k + count > length) begin
            fail($sformatf("band %0d slice %0d: group at word %0d runs past the length %0d", b, s, k, length));
            break;
          end
          for (int w = 1; w < 4; w++) words[w] = w < count ? saved_word(segment, k + w, present) : '0;
          got      = {2'(count - 1), words[3], words[2], words[1], words[0]};
          position = b*512 + row*64 + s*16 + group;
          seen[position]++;

          // Halves of one group from two pipes code as two groups, in either order
          if (!group_wanted[position]) begin
            fail($sformatf("band %0d slice %0d row %0d group %0d: saved but never written", b, s, row, group));
          end else if (!main_seen[position] && got === group_table[position]) begin
            main_seen[position] = 1;
          end else if (twin_table[position] != '0 && !twin_seen[position] && got === twin_table[position]) begin
            twin_seen[position] = 1;
          end else if (seen[position] <= 1 + (twin_table[position] != '0)) begin
            fail($sformatf("band %0d slice %0d row %0d group %0d: saved %h, expected %h%s", b, s, row, group, got, group_table[position],
                           twin_table[position] != '0 ? $sformatf(" and %h", twin_table[position]) : ""));
          end
          groups_found++;
          k += count;
        end
        if (length % 2 == 1) begin
          bit present;
          if (saved_word(segment, length, present) != 0 || !present)
            fail($sformatf("band %0d slice %0d: padding word missing or nonzero", b, s));
        end
      end
    end

    extra = 0;
    for (int i = 0; i < bands*512; i++) begin
      if (group_wanted[i]) groups_wanted++;
      if (group_wanted[i] && seen[i] != 1 + (twin_table[i] != '0))
        fail($sformatf("band %0d row %0d group %0d: saved %0d times, expected %0d", i / 512, (i / 64) % 8, i % 64, seen[i],
                       1 + (twin_table[i] != '0)));
    end

    // every written beat lies in a length entry or within a segment
    foreach (saved_memory[address]) begin
      longint offset;
      int     b;
      int     s;
      offset = address - save_base;
      if (offset >= 0 && offset < 16 * bands) continue;
      if (offset < 'sh400 || offset >= 'sh400 + 'sh4000 * bands) begin
        extra++;
        continue;
      end
      b = int'((offset - 'sh400) / 'sh4000);
      s = int'(((offset - 'sh400) / 'sh1000) % 4);
      if ((offset - 'sh400) % 'sh1000 >= 16 * ((length_table[4*b + s] + 1) / 2)) extra++;
    end
    if (extra != 0) fail($sformatf("%0d beats written outside the length table and segments", extra));
    $display("save: %0d groups found, %0d expected, %0d write descriptors, %0d beats", groups_found, groups_wanted,
             write_descs_seen, write_beats_seen);
  endtask

  // ====================================================================
  // Figures
  // ====================================================================

  task automatic report_latency();
    int worst;
    int samples;
    worst   = 0;
    samples = 0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < slice_reads[s].size(); i++) begin
        int  r;
        int  a;
        int  v;
        bit  alone;
        r = slice_reads[s][i];
        a = latency_accept[r];
        v = latency_valid[r];
        if (v == 0) continue;
        alone = 1;
        for (int j = i - 1; j >= 0 && alone; j--) begin
          int o;
          o = slice_reads[s][j];
          if (latency_accept[o] < a - LOOK_BACK) break;
          if (latency_valid[o] == 0 || latency_valid[o] >= a) alone = 0;
        end
        for (int j = i + 1; j < slice_reads[s].size() && alone; j++) begin
          int o;
          o = slice_reads[s][j];
          if (latency_accept[o] > v) break;
          alone = 0;
        end
        foreach (slice_writes[s][j]) begin
          if (slice_writes[s][j] >= a && slice_writes[s][j] <= v) alone = 0;
        end
        if (!alone) continue;
        samples++;
        if (v - a > worst) worst = v - a;
        if (v - a > 8) fail($sformatf("slice %0d: read accepted at edge %0d answered at edge %0d, over 8 cycles", s, a, v));
      end
    end
    if (samples == 0) begin
      if (test_name == "workload") fail("no read without contention was seen, so the idle read latency is unmeasured");
    end else begin
      $display("idle read latency over %0d reads", samples);
      $display("FIGURE idle_read_latency %0d", worst);
    end
  endtask

  // Goal of a band's cycles at two lanes, scaled by the lane count
  localparam int GOAL_CYCLES = 1600;

  int band_time [MAX_BANDS];

  // A band counts from the moment its first source is in the window to the
  // last slice's first field read of the band. A later band has that source
  // prefetched at the previous band's barrier, while band 0 counts from the
  // last beat of its first source. Sources fill the window halves in turn,
  // so bands start from either half, and every band is measured.
  function automatic void measure_bands(output string problem, output int worst);
    int    first_slot;
    int    sources;
    string origin;
    first_slot = -1;
    sources    = 0;
    for (int k = 2; k >= 0; k--) begin
      if (source_on[k]) begin
        first_slot = k;
        sources++;
      end
    end
    problem = first_slot < 0 ? "band time not measured, no source enabled" : "";
    worst   = 0;
    for (int b = 0; b < bands && problem == ""; b++) begin
      int start;
      int finish;
      start  = b == 0 ? last_slot_beat[first_slot][0] : 0;
      finish = 0;
      for (int p = 0; p < 4; p++) begin
        if (b > 0 && pipes[p] && mark_edge[b - 1][p] > start) start = mark_edge[b - 1][p];
      end
      for (int s = 0; s < 4; s++) begin
        if (first_slice_read[b][s] == 0) problem = $sformatf("band time not measured, no band %0d field read reached slice %0d", b, s);
        else if (first_slice_read[b][s] > finish) finish = first_slice_read[b][s];
      end
      if (problem == "" && (start == 0 || finish <= start)) problem = $sformatf("band %0d's time not measured", b);
      if (problem != "") break;
      band_time[b] = finish - start;
      if (band_time[b] > band_time[worst]) worst = b;
      origin = "the previous band's barrier";
      if (b == 0) origin = "the last beat of its first source";
      $display("band %0d: %0d cycles from %s, first source in window half %0d", b, band_time[b], origin, (b * sources) % 2);
    end
  endfunction

  task automatic report_band_time();
    string problem;
    int    worst;
    measure_bands(problem, worst);
    if (problem != "") begin
      fail(problem);
      return;
    end
    $display("FIGURE sbrow_cycles %0d", band_time[worst]);
    if (band_time[worst] * lanes > 2 * GOAL_CYCLES)
      fail($sformatf("band %0d takes %0d cycles, over the goal of %0d cycles a band with LANES = %0d", worst, band_time[worst],
                     2 * GOAL_CYCLES / lanes, lanes));
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic reset_both();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    cycles(16);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    cycles(8);
  endtask

  // With no frame running every band reads as zero
  task automatic idle_reads();
    field_read(0, 0, 0, 0, '0, 0);
    field_read(0, 1, 7, 1, '0, 0);
    field_read(0, 33, 3, 255, '0, 0);
    field_stop(0);
    wait_responses(0);
  endtask

  task automatic frame(bit irq_enable);
    configure(irq_enable);
    start_pipes();
    if (test_name == "narrow") begin
      fork
        inactive_writes(3);
      join_none
      #0;
    end
    wait_frame_done(irq_enable);
    check_save();
  endtask

  task automatic test_frame();
    frame(1);
    if (test_name == "workload") report_band_time();
    clear_done();

    // a second frame right after the first, with the unit's state kept
    if (then_case != "") begin
      case_name = then_case;
      load_case();
      reset_dma_counts();
      frame(1);
      clear_done();
    end

    idle_reads();
  endtask

  // Core reset in mid-traffic, a request in the first cycle after it, then a whole frame
  task automatic test_core_reset();
    logic [31:0] data;
    int          rise_edge;
    configure(1);
    start_pipes();
    phase = "traffic before the core reset";
    while (first_pipe_read[0][0] == 0) drive_point();
    cycles(100);

    phase = "core reset";
    core_abort = 1;
    drive_point();
    rst_n = 1'b0;
    while (drivers_alive != 0) drive_point();
    for (int p = 0; p < 4; p++) begin
      mw_valid[p] = 1'b0;
      sr_valid[p] = 1'b0;
      fr_valid[p] = 1'b0;
    end
    cycles(6);
    axil_expect(REG_STATUS, 32'h0, "STATUS in core reset");
    axil_write(REG_CTRL, {29'b0, save_on, 1'b1, 1'b1});
    cycles(4);
    for (int p = 0; p < 4; p++) begin
      field_queue[p].delete();
      scan_queue[p].delete();
    end
    for (int c = 0; c < 1024; c++) begin
      context_known[c]     = 0;
      context_old_known[c] = 0;
    end
    core_abort = 0;

    // requests in the first cycle after the reset
    phase = "first cycle after the core reset";
    drive_point();
    rise_edge    = cyc + 1;
    rst_n        = 1'b1;
    fr_valid[0]  = 1'b1;
    fr_band[0]   = 6'd0;
    fr_row[0]    = 3'd0;
    fr_pair[0]   = 8'd0;
    sr_valid[1]  = 1'b1;
    sr_col[1]    = 10'd300;
    fork
      begin
        forever begin
          sample_point();
          if (fr_ready[0]) break;
        end
        field_queue[0].push_back('{data: '0, record: new_read(0, cyc + 1, 0, 0), band: 0, row: 0, pair: 0});
        $display("field read accepted %0d cycles after the core reset ended", cyc + 1 - rise_edge);
        if (cyc + 1 - rise_edge > 4) fail($sformatf("field read accepted %0d cycles after the core reset ended", cyc + 1 - rise_edge));
        field_stop(0);
      end
      begin
        forever begin
          sample_point();
          if (sr_ready[1]) break;
        end
        scan_queue[1].push_back('{data: '0, other: '0, mode: 0, record: new_read(1, cyc + 1, 1, 1)});
        if (cyc + 1 - rise_edge > 4) fail($sformatf("scan read accepted %0d cycles after the core reset ended", cyc + 1 - rise_edge));
        scan_stop(1);
      end
    join
    wait_responses(0);
    wait_responses(1);
    idle_reads();
    cycles(16);
    axil_read(REG_STATUS, data);
    if (data[1:0] != 2'b00) fail($sformatf("STATUS %h after the core reset, with a start written in reset", data));
    if (irq) fail("irq high after the core reset");
    if (read_descs_seen == 0) fail("no read descriptor before the core reset");
    for (int i = 0; i < reg_count; i++)
      axil_expect(reg_writes[i][43:32], reg_writes[i][31:0] & register_mask(reg_writes[i][43:32]), "kept through the core reset");

    phase = "frame after the core reset";
    reset_dma_counts();
    frame(1);
    clear_done();
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_CTRL:                  return 32'h0000_0006;
      REG_FRAME:                 return 32'h01FF_03FF;
      REG_ORDER:                 return 32'h000F_0FFF;
      REG_SAVE_LO:               return 32'hFFFF_F000;
      REG_SAVE_HI:               return 32'h0000_FFFF;
      12'h020, 12'h040, 12'h060: return 32'h0000_FF03;
      12'h024, 12'h044, 12'h064: return 32'hFFFF_FFFF;
      12'h028, 12'h048, 12'h068: return 32'h00FF_FFFF;
      12'h02C, 12'h04C, 12'h06C: return 32'hFFFF_F000;
      12'h030, 12'h050, 12'h070: return 32'h0000_FFFF;
      default:                   return 32'h0;
    endcase
  endfunction

  // Register reset in mid-frame, with register writes during the frame
  task automatic test_axil_reset();
    logic [31:0] data;
    int          rise_edge;
    logic [11:0] address;

    // register map
    phase = "register map";
    for (int a = 0; a < 12'h80; a += 4) begin
      logic [31:0] mask;
      address = 12'(a);
      mask    = register_mask(address);
      if (address == REG_STATUS) continue;

      // CTRL.start stays clear here, so no frame begins
      data = address == REG_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      axil_write(address, data);
      axil_expect(address, data & mask, "all ones");
      axil_write(address, 32'h0, 4'b0101);
      axil_expect(address, 32'hFF00_FF00 & mask & data, "bytes 0 and 2 cleared");
      axil_write(address, 32'h0);
    end
    axil_expect(12'hFFC, 32'h0, "unmapped address");

    configure(1);
    start_pipes();

    // writes during the frame change only the next frame's copy
    phase = "register writes during the frame";
    while (first_pipe_read[0][0] == 0) drive_point();
    axil_write(REG_FRAME, 32'h0010_0020);
    axil_write(REG_ORDER, 32'h0001_0511);
    axil_write(REG_SAVE_LO, 32'h0000_0000);
    axil_write(REG_SAVE_HI, 32'h0000_0055);
    for (int k = 0; k < 3; k++) begin
      axil_write(12'h020 + 12'(32 * k), 32'h0000_1203);
      axil_write(12'h02C + 12'(32 * k), 32'h0000_0000);
      axil_write(12'h030 + 12'(32 * k), 32'h0000_0066);
    end
    axil_write(REG_CTRL, 32'h0000_0007);
    axil_expect(REG_FRAME, 32'h0010_0020, "written during the frame");
    axil_expect(REG_SAVE_HI, 32'h0000_0055, "written during the frame");
    axil_expect(REG_CTRL, 32'h0000_0006, "written during the frame");

    // register reset at the start of band 1
    phase = "register reset";
    while (!marks_before(0, cyc + 1) && drivers_alive != 0) drive_point();
    cycles(20);
    while (!axil_clk) drive_point();
    axil_rst_n = 1'b0;
    cycles(12);
    while (!axil_clk) drive_point();
    axil_rst_n = 1'b1;
    rise_edge  = cyc + 1;
    axil_read(REG_FRAME, data, 1);
    $display("AXI4-Lite read accepted %0d axil_clk cycles after the register reset ended", (read_accept_edge - rise_edge) / 2);
    if ((read_accept_edge - rise_edge) / 2 > 4)
      fail($sformatf("AXI4-Lite read accepted %0d axil_clk cycles after the register reset ended", (read_accept_edge - rise_edge) / 2));
    if (data !== 32'h0) fail($sformatf("FRAME reads %h in the first access after the register reset", data));
    for (int a = 0; a < 12'h80; a += 4) begin
      address = 12'(a);
      axil_read(address, data);
      if (address == REG_STATUS) begin
        if (data[1:0] != 2'b01) fail($sformatf("STATUS %h after the register reset, the frame should be busy", data));
        if (data[13:8] < 1 || data[13:8] >= bands) fail($sformatf("STATUS.band %0d after every band 0 mark", data[13:8]));
      end else if (data !== 32'h0) begin
        fail($sformatf("register %h reads %h after the register reset", address, data));
      end
    end

    // irq_en is now clear, so done must not raise irq
    phase = "frame after the register reset";
    wait_frame_done(0);
    check_save();
    if (irq) fail("irq high at the frame end with irq_en cleared by the register reset");
    axil_write(REG_CTRL, 32'h0000_0002);
    cycles(12);
    if (!irq) fail("irq low with STATUS.done and CTRL.irq_en set");
    clear_done();
    cycles(40);
    axil_read(REG_STATUS, data);
    if (data[1:0] != 2'b00) fail($sformatf("STATUS %h: a start written during the frame was not ignored", data));
  endtask

  // Core reset with both DMA streams in mid-burst and stale read beats kept
  task automatic test_stale_beats();
    int guard;
    configure(1);
    start_pipes();
    phase = "waiting for band 1";
    while (!marks_before(0, cyc + 1)) drive_point();
    freeze_armed = 1;
    guard = 0;
    phase = "waiting for both DMA streams in mid-burst";
    while (!(read_freeze && write_freeze) && guard < 6000) begin
      drive_point();
      guard++;
    end
    if (!(read_freeze && write_freeze))
      fail($sformatf("could not hold both DMA streams in mid-burst (read %0d, write %0d)", read_freeze, write_freeze));
    $display("core reset with %0d read beats held in the DMA model", read_beats.size());

    core_abort = 1;
    drive_point();
    rst_n = 1'b0;
    while (drivers_alive != 0) drive_point();
    for (int p = 0; p < 4; p++) begin
      mw_valid[p] = 1'b0;
      sr_valid[p] = 1'b0;
      fr_valid[p] = 1'b0;
    end
    cycles(8);
    freeze_armed = 0;
    read_freeze  = 0;
    write_freeze = 0;
    for (int p = 0; p < 4; p++) begin
      field_queue[p].delete();
      scan_queue[p].delete();
    end
    for (int c = 0; c < 1024; c++) begin
      context_known[c]     = 0;
      context_old_known[c] = 0;
    end
    core_abort = 0;
    drive_point();
    rst_n = 1'b1;

    // the unit takes and drops the stale beats, since no descriptor owns them
    phase = "stale beats";
    guard = 0;
    while (read_beats.size() != 0 && guard < 400) begin
      drive_point();
      guard++;
    end
    if (read_beats.size() != 0) fail($sformatf("%0d stale read beats not taken 400 cycles after the core reset", read_beats.size()));
    read_beats.delete();
    stale_beats = 0;
    cycles(8);

    phase = "frame after the core reset";
    reset_dma_counts();
    frame(1);
    clear_done();
  endtask

  // ====================================================================
  // Directed tests of the save path and context writes
  // ====================================================================

  // Test names of +also, separated by commas
  function automatic void split_list(string list, ref string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int directed_cycles(string name);
    case (name)
      "band_end":  return 30000;
      "apart":     return 14000;
      "overrun":   return 24000;
      "context":   return 8000;
      "bound":     return 9000;
      "band_time": return 24000;
      "scan_hold": return 3000;
      "half_swap": return 12000;
      default:     return -1;
    endcase
  endfunction

  function automatic void directed_fail(string message, bit shown = 1);
    errors++;
    directed_count++;
    directed_total++;
    if (shown && directed_count <= DIRECTED_SHOWN)
      $display("BENCH FAIL: %s at cycle %0d: %s", directed_name, cyc, message);
  endfunction

  // Totals are always shown
  function automatic void directed_summary(string message);
    errors++;
    directed_total++;
    $display("BENCH FAIL: %s: %s", directed_name, message);
  endfunction

  function automatic string vector_text(logic [28:0] record);
    return $sformatf("ref %0d mv_col %0d mv_row %0d", record[28:26], $signed(record[12:0]), $signed(record[25:13]));
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic int spread(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Eight records of one group, aimed at one format. Raw records alternate
  // in sign, so that every delta is too wide for formats 2 and 3. Records
  // without a reference break the deltas of the medium style.
  //
  // The function stays a call, since a copy in every unrolled loop that
  // makes groups multiplied the bench's compile time.
  function automatic logic [231:0] make_records(int style);
    /* verilator no_inline_task */
    logic [231:0] records;
    int           mv_col;
    int           mv_row;
    int           ref_frame;
    records   = '0;
    mv_col    = spread(-3000, 3000);
    mv_row    = spread(-3000, 3000);
    ref_frame = spread(1, 7);
    for (int i = 0; i < 8; i++) begin
      case (style)
        STYLE_RAW: begin
          mv_col    = (i % 2 ? 1 : -1) * spread(300, 4000);
          mv_row    = spread(-4000, 4000);
          ref_frame = spread(1, 7);
        end
        STYLE_SMALL: begin
          if (i > 0) begin
            mv_col += spread(-32, 31);
            mv_row += spread(-32, 31);
          end
        end
        STYLE_MEDIUM: begin
          if (i > 0) begin
            mv_col   += spread(-256, 255);
            mv_row   += spread(-256, 255);
            ref_frame = chance(15) ? 0 : spread(1, 7);
          end
        end
        default: ;
      endcase
      if (ref_frame == 0) records[29*i +: 29] = '0;
      else records[29*i +: 29] = {3'(ref_frame), 13'(mv_row), 13'(mv_col)};
    end
    return records;
  endfunction

  // Group g of the frame (0 to 63) at one row of a band, as its two halves
  function automatic void group_halves(int row, int g, logic [231:0] records, output logic [127:0] even,
                                       output logic [127:0] odd);
    even            = '0;
    even[115:0]     = records[115:0];
    even[118:116]   = 3'(row);
    even[125:119]   = 7'(2 * g);
    odd             = '0;
    odd[115:0]      = records[231:116];
    odd[118:116]    = 3'(row);
    odd[125:119]    = 7'(2 * g + 1);
  endfunction

  task automatic make_group(int band, int row, int g, int style, output logic [127:0] even, output logic [127:0] odd);
    logic [231:0] records;
    records = make_records(style);
    for (int i = 0; i < 8; i++) expect_record[band][row][8*g + i] = records[29*i +: 29];
    wrote_group[band][row][g] = 1;
    group_halves(row, g, records, even, odd);
  endtask

  function automatic logic [127:0] context_write(int column, int index);
    logic [127:0] data;
    data          = '0;
    data[127]     = 1'b1;
    data[85:76]   = 10'(column);
    data[75:0]    = {12'(index), $urandom, $urandom};
    return data;
  endfunction

  function automatic void plan_push(int p, int band, logic [127:0] data);
    plan[p].push_back(data);
    plan_band[p].push_back(band);
  endfunction

  // The band mark goes on each pipe's last write of a band
  function automatic void plan_marks();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < plan[p].size(); i++)
        plan[p][i][126] = (i == plan[p].size() - 1) || (plan_band[p][i + 1] != plan_band[p][i]);
    end
  endfunction

  task automatic plan_run(int p);
    drivers_alive++;
    for (int i = 0; i < plan[p].size() && !core_abort; i++) begin
      motion_write(p, plan_band[p][i], plan[p][i]);
      if (!core_abort) plan_done[p] = i + 1;
    end
    motion_stop(p);
    drivers_alive--;
  endtask

  task automatic context_reader(int p);
    drivers_alive++;
    for (int i = 0; i < 150 && !core_abort; i++) scan_read(p, context_columns[(i + 4 * p) % 16]);
    scan_stop(p);
    wait_responses(p);
    drivers_alive--;
  endtask

  // ------------------------------------------------------------------
  // Frame control
  // ------------------------------------------------------------------

  task automatic directed_begin(string name);
    directed_name  = name;
    directed_total = 0;
    phase          = name;
    stalls         = 0;
    dma_stall_percent = 0;
    $display("directed test %s at cycle %0d", name, cyc);
  endtask

  task automatic directed_frame(int frame_cols, int frame_rows, logic [3:0] active, bit save, int pipe_limit, int done_limit);
    directed_count = 0;
    write_limit    = pipe_limit;
    end_limit      = done_limit;
    for (int b = 0; b < MAX_BANDS; b++) begin
      length_seen[b] = 0;
      for (int s = 0; s < 4; s++) begin
        segment_beats[b][s]   = 0;
        segment_decoded[b][s] = 0;
      end
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 512; c++) begin
          expect_record[b][r][c]  = '0;
          decoded_record[b][r][c] = '0;
        end
        for (int g = 0; g < 64; g++) wrote_group[b][r][g] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      plan[p].delete();
      plan_band[p].delete();
      plan_done[p] = 0;
      field_queue[p].delete();
      scan_queue[p].delete();
      context_column[p].delete();
      context_accept[p].delete();
    end
    for (int c = 0; c < 1024; c++) begin
      context_edges[c].delete();
      context_values[c].delete();
      context_pipes[c].delete();
      context_known[c]     = 0;
      context_old_known[c] = 0;
    end
    clear_frame_state();
    saved_memory.delete();
    reset_dma_counts();
    last_write_desc_edge = 0;
    stray_descs          = 0;
    cols      = frame_cols;
    rows      = frame_rows;
    bands     = (frame_rows + 7) / 8;
    pipes     = active;
    save_on   = save;
    save_base = 64'h0000_0420_0000;
    for (int k = 0; k < 3; k++) source_on[k] = 0;
    directed_on = 1;
  endtask

  // Registers of the enabled source slots, slot 0 backward
  function automatic void source_registers(ref logic [43:0] writes [$]);
    writes.delete();
    for (int k = 0; k < 3; k++) begin
      if (!source_on[k]) continue;
      writes.push_back({12'h020 + 12'(32 * k), 16'd0, 8'(SOURCE_HINT[k]), 6'd0, 1'(k == 0), 1'b1});
      writes.push_back({12'h024 + 12'(32 * k), 8'(SOURCE_HINT[k] - 4), 8'(SOURCE_HINT[k] - 3), 8'(SOURCE_HINT[k] - 2),
                        8'(SOURCE_HINT[k] - 1)});
      writes.push_back({12'h028 + 12'(32 * k), 8'd0, 8'(SOURCE_HINT[k] - 7), 8'(SOURCE_HINT[k] - 6), 8'(SOURCE_HINT[k] - 5)});
      writes.push_back({12'h02C + 12'(32 * k), source_base[k][31:0]});
      writes.push_back({12'h030 + 12'(32 * k), 16'd0, source_base[k][47:32]});
    end
  endfunction

  task automatic directed_start();
    logic [43:0] writes [$];
    source_registers(writes);
    foreach (writes[i]) axil_write(writes[i][43:32], writes[i][31:0]);
    axil_write(REG_FRAME, {7'd0, 9'(rows), 6'd0, 10'(cols)});
    axil_write(REG_ORDER, {12'd0, pipes, 4'd0, 4'd8, 8'd16});
    axil_write(REG_SAVE_LO, save_base[31:0]);
    axil_write(REG_SAVE_HI, {16'd0, save_base[47:32]});
    axil_write(REG_CTRL, {29'd0, save_on, 1'b0, 1'b1});
    cycles(10);
  endtask

  task automatic start_plans();
    for (int p = 0; p < 4; p++) begin
      if (plan[p].size() != 0) begin
        fork
          automatic int q = p;
          plan_run(q);
        join_none
      end
    end
    #0;
  endtask

  // Pipes stuck at a port are released, so that the next frame can start
  task automatic directed_abort();
    core_abort = 1;
    while (drivers_alive != 0) drive_point();
    for (int p = 0; p < 4; p++) begin
      mw_valid[p] = 1'b0;
      sr_valid[p] = 1'b0;
      fr_valid[p] = 1'b0;
    end
    core_abort = 0;
  endtask

  function automatic string lengths_written();
    string written;
    written = "";
    for (int b = 0; b < bands; b++) begin
      if (length_seen[b]) written = {written, $sformatf(" %0d", b)};
    end
    if (written == "") written = " none";
    return $sformatf("length beats written for bands%s of %0d, last write descriptor at edge %0d", written, bands,
                     last_write_desc_edge);
  endfunction

  task automatic wait_pipes(int limit, output bit finished);
    int deadline;
    deadline = cyc + limit;
    while (drivers_alive != 0 && cyc < deadline) drive_point();
    finished = drivers_alive == 0;
    if (finished) return;
    for (int p = 0; p < 4; p++) begin
      if (plan_done[p] < plan[p].size())
        directed_fail($sformatf("pipe %0d's motion write %0d of %0d (band %0d) not accepted %0d cycles into the frame; %s",
                                p, plan_done[p] + 1, plan[p].size(), plan_band[p][plan_done[p]], limit, lengths_written()));
    end
    directed_abort();
  endtask

  task automatic wait_done(int limit, output bit done);
    logic [31:0] status;
    int          deadline;
    deadline = cyc + limit;
    status   = '0;
    while (!status[1] && cyc < deadline) axil_read(REG_STATUS, status);
    done = status[1];
    if (done) begin
      axil_read(REG_STATUS, status);
      if (status[1:0] != 2'b10) directed_fail($sformatf("STATUS %h at the frame end, expected done and not busy", status));
      if (write_descs.size() != 0) directed_fail("write beats outstanding when done was set");
      return;
    end
    directed_fail($sformatf("STATUS.busy %0d and done 0 %0d cycles after every pipe's last write; %s", status[0], limit,
                            lengths_written()));
  endtask

  // ------------------------------------------------------------------
  // Write descriptors and beats against the buffer layout
  // ------------------------------------------------------------------

  function automatic string buffer_place(longint offset);
    longint segment;
    if (offset < 0) return "below the buffer";
    if (offset < 16 * bands) return $sformatf("over band %0d's length beat", offset / 16);
    if (offset < 'sh400) return "in the length table's free space";
    if (offset >= 'sh400 + 'sh4000 * bands) return "past the buffer's last segment";
    segment = (offset - 'sh400) >> 12;
    return $sformatf("in band %0d slice %0d's segment", segment / 4, segment % 4);
  endfunction

  function automatic void directed_write_desc(logic [63:0] desc);
    longint offset;
    longint segment;
    int     count;
    int     tag;
    offset = longint'(desc[47:0]) - save_base;
    count  = int'(desc[55:48]) + 1;
    tag    = desc[59:56];
    last_write_desc_edge = cyc + 1;
    if (desc[63:60] != 0 || desc[3:0] != 0) directed_fail($sformatf("write descriptor %h malformed", desc));
    if (!save_on) directed_fail($sformatf("write descriptor %h while saving is off", desc));
    if (tag == 4) begin
      if (count != 1 || offset < 0 || offset >= 16 * bands)
        directed_fail($sformatf("length descriptor %h (%0d beats) lands %s", desc, count, buffer_place(offset)));
      return;
    end
    if (tag > 4) begin
      directed_fail($sformatf("write descriptor %h has tag %0d", desc, tag));
      return;
    end
    segment = (offset - 'sh400) >> 12;
    if (offset < 'sh400 || offset >= 'sh400 + 'sh4000 * bands || segment % 4 != tag) begin
      stray_descs++;
      directed_fail($sformatf("write descriptor %h with tag %0d lands %s, outside slice %0d's segments", desc, tag,
                              buffer_place(offset), tag), stray_descs <= 4);
    end else if (((offset - 'sh400) % 4096) + 16 * count > 4096) begin
      stray_descs++;
      directed_fail($sformatf("write descriptor %h with tag %0d crosses the end of band %0d slice %0d's segment", desc, tag,
                              segment / 4, tag), stray_descs <= 4);
    end else if (count > 8) begin
      directed_fail($sformatf("write descriptor %h with tag %0d has %0d beats", desc, tag, count));
    end
  endfunction

  // A band's length beat follows every beat of its four segments
  function automatic void directed_saved_beat(longint address, int tag, logic [127:0] data);
    longint offset;
    longint segment;
    int     band;
    offset = address - save_base;
    if (tag == 4 && offset >= 0 && offset < 16 * bands) begin
      band = int'(offset / 16);
      length_seen[band] = 1;
      for (int s = 0; s < 4; s++) begin
        if (segment_beats[band][s] != (int'(data[16*s +: 16]) + 1) / 2)
          directed_fail($sformatf("length beat of band %0d gives slice %0d %0d words, written after %0d beats of its segment",
                                  band, s, data[16*s +: 16], segment_beats[band][s]));
      end
    end else if (tag < 4 && offset >= 'sh400 && offset < 'sh400 + 'sh4000 * bands) begin
      segment = (offset - 'sh400) >> 12;
      if (segment % 4 == tag) segment_beats[segment / 4][tag]++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Decoding of the saved buffer, as the unit decodes a source
  // ------------------------------------------------------------------

  function automatic logic [12:0] add_delta(logic [12:0] value, int delta);
    return 13'(int'($signed(value)) + delta);
  endfunction

  // Records that one coding supplies. A half group supplies its own four
  // and zero for the other four. Kept as a call, as make_records is.
  function automatic logic [231:0] decode_coding(logic [255:0] bits, int count, output bit half, output bit side,
                                                 output int used);
    /* verilator no_inline_task */
    logic [231:0] records;
    logic [28:0]  record;
    logic [20:0]  field;
    records = '0;
    half    = 0;
    side    = 0;
    record  = bits[37:9];
    records[28:0] = record;
    case (count)
      1: begin
        used = 38;
        for (int i = 1; i < 8; i++) records[29*i +: 29] = record;
      end
      2: begin
        if (bits[127]) begin
          half = 1;
          side = bits[126];
          used = 128;
          records = '0;
          records[29*4*side +: 29] = record;
          for (int i = 1; i < 4; i++) records[29*(4*side + i) +: 29] = bits[38 + 29*(i - 1) +: 29];
        end else begin
          used = 122;
          for (int i = 1; i < 8; i++) begin
            field = 21'(bits[38 + 12*(i - 1) +: 12]);
            record[12:0]  = add_delta(record[12:0], int'($signed(field[5:0])));
            record[25:13] = add_delta(record[25:13], int'($signed(field[11:6])));
            records[29*i +: 29] = record;
          end
        end
      end
      3: begin
        used = 185;
        for (int i = 1; i < 8; i++) begin
          field = bits[38 + 21*(i - 1) +: 21];
          record[12:0]  = add_delta(record[12:0], int'($signed(field[8:0])));
          record[25:13] = add_delta(record[25:13], int'($signed(field[17:9])));
          record[28:26] = field[20:18];
          records[29*i +: 29] = record;
        end
      end
      default: begin
        used = 241;
        for (int i = 1; i < 8; i++) records[29*i +: 29] = bits[38 + 29*(i - 1) +: 29];
      end
    endcase
    return records;
  endfunction

  // Walks one segment and keeps the group index as the window writer does:
  // a full group replaces the entry, a half group of side 0 takes records
  // 0 to 3 and moves the older coding to records 4 to 7, one of side 1
  // takes records 4 to 7. Entries are numbered 16 row + group, as in the
  // index memory.
  task automatic decode_segment(int band, int slice, int length);
    logic [231:0] first   [128];
    logic [231:0] second  [128];
    bit           present [128];
    bit           split   [128];
    longint       segment;
    int           k;
    segment = save_base + 'sh400 + 'sh1000 * (4 * band + slice);
    for (int e = 0; e < 128; e++) begin
      present[e] = 0;
      split[e]   = 0;
    end

    k = 0;
    while (k < length) begin
      logic [255:0] bits;
      logic [231:0] records;
      bit           present_word;
      bit           half;
      bit           side;
      int           used;
      int           count;
      int           row;
      int           group;
      int           e;
      bits[63:0] = saved_word(segment, k, present_word);
      if (!present_word) begin
        directed_fail($sformatf("band %0d slice %0d: word %0d of %0d never written", band, slice, k, length));
        break;
      end
      count = bits[1:0] + 1;
      row   = bits[4:2];
      group = bits[8:5];
      e     = 16 * row + group;
      if (k + count > length) begin
        directed_fail($sformatf("band %0d slice %0d: group at word %0d runs past the length %0d", band, slice, k, length));
        break;
      end
      for (int w = 1; w < 4; w++) bits[64*w +: 64] = w < count ? saved_word(segment, k + w, present_word) : '0;
      records = decode_coding(bits, count, half, side, used);
      if ((used < 256 && (bits >> used) != 0) || (half && bits[125]))
        directed_fail($sformatf("band %0d slice %0d: group at word %0d has unused bits set", band, slice, k));
      if (!wrote_group[band][row][16*slice + group]) begin
        string elsewhere;
        elsewhere = "";
        for (int b = 0; b < bands; b++) begin
          if (wrote_group[b][row][16*slice + group]) elsewhere = {elsewhere, $sformatf(" %0d", b)};
        end
        directed_fail($sformatf("band %0d slice %0d: word %0d holds %s of row %0d group %0d, which the pipes wrote %s", band,
                                slice, k, half ? "a half group" : "a group", row, group,
                                elsewhere == "" ? "in no band" : {"in band", elsewhere}));
      end

      if (!half || !present[e]) begin
        first[e] = records;
        split[e] = 0;
      end else if (!side) begin
        second[e] = split[e] ? second[e] : first[e];
        first[e]  = records;
        split[e]  = 1;
      end else begin
        second[e] = records;
        split[e]  = 1;
      end
      present[e] = 1;
      k += count;
    end
    if (k == length && length % 2 == 1) begin
      bit present_word;
      if (saved_word(segment, length, present_word) != 0 || !present_word)
        directed_fail($sformatf("band %0d slice %0d: padding word missing or nonzero", band, slice));
    end

    for (int e = 0; e < 128; e++) begin
      logic [231:0] records;
      if (!present[e]) continue;
      records = split[e] ? {second[e][231:116], first[e][115:0]} : first[e];
      for (int i = 0; i < 8; i++) decoded_record[band][e / 16][128*slice + 8*(e % 16) + i] = records[29*i +: 29];
    end
  endtask

  // Lengths against the words written, then every record of every band
  // with a length beat against what the pipes wrote
  task automatic check_directed_save();
    int differ;
    int compared;
    for (int b = 0; b < bands; b++) begin
      logic [127:0] lengths;
      longint       entry;
      entry = save_base + 16 * b;
      if (!saved_memory.exists(entry)) begin
        directed_fail($sformatf("band %0d's length beat never written", b));
        continue;
      end
      lengths = saved_memory[entry];
      $display("%s: band %0d segment lengths %0d %0d %0d %0d", directed_name, b, lengths[15:0], lengths[31:16], lengths[47:32],
               lengths[63:48]);
      if (lengths[127:64] != 0) directed_fail($sformatf("length beat of band %0d has %h in bits 127:64", b, lengths[127:64]));
      for (int s = 0; s < 4; s++) begin
        int length;
        length = lengths[16*s +: 16];
        if (length > 512) begin
          directed_summary($sformatf("band %0d slice %0d: segment length %0d words, over the 512 that a segment holds", b, s,
                                     length));
          continue;
        end
        if (segment_beats[b][s] != (length + 1) / 2)
          directed_summary($sformatf("band %0d slice %0d: segment length %0d words, %0d beats written to the segment", b, s,
                                     length, segment_beats[b][s]));
        decode_segment(b, s, length);
        segment_decoded[b][s] = 1;
      end
    end

    differ   = 0;
    compared = 0;
    for (int b = 0; b < bands; b++) begin
      if (!length_seen[b]) continue;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 512; c++) begin
          logic [28:0] got;
          logic [28:0] wanted;
          if (!segment_decoded[b][c / 128]) continue;
          got    = decoded_record[b][r][c];
          wanted = expect_record[b][r][c];
          compared++;
          if (got === wanted || (got[28:26] == 0 && wanted[28:26] == 0)) continue;
          differ++;
          if (differ <= 2)
            directed_fail($sformatf("band %0d row %0d column %0d decodes %s, the pipe wrote %s", b, r, c, vector_text(got),
                                    vector_text(wanted)));
        end
      end
    end
    if (differ != 0) directed_summary($sformatf("%0d of %0d decoded records differ from the written motion", differ, compared));
    if (stray_descs != 0)
      directed_summary($sformatf("%0d of %0d write descriptors lie outside their slice's segments", stray_descs, write_descs_seen));
    $display("%s: %0d records decoded, %0d differ, %0d write descriptors, %0d beats", directed_name, compared, differ,
             write_descs_seen, write_beats_seen);
  endtask

  // ------------------------------------------------------------------
  // Context reads
  // ------------------------------------------------------------------

  function automatic void note_context_write(int p, int column, logic [75:0] entry, int accepted);
    context_edges[column].push_back(accepted);
    context_values[column].push_back(entry);
    context_pipes[column].push_back(p);
  endfunction

  // The entry of the newest write accepted 16 or more cycles before the
  // read, or of any later write, is correct
  function automatic void check_context_read(int p, logic [75:0] data);
    int column;
    int accepted;
    int settled;
    bit good;
    column   = context_column[p].pop_front();
    accepted = context_accept[p].pop_front();
    settled  = -1;
    for (int i = 0; i < context_edges[column].size(); i++) begin
      if (accepted - context_edges[column][i] >= 16) settled = i;
    end
    if (settled < 0) return;
    context_reads++;
    good = 0;
    for (int i = settled; i < context_edges[column].size(); i++) begin
      if (data === context_values[column][i]) good = 1;
    end
    if (good) return;
    context_late++;
    if (accepted - context_edges[column][settled] < context_late_min) context_late_min = accepted - context_edges[column][settled];
    if (accepted - context_edges[column][settled] > context_late_max) context_late_max = accepted - context_edges[column][settled];
    if (settled > 0 && data !== context_values[column][settled - 1])
      directed_fail($sformatf("pipe %0d scan read of column %0d, accepted at edge %0d, returned %h, older than pipe %0d's write accepted at edge %0d, %0d cycles earlier",
                              p, column, accepted, data, context_pipes[column][settled], context_edges[column][settled],
                              accepted - context_edges[column][settled]));
    else
      directed_fail($sformatf("pipe %0d scan read of column %0d, accepted at edge %0d, returned the entry that preceded pipe %0d's write of column %0d, accepted at edge %0d, %0d cycles earlier",
                              p, column, accepted, context_pipes[column][settled], column, context_edges[column][settled],
                              accepted - context_edges[column][settled]));
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Band 0 fills 93 raw groups of each slice, so that its write-back is
  // still running when the marks of the empty bands after it arrive. With
  // four bands the pipes write band 3 as soon as band 2's save has ended.
  task automatic plan_band_end(int frame_bands);
    logic [127:0] even;
    logic [127:0] odd;
    directed_frame(512, 8 * frame_bands, 4'hF, 1, 6000, 4000);
    for (int p = 0; p < 4; p++) begin
      for (int row = 0; row < 6; row++) begin
        for (int g = 0; g < (row < 5 ? 16 : 13); g++) begin
          make_group(0, row, 16 * p + g, STYLE_RAW, even, odd);
          plan_push(p, 0, even);
          plan_push(p, 0, odd);
        end
      end
      plan_push(p, 1, context_write(256 * p + 5, 1));
      plan_push(p, 2, context_write(256 * p + 6, 2));
      if (frame_bands == 4) begin
        for (int g = 0; g < 8; g++) begin
          make_group(3, 7, 16 * p + g, STYLE_RAW, even, odd);
          plan_push(p, 3, even);
          plan_push(p, 3, odd);
        end
      end
    end
  endtask

  // One pipe writes groups 0 to 3 of each slice a 32x32 block at a time,
  // so that each of their halves reaches the slice apart from its partner.
  // The groups written in pairs compress to one or two words, which keeps
  // a segment within 512 words even where each lone half takes four.
  task automatic plan_apart();
    logic [127:0] even [8][16];
    logic [127:0] odd  [8][16];
    directed_frame(512, 8, 4'h1, 1, 12000, 4000);
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 8; row++) begin
        for (int g = 0; g < 16; g++)
          make_group(0, row, 16 * s + g, g < 4 ? int'($urandom % 4) : spread(STYLE_SAME, STYLE_SMALL), even[row][g], odd[row][g]);
      end
      for (int g = 0; g < 4; g++) begin
        for (int top = 0; top < 8; top += 4) begin
          for (int row = top; row < top + 4; row++) plan_push(0, 0, even[row][g]);
          for (int row = top; row < top + 4; row++) plan_push(0, 0, odd[row][g]);
        end
      end
      for (int row = 0; row < 8; row++) begin
        for (int g = 4; g < 16; g++) begin
          plan_push(0, 0, even[row][g]);
          plan_push(0, 0, odd[row][g]);
        end
      end
    end
  endtask

  // Each pipe writes every even half of its tile's band, then every odd
  // half, all raw
  task automatic plan_overrun();
    logic [127:0] even [8][16];
    logic [127:0] odd  [8][16];
    directed_frame(512, 16, 4'hF, 1, 12000, 10000);
    for (int p = 0; p < 4; p++) begin
      for (int band = 0; band < 2; band++) begin
        for (int row = 0; row < 8; row++) begin
          for (int g = 0; g < 16; g++) make_group(band, row, 16 * p + g, STYLE_RAW, even[row][g], odd[row][g]);
        end
        for (int row = 0; row < 8; row++) begin
          for (int g = 0; g < 16; g++) plan_push(p, band, even[row][g]);
        end
        for (int row = 0; row < 8; row++) begin
          for (int g = 0; g < 16; g++) plan_push(p, band, odd[row][g]);
        end
      end
    end
  endtask

  // Four pipes write four context columns each in slice 0 and read all
  // sixteen back, every response taken at once
  task automatic plan_context();
    directed_frame(512, 8, 4'hF, 0, 6000, 2000);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) context_columns[4*p + k] = 64 * p + 16 * k + 6;
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 150; i++) plan_push(p, 0, context_write(context_columns[4*p + i % 4], i));
    end
    context_reads    = 0;
    context_late     = 0;
    context_late_min = 1 << 30;
    context_late_max = 0;
    context_check    = 1;
  endtask

  // ------------------------------------------------------------------
  // Band time with every record projected
  // ------------------------------------------------------------------

  // Components within +-15 move a record by less than one position at
  // every scale of these tables, so each record lands on its own position.
  // Kept as a call, as make_records is.
  function automatic logic [231:0] still_records();
    /* verilator no_inline_task */
    logic [231:0] records;
    logic [2:0]   ref_frame;
    ref_frame = 3'(spread(1, 7));
    for (int i = 0; i < 8; i++) records[29*i +: 29] = {ref_frame, 13'(spread(-15, 15)), 13'(spread(-15, 15))};
    return records;
  endfunction

  // Format 2, two words
  function automatic logic [127:0] two_word_coding(int row, int g, logic [231:0] records);
    /* verilator no_inline_task */
    logic [127:0] bits;
    bits        = '0;
    bits[1:0]   = 2'd1;
    bits[4:2]   = 3'(row);
    bits[8:5]   = 4'(g);
    bits[37:9]  = records[28:0];
    for (int i = 1; i < 8; i++) begin
      bits[38 + 12*(i - 1) +: 6] = 6'(int'($signed(records[29*i +: 13])) - int'($signed(records[29*(i - 1) +: 13])));
      bits[44 + 12*(i - 1) +: 6] = 6'(int'($signed(records[29*i + 13 +: 13])) - int'($signed(records[29*(i - 1) + 13 +: 13])));
    end
    return bits;
  endfunction

  // Field position that slot 2, projected last, leaves at a column
  function automatic logic [32:0] last_source_position(int band, int row, int column);
    logic [28:0] record;
    record = expect_record[band][row][column];
    return {1'b1, 3'd0, record};
  endfunction

  // One group of a source's band, numbered 128 slice + 16 row + group
  function automatic void still_group(int k, int band, int number);
    logic [231:0] records;
    int           slice;
    int           row;
    int           g;
    slice   = number / 128;
    row     = (number / 16) % 8;
    g       = number % 16;
    records = still_records();
    if (k == 2) begin
      for (int i = 0; i < 8; i++) expect_record[band][row][128*slice + 8*g + i] = records[29*i +: 29];
    end
    source_memory[source_base[k] + 'h400 + 'h1000 * (4 * band + slice) + 16 * (16 * row + g)] = two_word_coding(row, g, records);
  endfunction

  // Three bands, three sources, every group of every band coded in two
  // words and every record with a reference, so that each source takes 512
  // DMA cycles and each slice projects 3,072 records a band
  task automatic plan_band_time();
    directed_frame(512, 24, 4'hF, 0, 22000, 2000);
    source_memory.delete();
    for (int k = 0; k < 3; k++) begin
      source_on[k]   = 1;
      source_base[k] = 64'h0000_0510_0000 + 64'h0000_0010_0000 * k;
      for (int b = 0; b < bands; b++) begin
        source_memory[source_base[k] + 16 * b] = {64'd0, {4{16'd256}}};
        for (int group = 0; group < 512; group++) still_group(k, b, group);
      end
    end
  endtask

  // One field read a band in the pipe's own slice, then the band mark about
  // 2,600 cycles after its response, long after the next band's first
  // source is in the window
  task automatic band_time_pipe(int p);
    drivers_alive++;
    for (int b = 0; b < bands && !core_abort; b++) begin
      int row;
      int pair;
      row  = (2 * b + p) % 8;
      pair = 64 * p + 9 + 13 * b;
      field_read(p, b, row, pair, {last_source_position(b, row, 2 * pair + 1), last_source_position(b, row, 2 * pair)}, 1);
      field_stop(p);
      wait_responses(p);
      cycles(2600);
      motion_write(p, b, context_write(256 * p + b, b) | (128'd1 << 126));
      motion_stop(p);
    end
    drivers_alive--;
  endtask

  task automatic band_time_test();
    string problem;
    int    worst;
    int    deadline;
    bit    done;
    plan_band_time();
    phase = $sformatf("band_time, %0d bands", bands);
    directed_start();
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        band_time_pipe(q);
      join_none
    end
    #0;

    // Frame end
    deadline = cyc + write_limit;
    while (drivers_alive != 0 && cyc < deadline) drive_point();
    if (drivers_alive != 0) begin
      directed_fail($sformatf("pipes not through their bands %0d cycles into the frame", write_limit));
      directed_abort();
      return;
    end
    wait_done(end_limit, done);

    // Every source beat read
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < bands; b++) begin
        for (int s = 0; s < 4; s++) begin
          if (source_beats_read[k][b][s] != 128)
            directed_fail($sformatf("source %0d band %0d slice %0d: %0d of its 128 beats read", k, b, s, source_beats_read[k][b][s]));
        end
      end
    end

    // Band times against the goal
    measure_bands(problem, worst);
    if (problem != "") begin
      directed_summary(problem);
      return;
    end
    for (int b = 0; b < bands; b++) begin
      if (band_time[b] * lanes > 2 * GOAL_CYCLES)
        directed_summary($sformatf("band %0d takes %0d cycles, over the goal of %0d cycles a band with LANES = %0d", b,
                                   band_time[b], 2 * GOAL_CYCLES / lanes, lanes));
    end
    $display("%s: longest band %0d cycles (band %0d), goal %0d cycles a band with LANES = %0d", directed_name, band_time[worst],
             worst, 2 * GOAL_CYCLES / lanes, lanes);
  endtask

  // ------------------------------------------------------------------
  // Band time from either window half, with the lanes held
  // ------------------------------------------------------------------

  int swap_words [3][MAX_BANDS][4];

  // Record of slot k with reference 1, moved by shift positions along its
  // row. Entry 1 of every slot's table doubles a component, and slot 0
  // projects backward, so its component is negated.
  function automatic logic [28:0] shifted_record(int k, int shift);
    int mv_col;
    mv_col = shift == 0 ? 0 : 32 * shift + (shift > 0 ? 4 : -4);
    if (k == 0) mv_col = -mv_col;
    return {3'd1, 13'd0, 13'(mv_col)};
  endfunction

  // Format 4, four words
  function automatic logic [255:0] raw_coding(int row, int g, logic [231:0] records);
    /* verilator no_inline_task */
    logic [255:0] bits;
    bits       = '0;
    bits[1:0]  = 2'd3;
    bits[4:2]  = 3'(row);
    bits[8:5]  = 4'(g);
    bits[37:9] = records[28:0];
    for (int i = 1; i < 8; i++) bits[38 + 29*(i - 1) +: 29] = records[29*i +: 29];
    return bits;
  endfunction

  function automatic void swap_group(int k, int band, int slice, int row, int g, logic [231:0] records);
    logic [255:0] bits;
    longint       address;
    bits    = raw_coding(row, g, records);
    address = source_base[k] + 'h400 + 'h1000 * (4 * band + slice) + 8 * swap_words[k][band][slice];
    source_memory[address]      = bits[127:0];
    source_memory[address + 16] = bits[255:128];
    swap_words[k][band][slice] += 4;
    if (k == 2) begin
      for (int i = 0; i < 8; i++) expect_record[band][row][128*slice + 8*g + i] = records[29*i +: 29];
    end
  endfunction

  // Column pair that pipe p reads in band b, in its own slice
  function automatic int swap_pair(int p, int b);
    return 64 * p + 9 + 7 * b;
  endfunction

  // Seven bands, three sources. Slice 1 aims every record of slot 0 at bank
  // 0, so that a vector from slice 0 for its columns 0 to 7, all in bank 0,
  // waits at slice 1's exchange port until slice 1 has projected slot 0.
  // Slice 0 sends its last vectors of slot 0 there, which holds its lanes
  // for some 130 cycles with slot 1's first groups queued in the
  // decompressor. Slot 2 then fills slice 0's window half, 256 DMA cycles,
  // longer than the rest of slot 1, so the band waits for that load; its
  // groups carry one record each, which keeps the bands short.
  //
  // Where slot 0's last record is when the lanes stop depends on the
  // pipeline to the cycle, so each pair of bands puts a different number of
  // records, 3 to 5, after the vectors.
  task automatic plan_half_swap();
    logic [231:0] records;
    directed_frame(512, 56, 4'hF, 0, 12000, 2000);
    source_memory.delete();
    for (int k = 0; k < 3; k++) begin
      source_on[k]   = 1;
      source_base[k] = 64'h0000_0510_0000 + 64'h0000_0010_0000 * k;
      for (int b = 0; b < bands; b++) begin
        for (int s = 0; s < 4; s++) swap_words[k][b][s] = 0;
      end
    end

    for (int b = 0; b < bands; b++) begin
      int tail;
      tail = b == 0 ? 4 : 3 + (b - 1) / 2;

      // Slot 0: 32 groups of slice 1 on bank 0; slice 0 ends on row 6
      // group 15, moved into slice 1, and a few records of row 7 group 0
      for (int n = 0; n < 32; n++) begin
        for (int i = 0; i < 8; i++) records[29*i +: 29] = shifted_record(0, -(i % 4));
        swap_group(0, b, 1, n / 16, n % 16, records);
      end
      for (int g = 0; g < 15; g++) swap_group(0, b, 0, 6, g, still_records());
      for (int i = 0; i < 8; i++) records[29*i +: 29] = shifted_record(0, 8 - i);
      swap_group(0, b, 0, 6, 15, records);
      records = still_records();
      for (int i = tail; i < 8; i++) records[29*i +: 29] = '0;
      swap_group(0, b, 0, 7, 0, records);
      for (int s = 2; s < 4; s++) swap_group(0, b, s, 0, 0, still_records());

      // Slot 1: enough groups in slice 0 to fill its decompressor
      for (int n = 0; n < 9; n++) swap_group(1, b, 0, 0, n, still_records());
      for (int s = 1; s < 4; s++) swap_group(1, b, s, 0, 0, still_records());

      // Slot 2: the group that each pipe reads, and in slice 0 one record
      // of every other group
      for (int s = 0; s < 4; s++) begin
        int read_group;
        read_group = 16 * ((2 * b + s) % 8) + 2 * (swap_pair(s, b) % 64) / 8;
        for (int n = 0; n < 128; n++) begin
          records = still_records();
          if (n != read_group) records[231:29] = '0;
          if (n == read_group || s == 0) swap_group(2, b, s, n / 16, n % 16, records);
        end
      end

      for (int k = 0; k < 3; k++) begin
        source_memory[source_base[k] + 16 * b] = {64'd0, 16'(swap_words[k][b][3]), 16'(swap_words[k][b][2]),
                                                  16'(swap_words[k][b][1]), 16'(swap_words[k][b][0])};
      end
    end
  endtask

  // One field read a band in the pipe's own slice, then the band mark
  task automatic half_swap_pipe(int p);
    drivers_alive++;
    for (int b = 0; b < bands && !core_abort; b++) begin
      int row;
      int pair;
      row  = (2 * b + p) % 8;
      pair = swap_pair(p, b);
      field_read(p, b, row, pair, {last_source_position(b, row, 2 * pair + 1), last_source_position(b, row, 2 * pair)}, 1);
      field_stop(p);
      wait_responses(p);
      cycles(200);
      motion_write(p, b, context_write(256 * p + b, b) | (128'd1 << 126));
      motion_stop(p);
    end
    drivers_alive--;
  endtask

  // Bands 2j + 1 and 2j + 2 hold the same sources, from opposite window
  // halves. The halves are built alike and either is reloaded once its
  // source has left the lanes, so the two bands take the same time within
  // a few cycles.
  localparam int SWAP_MARGIN = 16;

  task automatic half_swap_test();
    string problem;
    int    worst;
    int    deadline;
    bit    done;
    plan_half_swap();
    phase = $sformatf("half_swap, %0d bands", bands);
    directed_start();
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        half_swap_pipe(q);
      join_none
    end
    #0;

    // Frame end
    deadline = cyc + write_limit;
    while (drivers_alive != 0 && cyc < deadline) drive_point();
    if (drivers_alive != 0) begin
      directed_fail($sformatf("pipes not through their bands %0d cycles into the frame", write_limit));
      directed_abort();
      return;
    end
    wait_done(end_limit, done);

    // Every source beat read
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < bands; b++) begin
        for (int s = 0; s < 4; s++) begin
          if (source_beats_read[k][b][s] != swap_words[k][b][s] / 2)
            directed_fail($sformatf("source %0d band %0d slice %0d: %0d of its %0d beats read", k, b, s,
                                    source_beats_read[k][b][s], swap_words[k][b][s] / 2));
        end
      end
    end

    // Band pairs
    measure_bands(problem, worst);
    if (problem != "") begin
      directed_summary(problem);
      return;
    end
    for (int b = 1; b + 1 < bands; b += 2) begin
      if (band_time[b] > band_time[b + 1] + SWAP_MARGIN || band_time[b + 1] > band_time[b] + SWAP_MARGIN)
        directed_summary($sformatf("band %0d takes %0d cycles from window half 1 and band %0d %0d cycles from half 0, over %0d apart",
                                   b, band_time[b], b + 1, band_time[b + 1], SWAP_MARGIN));
    end
    $display("%s: longest band %0d cycles (band %0d)", directed_name, band_time[worst], worst);
  endtask

  // ------------------------------------------------------------------
  // Scan read behind context writes of its column
  // ------------------------------------------------------------------

  // Pipes 1 to 3 write one column 40 times each, starting together, and 40
  // cycles later pipe 0, or pipe 1 between its own writes, reads the column
  task automatic plan_scan_hold(int reader);
    directed_frame(512, 8, 4'hF, 0, 2000, 2000);
    hold_reader = reader;
    hold_column = 256 + 37;
    hold_record = -1;
  endtask

  task automatic hold_writer(int p);
    drivers_alive++;
    for (int i = 0; i < 40 && !core_abort; i++) motion_write(p, 0, context_write(hold_column, 40 * p + i));
    motion_stop(p);
    drivers_alive--;
  endtask

  task automatic scan_hold_test(int reader);
    int start;
    int accepted;
    int latency;
    int earlier;
    int newest [4];
    bit good;
    bit finished;
    bit done;
    plan_scan_hold(reader);
    phase = $sformatf("scan_hold, read from pipe %0d", reader);
    directed_start();

    // Writes, then the read
    for (int p = 1; p < 4; p++) begin
      fork
        automatic int q = p;
        hold_writer(q);
      join_none
    end
    #0;
    cycles(40);
    hold_check = 1;
    scan_read(hold_reader, hold_column);
    scan_stop(hold_reader);
    hold_check = 0;
    wait_responses(hold_reader);
    wait_pipes(write_limit, finished);
    start = context_edges[hold_column].size() != 0 ? context_edges[hold_column][0] : 0;
    if (hold_record < 0) begin
      directed_fail($sformatf("pipe %0d's scan read of column %0d never answered", hold_reader, hold_column));
      return;
    end

    // Latency against the bound
    accepted = latency_accept[hold_record];
    latency  = latency_valid[hold_record] - accepted;
    earlier  = 0;
    foreach (newest[q]) newest[q] = -1;
    foreach (context_edges[hold_column][i]) begin
      if (context_edges[hold_column][i] <= accepted) begin
        earlier++;
        newest[context_pipes[hold_column][i]] = i;
      end
    end
    $display("%s: pipe %0d's scan read accepted at edge %0d, %0d cycles after the first write, with %0d of %0d writes of column %0d accepted, answered in %0d cycles with %s",
             directed_name, hold_reader, accepted, accepted - start, earlier, context_edges[hold_column].size(), hold_column, latency,
             entry_origin(hold_column, hold_answer));
    if (latency > HOLD_BOUND)
      directed_fail($sformatf("pipe %0d's scan read of column %0d accepted at edge %0d answered after %0d cycles, over %0d, with %0d writes of the column accepted after it by then",
                              hold_reader, hold_column, accepted, latency, HOLD_BOUND, writes_between(accepted, accepted + latency)));

    // Writes of two pipes to one column may reach the slice in either order,
    // so any pipe's newest write up to the read, or any later write, is right
    good = 0;
    foreach (context_values[hold_column][i]) begin
      if (hold_answer === context_values[hold_column][i] &&
          (context_edges[hold_column][i] > accepted || newest[context_pipes[hold_column][i]] == i)) good = 1;
    end
    if (!good)
      directed_fail($sformatf("pipe %0d's scan read of column %0d accepted at edge %0d returned %s, which neither a pipe's newest write up to the read nor a later write carried",
                              hold_reader, hold_column, accepted, entry_origin(hold_column, hold_answer)));

    // Band marks end the frame
    if (!finished) return;
    for (int p = 0; p < 4; p++) plan_push(p, 0, context_write(512 + p, p) | (128'd1 << 126));
    start_plans();
    wait_pipes(write_limit, finished);
    if (finished) wait_done(end_limit, done);
  endtask

  function automatic int writes_between(int first, int last);
    int count;
    count = 0;
    foreach (context_edges[hold_column][i]) count += context_edges[hold_column][i] > first && context_edges[hold_column][i] <= last;
    return count;
  endfunction

  function automatic string entry_origin(int column, logic [75:0] entry);
    foreach (context_values[column][i]) begin
      if (entry === context_values[column][i])
        return $sformatf("the entry of pipe %0d's write accepted at edge %0d", context_pipes[column][i], context_edges[column][i]);
    end
    return "an entry that no write of the column carried";
  endfunction

  // ------------------------------------------------------------------
  // Segment bound
  // ------------------------------------------------------------------

  function automatic logic [231:0] same_records();
    logic [28:0] record;
    record = {3'(spread(1, 7)), 13'(spread(-4000, 4000)), 13'(spread(-4000, 4000))};
    return {8{record}};
  endfunction

  // One coding from the pipe of the group's slice, a group sent as its two
  // halves or a lone even half. It is kept when its words still fit in the
  // segment's 512.
  task automatic bound_push(int band, int row, int g, logic [231:0] records, int words, bit lone, string kind);
    logic [127:0] even;
    logic [127:0] odd;
    bound_probe_t probe;
    int           slice;
    slice         = g / 16;
    probe.band    = band;
    probe.row     = row;
    probe.group   = g;
    probe.records = records;
    probe.lone    = lone;
    probe.start   = bound_length[band][slice];
    probe.words   = words;
    probe.kind    = kind;
    probe.kept    = bound_length[band][slice] + words <= 512;
    if (probe.kept) begin
      bound_length[band][slice] += words;
      for (int i = 0; i < (lone ? 4 : 8); i++) expect_record[band][row][8*g + i] = records[29*i +: 29];
    end
    wrote_group[band][row][g] = 1;
    group_halves(row, g, records, even, odd);
    plan_push(slice, band, even);
    if (!lone) plan_push(slice, band, odd);
    if (kind != "") bound_probes.push_back(probe);
  endtask

  // Pipe s fills band 0 of slice s with 127 raw groups, 508 words, in
  // every slice, since each slice's coder counts its own segment. Each
  // later coding writes a position of its own and meets one edge of the
  // bound: it fits with no word to spare, or it needs one word more than
  // is left. The lone half is each pipe's last write of the band, so the
  // save end codes it. Band 1 starts its count afresh.
  task automatic plan_bound();
    directed_frame(512, 16, 4'hF, 1, 4000, 4000);
    bound_probes.delete();
    for (int b = 0; b < MAX_BANDS; b++) begin
      for (int s = 0; s < 4; s++) bound_length[b][s] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      int base;
      base = 16 * s;
      for (int row = 0; row < 8; row++) begin
        for (int g = 0; g < 16; g++) begin
          if (row < 7 || g < 15) bound_push(0, row, base + g, make_records(STYLE_RAW), 4, 0, "");
        end
      end
      bound_push(0, 0, base, same_records(), 1, 0, "one-word rewrite");
      bound_push(0, 0, base + 1, make_records(STYLE_RAW), 4, 0, "raw rewrite");
      bound_push(0, 0, base + 2, make_records(STYLE_SMALL), 2, 0, "two-word rewrite");
      bound_push(0, 0, base + 3, make_records(STYLE_SMALL), 2, 0, "two-word rewrite");
      bound_push(0, 7, base + 15, same_records(), 1, 0, "one-word group");
      bound_push(0, 0, base + 4, same_records(), 1, 0, "one-word rewrite");
      bound_push(0, 0, base + 5, make_records(STYLE_RAW), 4, 0, "raw rewrite");
      bound_push(0, 0, base + 6, make_records(STYLE_RAW), 2, 1, "lone half rewrite");
      for (int g = 0; g < 16; g++) bound_push(1, 0, base + g, make_records(STYLE_RAW), 4, 0, g == 0 ? "raw group" : "");
    end
    bound_check = 1;
  endtask

  // Every length entry against the words kept, every coding sent near the
  // bound against the decoded buffer
  task automatic check_bound();
    int sent;
    int kept;
    int unchecked;
    for (int b = 0; b < bands; b++) begin
      logic [127:0] lengths;
      if (!saved_memory.exists(save_base + 16 * b)) continue;
      lengths = saved_memory[save_base + 16 * b];
      for (int s = 0; s < 4; s++) begin
        if (int'(lengths[16*s +: 16]) != bound_length[b][s])
          directed_summary($sformatf("band %0d slice %0d: length entry %0d words, where the 512-word bound keeps %0d", b, s,
                                     lengths[16*s +: 16], bound_length[b][s]));
      end
    end

    sent      = 0;
    kept      = 0;
    unchecked = 0;
    foreach (bound_probes[i]) begin
      bound_probe_t probe;
      bit           found;
      string        place;
      probe = bound_probes[i];
      sent += probe.words;
      kept += probe.kept ? probe.words : 0;
      if (!segment_decoded[probe.band][probe.group / 16]) begin
        unchecked++;
        continue;
      end
      found = 1;
      for (int k = 0; k < (probe.lone ? 4 : 8); k++) begin
        if (decoded_record[probe.band][probe.row][8*probe.group + k] !== probe.records[29*k +: 29]) found = 0;
      end
      if (found == probe.kept) continue;
      place = $sformatf("the %s of band %0d row %0d columns %0d to %0d, sent with the segment at %0d words,", probe.kind,
                        probe.band, probe.row, 8 * probe.group, 8 * probe.group + (probe.lone ? 3 : 7), probe.start);
      if (probe.kept)
        directed_summary($sformatf("%s is missing from the saved buffer, though it takes the segment only to %0d words", place,
                                   probe.start + probe.words));
      else
        directed_summary($sformatf("%s decodes from the saved buffer, though it takes the segment to %0d words", place,
                                   probe.start + probe.words));
    end
    if (unchecked != 0)
      directed_summary($sformatf("%0d of %0d codings near the bound not checked, their segment was not decoded", unchecked,
                                 bound_probes.size()));
    $display("%s: %0d codings sent near the bound, %0d of their %0d words within it, band 0 holds %0d, %0d, %0d and %0d words",
             directed_name, bound_probes.size(), kept, sent, bound_length[0][0], bound_length[0][1], bound_length[0][2],
             bound_length[0][3]);
  endtask

  task automatic run_plan();
    bit finished;
    bit done;
    plan_marks();
    directed_start();
    start_plans();
    if (context_check) begin
      for (int p = 0; p < 4; p++) begin
        fork
          automatic int q = p;
          context_reader(q);
        join_none
      end
      #0;
    end
    wait_pipes(write_limit, finished);
    if (finished) wait_done(end_limit, done);
    if (save_on) check_directed_save();
    if (bound_check) begin
      bound_check = 0;
      check_bound();
    end
    if (context_check) begin
      context_check = 0;
      if (context_late != 0)
        directed_summary($sformatf("%0d of %0d checked scan reads returned an old entry, %0d to %0d cycles after the write",
                                   context_late, context_reads, context_late_min, context_late_max));
      $display("%s: %0d scan reads checked, %0d returned an old entry", directed_name, context_reads, context_late);
    end
  endtask

  task automatic run_directed();
    string names [$];
    split_list(also_list, names);
    foreach (names[i]) begin
      directed_begin(names[i]);
      for (int part = 0; part < (names[i] inside {"band_end", "scan_hold"} ? 2 : 1); part++) begin
        reset_both();

        // Tests with a flow of their own run as threads, which the compiler
        // builds apart from the main block, so the bench's compile time
        // stays down
        if (names[i] == "band_time") begin
          fork
            band_time_test();
          join
          continue;
        end
        if (names[i] == "half_swap") begin
          fork
            half_swap_test();
          join
          continue;
        end
        if (names[i] == "scan_hold") begin
          fork
            scan_hold_test(part);
          join
          continue;
        end

        case (names[i])
          "band_end": plan_band_end(3 + part);
          "apart":    plan_apart();
          "overrun":  plan_overrun();
          "bound":    plan_bound();
          default:    plan_context();
        endcase
        phase = $sformatf("%s, %0d bands", names[i], bands);
        run_plan();
      end
      directed_on = 0;
      if (directed_total != 0) $display("BENCH FAIL: %s: %0d failures in all", names[i], directed_total);
      else $display("directed test %s passed", names[i]);
    end
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    rst_n        = 1'b0;
    axil_rst_n   = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    mw_valid     = '0;
    mw_data      = '0;
    sr_valid     = '0;
    sr_col       = '0;
    fr_valid     = '0;
    fr_band      = '0;
    fr_row       = '0;
    fr_pair      = '0;
    srr_ready    = '0;
    frr_ready    = '0;
    dma_rd_desc_ready = 1'b0;
    dma_rd_valid      = 1'b0;
    dma_rd_data       = '0;
    dma_rd_tag        = '0;
    dma_rd_last       = 1'b0;
    dma_wr_desc_ready = 1'b0;
    dma_wr_ready      = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b0;
    core_history = '1;
    core_reset_seen = 0;
    axil_reset_seen = 0;
    foreach (stall_run[i]) stall_run[i] = 0;
    axil_history = '1;
    core_abort   = 0;
    drivers_alive = 0;
    field_checked    = 0;
    worst_latency    = 0;
    field_valid_seen = 0;
    scan_checked     = 0;
    errors       = 0;
    read_taken   = 0;
    read_freeze  = 0;
    write_freeze = 0;
    freeze_armed = 0;
    reset_dma_counts();
    missing_beats    = 0;
    writes_accepted  = 0;
    writes_answered  = 0;
    reads_accepted   = 0;
    reads_answered   = 0;
    last_srr_valid = '0;
    last_frr_valid = '0;
    last_rdd_valid = 1'b0;
    last_wrd_valid = 1'b0;
    last_wr_valid  = 1'b0;
    last_bvalid    = 1'b0;
    last_rvalid    = 1'b0;
    for (int c = 0; c < 1024; c++) begin
      context_new[c]       = '0;
      context_old[c]       = '0;
      context_known[c]     = 0;
      context_old_known[c] = 0;
      context_edge[c]      = 0;
    end
    foreach (held_record[q]) held_record[q] = -1;

    // settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    lanes = mfmv_config_pkg::LANES;
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    case (test_name)
      "workload", "comp4", "raw", "narrow", "tiles960", "d1", "d9", "small", "edges", "banks", "late", "late0": case_name = test_name;
      "contend":  case_name = "banks";
      "stalls":   case_name = "tiles960";
      "rst_core": case_name = "small";
      "rst_axil": case_name = "narrow";
      "d2":       case_name = "narrow";
      "d4":       case_name = "narrow";
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("then=%s", then_case)) then_case = "";
    if (!$value$plusargs("also=%s", also_list)) also_list = "";
    directed_on     = 0;
    context_check   = 0;
    bound_check     = 0;
    hold_check      = 0;
    directed_budget = 0;
    begin
      string names [$];
      split_list(also_list, names);
      foreach (names[i]) begin
        if (directed_cycles(names[i]) < 0) begin
          $display("BENCH FAIL: unknown directed test %s", names[i]);
          $finish;
        end
        directed_budget += directed_cycles(names[i]);
      end
    end
    stalls            = test_name == "stalls";
    axil_mixed        = stalls || test_name == "rst_axil";
    stale_beats       = test_name == "d4";
    d2_mode           = test_name == "d2";
    late_mode         = test_name == "late";
    contend_mode      = test_name == "contend";
    write_barrier     = test_name inside {"comp4", "tiles960", "contend"};
    late_hold         = 0;
    dma_stall_percent = stalls ? 30 : 0;
    void'($urandom(seed));
    if (period_ns < 0.1 || period_ns > 1000.0) begin
      $display("BENCH FAIL: clock period %f ns out of range", period_ns);
      $finish;
    end
    $display("test %s, case %s, clk period %0.4f ns, seed %0d", test_name, case_name, period_ns, seed);

    phase = "case load";
    load_case();
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 30000 + 10000 * bands * (then_case != "" ? 3 : 1) + directed_budget;

    phase = "reset";
    reset_both();
    idle_reads();
    case (test_name)
      "rst_core": test_core_reset();
      "rst_axil": test_axil_reset();
      "d4":       test_stale_beats();
      default:    test_frame();
    endcase
    run_directed();

    if (missing_beats != 0) $display("note: %0d read beats fell outside the case's memory and returned zero", missing_beats);
    if (!stalls) report_latency();
    $display("longest read latency %0d cycles", worst_latency);
    if (held_reads != 0) $display("%0d scan reads followed a context write of their column within %0d cycles, or queued behind one that did, and were not held to the shared read bound", held_reads, HELD_WINDOW);
    $display("FIGURE lanes %0d", lanes);
    $display("checked %0d field responses (%0d with a valid position) and %0d scan responses",
             field_checked, field_valid_seen, scan_checked);
    $display("test %s ended at cycle %0d", test_name, cyc);
    finish_run();
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #1;
    while (cyc < watchdog_cycles) @(negedge clk);
    $display("ERROR: watchdog after %0d cycles, during %s", cyc, phase);
    for (int p = 0; p < 4; p++) begin
      $display("  pipe %0d: mw_valid %0d mw_ready %0d fr_valid %0d fr_ready %0d band %0d, %0d field and %0d scan reads open",
               p, mw_valid[p], mw_ready[p], fr_valid[p], fr_ready[p], fr_band[p], field_queue[p].size(), scan_queue[p].size());
    end
    $display("  DMA: %0d read beats queued, %0d write descriptors open, %0d read descriptors seen",
             read_beats.size(), write_descs.size(), read_descs_seen);
    $display("BENCH FAIL: watchdog during %s", phase);
    $finish;
  end

endmodule
