// ============================================================================
// l1p_bch_chien_search.sv  Locator roots, eight positions a cycle
// ============================================================================

module l1p_bch_chien_search
  import l1p_gf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [12:0][13:0] locator,
  input  logic              step,
  input  logic              advance,
  input  logic              enable,
  output logic [7:0]        roots
);

  // Term j of the locator holds lambda_j * alpha^(-j*p) for the position p just
  // above the byte. Position p - k lies at byte bit 8 - k.
  logic [7:0][13:0] value;
  logic [7:0][13:0] value_q;
  logic [7:0]       zero;

  for (genvar k = 1; k <= 8; k++) begin : g_position
    for (genvar b = 0; b < 14; b++) begin : g_bit
      logic [12:0][13:0] row;

      for (genvar j = 0; j < 13; j++) begin : g_term
        localparam logic [13:0] ROW = product_row(alpha_power(j * k), 4'(b));
        assign row[j] = ROW;
      end

      assign value[k-1][b] = ^(locator & row);
    end
  end

  // sum register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
    end else if (step) begin
      value_q <= value;
    end
  end

  // zero detect
  for (genvar k = 1; k <= 8; k++) begin : g_zero
    assign zero[8-k] = ~|value_q[k-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roots <= '0;
    end else if (advance) begin
      roots <= enable ? zero : 8'h00;
    end
  end

endmodule
