// ============================================================================
// l1p_tb_apb_master.sv  APB master for the testbench
// ============================================================================

`timescale 1ns/1ps

module l1p_tb_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam real DRIVE_NS       = 5.0;
  localparam int  TIMEOUT_CYCLES = 400;
  localparam int  REGISTER_LIMIT = 8;
  localparam int  MAP_LIMIT      = 20;

  // ==========================================================================
  // State
  // ==========================================================================

  int  error_count  = 0;
  int  gap_max      = 0;
  bit  locked       = 1'b0;
  bit  in_access    = 1'b0;
  bit  reset_seen   = 1'b0;
  int  transfers    = 0;
  int  aborted      = 0;
  int  last_cycles  = 0;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
  end

  // A master in reset drops the transfer at once
  always @(negedge apb_rst_n) begin
    reset_seen  = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    in_access   = 1'b0;
  end

  // ==========================================================================
  // Bus ownership
  // ==========================================================================

  task automatic lock_bus();
    wait (!locked);
    locked = 1'b1;
  endtask

  task automatic unlock_bus();
    locked = 1'b0;
  endtask

  // ==========================================================================
  // One transfer
  // ==========================================================================

  // The setup phase is driven at the time of the call, so that a caller can
  // place it in the first apb_clk cycle after a reset ends. done is 0 when
  // apb_rst_n cut the transfer short.
  task automatic transfer(input  logic [11:0] addr,
                          input  bit          write,
                          input  logic [31:0] wdata,
                          output logic [31:0] rdata,
                          output bit          slverr,
                          output bit          done);
    int waited;

    rdata  = '0;
    slverr = 1'b0;
    done   = 1'b0;
    if (!apb_rst_n) begin
      aborted++;
      return;
    end
    reset_seen  = 1'b0;

    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    if (reset_seen) begin
      aborted++;
      return;
    end

    #(DRIVE_NS);
    if (reset_seen) begin
      aborted++;
      return;
    end
    apb_penable = 1'b1;
    in_access   = 1'b1;
    waited      = 1;
    forever begin
      @(posedge apb_clk);
      if (reset_seen) begin
        aborted++;
        return;
      end
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("BENCH ERROR %t apb: no pready for %0d cycles at 0x%03h", $time, waited, addr);
        error_count++;
        break;
      end
    end
    rdata       = apb_prdata;
    slverr      = apb_pslverr;
    last_cycles = waited;
    done      = !reset_seen && apb_pready;
    in_access = 1'b0;
    transfers++;

    #(DRIVE_NS);
    if (!reset_seen) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  // Idle cycles before the transfer when gaps are enabled
  task automatic access(input  logic [11:0] addr,
                        input  bit          write,
                        input  logic [31:0] wdata,
                        output logic [31:0] rdata,
                        output bit          slverr,
                        output bit          done);
    int gap;

    gap = (gap_max > 0) ? int'($urandom_range(gap_max, 0)) : 0;
    repeat (gap) begin
      @(posedge apb_clk);
      #(DRIVE_NS);
    end
    transfer(addr, write, wdata, rdata, slverr, done);
    if (done && last_cycles > ((addr >= 12'h400 && addr < 12'h800) ? MAP_LIMIT : REGISTER_LIMIT)) begin
      $display("BENCH ERROR %t apb: access to 0x%03h took %0d apb_clk cycles after its setup phase", $time,
               addr, last_cycles);
      error_count++;
    end
  endtask

endmodule
