// ============================================================================
// l1p_gf_mac.sv  Pipelined GF(2^14) multiply-accumulate
// ============================================================================

module l1p_gf_mac
  import l1p_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] operand_a,
  input  logic [13:0] operand_b,
  input  logic        clear,
  output logic [13:0] accumulator
);

  logic [13:0] a_q;
  logic [13:0] b_q;
  logic        clear_q;
  logic [26:0] product;
  logic [26:0] product_q;
  logic        product_clear_q;
  logic [13:0] reduced;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q     <= '0;
      b_q     <= '0;
      clear_q <= 1'b0;
    end else begin
      a_q     <= operand_a;
      b_q     <= operand_b;
      clear_q <= clear;
    end
  end

  // carry-free product
  for (genvar k = 0; k < 27; k++) begin : g_product
    logic [13:0] terms;
    for (genvar i = 0; i < 14; i++) begin : g_term
      if (k - i >= 0 && k - i < 14) begin : g_used
        assign terms[i] = a_q[i] & b_q[k-i];
      end else begin : g_empty
        assign terms[i] = 1'b0;
      end
    end
    assign product[k] = ^terms;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q       <= '0;
      product_clear_q <= 1'b0;
    end else begin
      product_q       <= product;
      product_clear_q <= clear_q;
    end
  end

  // reduction and accumulation
  for (genvar b = 0; b < 14; b++) begin : g_reduce
    localparam logic [26:0] ROW = reduction_row(4'(b));
    assign reduced[b] = ^(product_q & ROW);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (product_clear_q) begin
      accumulator <= reduced;
    end else begin
      accumulator <= accumulator ^ reduced;
    end
  end

endmodule
