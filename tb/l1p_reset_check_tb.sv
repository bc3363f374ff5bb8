// ============================================================================
// l1p_reset_check_tb.sv  Unknown outputs after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module l1p_reset_check_tb;

  localparam real CLK_HALF_NS     = 6.25;
  localparam real APB_HALF_NS     = 20.0;
  localparam real APB_PHASE_NS    = 17.6;
  localparam real RESET_NS        = 400.0;
  localparam int  CHECK_CYCLES    = 1000;
  localparam int  REPORT_LIMIT    = 20;
  localparam int  READ_TIMEOUT    = 64;
  localparam logic [31:0] ID_VALUE = 32'h4C31_5031;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic apb_rst_n = 1'b1;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        test_mode           = 1'b0;
  logic        scan_en             = 1'b0;
  logic [7:0]  scan_in             = '0;
  logic        cell_valid          = 1'b0;
  logic [31:0] cell_data           = '0;
  logic        cell_frame_start    = 1'b0;
  logic        cell_preamble       = 1'b0;
  logic        cell_subframe_start = 1'b0;
  logic        bs_valid            = 1'b0;
  logic [2:0]  bs_l1b_mode         = '0;
  logic        llr_ready           = 1'b1;
  logic        hb_valid            = 1'b0;
  logic [31:0] hb_data             = '0;
  logic        hb_last             = 1'b0;
  logic        plp_ready           = 1'b1;
  logic [11:0] apb_paddr           = '0;
  logic        apb_psel            = 1'b0;
  logic        apb_penable         = 1'b0;
  logic        apb_pwrite          = 1'b0;
  logic [31:0] apb_pwdata          = '0;

  logic [7:0]  scan_out;
  logic        cell_ready;
  logic        llr_valid;
  logic [47:0] llr_data;
  logic [10:0] llr_addr;
  logic [7:0]  llr_mask;
  logic        llr_add;
  logic        llr_first;
  logic        llr_last;
  logic        llr_code;
  logic        llr_abort;
  logic        hb_ready;
  logic        plp_valid;
  logic [31:0] plp_data;
  logic [1:0]  plp_slot;
  logic        plp_first;
  logic        plp_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  lismoren_l1p dut (.*);

  // ==========================================================================
  // Unknown-value checks
  // ==========================================================================

  bit checking   = 1'b0;
  int clk_checks = 0;
  int apb_checks = 0;
  int unknowns   = 0;

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("RESET CHECK %0.1f ns %s is unknown (%s)", $realtime, name, value);
    end
  endtask

  `define KNOWN(signal) if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal));

  // Outputs are sampled at the falling edge, half a cycle clear of their
  // registers.
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      `KNOWN(cell_ready)
      `KNOWN(llr_valid)
      `KNOWN(llr_first)
      `KNOWN(llr_last)
      `KNOWN(llr_add)
      `KNOWN(llr_abort)
      `KNOWN(hb_ready)
      `KNOWN(plp_valid)
      `KNOWN(plp_first)
      `KNOWN(plp_last)
      `KNOWN(scan_out)

      if (llr_valid === 1'b1) begin
        `KNOWN(llr_data)
        `KNOWN(llr_addr)
        `KNOWN(llr_mask)
        `KNOWN(llr_code)
      end
      if (plp_valid === 1'b1) begin
        `KNOWN(plp_data)
        `KNOWN(plp_slot)
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      `KNOWN(apb_pready)
      `KNOWN(apb_pslverr)
      `KNOWN(apb_irq)
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        `KNOWN(apb_prdata)
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  int reads = 0;

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;

    @(posedge apb_clk);
    #5;
    apb_paddr  = addr;
    apb_pwrite = 1'b0;
    apb_psel   = 1'b1;
    @(posedge apb_clk);
    #5;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_TIMEOUT);
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $error("RESET CHECK read of 0x%03h got no pready in %0d cycles", addr, READ_TIMEOUT);
    end
    #5;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    reads++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;

  initial begin
    #5;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;

    #(RESET_NS);
    rst_n = 1'b1;
    #20;
    apb_rst_n = 1'b1;
    checking  = 1'b1;

    // Control registers, counters and L1-Basic fields
    repeat (8) @(posedge apb_clk);
    apb_read(12'h000, data);
    if (data !== ID_VALUE) begin
      $error("RESET CHECK ID reads 0x%08h, not 0x%08h", data, ID_VALUE);
    end
    for (int addr = 'h004; addr <= 'h02C; addr += 4) apb_read(12'(addr), data);
    for (int addr = 'h040; addr <= 'h04C; addr += 4) apb_read(12'(addr), data);
    for (int addr = 'h080; addr <= 'h094; addr += 4) apb_read(12'(addr), data);

    wait (clk_checks >= CHECK_CYCLES);
    checking = 1'b0;

    $display("RESET CHECK %0d clk cycles, %0d apb_clk cycles, %0d reads, %0d unknown",
             clk_checks, apb_checks, reads, unknowns);
    if (unknowns != 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
