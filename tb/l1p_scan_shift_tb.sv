// ============================================================================
// l1p_scan_shift_tb.sv  Scan shift through the placed netlist
// ============================================================================

`timescale 1ns/1ps

module l1p_scan_shift_tb;

  localparam real HALF_NS    = 25.0;
  localparam real DRIVE_NS   = 10.0;
  localparam real SAMPLE_NS  = 45.0;
  localparam int  MAX_CYCLES = 65536;

  // ==========================================================================
  // Shift-mode inputs
  // ==========================================================================

  logic        clk                 = 1'b0;
  logic        apb_clk             = 1'b0;
  logic        rst_n               = 1'b1;
  logic        apb_rst_n           = 1'b1;
  logic        test_mode           = 1'b1;
  logic        scan_en             = 1'b1;
  logic [7:0]  scan_in             = '0;
  logic        cell_valid          = 1'b0;
  logic [31:0] cell_data           = '0;
  logic        cell_frame_start    = 1'b0;
  logic        cell_preamble       = 1'b0;
  logic        cell_subframe_start = 1'b0;
  logic        bs_valid            = 1'b0;
  logic [2:0]  bs_l1b_mode         = '0;
  logic        llr_ready           = 1'b0;
  logic        hb_valid            = 1'b0;
  logic [31:0] hb_data             = '0;
  logic        hb_last             = 1'b0;
  logic        plp_ready           = 1'b0;
  logic [11:0] apb_paddr           = '0;
  logic        apb_psel            = 1'b0;
  logic        apb_penable         = 1'b0;
  logic        apb_pwrite          = 1'b0;
  logic [31:0] apb_pwdata          = '0;

  wire  [7:0]  scan_out;
  wire         cell_ready;
  wire         llr_valid;
  wire  [47:0] llr_data;
  wire  [10:0] llr_addr;
  wire  [7:0]  llr_mask;
  wire         llr_add;
  wire         llr_first;
  wire         llr_last;
  wire         llr_code;
  wire         llr_abort;
  wire         hb_ready;
  wire         plp_valid;
  wire  [31:0] plp_data;
  wire  [1:0]  plp_slot;
  wire         plp_first;
  wire         plp_last;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  lismoren_l1p dut (.*);

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each cycle drives scan_in[7:0] from one word of the pattern file and
  // writes scan_out[7:0] to the record just before the next rising edge.
  // Chains 0 to 6 run on clk and chain 7 on apb_clk, both at 50 ns and in
  // phase.
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      record_file;
  int         cycles;
  int         record;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) ||
        !$value$plusargs("record=%s", record_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN SHIFT needs +patterns=FILE +record=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN SHIFT %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $fatal(1, "SCAN SHIFT cannot write %s", record_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk     = 1'b1;
      apb_clk = 1'b1;
      #(DRIVE_NS);
      scan_in = pattern[cycle];
      #(HALF_NS - DRIVE_NS);
      clk     = 1'b0;
      apb_clk = 1'b0;
      #(SAMPLE_NS - HALF_NS);
      $fdisplay(record, "%b", scan_out);
      #(2 * HALF_NS - SAMPLE_NS);
    end

    $fclose(record);
    $display("SCAN SHIFT %0d cycles done", cycles);
    $finish;
  end

endmodule
