// ============================================================================
// l1p_bch_key_equation.sv  Inversionless Berlekamp-Massey with one GF MAC
// ============================================================================

module l1p_bch_key_equation
  import l1p_gf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              start,
  input  logic [24:1][13:0] syndrome,
  input  logic [13:0]       beta,
  input  logic              chien_step,
  output logic              done,
  output logic [12:0][13:0] locator,
  output logic [4:0]        degree
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // One iteration covers the discrepancy steps r and r + 1 of the binary code, so
  // the auxiliary polynomial moves by x^2, or becomes x * locator when the length
  // changes. An operand issued in step s reaches the accumulator in step s + 3.
  //   steps  0 to 12   delta = sum of lambda_i * S(r + 1 - i)
  //   step  15         latch delta and the length-change decision
  //   steps 16 to 41   lambda_j = gamma * lambda_j + delta * B(j - 1), j from 12 down
  //   steps 20 to 44   write lambda_j and B_j on even steps
  // The preload then scales lambda_j by beta^j in five steps a term.

  typedef enum logic [1:0] {
    KEY_IDLE,
    KEY_ITERATE,
    KEY_PRELOAD
  } key_state_t;

  localparam logic [5:0] LAST_DISCREPANCY = 6'd12;
  localparam logic [5:0] DELTA_READY      = 6'd15;
  localparam logic [5:0] FIRST_UPDATE     = 6'd16;
  localparam logic [5:0] LAST_UPDATE      = 6'd41;
  localparam logic [5:0] FIRST_WRITE      = 6'd20;
  localparam logic [5:0] LAST_STEP        = 6'd44;

  key_state_t state;
  logic [3:0]  iteration;
  logic [5:0]  step;
  logic [4:0]  r;
  logic        length_change;

  logic [11:0][13:0] auxiliary;
  logic [13:0]       gamma;
  logic [13:0]       delta;
  logic [13:0]       power;

  logic [13:0] operand_a;
  logic [13:0] operand_b;
  logic        operand_clear;
  logic [13:0] accumulator;

  logic [3:0]  locator_index;
  logic [3:0]  auxiliary_index;
  logic [13:0] locator_read;
  logic [13:0] auxiliary_read;
  logic [13:0] syndrome_read;

  logic        iterating;
  logic        preloading;
  logic [3:0]  update_index;
  logic [3:0]  write_index;
  logic [4:0]  syndrome_index;
  logic        write_slot;

  assign iterating  = (state == KEY_ITERATE);
  assign preloading = (state == KEY_PRELOAD);
  assign r          = {iteration, 1'b0};

  assign update_index   = 4'(5'd20 - step[5:1]);
  assign write_index    = 4'(5'd22 - step[5:1]);
  assign syndrome_index = r + 5'd1 - step[4:0];
  assign write_slot     = iterating && step >= FIRST_WRITE && !step[0];

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------
  assign locator_index   = preloading ? iteration : (step <= LAST_DISCREPANCY) ? step[3:0] : update_index;
  assign auxiliary_index = update_index - 4'd1;

  // Compare-select reads give 0 for an index past the array.
  always_comb begin
    locator_read   = '0;
    auxiliary_read = '0;
    syndrome_read  = '0;
    for (int j = 0; j < 13; j++) begin
      if (locator_index == 4'(j)) begin
        locator_read = locator[j];
      end
    end
    for (int j = 0; j < 12; j++) begin
      if (auxiliary_index == 4'(j)) begin
        auxiliary_read = auxiliary[j];
      end
    end
    for (int k = 1; k <= 24; k++) begin
      if (syndrome_index == 5'(k)) begin
        syndrome_read = syndrome[k];
      end
    end
  end

  always_comb begin
    operand_a     = '0;
    operand_b     = '0;
    operand_clear = 1'b0;

    if (iterating) begin
      if (step <= LAST_DISCREPANCY) begin
        operand_a     = locator_read;
        operand_clear = (step == 6'd0);
        if (step[4:0] <= r) begin
          operand_b = syndrome_read;
        end
      end else if (step >= FIRST_UPDATE && step <= LAST_UPDATE) begin
        if (!step[0]) begin
          operand_a     = locator_read;
          operand_b     = gamma;
          operand_clear = 1'b1;
        end else begin
          operand_a = delta;
          operand_b = auxiliary_read;
        end
      end
    end else if (preloading) begin
      if (step == 6'd0) begin
        operand_a     = locator_read;
        operand_b     = power;
        operand_clear = 1'b1;
      end else if (step == 6'd1) begin
        operand_a     = power;
        operand_b     = beta;
        operand_clear = 1'b1;
      end
    end
  end

  l1p_gf_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .clear       (operand_clear),
    .accumulator (accumulator)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= KEY_IDLE;
      iteration     <= '0;
      step          <= '0;
      length_change <= 1'b0;
      degree        <= '0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;

      if (clear) begin
        degree <= '0;
      end

      case (state)
        KEY_IDLE: begin
          if (start) begin
            state     <= KEY_ITERATE;
            iteration <= '0;
            step      <= '0;
          end
        end

        KEY_ITERATE: begin
          step <= step + 6'd1;

          if (step == DELTA_READY) begin
            length_change <= (accumulator != 14'd0) && ({degree, 1'b0} <= {1'b0, r});
          end

          if (step == LAST_STEP) begin
            step <= '0;
            if (length_change) begin
              degree <= r + 5'd1 - degree;
            end
            if (iteration == 4'd11) begin
              state     <= KEY_PRELOAD;
              iteration <= 4'd1;
            end else begin
              iteration <= iteration + 4'd1;
            end
          end
        end

        KEY_PRELOAD: begin
          step <= step + 6'd1;

          if (step == 6'd4) begin
            step <= '0;
            if (iteration == 4'd12) begin
              state <= KEY_IDLE;
              done  <= 1'b1;
            end else begin
              iteration <= iteration + 4'd1;
            end
          end
        end

        default: begin
          state <= KEY_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Polynomials
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      gamma <= 14'd1;
    end else if (iterating && step == LAST_STEP && length_change) begin
      gamma <= delta;
    end

    if (iterating && step == DELTA_READY) begin
      delta <= accumulator;
    end

    if (iterating && step == LAST_STEP && iteration == 4'd11) begin
      power <= beta;
    end else if (preloading && step == 6'd4) begin
      power <= accumulator;
    end
  end

  for (genvar j = 0; j < 13; j++) begin : g_locator
    logic [13:0] stepped;

    for (genvar b = 0; b < 14; b++) begin : g_bit
      localparam logic [13:0] ROW = product_row(alpha_power(8 * j), 4'(b));
      assign stepped[b] = ^(locator[j] & ROW);
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        locator[j] <= (j == 0) ? 14'd1 : 14'd0;
      end else if (write_slot && write_index == j) begin
        locator[j] <= accumulator;
      end else if (preloading && step == 6'd3 && iteration == j) begin
        locator[j] <= accumulator;
      end else if (chien_step) begin
        locator[j] <= stepped;
      end
    end
  end

  // B_j takes lambda_(j-1) on a length change, else B_(j-2), both still old
  // because the writes run from the top coefficient down.
  for (genvar j = 0; j < 12; j++) begin : g_auxiliary
    logic [13:0] shifted;

    if (j == 0) begin : g_base
      assign shifted = '0;
    end else if (j == 1) begin : g_first
      assign shifted = length_change ? locator[0] : 14'd0;
    end else begin : g_upper
      assign shifted = length_change ? locator[j-1] : auxiliary[j-2];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        auxiliary[j] <= (j == 0) ? 14'd1 : 14'd0;
      end else if (write_slot && write_index == j) begin
        auxiliary[j] <= shifted;
      end
    end
  end

endmodule
