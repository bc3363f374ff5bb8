// ============================================================================
// l1p_bch_syndromes.sv  Byte-parallel BCH syndromes S1 to S24
// ============================================================================

module l1p_bch_syndromes
  import l1p_gf_pkg::*;
(
  input  logic              clk,
  input  logic              clear,
  input  logic              update,
  input  logic [7:0]        data,
  output logic [24:1][13:0] syndrome,
  output logic              nonzero,
  output logic [13:0]       beta
);

  // Odd syndromes by Horner's rule, eight bits a step: S <- S * alpha^(8i) + sum of
  // data[m] * alpha^(i*m), with data[7] the highest-degree bit.
  logic [11:0][13:0] odd_syndrome;

  for (genvar n = 0; n < 12; n++) begin : g_odd
    localparam int POWER = 2 * n + 1;
    logic [13:0] next;

    for (genvar b = 0; b < 14; b++) begin : g_bit
      localparam logic [13:0] FEEDBACK_ROW = product_row(alpha_power(8 * POWER), 4'(b));
      logic [7:0] data_row;

      for (genvar m = 0; m < 8; m++) begin : g_data
        localparam logic [13:0] COLUMN = alpha_power(POWER * m);
        assign data_row[m] = COLUMN[b];
      end

      assign next[b] = ^(odd_syndrome[n] & FEEDBACK_ROW) ^ ^(data & data_row);
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        odd_syndrome[n] <= '0;
      end else if (update) begin
        odd_syndrome[n] <= next;
      end
    end
  end

  // beta = alpha^(-N_outer) for the Chien search start
  logic [13:0] beta_next;

  for (genvar b = 0; b < 14; b++) begin : g_beta
    localparam logic [13:0] ROW = product_row(alpha_power(-8), 4'(b));
    assign beta_next[b] = ^(beta & ROW);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beta <= 14'd1;
    end else if (update) begin
      beta <= beta_next;
    end
  end

  // even syndromes by repeated squaring
  for (genvar k = 1; k <= 24; k++) begin : g_all
    localparam int SQUARINGS = (k % 16 == 0) ? 4 : (k % 8 == 0) ? 3 : (k % 4 == 0) ? 2 : (k % 2 == 0) ? 1 : 0;
    localparam int ODD_INDEX = ((k >> SQUARINGS) - 1) / 2;

    if (SQUARINGS == 0) begin : g_odd_copy
      assign syndrome[k] = odd_syndrome[ODD_INDEX];
    end else begin : g_square
      for (genvar b = 0; b < 14; b++) begin : g_bit
        localparam logic [13:0] ROW = frobenius_row(SQUARINGS, 4'(b));
        assign syndrome[k][b] = ^(odd_syndrome[ODD_INDEX] & ROW);
      end
    end
  end

  assign nonzero = |odd_syndrome;

endmodule
