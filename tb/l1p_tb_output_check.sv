// ============================================================================
// l1p_tb_output_check.sv  Registered-output and unknown-value check
// ============================================================================

`timescale 1ns/1ps

module l1p_tb_output_check #(
  parameter int    WIDTH         = 1,
  parameter int    CONTROL_WIDTH = 1,
  parameter string DOMAIN        = "clk"
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [WIDTH-1:0]         outputs,
  input  logic [CONTROL_WIDTH-1:0] controls
);

  // Outputs are sampled before the bench drives its inputs after an edge
  localparam real SAMPLE_NS = 0.5;
  localparam int  PRINT_MAX = 10;
  localparam int  SETTLE    = 4;

  logic [WIDTH-1:0] after_edge = '0;
  bit               armed       = 1'b0;
  int               out_of_reset = 0;
  int               error_count = 0;
  longint           compared    = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= PRINT_MAX) begin
      $display("BENCH ERROR %t %s outputs: %s", $time, DOMAIN, text);
    end
  endfunction

  // An asynchronous reset may change outputs at any time
  always @(negedge rst_n) begin
    armed        = 1'b0;
    out_of_reset = 0;
  end

  always @(posedge clk) begin
    if (armed && rst_n) begin
      compared++;
      if (outputs !== after_edge) begin
        fail($sformatf("changed between edges, bits %h", outputs ^ after_edge));
      end
    end
    armed = 1'b0;

    if (rst_n) begin
      if (out_of_reset < SETTLE) begin
        out_of_reset++;
      end else if ($isunknown(controls)) begin
        fail($sformatf("unknown control output %b", controls));
      end
    end

    #(SAMPLE_NS);
    if (rst_n) begin
      after_edge = outputs;
      armed      = 1'b1;
    end
  end

endmodule
