// ============================================================================
// lismoren_l1p_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module lismoren_l1p_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  MAX_FRAMES     = 256;
  localparam int  MAX_CELLS      = 524288;
  localparam int  MAX_CODEWORDS  = 1024;
  localparam int  MAX_HB_WORDS   = 65536;
  localparam int  MAX_PLP_CELLS  = 262144;
  localparam int  MAP_WORDS      = 256;

  localparam real DRIVE_NS       = 1.0;
  localparam real APB_DRIVE_NS   = 5.0;
  localparam real APB_PHASE_NS   = 17.6;
  localparam real APB_HALF_NS    = 20.0;
  localparam int  PROGRESS_LIMIT = 100000;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  ABORT_CYCLES   = 16;
  localparam int  IRQ_CYCLES     = 6;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SWEEP_CYCLES   = 24;
  localparam int  SWEEP_OFFSETS  = 16;
  localparam real SWEEP_STEP_NS  = 2.5;
  localparam int  RELEASE_EDGES  = 3;
  localparam int  FAST_LATENCY   = 4;
  localparam int  SKID_CELLS     = 2;
  localparam int  MAX_BURSTS     = 8;
  localparam int  MAX_TRIALS     = 64;
  localparam int  BURST_SETTLE   = 40;
  localparam int  PHASE_EDGES    = 100;
  localparam int  LONG_HOLD      = 24;
  localparam int  SHORT_HOLD     = 6;
  localparam int  OPEN_LATENCY   = 3000;
  localparam int  FIXED_LATENCY  = 200;
  localparam int  TABLE_LIMIT    = 20000;
  localparam int  LAST_CELL_EDGES = 16;
  localparam int  STALL_CELLS    = 30;
  localparam int  SCENARIO_LIMIT = 80000;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] STATUS           = 12'h004;
  localparam logic [11:0] IRQ_STATUS       = 12'h008;
  localparam logic [11:0] IRQ_ENABLE       = 12'h00C;
  localparam logic [11:0] ERROR_CAUSE      = 12'h010;
  localparam logic [11:0] FRAME_COUNT      = 12'h014;
  localparam logic [11:0] GOOD_FRAMES      = 12'h018;
  localparam logic [11:0] CW_COUNT         = 12'h01C;
  localparam logic [11:0] CW_CORRECTED     = 12'h020;
  localparam logic [11:0] CW_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] CRC_ERRORS       = 12'h028;
  localparam logic [11:0] BIT_CORRECTIONS  = 12'h02C;
  localparam logic [11:0] LAST_ERROR       = 12'h030;
  localparam logic [11:0] PLP_SELECT       = 12'h040;
  localparam logic [11:0] L1B_FIELDS       = 12'h080;
  localparam logic [11:0] MAP              = 12'h400;

  localparam logic [31:0] ID_VALUE         = 32'h4C31_5031;
  localparam logic [31:0] IRQ_ALL          = 32'h7;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns = 12.5;
  logic   clk       = 1'b0;
  logic   apb_clk   = 1'b0;
  logic   rst_n     = 1'b1;
  logic   apb_rst_n = 1'b1;
  logic   test_mode = 1'b0;
  longint cycle     = 0;

  // Both resets fall 1 ns in, so that the asynchronous resets act before the
  // first clock edge whatever state the registers start in
  initial begin
    #1;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.5;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  realtime clk_edge_time = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge apb_clk) begin
    if (apb_edges_run) begin
      apb_edges++;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        cell_valid;
  logic        cell_ready;
  logic [31:0] cell_data;
  logic        cell_frame_start;
  logic        cell_preamble;
  logic        cell_subframe_start;
  logic        cell_is_data;
  logic        bs_valid;
  logic [2:0]  bs_l1b_mode;
  logic        llr_valid;
  logic        llr_ready;
  logic [47:0] llr_data;
  logic [10:0] llr_addr;
  logic [7:0]  llr_mask;
  logic        llr_add;
  logic        llr_first;
  logic        llr_last;
  logic        llr_code;
  logic        llr_abort;
  logic        hb_valid;
  logic        hb_ready;
  logic [31:0] hb_data;
  logic        hb_last;
  logic        plp_valid;
  logic        plp_ready;
  logic [31:0] plp_data;
  logic [1:0]  plp_slot;
  logic        plp_first;
  logic        plp_last;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [7:0]  scan_out;

  lismoren_l1p dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .cell_valid          (cell_valid),
    .cell_ready          (cell_ready),
    .cell_data           (cell_data),
    .cell_frame_start    (cell_frame_start),
    .cell_preamble       (cell_preamble),
    .cell_subframe_start (cell_subframe_start),
    .bs_valid            (bs_valid),
    .bs_l1b_mode         (bs_l1b_mode),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data),
    .llr_addr            (llr_addr),
    .llr_mask            (llr_mask),
    .llr_add             (llr_add),
    .llr_first           (llr_first),
    .llr_last            (llr_last),
    .llr_code            (llr_code),
    .llr_abort           (llr_abort),
    .hb_valid            (hb_valid),
    .hb_ready            (hb_ready),
    .hb_data             (hb_data),
    .hb_last             (hb_last),
    .plp_valid           (plp_valid),
    .plp_ready           (plp_ready),
    .plp_data            (plp_data),
    .plp_slot            (plp_slot),
    .plp_first           (plp_first),
    .plp_last            (plp_last),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  l1p_tb_cell_source #(
    .MAX_CELLS  (MAX_CELLS),
    .MAX_FRAMES (MAX_FRAMES)
  ) u_cells (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cycle               (cycle),
    .cell_valid          (cell_valid),
    .cell_ready          (cell_ready),
    .cell_data           (cell_data),
    .cell_frame_start    (cell_frame_start),
    .cell_preamble       (cell_preamble),
    .cell_subframe_start (cell_subframe_start),
    .cell_is_data        (cell_is_data),
    .bs_valid            (bs_valid),
    .bs_l1b_mode         (bs_l1b_mode)
  );

  l1p_tb_decoder #(
    .MAX_CODEWORDS (MAX_CODEWORDS),
    .MAX_HB_WORDS  (MAX_HB_WORDS)
  ) u_decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_addr  (llr_addr),
    .llr_mask  (llr_mask),
    .llr_add   (llr_add),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .llr_code  (llr_code),
    .llr_abort (llr_abort),
    .hb_valid  (hb_valid),
    .hb_ready  (hb_ready),
    .hb_data   (hb_data),
    .hb_last   (hb_last)
  );

  l1p_tb_plp_sink #(
    .MAX_PLP_CELLS (MAX_PLP_CELLS)
  ) u_sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .plp_valid    (plp_valid),
    .plp_ready    (plp_ready),
    .plp_data     (plp_data),
    .plp_slot     (plp_slot),
    .plp_first    (plp_first),
    .plp_last     (plp_last),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_data    (cell_data),
    .cell_is_data (cell_is_data)
  );

  l1p_tb_apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Registered outputs
  l1p_tb_output_check #(
    .WIDTH         (1 + 1 + 48 + 11 + 8 + 5 + 1 + 1 + 32 + 2 + 1 + 1),
    .CONTROL_WIDTH (5),
    .DOMAIN        ("clk")
  ) u_core_outputs (
    .clk      (clk),
    .rst_n    (rst_n),
    .outputs  ({cell_ready, llr_valid, llr_data, llr_addr, llr_mask, llr_add, llr_first, llr_last,
                llr_code, llr_abort, hb_ready, plp_valid, plp_data, plp_slot, plp_first, plp_last}),
    .controls ({cell_ready, llr_valid, llr_abort, hb_ready, plp_valid})
  );

  l1p_tb_output_check #(
    .WIDTH         (32 + 3),
    .CONTROL_WIDTH (3),
    .DOMAIN        ("apb_clk")
  ) u_apb_outputs (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .outputs  ({apb_prdata, apb_pready, apb_pslverr, apb_irq}),
    .controls ({apb_pready, apb_pslverr, apb_irq})
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       test = "modes";
  string       cases;
  string       dir;
  logic [31:0] meta         [8];
  logic [31:0] frame_table  [MAX_FRAMES];
  logic [31:0] select_table [4 * MAX_FRAMES];
  logic [31:0] l1b_table    [6 * MAX_FRAMES];
  logic [31:0] map_table    [MAP_WORDS * MAX_FRAMES];
  logic [31:0] last_table   [MAX_FRAMES];
  logic [31:0] start_table  [MAX_TRIALS + 3 * MAX_BURSTS + 2];
  int          frame_codeword_first [MAX_FRAMES + 1];
  int          optional_rank  [MAX_FRAMES];
  int          frame_mode     [MAX_FRAMES];
  int          basic_limit    [MAX_FRAMES];
  int          plp_start      [MAX_FRAMES + 1];
  int          frame_count    = 0;
  int          codeword_count = 0;

  // L1-Basic cells of modes 1 to 7
  int basic_cells [8] = '{0, 3820, 934, 484, 259, 163, 112, 69};

  // ==========================================================================
  // Run state
  // ==========================================================================

  int     bench_errors      = 0;
  bit     attempt_aborted   = 1'b0;
  bit     frame_over        = 1'b0;
  bit     cells_done        = 1'b0;
  bit     table_seen        = 1'b0;
  bit     checks_done       = 1'b0;
  bit     apb_hold          = 1'b0;
  bit     core_reset_active = 1'b0;
  bit     apb_edges_run     = 1'b0;
  int     apb_edges         = 0;
  bit     irq_clear_after   = 1'b1;
  bit     map_reads_in_poll = 1'b0;
  int     last_mode         = 0;
  int     sink_frame_start  = 0;
  int     aborts_before     = 0;
  int     core_resets       = 0;
  int     apb_resets        = 0;
  longint last_progress     = 0;
  longint mark_decoder      = 0;
  longint table_cycles_max  = -1;
  longint cycle_limit       = 0;
  int     run_latency_min   = 150;
  int     run_latency_max   = 250;
  int     release_edges     = 0;
  int     straddled         = 0;
  int     hold_cell         = -1;
  int     hold_edges        = 0;
  int     plp_hold_cell     = -1;
  int     plp_hold_cycles   = 0;
  string  scenario          = "";
  string  scenario_only     = "";
  int     scenario_frame_b  = -1;

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR %t %s", $time, text);
    end
  endfunction

  function automatic int total_errors();
    return bench_errors + u_cells.error_count + u_decoder.error_count + u_sink.error_count +
           u_apb.error_count + u_core_outputs.error_count + u_apb_outputs.error_count;
  endfunction

  function automatic string direction(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string outcome(input bit good);
    if (good) begin
      return "table_valid";
    end
    return "frame_bad";
  endfunction

  task automatic finish_run();
    if (total_errors() > 0) begin
      $display("BENCH FAIL %0d errors", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog and progress
  // ==========================================================================

  always @(posedge clk) begin
    if ((cell_valid && cell_ready) || (llr_valid && llr_ready) || (hb_valid && hb_ready) ||
        (plp_valid && plp_ready) || !rst_n) begin
      last_progress = cycle;
    end
    if (cell_valid && cell_ready && u_cells.current_index == u_cells.mark_index) begin
      mark_decoder = u_decoder.decoder_cycles;
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      $display("BENCH ERROR %t watchdog: no transfer on the data links for %0d cycles", $time, PROGRESS_LIMIT);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      $display("BENCH ERROR %t watchdog: run longer than %0d cycles", $time, cycle_limit);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, run stopped", total_errors());
      $finish;
    end
  end

  // ==========================================================================
  // Stalls started by a cell
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && cell_valid && cell_ready) begin
      if (u_cells.current_index == hold_cell) begin
        u_decoder.arm_stall(hold_edges);
        hold_cell = -1;
      end
      if (u_cells.current_index == plp_hold_cell) begin
        u_sink.hold_left = plp_hold_cycles;
        plp_hold_cell    = -1;
      end
    end
  end

  // ==========================================================================
  // L1-Detail cells wait for L1-Basic
  // ==========================================================================

  // The port's skid buffer takes the two cells after the L1-Basic count at
  // once. A later cell may be accepted only after the last hard-bit word of
  // the frame's L1-Basic codeword, unless the frame has already been aborted
  int early_frame = -1;

  always @(posedge clk) begin
    int frame;
    int index;
    int basic;

    if (rst_n && cell_valid && cell_ready && u_cells.current_frame >= 0) begin
      frame = u_cells.current_frame;
      index = u_cells.current_index - u_cells.frame_first[frame];
      basic = frame_codeword_first[frame];
      if (index == 0) begin
        early_frame = -1;
      end
      if (basic_limit[frame] > 0 && index >= basic_limit[frame] + SKID_CELLS &&
          frame != early_frame &&
          !(u_decoder.current_frame == frame && u_decoder.frame_closed) &&
          !(u_decoder.last_word_cycle[basic] >= u_cells.start_cycle && u_decoder.last_word_cycle[basic] < cycle)) begin
        fail($sformatf("frame %0d: cell %0d accepted at cycle %0d before the last hard-bit word of L1-Basic", frame,
                       index, cycle));
        early_frame = frame;
      end
    end
  end

  // ==========================================================================
  // hb_ready in reset
  // ==========================================================================

  // Low at every edge with rst_n low and up to the third edge after the
  // release, because hb_ready may rise at that edge at the earliest. Test
  // mode bypasses the reset synchronizer.
  always @(posedge clk) begin
    if (!rst_n && hb_ready !== 1'b0) begin
      fail($sformatf("hb_ready %b at cycle %0d with rst_n low", hb_ready, cycle));
    end else if (rst_n && release_edges < RELEASE_EDGES && !test_mode && hb_ready !== 1'b0) begin
      fail($sformatf("hb_ready %b at cycle %0d, edge %0d after rst_n rose", hb_ready, cycle, release_edges + 1));
    end
    release_edges = rst_n ? release_edges + 1 : 0;
  end

  // ==========================================================================
  // APB access tasks
  // ==========================================================================

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit slverr,
                          output bit done);
    wait (!apb_hold);
    u_apb.lock_bus();
    u_apb.access(addr, 1'b0, 32'h0, data, slverr, done);
    u_apb.unlock_bus();
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit slverr,
                           output bit done);
    logic [31:0] unused;

    wait (!apb_hold);
    u_apb.lock_bus();
    u_apb.access(addr, 1'b1, data, unused, slverr, done);
    u_apb.unlock_bus();
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    bit          slverr;
    bit          done;

    apb_read(addr, data, slverr, done);
    if (!done) begin
      fail($sformatf("read of %s (0x%03h) did not complete", name, addr));
    end else if (slverr) begin
      fail($sformatf("read of %s (0x%03h) answered with pslverr", name, addr));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h under mask %08h", name, addr, data,
                     expected, mask));
    end
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input string name);
    bit slverr;
    bit done;

    apb_write(addr, data, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("write of %s (0x%03h) failed, done %b pslverr %b", name, addr, done, slverr));
    end
  endtask

  task automatic error_check(input logic [11:0] addr, input bit write, input string name);
    logic [31:0] data;
    bit          slverr;
    bit          done;

    if (write) begin
      apb_write(addr, 32'hFFFF_FFFF, slverr, done);
    end else begin
      apb_read(addr, data, slverr, done);
    end
    if (!done || !slverr) begin
      fail($sformatf("%s of %s (0x%03h) not answered with pslverr", direction(write), name, addr));
    end else if (!write && data !== 32'h0) begin
      fail($sformatf("read of %s (0x%03h) with pslverr returned %08h", name, addr, data));
    end
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) begin
      @(posedge apb_clk);
    end
    #(APB_DRIVE_NS);
  endtask

  task automatic wait_irq(input bit level, input string when);
    int waited;

    waited = 0;
    while (apb_irq !== level && waited < IRQ_CYCLES) begin
      @(posedge apb_clk);
      waited++;
    end
    if (apb_irq !== level) begin
      fail($sformatf("apb_irq is %b %s", apb_irq, when));
    end
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  // The bench's own tree, from the path of this file, so that a copy of
  // the sources reads its own cases when run from the project's root
  function automatic string source_root();
    string path;
    int    slashes;

    path    = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/") begin
        slashes++;
        if (slashes == 2) begin
          return path.substr(0, i);
        end
      end
    end
    return "";
  endfunction

  function automatic bit case_exists(input string name);
    int fd;

    fd = $fopen({dir, name}, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names [12] = '{"meta.hex", "cells.hex", "frames.hex", "select.hex", "l1b.hex", "map.hex",
                          "cw.hex", "llr.hex", "hb.hex", "plp.hex", "last.hex", "starts.hex"};

    foreach (names[i]) begin
      if (!case_exists(names[i])) begin
        $display("BENCH ERROR case file %s%s is missing", dir, names[i]);
        $display("BENCH FAIL");
        $finish;
      end
    end
    for (int i = 0; i < 8; i++) begin
      meta[i] = '0;
    end
    $readmemh({dir, "meta.hex"}, meta);
    $readmemh({dir, "frames.hex"}, frame_table);
    $readmemh({dir, "select.hex"}, select_table);
    $readmemh({dir, "l1b.hex"}, l1b_table);
    $readmemh({dir, "map.hex"}, map_table);
    $readmemh({dir, "last.hex"}, last_table);
    for (int i = 0; i < $size(start_table); i++) begin
      start_table[i] = '0;
    end
    $readmemh({dir, "starts.hex"}, start_table);
    frame_count    = int'(meta[1]);
    codeword_count = int'(meta[2]);
    if (meta[0] > MAX_CELLS || frame_count > MAX_FRAMES || codeword_count > MAX_CODEWORDS ||
        meta[3] > MAX_PLP_CELLS || meta[4] > MAX_HB_WORDS || start_table[0] > MAX_TRIALS ||
        start_table[start_table[0] + 1] > MAX_BURSTS) begin
      $display("BENCH ERROR case %s exceeds the bench sizes", test);
      $display("BENCH FAIL");
      $finish;
    end

    u_cells.load(dir, int'(meta[0]));
    u_decoder.load(dir, codeword_count);
    u_sink.load(dir, int'(meta[3]));
    if (u_cells.frame_count != frame_count) begin
      fail($sformatf("cells.hex holds %0d frame starts, meta.hex %0d frames", u_cells.frame_count, frame_count));
    end

    // Optional codewords follow the required ones of their frame
    frame_codeword_first[0] = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_codeword_first[f + 1] = frame_codeword_first[f] + int'(frame_table[f][23:16]) +
                                    int'(frame_table[f][15:8]);
      optional_rank[f] = (f == 0) ? 0 : optional_rank[f - 1] + int'(frame_table[f - 1][15:8] != 0);
      basic_limit[f]   = 0;
    end
    if (frame_codeword_first[frame_count] != codeword_count) begin
      fail($sformatf("frames.hex sends %0d codewords, meta.hex %0d", frame_codeword_first[frame_count],
                     codeword_count));
    end

    cycle_limit = 2000000 + 100 * longint'(meta[0]);
  endtask

  // Index of the frame's first data cell, from the mode and L1B_L1_Detail_total_cells
  function automatic int data_start(input int frame, input int mode);
    int detail_cells;

    detail_cells = int'(l1b_table[6 * frame + 2][27:9]);
    return u_cells.frame_first[frame] + basic_cells[mode] + detail_cells;
  endfunction

  // ==========================================================================
  // Register checks of the registers run
  // ==========================================================================

  task automatic check_reset_values();
    read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    read_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    read_check(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    read_check(ERROR_CAUSE, 32'h0, 32'hFFFF_FFFF, "ERROR_CAUSE");
    read_check(LAST_ERROR, 32'h0, 32'hFFFF_FFFF, "LAST_ERROR");
    for (int i = 0; i < 7; i++) begin
      read_check(FRAME_COUNT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("counter 0x%03h", FRAME_COUNT + 4 * i));
    end
    for (int i = 0; i < 4; i++) begin
      read_check(PLP_SELECT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("PLP_SELECT%0d", i));
    end
    for (int i = 0; i < 6; i++) begin
      read_check(L1B_FIELDS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("L1B_FIELDS%0d", i));
    end
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after reset");
    end
  endtask

  task automatic check_register_access();
    logic [11:0] unmapped [14] = '{12'h034, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h098, 12'h0FC, 12'h100,
                                   12'h3FC, 12'h800, 12'hFFC, 12'h002, 12'h032, 12'h041};
    logic [11:0] read_only [9] = '{ID, STATUS, ERROR_CAUSE, FRAME_COUNT, CW_COUNT, BIT_CORRECTIONS,
                                   LAST_ERROR, L1B_FIELDS, MAP};

    // Read-write registers keep their fields only
    write_check(IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
    read_check(IRQ_ENABLE, IRQ_ALL, 32'hFFFF_FFFF, "IRQ_ENABLE");
    write_check(IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    read_check(IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE");
    write_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int i = 0; i < 4; i++) begin
      write_check(PLP_SELECT + 12'(4 * i), 32'hFFFF_FFFF, $sformatf("PLP_SELECT%0d", i));
      read_check(PLP_SELECT + 12'(4 * i), 32'h7F, 32'hFFFF_FFFF, $sformatf("PLP_SELECT%0d", i));
      write_check(PLP_SELECT + 12'(4 * i), 32'h40 | 32'(5 * i + 3), $sformatf("PLP_SELECT%0d", i));
    end
    for (int i = 0; i < 4; i++) begin
      read_check(PLP_SELECT + 12'(4 * i), 32'h40 | 32'(5 * i + 3), 32'hFFFF_FFFF, $sformatf("PLP_SELECT%0d", i));
      write_check(PLP_SELECT + 12'(4 * i), 32'h0, $sformatf("PLP_SELECT%0d", i));
    end

    // W1C with nothing pending
    write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
    read_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");

    // Errors without effect
    foreach (unmapped[i]) begin
      error_check(unmapped[i], 1'b0, "an unmapped address");
      error_check(unmapped[i], 1'b1, "an unmapped address");
    end
    foreach (read_only[i]) begin
      error_check(read_only[i], 1'b1, "a read-only register");
    end
    read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    read_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes");
    read_check(ERROR_CAUSE, 32'h0, 32'hFFFF_FFFF, "ERROR_CAUSE after writes");
    read_check(LAST_ERROR, 32'h0, 32'hFFFF_FFFF, "LAST_ERROR after writes");
    read_check(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after writes");
    read_check(CW_COUNT, 32'h0, 32'hFFFF_FFFF, "CW_COUNT after writes");
    read_check(BIT_CORRECTIONS, 32'h0, 32'hFFFF_FFFF, "BIT_CORRECTIONS after writes");
    read_check(L1B_FIELDS, 32'h0, 32'hFFFF_FFFF, "L1B_FIELDS0 after writes");
    read_check(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after writes");
  endtask

  task automatic read_value(input logic [11:0] addr, input string name, output logic [31:0] data);
    bit slverr;
    bit done;

    apb_read(addr, data, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("read of %s (0x%03h) failed, done %b pslverr %b", name, addr, done, slverr));
    end
  endtask

  // Counters against the case, in runs without a core reset. An optional
  // codeword returned whole may have been decoded, so it widens the bounds.
  task automatic check_counters(input int frames);
    int          good;
    int          crc;
    int          uncorrectable;
    int          decoded;
    int          optional_whole;
    int          optional_uncorrectable;
    logic [31:0] count;
    logic [31:0] failed;
    logic [31:0] corrected;
    logic [31:0] bits;

    good          = 0;
    crc           = 0;
    for (int f = 0; f < frames; f++) begin
      good += int'(frame_table[f][31]);
      crc  += int'(frame_table[f][1]);
    end

    // A codeword with a length error is not decoded
    decoded                = 0;
    uncorrectable          = 0;
    optional_whole         = 0;
    optional_uncorrectable = 0;
    for (int k = 0; k < codeword_count; k++) begin
      if (u_decoder.words_of(k) != (u_decoder.cw_table[k][23] ? 203 : 102)) begin
        continue;
      end
      if (!u_decoder.optional(k)) begin
        decoded++;
        uncorrectable += int'(u_decoder.cw_table[k][22]);
      end else if (u_decoder.complete[k]) begin
        optional_whole++;
        optional_uncorrectable += int'(u_decoder.cw_table[k][22]);
      end
    end
    read_check(FRAME_COUNT, 32'(frames), 32'hFFFF_FFFF, "FRAME_COUNT");
    read_check(GOOD_FRAMES, 32'(good), 32'hFFFF_FFFF, "GOOD_FRAMES");
    read_check(CRC_ERRORS, 32'(crc), 32'hFFFF_FFFF, "CRC_ERRORS");

    read_value(CW_COUNT, "CW_COUNT", count);
    read_value(CW_UNCORRECTABLE, "CW_UNCORRECTABLE", failed);
    if (count < 32'(decoded) || count > 32'(decoded + optional_whole)) begin
      fail($sformatf("CW_COUNT %0d, expected %0d and at most %0d optional codewords more", count, decoded,
                     optional_whole));
    end
    if (failed < 32'(uncorrectable) || failed > 32'(uncorrectable + optional_uncorrectable)) begin
      fail($sformatf("CW_UNCORRECTABLE %0d, expected %0d and at most %0d optional codewords more", failed,
                     uncorrectable, optional_uncorrectable));
    end
    if (optional_whole > 0) begin
      $display("CW_COUNT %0d, %0d required codewords and %0d optional ones returned whole", count, decoded,
               optional_whole);
    end

    // Corrections are not in the case, so only their bounds are checked
    read_value(CW_CORRECTED, "CW_CORRECTED", corrected);
    read_value(BIT_CORRECTIONS, "BIT_CORRECTIONS", bits);
    if (corrected > count - failed || bits < corrected || bits > 12 * corrected) begin
      fail($sformatf("CW_CORRECTED %0d and BIT_CORRECTIONS %0d out of bounds for %0d correctable codewords",
                     corrected, bits, count - failed));
    end
  endtask

  // Optional codewords by outcome. The aborts run must reach a codeword
  // sent in part and one returned whole after its frame failed.
  task automatic report_optional();
    int none;
    int part;
    int whole;
    int back;
    int after;

    none  = 0;
    part  = 0;
    whole = 0;
    back  = 0;
    after = 0;
    for (int k = 0; k < codeword_count; k++) begin
      if (!u_decoder.optional(k)) begin
        continue;
      end
      case (u_decoder.sent_state[k])
        0:       none++;
        1:       part++;
        default: whole++;
      endcase
      if (u_decoder.complete[k]) begin
        back++;
        after += int'(u_decoder.late[k]);
      end
    end
    $display("optional codewords: %0d not sent, %0d sent in part, %0d sent whole, %0d returned, %0d of them after the failure",
             none, part, whole, back, after);
    if (test == "aborts") begin
      if (part == 0) begin
        fail("no optional codeword was sent in part");
      end
      if (after == 0) begin
        fail("no optional codeword was sent whole and returned after its frame failed");
      end
    end
  endtask

  // ==========================================================================
  // Frame result checks
  // ==========================================================================

  // LAST_ERROR before a frame, in a run whose count has not been restarted
  function automatic logic [31:0] last_before(input int frame);
    return (frame > 0) ? last_table[frame - 1] : 32'h0;
  endfunction

  // LAST_ERROR is loaded in the cycle that sets IRQ_STATUS[1]. Once that bit
  // reads 1 the old value must not be seen again, and the new value must not
  // be seen while it still reads 0. A frame stops at its first mismatch.
  task automatic poll_last_error(input int frame, input logic [31:0] earlier, input logic [31:0] later,
                                 inout bit event_seen, inout bit old_seen, inout bit new_seen,
                                 inout bit mismatch);
    logic [31:0] data;
    bit          slverr;
    bit          done;

    apb_read(IRQ_STATUS, data, slverr, done);
    if (done && !slverr) begin
      if (new_seen && !data[1]) begin
        fail($sformatf("frame %0d: LAST_ERROR read %08h before IRQ_STATUS[1] was set", frame, later));
        mismatch = 1'b1;
      end
      event_seen |= data[1];
    end
    apb_read(LAST_ERROR, data, slverr, done);
    if (!done) begin
      return;
    end
    if (slverr) begin
      fail($sformatf("frame %0d: LAST_ERROR read answered with pslverr", frame));
      mismatch = 1'b1;
    end else if (data === later) begin
      new_seen = 1'b1;
    end else if (data === earlier && !event_seen) begin
      old_seen = 1'b1;
    end else begin
      fail($sformatf("frame %0d: LAST_ERROR reads %08h with IRQ_STATUS[1] %b, expected %08h or before the event %08h",
                     frame, data, event_seen, later, earlier));
      mismatch = 1'b1;
    end
  endtask

  // A frame marked bad at its start is read while its dropped cells are
  // still being sent, so before the next frame starts
  task automatic check_at_once(input int frame);
    logic [31:0] data;
    bit          slverr;
    bit          done;

    apb_read(LAST_ERROR, data, slverr, done);
    if (u_cells.started_frame != frame) begin
      fail($sformatf("frame %0d: the next frame started before LAST_ERROR was read", frame));
    end else if (!done || slverr || data !== last_table[frame]) begin
      fail($sformatf("frame %0d: LAST_ERROR reads %08h (pslverr %b), expected %08h", frame, data, slverr,
                     last_table[frame]));
    end
  endtask

  task automatic check_irq(input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit          slverr;
    bit          done;

    apb_read(IRQ_STATUS, data, slverr, done);
    if (!done || slverr || (data & mask) !== (expected & mask)) begin
      fail($sformatf("IRQ_STATUS reads %08h (pslverr %b), expected %08h under mask %08h", data, slverr,
                     expected, mask));
    end
    wait_irq(1'b1, "with IRQ_STATUS set and enabled");
    if (irq_clear_after) begin
      write_check(IRQ_STATUS, data, "IRQ_STATUS");
      read_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
      wait_irq(1'b0, "after IRQ_STATUS was cleared");
    end
  endtask

  task automatic check_l1b(input int frame);
    for (int w = 0; w < 6; w++) begin
      read_check(L1B_FIELDS + 12'(4 * w), l1b_table[6 * frame + w], 32'hFFFF_FFFF,
                 $sformatf("frame %0d L1B_FIELDS%0d", frame, w));
    end
  endtask

  task automatic check_map(input int frame);
    for (int i = 0; i < MAP_WORDS; i++) begin
      read_check(MAP + 12'(4 * i), map_table[MAP_WORDS * frame + i], 32'hFFFF_FFFF,
                 $sformatf("frame %0d MAP word %0d", frame, i));
    end
  endtask

  // Polls STATUS until the frame's table is valid or the frame is bad, then
  // checks the registers against the case. cut_frames frames cut short come
  // before it in the same attempt, each with its own frame-bad event and
  // llr_abort.
  task automatic watch_frame(input int frame, input int mode, input int cut_frames);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] cause;
    logic [31:0] expected;
    bit          slverr;
    bit          done;
    bit          good;
    bit          overflow;
    int          map_word;
    longint      table_cycle;
    longint      table_decoder;
    longint      spent;
    logic [31:0] earlier;
    logic [31:0] later;
    bit          polled;
    bit          event_seen;
    bit          old_seen;
    bit          new_seen;
    bit          mismatch;

    good     = frame_table[frame][31];
    cause    = {25'h0, frame_table[frame][6:0]};
    overflow = map_table[MAP_WORDS * frame + 32][16];
    map_word = 0;
    status   = '0;

    earlier    = last_before(frame);
    later      = last_table[frame];
    polled     = !good && cut_frames == 0 && core_resets == 0;
    event_seen = 1'b0;
    old_seen   = 1'b0;
    new_seen   = 1'b0;
    mismatch   = 1'b0;

    // STATUS belongs to the frame once its first cell has been taken. After
    // a frame cut short, the cell may wait in the port's skid buffer while
    // STATUS still shows the cut frame, so FRAME_COUNT is polled instead.
    wait (u_cells.started_frame == frame || attempt_aborted);
    repeat (4) begin
      @(posedge clk);
    end
    if (cut_frames > 0 && core_resets == 0) begin
      do begin
        apb_read(FRAME_COUNT, data, slverr, done);
      end while (!attempt_aborted && (!done || slverr || data < 32'(frame + 1)));

      // The frames before still show in LAST_ERROR, although ERROR_CAUSE
      // was cleared by this frame's start
      if (!attempt_aborted) begin
        apb_read(LAST_ERROR, data, slverr, done);
        if (!done || slverr || (data !== last_table[frame - 1] && (good || data !== later))) begin
          fail($sformatf("frame %0d: LAST_ERROR reads %08h (pslverr %b) after the frame's start, expected %08h",
                         frame, data, slverr, last_table[frame - 1]));
        end
      end
    end

    forever begin
      if (attempt_aborted) begin
        return;
      end
      if (polled && !mismatch) begin
        poll_last_error(frame, earlier, later, event_seen, old_seen, new_seen, mismatch);
      end
      apb_read(STATUS, status, slverr, done);
      if (attempt_aborted) begin
        return;
      end
      if (!done) begin
        continue;
      end
      if (slverr) begin
        fail($sformatf("frame %0d: STATUS read answered with pslverr", frame));
        continue;
      end
      if (status[0] || status[1]) begin
        break;
      end
      if (map_reads_in_poll) begin
        apb_read(MAP + 12'(4 * map_word), data, slverr, done);
        if (done && slverr && !attempt_aborted) begin
          fail($sformatf("frame %0d: MAP word %0d read during the parse answered with pslverr", frame, map_word));
        end
        map_word = (map_word + 1) % MAP_WORDS;
      end
    end
    table_cycle   = cycle;
    table_decoder = u_decoder.decoder_cycles;
    table_seen    = 1'b1;

    if (status[0] !== good || status[1] !== !good) begin
      apb_read(ERROR_CAUSE, data, slverr, done);
      fail($sformatf("frame %0d: STATUS %08h, expected %s (ERROR_CAUSE %08h, expected %08h)", frame, status,
                     outcome(good), data, cause));
      checks_done = 1'b1;
      return;
    end

    if (good) begin
      spent = (table_cycle - u_cells.mark_cycle) - (table_decoder - mark_decoder);
      $display("frame %0d: table valid %0d cycles after the last L1 cell, %0d of them outside the decoder",
               frame, table_cycle - u_cells.mark_cycle, spent);
      if (spent > table_cycles_max) begin
        table_cycles_max = spent;
      end

      expected = {20'h0, 1'b1, 3'(mode), 5'h0, overflow, 2'b01};
      if ((status & 32'h0000_0F1F) !== expected) begin
        fail($sformatf("frame %0d: STATUS %08h, expected %08h under mask 00000F1F", frame, status, expected));
      end
      read_check(ERROR_CAUSE, 32'h0, 32'hFFFF_FFFF, $sformatf("frame %0d ERROR_CAUSE", frame));
      check_l1b(frame);
      check_map(frame);
      check_irq({29'h0, overflow, cut_frames > 0, 1'b1}, IRQ_ALL);
      if (u_decoder.frame_aborts != aborts_before + cut_frames) begin
        fail($sformatf("frame %0d: llr_abort raised %0d times for a good frame and %0d cut short before it (cycle %0d)",
                       frame, u_decoder.frame_aborts - aborts_before, cut_frames, cycle));
      end
    end else begin
      wait (cells_done || attempt_aborted);
      if (attempt_aborted) begin
        return;
      end
      apb_cycles(4);
      read_check(ERROR_CAUSE, cause, 32'hFFFF_FFFF, $sformatf("frame %0d ERROR_CAUSE", frame));
      read_check(STATUS, {27'h0, cause[6], 4'h2}, 32'h1B, $sformatf("frame %0d STATUS", frame));
      check_l1b(frame);
      check_irq(32'h2, 32'h3);
      if (u_sink.index != sink_frame_start) begin
        fail($sformatf("frame %0d: %0d PLP cells sent for a bad frame", frame, u_sink.index - sink_frame_start));
      end

      // Every failure raises llr_abort once, also one found at frame start
      wait (!u_decoder.frame_abort);
      if (u_decoder.frame_aborts != aborts_before + cut_frames + 1) begin
        fail($sformatf("frame %0d: llr_abort raised %0d times for a bad frame and %0d cut short before it (cycle %0d)",
                       frame, u_decoder.frame_aborts - aborts_before, cut_frames, cycle));
      end
    end
    read_check(LAST_ERROR, later, 32'hFFFF_FFFF, $sformatf("frame %0d LAST_ERROR", frame));
    straddled += int'(old_seen && new_seen);
    checks_done = 1'b1;
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  task automatic hold_core_reset_checks();
    int reset_edges;
    reset_edges = 0;
    while (core_reset_active) begin
      @(posedge clk);
      reset_edges = rst_n ? 0 : reset_edges + 1;
      if (reset_edges >= 2) begin
        if (cell_ready !== 1'b0) begin
          fail("cell_ready not low during core reset");
        end
        if (llr_abort !== 1'b1) begin
          fail("llr_abort not high during core reset");
        end
        if (hb_ready !== 1'b0) begin
          fail("hb_ready not low during core reset");
        end
      end
    end
  endtask

  // llr_abort stays high for 16 cycles after the release and falls by the 32nd
  task automatic check_abort_after_release();
    int high;

    high = 0;
    repeat (ABORT_CYCLES) begin
      @(posedge clk);
      if (llr_abort === 1'b1) begin
        high++;
      end
    end
    if (high != ABORT_CYCLES) begin
      fail($sformatf("llr_abort high in %0d of the %0d cycles after the core reset", high, ABORT_CYCLES));
    end
    repeat (2 * ABORT_CYCLES + 1 - ABORT_CYCLES) begin
      @(posedge clk);
    end
    if (llr_abort !== 1'b0) begin
      fail($sformatf("llr_abort still high %0d cycles after the core reset", 2 * ABORT_CYCLES));
    end
  endtask

  task automatic core_reset_attempt(input int kind, input int frame);
    logic [31:0] data;
    logic [31:0] unused;
    bit          slverr;
    bit          done;
    bit          reached;
    int          tries;
    int          started;
    string       where [3] = '{"in mid-LLR beats", "between llr_last and the first hard-bit word",
                               "in mid-hard-bit words"};

    // Reset point
    reached = 1'b0;
    while (!reached && !frame_over) begin
      @(posedge clk);
      case (kind)
        0:       reached = u_decoder.receiving && u_decoder.beats >= 64;
        1:       reached = u_decoder.in_decoder > 0 && !u_decoder.sending &&
                           u_decoder.return_cycle.size() > 0 && u_decoder.return_cycle[0] > cycle + 8;
        default: reached = u_decoder.sending && u_decoder.send_position >= 8 &&
                           u_decoder.send_position < u_decoder.words_of(u_decoder.send_codeword) - 1;
      endcase
    end
    if (!reached) begin
      fail($sformatf("frame %0d: core reset point %s never reached", frame, where[kind]));
      return;
    end

    // In mid-hard-bit words the decoder goes on offering its words
    #(DRIVE_NS);
    u_decoder.hold_in_reset = (kind == 2);
    u_decoder.reset_words   = 0;
    rst_n                   = 1'b0;
    attempt_aborted         = 1'b1;
    core_resets++;
    $display("frame %0d: core reset %s at cycle %0d", frame, where[kind], cycle);

    core_reset_active = 1'b1;
    fork
      hold_core_reset_checks();
      begin
        // Accesses once the APB side has seen the reset
        apb_cycles(4);
        u_apb.lock_bus();
        u_apb.access(ID, 1'b0, 32'h0, data, slverr, done);
        if (!done || !slverr || data !== 32'h0) begin
          fail($sformatf("ID read during core reset: done %b pslverr %b data %08h", done, slverr, data));
        end
        u_apb.access(PLP_SELECT + 12'hC, 1'b1, 32'h7F, unused, slverr, done);
        if (!done || !slverr) begin
          fail($sformatf("PLP_SELECT3 write during core reset: done %b pslverr %b", done, slverr));
        end
        if (apb_irq !== 1'b0) begin
          fail("apb_irq high during core reset");
        end
        repeat (8) begin
          @(posedge clk);
        end
        #(DRIVE_NS);
        rst_n             = 1'b1;
        core_reset_active = 1'b0;

        fork
          check_abort_after_release();
          begin
            // First apb_clk cycle after the reset ends
            tries         = 0;
            apb_edges_run = 1'b1;
            apb_edges     = 0;
            do begin
              started = apb_edges;
              u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
              tries++;
              if (!done || data !== 32'h0) begin
                fail($sformatf("LAST_ERROR read after core reset: done %b pslverr %b data %08h", done,
                               slverr, data));
              end
              if (slverr && started >= 6) begin
                fail($sformatf("pslverr on a transfer starting %0d apb_clk cycles after the core reset", started));
              end
            end while (slverr && tries < 16);
            apb_edges_run = 1'b0;
            for (int i = 0; i < 4; i++) begin
              u_apb.access(PLP_SELECT + 12'(4 * i), 1'b0, 32'h0, data, slverr, done);
              if (!done || slverr || data !== 32'h0) begin
                fail($sformatf("PLP_SELECT%0d after core reset: pslverr %b data %08h", i, slverr, data));
              end
            end
            u_apb.unlock_bus();
          end
        join
      end
    join

    // Words offered through the reset are taken and discarded after it
    u_decoder.hold_in_reset = 1'b0;
    if (kind == 2) begin
      $display("frame %0d: %0d hard-bit words offered through the core reset were taken after it", frame,
               u_decoder.reset_words);
      if (u_decoder.reset_words == 0) begin
        fail("no hard-bit word was taken after the core reset while llr_abort was high");
      end
    end

    // No replay of the write made during reset
    apb_cycles(40);
    read_check(PLP_SELECT + 12'hC, 32'h0, 32'hFFFF_FFFF, "PLP_SELECT3 after core reset");
    read_check(PLP_SELECT, 32'h0, 32'hFFFF_FFFF, "PLP_SELECT0 after core reset");
    write_check(IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE");
    last_mode = 0;
  endtask

  // ==========================================================================
  // APB reset in mid-traffic
  // ==========================================================================

  task automatic apb_reset_attempt(input int kind, input int frame);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    bit          hit;
    bit          reached;
    logic [11:0] addr;
    bit          write;

    // Reset point: LLR traffic, or PLP traffic once the table is valid
    reached = 1'b0;
    while (!reached && !frame_over) begin
      @(posedge clk);
      reached = (kind == 0) ? (u_decoder.receiving && u_decoder.beats >= 32) : table_seen;
    end
    if (!reached) begin
      fail($sformatf("frame %0d: APB reset point never reached", frame));
      return;
    end
    if (kind == 1 && cells_done) begin
      $display("frame %0d: note: APB reset after the frame's last cell", frame);
    end

    apb_hold = 1'b1;
    u_apb.lock_bus();
    @(posedge apb_clk);
    #(APB_DRIVE_NS);

    // Interrupted transfer
    addr  = (kind == 0) ? STATUS : IRQ_ENABLE;
    write = (kind == 1);
    hit   = 1'b0;
    for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
      fork
        u_apb.transfer(addr, write, 32'h4, data, slverr, done);
        begin
          @(posedge apb_clk);
          @(posedge apb_clk);
          #2.0;
          if (u_apb.in_access) begin
            apb_rst_n = 1'b0;
            hit       = 1'b1;
          end
        end
      join
    end
    if (!hit) begin
      fail("no APB transfer lasted long enough to be cut by apb_rst_n");
      apb_hold = 1'b0;
      u_apb.unlock_bus();
      return;
    end
    apb_resets++;
    $display("frame %0d: APB reset in mid-%s transfer at cycle %0d", frame, direction(write), cycle);

    repeat (3) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0 || apb_irq !== 1'b0) begin
        fail($sformatf("apb_pready %b apb_irq %b during APB reset", apb_pready, apb_irq));
      end
    end
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;

    // First apb_clk cycle after the reset ends. A bad frame may fail before
    // or after the read.
    u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
    if (!done || slverr ||
        (data !== last_before(frame) && (frame_table[frame][31] || data !== last_table[frame]))) begin
      fail($sformatf("first LAST_ERROR read after APB reset: done %b pslverr %b data %08h, expected %08h", done,
                     slverr, data, last_before(frame)));
    end
    if (kind == 0) begin
      u_apb.transfer(STATUS, 1'b0, 32'h0, data, slverr, done);
      if (!done || slverr) begin
        fail($sformatf("first STATUS read after APB reset: done %b pslverr %b", done, slverr));
      end
      u_apb.transfer(IRQ_ENABLE, 1'b0, 32'h0, data, slverr, done);
      if (!done || slverr || data !== IRQ_ALL) begin
        fail($sformatf("IRQ_ENABLE after APB reset: pslverr %b data %08h", slverr, data));
      end
    end else begin
      // A replayed IRQ_STATUS clear would remove the table-valid event
      u_apb.transfer(IRQ_STATUS, 1'b0, 32'h0, data, slverr, done);
      if (!done || slverr || data[0] !== 1'b1) begin
        fail($sformatf("first IRQ_STATUS read after APB reset: done %b pslverr %b data %08h", done, slverr, data));
      end
      u_apb.transfer(IRQ_ENABLE, 1'b0, 32'h0, data, slverr, done);
      if (!done || slverr || (data !== IRQ_ALL && data !== 32'h4)) begin
        fail($sformatf("IRQ_ENABLE after the cut write: pslverr %b data %08h", slverr, data));
      end
      u_apb.transfer(IRQ_ENABLE, 1'b1, IRQ_ALL, data, slverr, done);
      apb_cycles(40);
      u_apb.transfer(IRQ_ENABLE, 1'b0, 32'h0, data, slverr, done);
      if (!done || slverr || data !== IRQ_ALL) begin
        fail($sformatf("IRQ_ENABLE replayed after APB reset: pslverr %b data %08h", slverr, data));
      end
      u_apb.transfer(IRQ_STATUS, 1'b0, 32'h0, data, slverr, done);
      if (!done || slverr || data[0] !== 1'b1) begin
        fail($sformatf("IRQ_STATUS after APB reset: pslverr %b data %08h", slverr, data));
      end
    end
    apb_hold = 1'b0;
    u_apb.unlock_bus();
  endtask

  // ==========================================================================
  // Register hazards of a core reset
  // ==========================================================================

  // ID is read until the bridge no longer sees the core in reset
  task automatic wait_core_up(input string when);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    int          tries;

    tries = 0;
    do begin
      apb_read(ID, data, slverr, done);
      tries++;
    end while (done && slverr && tries < 16);
    if (!done || slverr || data !== ID_VALUE) begin
      fail($sformatf("ID %s: done %b pslverr %b data %08h", when, done, slverr, data));
    end
  endtask

  // The held access registers still name the last write after the reset,
  // which must not be performed again
  task automatic check_write_before_reset();
    for (int slot = 0; slot < 4; slot++) begin
      write_check(PLP_SELECT + 12'(4 * slot), 32'h50 + 32'(slot), $sformatf("PLP_SELECT%0d", slot));
      apb_cycles(4);
      @(posedge clk);
      #(DRIVE_NS);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) begin
        @(posedge clk);
      end
      #(DRIVE_NS);
      rst_n = 1'b1;
      apb_cycles(1);
      wait_core_up("after a core reset");
      read_check(PLP_SELECT + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF,
                 $sformatf("PLP_SELECT%0d written before a core reset", slot));
    end
  endtask

  // A read that the core answered before its reset ends with the register's
  // value. The reset moves one clk cycle a try through the access phase, so
  // that some tries fall between the answer and the end of the transfer.
  task automatic check_answered_reads();
    logic [31:0] data;
    bit          slverr;
    bit          done;
    bit          pending;
    int          answered;

    answered = 0;
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      pending = 1'b0;
      u_apb.lock_bus();
      fork
        u_apb.transfer(ID, 1'b0, 32'h0, data, slverr, done);
        begin
          wait (u_apb.in_access);
          repeat (delay) begin
            @(posedge clk);
          end
          #(DRIVE_NS);
          pending = u_apb.in_access;
          rst_n   = 1'b0;
        end
      join
      u_apb.unlock_bus();

      if (!done) begin
        fail($sformatf("ID read with a core reset after %0d cycles did not complete", delay));
      end else if (slverr && data !== 32'h0) begin
        fail($sformatf("ID read cut by a core reset after %0d cycles returned %08h", delay, data));
      end else if (!slverr && data !== ID_VALUE) begin
        fail($sformatf("ID read with a core reset after %0d cycles ended normally with %08h", delay, data));
      end
      if (pending && done && !slverr) begin
        answered++;
      end

      repeat (RESET_CYCLES) begin
        @(posedge clk);
      end
      #(DRIVE_NS);
      rst_n = 1'b1;
      apb_cycles(1);
      wait_core_up($sformatf("after a core reset %0d cycles into a read", delay));
    end
    $display("%0d of %0d ID reads had been answered when the core reset struck", answered, SWEEP_CYCLES);
    if (answered == 0) begin
      fail("no core reset fell between the answer to a read and the end of its transfer");
    end
  endtask

  // A write outstanding at a short core reset ends with pslverr, or
  // normally if the core had answered it before the reset. Either way the
  // register holds its reset value afterwards, since the reset clears a
  // write already made and a request outstanding at the reset is never
  // performed after it. The reset falls 1.25 ns to 38.75 ns after the
  // request is launched and lasts one or two clk periods.
  task automatic check_outstanding_writes();
    logic [31:0] unused;
    bit          slverr;
    bit          done;
    bit          pending;
    int          errors;
    int          normal;
    real         offset;

    errors = 0;
    normal = 0;
    for (int step = 0; step < SWEEP_OFFSETS; step++) begin
      offset  = SWEEP_STEP_NS * (real'(step) + 0.5);
      pending = 1'b0;
      u_apb.lock_bus();
      fork
        u_apb.access(PLP_SELECT + 12'h4, 1'b1, 32'h5A, unused, slverr, done);
        begin
          wait (u_apb.in_access);
          @(posedge apb_clk);
          #(offset);
          pending = u_apb.in_access;
          rst_n   = 1'b0;
          #(period_ns * real'(1 + step % 2));
          rst_n   = 1'b1;
        end
      join
      u_apb.unlock_bus();

      if (!pending) begin
        fail($sformatf("PLP_SELECT1 write had ended before the core reset %0.2f ns after its launch", offset));
      end
      if (!done) begin
        fail($sformatf("PLP_SELECT1 write with a core reset %0.2f ns after its launch did not complete", offset));
      end else if (slverr) begin
        errors++;
      end else begin
        normal++;
      end

      apb_cycles(1);
      wait_core_up($sformatf("after a core reset %0.2f ns into a write", offset));
      apb_cycles(40);
      read_check(PLP_SELECT + 12'h4, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("PLP_SELECT1 written with a core reset %0.2f ns after the launch", offset));
    end
    $display("%0d of %0d writes outstanding at a short core reset ended with pslverr, %0d normally", errors,
             SWEEP_OFFSETS, normal);
  endtask

  // With test_mode high the block's reset follows rst_n without synchronizers
  task automatic check_test_mode_reset();
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    apb_cycles(4);
    read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
    write_check(PLP_SELECT, 32'h41, "PLP_SELECT0 in test mode");
    read_check(PLP_SELECT, 32'h41, 32'hFFFF_FFFF, "PLP_SELECT0 in test mode");

    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    @(posedge clk);
    if (cell_ready !== 1'b0 || hb_ready !== 1'b0 || llr_abort !== 1'b1) begin
      fail($sformatf("test mode, one cycle into the core reset: cell_ready %b hb_ready %b llr_abort %b",
                     cell_ready, hb_ready, llr_abort));
    end
    apb_cycles(4);
    error_check(ID, 1'b0, "ID in test mode during a core reset");

    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    apb_cycles(1);
    wait_core_up("in test mode after a core reset");
    read_check(PLP_SELECT, 32'h0, 32'hFFFF_FFFF, "PLP_SELECT0 after a core reset in test mode");

    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    apb_cycles(4);
    read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after test mode");
  endtask

  // ==========================================================================
  // One frame attempt
  // ==========================================================================

  // Decoder expectations of a frame. In the aborts run the frames with
  // optional codewords take turns. The first holds back the return of its
  // last required codeword until the next codeword has been received whole.
  // The second returns every codeword after 4 cycles, so that the failure
  // comes while the next codeword is still being sent.
  task automatic expect_codewords(input int frame);
    int required;

    required = int'(frame_table[frame][23:16]);
    u_decoder.expect_frame(frame, frame_codeword_first[frame], frame_codeword_first[frame + 1]);
    u_decoder.hold_codeword = -1;
    u_decoder.latency_min   = run_latency_min;
    u_decoder.latency_max   = run_latency_max;
    if (test == "aborts" && frame_table[frame][15:8] != 0 && required > 0) begin
      if (optional_rank[frame] % 2 == 0) begin
        u_decoder.hold_codeword = frame_codeword_first[frame] + required - 1;
      end else begin
        u_decoder.latency_min = FAST_LATENCY;
        u_decoder.latency_max = FAST_LATENCY;
      end
    end
  endtask

  // A frame cut short, or one that the next frame follows at once, is sent
  // together with the frames after it, up to the first frame that is
  // neither, whose cells follow at once.
  task automatic run_frame(input int frame, input int core_kind, input int apb_kind,
                           output bit interrupted, output int next);
    int last;
    int cut_frames;
    int rises_before;
    int hits_before;
    int good;
    bit cells_aborted;
    bit held;

    last = frame;
    while ((frame_table[last][25] || frame_table[last][26]) && last + 1 < frame_count) begin
      last++;
    end
    if (frame_table[last][25] || frame_table[last][26]) begin
      fail($sformatf("frame %0d is cut short or followed at once but no frame follows it", last));
    end
    cut_frames = last - frame;
    next       = last + 1;

    for (int f = frame; f <= last; f++) begin
      if (frame_table[f][30:28] != 0) begin
        last_mode = int'(frame_table[f][30:28]);
      end
      frame_mode[f] = last_mode;
    end

    // Frames cut short never reach their parse, so the selects are the last frame's
    for (int s = 0; s < 4; s++) begin
      write_check(PLP_SELECT + 12'(4 * s), select_table[4 * last + s], $sformatf("PLP_SELECT%0d", s));
    end
    write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
    aborts_before = u_decoder.frame_aborts;
    rises_before  = u_decoder.abort_rises;
    expect_codewords(frame);
    for (int f = frame; f <= last; f++) begin
      plp_start[f] = u_sink.index;
    end

    // The decoder holds llr_ready low over the abort of a frame cut short in
    // L1-Detail, from the next frame's first cell, and of a frame with an
    // L1-Detail cell whose cell_preamble is low, from that cell
    hold_cell   = -1;
    hits_before = u_decoder.stall_hits;
    for (int f = frame; f <= last; f++) begin
      if (frame_mode[f] == 0 || frame_table[f][24] || !frame_table[f][3]) begin
        continue;
      end
      if (frame_table[f][25] && u_cells.frame_cells(f) > basic_cells[frame_mode[f]] + SKID_CELLS) begin
        hold_cell  = u_cells.frame_first[f + 1];
        hold_edges = SHORT_HOLD;
      end
      for (int i = u_cells.frame_first[f] + basic_cells[frame_mode[f]];
           i < u_cells.frame_first[f + 1] && i < data_start(f, frame_mode[f]); i++) begin
        if (!u_cells.cells[i][33]) begin
          hold_cell  = i;
          hold_edges = LONG_HOLD;
          break;
        end
      end
    end
    held = hold_cell >= 0;

    attempt_aborted       = 1'b0;
    frame_over            = 1'b0;
    cells_done            = 1'b0;
    table_seen            = 1'b0;
    checks_done           = 1'b0;
    cells_aborted         = 1'b0;
    u_cells.started_frame = -1;
    fork
      begin
        for (int f = frame; f <= last && !cells_aborted; f++) begin
          basic_limit[f] = (frame_table[f][24] || frame_mode[f] == 0) ? 0 : basic_cells[frame_mode[f]];
          u_cells.send_frame(f, int'(frame_table[f][30:28]), frame_table[f][24], data_start(f, frame_mode[f]),
                             f > frame, cells_aborted);
        end
        if (cells_aborted && !attempt_aborted) begin
          fail($sformatf("frame %0d: cells stopped without a core reset", frame));
        end
        cells_done = 1'b1;
      end
      begin
        // The decoder moves on at the abort of each frame cut short
        for (int f = frame; f < last && !frame_over; f++) begin
          wait (u_decoder.abort_rises > rises_before + f - frame || frame_over);
          if (!frame_over && frame_table[f][26]) begin
            $display("frame %0d: marked bad at its start, llr_abort at cycle %0d", f, cycle);
            u_decoder.close_frame();
            expect_codewords(f + 1);
            check_at_once(f);
          end else if (!frame_over) begin
            $display("frame %0d: cut short, llr_abort at cycle %0d", f, cycle);
            u_decoder.close_frame();
            expect_codewords(f + 1);
          end
        end
      end
      begin
        watch_frame(last, frame_mode[last], cut_frames);
        checks_done = 1'b1;
      end
      begin
        wait ((cells_done && checks_done) || attempt_aborted);
        frame_over = 1'b1;
      end
      if (core_kind >= 0) begin
        core_reset_attempt(core_kind, frame);
      end
      if (apb_kind >= 0) begin
        apb_reset_attempt(apb_kind, frame);
      end
    join
    interrupted = attempt_aborted;
    if (held && !interrupted) begin
      if (u_decoder.stall_hits != hits_before + 1) begin
        fail($sformatf("frame %0d: no LLR beat was waiting with llr_ready low when llr_abort rose", frame));
      end else begin
        $display("frame %0d: LLR beat held with llr_ready low over the rise of llr_abort, taken %0d cycles later",
                 frame, hold_edges + 1);
      end
    end

    // A cut frame counts as started and never as good
    if (!interrupted && cut_frames > 0 && test != "core_reset") begin
      good = 0;
      for (int f = 0; f <= last; f++) begin
        good += int'(frame_table[f][31]);
      end
      read_check(FRAME_COUNT, 32'(last + 1), 32'hFFFF_FFFF, $sformatf("FRAME_COUNT after frame %0d", last));
      read_check(GOOD_FRAMES, 32'(good), 32'hFFFF_FFFF, $sformatf("GOOD_FRAMES after frame %0d", last));
    end
  endtask

  // ==========================================================================
  // LAST_ERROR over long counts and single resets
  // ==========================================================================

  // Time since the last clk edge, in whole picoseconds
  function automatic longint clk_phase_ps();
    return longint'(($realtime - clk_edge_time) * 1000.0);
  endfunction

  // A frame start is offered 1 to 16 clk cycles into a read, once under an
  // IRQ_STATUS read and once under a LAST_ERROR read, both started at the
  // same phase of the two clocks. Since both registers are set at the same
  // edge, the two reads must see the start's event at the same offsets.
  task automatic check_last_error_cycle(inout logic [31:0] kept);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    bit          event_seen;
    bit          loaded;
    bit          both [2];
    int          trials;
    int          edges;
    longint      phase;
    string       pattern;

    trials  = int'(start_table[0]);
    pattern = "";
    phase   = -1;
    both    = '{1'b0, 1'b0};
    for (int trial = 0; trial < trials; trial++) begin
      write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
      edges = 0;
      do begin
        @(posedge apb_clk);
        edges++;
      end while (phase >= 0 && clk_phase_ps() != phase && edges < PHASE_EDGES);
      if (phase < 0) begin
        phase = clk_phase_ps();
      end else if (clk_phase_ps() != phase) begin
        fail("no apb_clk edge at the phase of the first sweep trial");
        return;
      end
      #(APB_DRIVE_NS);

      u_apb.lock_bus();
      fork
        u_apb.transfer((trial % 2) ? LAST_ERROR : IRQ_STATUS, 1'b0, 32'h0, data, slverr, done);
        begin
          repeat (trial / 2 + 1) begin
            @(posedge clk);
          end
          #(DRIVE_NS);
          u_cells.send_starts(1);
        end
      join
      u_apb.unlock_bus();

      if (!done || slverr) begin
        fail($sformatf("sweep trial %0d: read failed, done %b pslverr %b", trial, done, slverr));
      end else if (trial % 2 == 0) begin
        event_seen = data[1];
      end else begin
        loaded       = (data === start_table[trial + 1]);
        both[loaded] = 1'b1;
        pattern      = {pattern, loaded ? "1" : "0"};
        if (!loaded && data !== kept) begin
          fail($sformatf("sweep trial %0d: LAST_ERROR reads %08h, expected %08h or %08h", trial, data, kept,
                         start_table[trial + 1]));
        end else if (loaded != event_seen) begin
          fail($sformatf("frame start %0d cycles into a read: IRQ_STATUS[1] read %b, but LAST_ERROR %0s", trial / 2 + 1,
                         event_seen, loaded ? "was loaded" : "was not"));
        end
      end
      kept = start_table[trial + 1];
      repeat (BURST_SETTLE) begin
        @(posedge clk);
      end
    end
    $display("LAST_ERROR loaded under reads with a frame start 1 to %0d cycles in: %s", trials / 2, pattern);
    read_check(LAST_ERROR, kept, 32'hFFFF_FFFF, "LAST_ERROR after the sweep");
    if (!both[0] || !both[1]) begin
      fail("the sweep did not reach both sides of the frame-bad event");
    end
  endtask

  // Each burst sends frame starts with no mode up to the frame number that
  // the case gives, so that every bit of LAST_ERROR[31:16] is seen set
  task automatic check_last_error_starts();
    logic [31:0] data;
    logic [31:0] kept;
    bit          slverr;
    bit          done;
    int          first;
    int          steps;
    int          tries;
    int          started;

    first = int'(start_table[0]) + 1;
    steps = int'(start_table[first]);
    if (start_table[0] == 0 || steps == 0) begin
      fail("the case gives no frame starts");
      return;
    end
    kept                  = last_table[frame_count - 1];
    u_decoder.long_aborts = 1'b1;
    u_cells.clear_mode();
    check_last_error_cycle(kept);
    for (int step = 0; step < steps; step++) begin
      u_cells.send_starts(int'(start_table[first + 3 * step + 1]));
      repeat (BURST_SETTLE) begin
        @(posedge clk);
      end
      kept = start_table[first + 3 * step + 3];
      read_check(FRAME_COUNT, start_table[first + 3 * step + 2], 32'hFFFF_FFFF,
                 $sformatf("FRAME_COUNT after burst %0d", step));
      read_check(LAST_ERROR, kept, 32'hFFFF_FFFF, $sformatf("LAST_ERROR after burst %0d", step));
      if (step == 0) begin
        error_check(LAST_ERROR, 1'b1, "LAST_ERROR");
        read_check(LAST_ERROR, kept, 32'hFFFF_FFFF, "LAST_ERROR after a write");
      end
    end
    wait (llr_abort === 1'b0);
    @(posedge clk);
    #(DRIVE_NS);
    u_decoder.long_aborts = 1'b0;

    // apb_rst_n alone
    u_apb.lock_bus();
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b0;
    repeat (3) begin
      @(posedge apb_clk);
    end
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
    if (!done || slverr || data !== kept) begin
      fail($sformatf("LAST_ERROR read first after apb_rst_n alone: done %b pslverr %b data %08h, expected %08h",
                     done, slverr, data, kept));
    end

    // rst_n alone
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    rst_n         = 1'b1;
    tries         = 0;
    apb_edges_run = 1'b1;
    apb_edges     = 0;
    do begin
      started = apb_edges;
      u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
      tries++;
      if (!done || data !== 32'h0) begin
        fail($sformatf("LAST_ERROR read after rst_n alone: done %b pslverr %b data %08h", done, slverr, data));
      end
      if (slverr && started >= 6) begin
        fail($sformatf("pslverr on a transfer starting %0d apb_clk cycles after rst_n alone", started));
      end
    end while (slverr && tries < 16);
    apb_edges_run = 1'b0;
    u_apb.unlock_bus();
    apb_cycles(40);
    read_check(LAST_ERROR, 32'h0, 32'hFFFF_FFFF, "LAST_ERROR 40 cycles after rst_n alone");
    read_check(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after rst_n alone");
  endtask

  // ==========================================================================
  // Scenarios at frame boundaries
  // ==========================================================================

  task automatic write_selects(input int frame);
    for (int s = 0; s < 4; s++) begin
      write_check(PLP_SELECT + 12'(4 * s), select_table[4 * frame + s], $sformatf("PLP_SELECT%0d", s));
    end
  endtask

  task automatic wait_frame_count(input logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    bit          done;

    do begin
      apb_read(FRAME_COUNT, data, slverr, done);
    end while (!done || slverr || data < value);
  endtask

  // A good frame of a scenario: STATUS once the frame is over, then its
  // registers against the case. captured is the last mode given on bs_*.
  task automatic check_table(input int frame, input int captured);
    logic [31:0] status;
    logic [31:0] cause;
    logic [31:0] expected;
    bit          slverr;
    bit          done;
    bit          overflow;
    longint      deadline;

    deadline = cycle + TABLE_LIMIT;
    do begin
      apb_read(STATUS, status, slverr, done);
    end while ((!done || slverr || !(status[0] || status[1])) && cycle < deadline);
    if (!(status[0] || status[1])) begin
      fail($sformatf("%s: frame %0d neither valid nor bad %0d cycles after its start, STATUS %08h, %0d beats of codeword %0d received without llr_last",
                     scenario, frame, TABLE_LIMIT, status, u_decoder.receiving ? u_decoder.beats : 0,
                     u_decoder.current));
      return;
    end
    overflow = map_table[MAP_WORDS * frame + 32][16];
    expected = {20'h0, 1'b1, 3'(captured), 5'h0, overflow, 2'b01};
    if ((status & 32'h0000_0F1F) !== expected) begin
      apb_read(ERROR_CAUSE, cause, slverr, done);
      fail($sformatf("%s: frame %0d STATUS %08h, expected %08h under mask 00000F1F (ERROR_CAUSE %08h)", scenario,
                     frame, status, expected, cause));
      return;
    end
    read_check(ERROR_CAUSE, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: frame %0d ERROR_CAUSE", scenario, frame));
    check_l1b(frame);
    check_map(frame);
  endtask

  task automatic use_decoder(input int frame, input int latency);
    u_decoder.expect_frame(frame, frame_codeword_first[frame], frame_codeword_first[frame + 1]);
    u_decoder.latency_min = latency;
    u_decoder.latency_max = latency;
  endtask

  // Frame A gets a bootstrap pulse of cut_mode and the first cut_cells L1
  // cells of frame source, one a cycle. In the next cycle a pulse carries
  // the mode of frame B, whose L1 cells follow gap cycles later.
  task automatic cut_at_start(input int cut_cells, input int cut_mode, input int gap, input int source,
                              input int frame);
    logic [31:0] count;
    logic [31:0] good;
    int          mode;
    int          rises;
    int          aborts;

    mode = int'(frame_table[frame][30:28]);
    write_selects(frame);
    write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
    read_value(FRAME_COUNT, "FRAME_COUNT", count);
    read_value(GOOD_FRAMES, "GOOD_FRAMES", good);
    rises  = u_decoder.abort_rises;
    aborts = u_decoder.frame_aborts;
    use_decoder(frame, FIXED_LATENCY);
    u_cells.started_frame = -1;

    fork
      begin
        @(posedge clk);
        #(DRIVE_NS);
        u_cells.pulse(cut_mode);
        repeat (2) begin
          @(posedge clk);
          #(DRIVE_NS);
        end
        u_cells.send_cells(source, u_cells.frame_first[source], u_cells.frame_first[source] + cut_cells, MAX_CELLS);
        u_cells.pulse(mode);
        repeat (gap) begin
          @(posedge clk);
          #(DRIVE_NS);
        end
        u_cells.send_cells(frame, u_cells.frame_first[frame], data_start(frame, mode), MAX_CELLS);
      end
      begin
        // A partly sent L1-Basic codeword of A is dropped at the abort
        wait (u_decoder.abort_rises > rises);
        u_decoder.expect_frame(frame, frame_codeword_first[frame], frame_codeword_first[frame + 1]);
      end
      begin
        wait (u_cells.started_frame == frame);
        wait_frame_count(count + 2);
        check_table(frame, mode);
      end
    join

    check_irq(32'h3, IRQ_ALL);
    read_check(LAST_ERROR, {16'(count + 1), 16'h0008}, 32'hFFFF_FFFF, {scenario, ": LAST_ERROR"});
    read_check(FRAME_COUNT, count + 2, 32'hFFFF_FFFF, {scenario, ": FRAME_COUNT"});
    read_check(GOOD_FRAMES, good + 1, 32'hFFFF_FFFF, {scenario, ": GOOD_FRAMES"});
    wait (!u_decoder.frame_abort);
    if (u_decoder.frame_aborts != aborts + 1) begin
      fail($sformatf("%s: llr_abort rose %0d times, expected once", scenario, u_decoder.frame_aborts - aborts));
    end
    u_decoder.close_frame();
  endtask

  // Frame A is held open by a slow decoder and sends no data cells. The
  // first cell of frame B follows it at once and waits in the port, and in
  // the cycle after it is accepted a pulse gives the mode of frame C.
  task automatic bootstrap_in_open_frame(input int frame_a, input int frame_b, input int frame_c);
    logic [31:0] count;
    logic [31:0] good;
    int          mode_a;
    int          mode_b;
    int          mode_c;
    int          aborts;
    bit          b_checked;

    mode_a = int'(frame_table[frame_a][30:28]);
    mode_b = int'(frame_table[frame_b][30:28]);
    mode_c = int'(frame_table[frame_c][30:28]);
    write_selects(frame_b);
    write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
    read_value(FRAME_COUNT, "FRAME_COUNT", count);
    read_value(GOOD_FRAMES, "GOOD_FRAMES", good);
    aborts = u_decoder.frame_aborts;
    use_decoder(frame_a, OPEN_LATENCY);
    u_decoder.queue_frame(frame_b, frame_codeword_first[frame_b], frame_codeword_first[frame_b + 1], FIXED_LATENCY);
    u_decoder.queue_frame(frame_c, frame_codeword_first[frame_c], frame_codeword_first[frame_c + 1], FIXED_LATENCY);
    u_sink.expect_range(plp_start[frame_b], plp_start[frame_b + 1]);
    u_sink.expect_range(plp_start[frame_c], plp_start[frame_c + 1]);
    u_cells.started_frame = -1;
    b_checked             = 1'b0;

    fork
      begin
        @(posedge clk);
        #(DRIVE_NS);
        u_cells.pulse(mode_a);
        repeat (2) begin
          @(posedge clk);
          #(DRIVE_NS);
        end
        u_cells.send_cells(frame_a, u_cells.frame_first[frame_a], data_start(frame_a, mode_a), MAX_CELLS);
        u_cells.pulse(mode_b);
        u_cells.send_cells(frame_b, u_cells.frame_first[frame_b], u_cells.frame_first[frame_b + 1],
                           data_start(frame_b, mode_b));
        wait (b_checked);
        u_cells.send_cells(frame_c, u_cells.frame_first[frame_c], u_cells.frame_first[frame_c + 1],
                           data_start(frame_c, mode_c));
      end
      begin
        wait (u_cells.started_frame == frame_b);
        #(DRIVE_NS);
        u_cells.pulse(mode_c);
      end
      begin
        wait_frame_count(count + 2);
        check_table(frame_b, mode_c);
        check_irq(32'h1, IRQ_ALL);
        write_selects(frame_c);
        b_checked = 1'b1;
        wait_frame_count(count + 3);
        check_table(frame_c, mode_c);
        check_irq(32'h1, IRQ_ALL);
      end
    join

    wait (u_sink.range_first.size() == 0);
    read_check(FRAME_COUNT, count + 3, 32'hFFFF_FFFF, {scenario, ": FRAME_COUNT"});
    read_check(GOOD_FRAMES, good + 3, 32'hFFFF_FFFF, {scenario, ": GOOD_FRAMES"});
    if (u_decoder.frame_aborts != aborts) begin
      fail($sformatf("%s: llr_abort rose %0d times, expected never", scenario, u_decoder.frame_aborts - aborts));
    end
    u_decoder.close_frame();
  endtask

  // The last member cell of a copy leaves at most LAST_CELL_EDGES cycles
  // after its acceptance, beyond the stall
  task automatic check_last_cell(input int copy, input int remaining, input int stall);
    int waited;

    waited = 0;
    while (u_sink.range_first.size() > remaining && waited < stall + LAST_CELL_EDGES) begin
      @(posedge clk);
      waited++;
    end
    if (u_sink.range_first.size() > remaining) begin
      fail($sformatf("%s: copy %0d: its last member cell not taken at plp_* %0d cycles after its acceptance, with plp_ready low for %0d cycles",
                     scenario, copy, waited, stall));
    end
  endtask

  // The frame is sent once per stall length with its data cells up to the
  // last member cell, and each time the next frame's pulse and first cell
  // follow that cell at once. plp_ready is held low from the acceptance of
  // the last member cell, which then waits in the data cell stage while the
  // next frame's first cell reaches the cell input. A stall from an earlier
  // cell drains before that first cell arrives. A last copy without a stall
  // ends the sequence.
  task automatic stall_at_next_start(input int frame);
    int          stalls [6] = '{1, 2, 5, 12, 27, 40};
    logic [31:0] count;
    logic [31:0] good;
    logic [31:0] last_word;
    int          mode;
    int          last_cell;
    int          aborts;
    int          copies;
    int          members;

    mode      = int'(frame_table[frame][30:28]);
    last_word = u_sink.expected[plp_start[frame + 1] - 1][31:0];
    last_cell = -1;
    for (int i = data_start(frame, mode); i < u_cells.frame_first[frame + 1] && last_cell < 0; i++) begin
      if (u_cells.cells[i][31:0] == last_word) begin
        last_cell = i;
      end
    end
    if (last_cell < 0) begin
      fail($sformatf("%s: no data cell of frame %0d carries its last PLP cell", scenario, frame));
      return;
    end
    if (last_cell + 1 - data_start(frame, mode) > STALL_CELLS) begin
      last_cell = data_start(frame, mode) + STALL_CELLS - 1;
    end
    members = last_cell + 1 - data_start(frame, mode);
    copies = $size(stalls) + 1;
    $display("%s: frame %0d sent %0d times with %0d data cells", scenario, frame, copies,
             last_cell + 1 - data_start(frame, mode));

    write_selects(frame);
    write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
    read_value(FRAME_COUNT, "FRAME_COUNT", count);
    read_value(GOOD_FRAMES, "GOOD_FRAMES", good);
    aborts = u_decoder.frame_aborts;
    use_decoder(frame, FIXED_LATENCY);
    for (int copy = 0; copy < copies; copy++) begin
      if (copy > 0) begin
        u_decoder.queue_frame(frame, frame_codeword_first[frame], frame_codeword_first[frame + 1], FIXED_LATENCY);
      end
      u_sink.expect_range(plp_start[frame], plp_start[frame] + members);
    end

    @(posedge clk);
    #(DRIVE_NS);
    for (int copy = 0; copy < copies; copy++) begin
      u_cells.pulse(mode);
      if (copy == 0) begin
        repeat (2) begin
          @(posedge clk);
          #(DRIVE_NS);
        end
      end
      plp_hold_cell   = (copy < $size(stalls)) ? last_cell : -1;
      plp_hold_cycles = (copy < $size(stalls)) ? stalls[copy] : 0;
      u_cells.send_cells(frame, u_cells.frame_first[frame], last_cell + 1, data_start(frame, mode));
      fork
        automatic int number = copy;
        automatic int left   = copies - copy - 1;
        automatic int stall  = plp_hold_cycles;
        check_last_cell(number, left, stall);
      join_none
    end

    wait (u_sink.range_first.size() == 0);
    check_irq(32'h1, IRQ_ALL);
    read_check(FRAME_COUNT, count + 32'(copies), 32'hFFFF_FFFF, {scenario, ": FRAME_COUNT"});
    read_check(GOOD_FRAMES, good + 32'(copies), 32'hFFFF_FFFF, {scenario, ": GOOD_FRAMES"});
    if (u_decoder.frame_aborts != aborts) begin
      fail($sformatf("%s: llr_abort rose %0d times, expected never", scenario, u_decoder.frame_aborts - aborts));
    end
    u_decoder.close_frame();
  endtask

  // After a failed scenario a core reset clears the block and the bench
  // units for the next one
  task automatic recover();
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n         = 1'b0;
    u_apb.apb_psel    = 1'b0;
    u_apb.apb_penable = 1'b0;
    u_apb.in_access   = 1'b0;
    u_apb.unlock_bus();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    u_cells.idle_cell();
    u_cells.bs_valid    = 1'b0;
    u_cells.bs_l1b_mode = '0;
    u_decoder.queued.delete();
    u_decoder.stall_armed = 1'b0;
    u_sink.range_first.delete();
    u_sink.range_end.delete();
    u_sink.hold_left = 0;
    plp_hold_cell    = -1;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    rst_n = 1'b1;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    wait (llr_abort === 1'b0);
    apb_cycles(1);
    wait_core_up("after a failed scenario");
    write_check(IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE");
  endtask

  // One scenario, stopped when it runs over its cycle limit
  task automatic run_scenario(input string name, input int kind, input int a, input int b, input int c, input int d);
    int errors_before;
    bit timed_out;

    if (scenario_only != "" && scenario_only != name) begin
      return;
    end
    scenario      = name;
    errors_before = total_errors();
    timed_out     = 1'b0;
    $display("scenario %s at cycle %0d", name, cycle);
    fork
      begin
        case (kind)
          0:       cut_at_start(a, b, c, d, scenario_frame_b);
          1:       bootstrap_in_open_frame(a, b, c);
          default: stall_at_next_start(a);
        endcase
      end
      begin
        repeat (SCENARIO_LIMIT) begin
          @(posedge clk);
        end
        timed_out = 1'b1;
      end
    join_any
    disable fork;
    if (timed_out) begin
      fail($sformatf("%s: not over after %0d cycles, cell %0d of frame %0d offered, %0d PLP cells taken", name,
                     SCENARIO_LIMIT, u_cells.current_index - u_cells.frame_first[u_cells.current_frame],
                     u_cells.current_frame, u_sink.index));
    end
    if (total_errors() > errors_before) begin
      recover();
    end
  endtask

  // The scenarios take their frames from the case by mode and content
  task automatic run_scenarios();
    int good_frames [$];
    int frame_b;
    int frame_c;
    int frame_a;
    int source;
    int plp_frame;
    int cut_mode;
    int candidate;
    int members;
    int first;

    foreach (frame_table[f]) begin
      if (f < frame_count && frame_table[f][31]) begin
        good_frames.push_back(f);
      end
    end
    if (good_frames.size() < 3) begin
      fail("the case has fewer than three good frames for the scenarios");
      return;
    end

    // Frames cut in their first cells, followed by a good frame of mode 6
    frame_b = good_frames[0];
    foreach (good_frames[i]) begin
      if (frame_table[good_frames[i]][30:28] == 6) begin
        frame_b = good_frames[i];
        break;
      end
    end
    source           = (frame_b == 0) ? 1 : 0;
    cut_mode         = (frame_table[frame_b][30:28] == 2) ? 3 : 2;
    scenario_frame_b = frame_b;
    run_scenario("cut_3", 0, 3, cut_mode, 2, source);
    run_scenario("cut_5", 0, 5, cut_mode, 2, source);
    run_scenario("cut_8", 0, 8, cut_mode, 2, source);
    run_scenario("cut_12", 0, 12, cut_mode, 2, source);
    run_scenario("cut_24", 0, 24, cut_mode, 2, source);
    run_scenario("cut_same_mode", 0, 8, int'(frame_table[frame_b][30:28]), 2, source);
    run_scenario("cut_held_back", 0, 8, cut_mode, 30, source);

    // A frame held open with two codewords, then frames of two other modes
    frame_a = -1;
    frame_b = -1;
    frame_c = -1;
    foreach (good_frames[i]) begin
      if (frame_a < 0 && frame_table[good_frames[i]][23:16] == 2) begin
        frame_a = good_frames[i];
      end else if (frame_b < 0) begin
        frame_b = good_frames[i];
      end else if (frame_c < 0 && frame_table[good_frames[i]][30:28] != frame_table[frame_b][30:28]) begin
        frame_c = good_frames[i];
      end
    end
    if (frame_a < 0 || frame_b < 0 || frame_c < 0) begin
      fail("the case has no frames for the bootstrap scenario");
    end else begin
      run_scenario("bootstrap_open", 1, frame_a, frame_b, frame_c, 0);
    end

    // A good frame whose data cells, at most STALL_CELLS, all belong to slot 0
    plp_frame = -1;
    foreach (good_frames[i]) begin
      candidate = good_frames[i];
      members   = plp_start[candidate + 1] - plp_start[candidate];
      first     = data_start(candidate, int'(frame_table[candidate][30:28]));
      if (plp_frame < 0 && members > 0 && members <= STALL_CELLS &&
          members == u_cells.frame_first[candidate + 1] - first &&
          u_sink.expected[plp_start[candidate]][35:34] == 2'd0 &&
          u_sink.expected[plp_start[candidate]][31:0] == u_cells.cells[first][31:0]) begin
        plp_frame = candidate;
      end
    end
    if (plp_frame < 0) begin
      fail("the case has no frame for the output stall scenario");
    end else begin
      run_scenario("stall_end", 2, plp_frame, 0, 0, 0);
    end

    if (u_decoder.receiving) begin
      fail($sformatf("codeword %0d still being received after the scenarios", u_decoder.current));
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic drain_and_check();
    int waited;

    waited = 0;
    while (u_sink.index < u_sink.expected_count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (500) begin
      @(posedge clk);
    end

    if (u_sink.index != u_sink.expected_count) begin
      fail($sformatf("%0d PLP cells seen, the case expects %0d", u_sink.index, u_sink.expected_count));
    end
    if (u_decoder.receiving) begin
      fail($sformatf("codeword %0d still being received at the end", u_decoder.current));
    end
    if (u_decoder.sending || u_decoder.return_codeword.size() != 0) begin
      fail("hard-bit words still waiting to be returned at the end");
    end
  endtask

  // Only the workload run gives figures, the others print the same values
  task automatic print_figures();
    string label;

    label = "measured";
    if (test == "workload") begin
      label = "FIGURE";
    end
    for (int k = 0; k < codeword_count; k++) begin
      $display("codeword %0d: %0d LLR beats", k, u_decoder.beat_count[k]);
    end
    $display("%s table_cycles %0d", label, table_cycles_max);
    $display("%s extract_latency %0d", label, u_sink.latency_max);
    $display("%s llr_beats %0d", label, u_decoder.beats_max);
    $display("%s cycles %0d", label, cycle);
    $display("THROUGHPUT cells %0d in %0d cycles (%0d per 1000), LLR beats %0d (%0d per 1000), hard-bit words %0d, PLP cells %0d (%0d per 1000), unmatched %0d",
             u_cells.accepted, cycle, (1000 * longint'(u_cells.accepted)) / cycle, u_decoder.beats_total,
             (1000 * longint'(u_decoder.beats_total)) / cycle, u_decoder.words_sent, u_sink.index,
             (1000 * longint'(u_sink.index)) / cycle, u_sink.unmatched);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int  seed;
    int  frame;
    int  core_kind;
    int  apb_kind;
    int  next;
    bit  interrupted;

    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = {source_root(), "tests/cases/"};
    end
    if (cases.len() > 0 && cases[cases.len() - 1] != "/") begin
      cases = {cases, "/"};
    end
    dir = {cases, test, "/"};
    if (test != "modes" && test != "large" && test != "subframes" && test != "stalls" && test != "errors" &&
        test != "overflow" && test != "core_reset" && test != "apb_reset" && test != "registers" &&
        test != "workload" && test != "spread" && test != "aborts") begin
      $display("BENCH ERROR unknown run %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    void'($value$plusargs("scenario=%s", scenario_only));
    seed = int'(meta[5]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s: %0d cells, %0d frames, %0d codewords, %0d PLP cells, seed %0d", test, meta[0],
             frame_count, codeword_count, meta[3], seed);

    // Run settings
    if (test == "stalls") begin
      u_decoder.stall_percent = 30;
      u_decoder.gap_percent   = 30;
      run_latency_min         = 20;
      run_latency_max         = 400;
      u_sink.stall_percent    = 40;
      u_cells.gap_percent     = 20;
      u_apb.gap_max           = 3;
    end
    if (test == "registers") begin
      map_reads_in_poll = 1'b1;
    end
    if (test == "apb_reset") begin
      irq_clear_after = 1'b0;
    end

    // Power-on reset
    repeat (10) begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    rst_n = 1'b1;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    repeat (4) begin
      @(posedge apb_clk);
    end
    #(APB_DRIVE_NS);

    if (test == "registers") begin
      check_reset_values();
      check_register_access();
    end
    write_check(IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE");

    // Frames, with replays after core resets
    frame = 0;
    plp_start[frame_count] = int'(meta[3]);
    while (frame < frame_count) begin
      core_kind = (test == "core_reset" && core_resets < 3 && frame_table[frame][31]) ? core_resets : -1;
      apb_kind  = (test == "apb_reset") ? frame % 2 : -1;
      sink_frame_start = u_sink.index;
      run_frame(frame, core_kind, apb_kind, interrupted, next);
      if (interrupted) begin
        u_sink.index = sink_frame_start;
        continue;
      end
      u_decoder.close_frame();
      if (test == "core_reset" && core_resets < 3 && frame == frame_count - 1) begin
        u_sink.index = sink_frame_start;
        continue;
      end
      frame = next;
    end

    drain_and_check();
    if (test != "core_reset") begin
      check_counters(frame_count);
    end
    if (test == "aborts") begin
      run_scenarios();
    end
    if (test == "core_reset" && core_resets != 3) begin
      fail($sformatf("%0d core resets made, 3 planned", core_resets));
    end
    if (test == "core_reset") begin
      check_write_before_reset();
      check_answered_reads();
      check_outstanding_writes();
      check_test_mode_reset();
    end
    if (test == "apb_reset" && apb_resets != frame_count) begin
      fail($sformatf("%0d APB resets made, %0d planned", apb_resets, frame_count));
    end
    if (test == "registers") begin
      check_last_error_starts();
    end
    $display("%0d bad frames showed LAST_ERROR both before and after their frame-bad event", straddled);
    report_optional();
    print_figures();
    finish_run();
  end

endmodule
