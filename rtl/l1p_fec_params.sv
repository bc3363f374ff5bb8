// ============================================================================
// l1p_fec_params.sv  Codeword sizes from mode and K_sig
// ============================================================================

module l1p_fec_params (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        abort,
  input  logic        is_detail,
  input  logic [2:0]  mode,
  input  logic [12:0] k_sig,

  output logic        done,
  output logic        error,
  output logic        code,
  output logic [2:0]  row,
  output logic [3:0]  eta,
  output logic [12:0] k_ldpc,
  output logic [12:0] n_outer,
  output logic [4:0]  n_pad,
  output logic [8:0]  n_short_part,
  output logic [13:0] n_punc,
  output logic [13:0] n_fec,
  output logic [14:0] n_repeat,
  output logic [14:0] n_total,
  output logic [13:0] p_tx,
  output logic [13:0] cells
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SHORTEN,
    PUNCTURE,
    ROUND,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Mode constants
  // ==========================================================================

  logic [5:0]  a_numerator;
  logic [3:0]  a_shift;
  logic [13:0] b_constant;
  logic [3:0]  mode_eta;
  logic [12:0] k_limit;

  always_comb begin
    a_numerator = '0;
    a_shift     = '0;
    case (mode)
      3'd1:    b_constant = is_detail ? 14'd0    : 14'd9360;
      3'd2:    b_constant = is_detail ? 14'd6036 : 14'd11460;
      3'd3:    b_constant = is_detail ? 14'd4653 : 14'd12360;
      3'd4:    b_constant = is_detail ? 14'd3200 : 14'd12292;
      3'd5:    b_constant = is_detail ? 14'd4284 : 14'd12350;
      3'd6:    b_constant = is_detail ? 14'd4900 : 14'd12432;
      default: b_constant = is_detail ? 14'd8246 : 14'd12776;
    endcase
    if (is_detail) begin
      case (mode)
        3'd1: begin
          a_numerator = 6'd7;
          a_shift     = 4'd1;
        end
        3'd2: begin
          a_numerator = 6'd2;
          a_shift     = 4'd0;
        end
        3'd3: begin
          a_numerator = 6'd11;
          a_shift     = 4'd4;
        end
        3'd4: begin
          a_numerator = 6'd29;
          a_shift     = 4'd5;
        end
        3'd5: begin
          a_numerator = 6'd3;
          a_shift     = 4'd2;
        end
        3'd6: begin
          a_numerator = 6'd11;
          a_shift     = 4'd4;
        end
        default: begin
          a_numerator = 6'd49;
          a_shift     = 4'd8;
        end
      endcase
    end
    case (mode)
      3'd4:    mode_eta = 4'd4;
      3'd5:    mode_eta = 4'd6;
      3'd6:    mode_eta = 4'd8;
      3'd7:    mode_eta = 4'd8;
      default: mode_eta = 4'd2;
    endcase
    if (!is_detail)
      k_limit = 13'd3072;
    else if (mode == 3'd1)
      k_limit = 13'd2352;
    else if (mode == 3'd2)
      k_limit = 13'd3072;
    else
      k_limit = 13'd6312;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic        divide_start;
  logic [14:0] dividend;
  logic [14:0] divisor;
  logic        divide_done;
  logic [14:0] quotient;
  logic [14:0] remainder;
  logic [12:0] n_short;
  logic [12:0] held_k_sig;
  logic [13:0] held_scaled;
  logic [5:0]  held_numerator;
  logic [3:0]  held_shift;
  logic [13:0] held_b;
  logic [13:0] punc_temp;
  logic [14:0] fec_temp;
  logic [13:0] scaled_short;
  logic [13:0] repeat_half;
  logic [14:0] fec_rounded;

  l1p_divider #(.WIDTH(15)) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (dividend),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient),
    .remainder (remainder)
  );

  assign scaled_short = 14'(19'(n_short * held_numerator) >> held_shift);
  assign repeat_half  = 14'((19'(n_outer) * 19'd61) >> 4);
  assign fec_rounded  = (remainder == '0) ? fec_temp : fec_temp + 15'(eta) - remainder;

  // The divider starts one cycle after its operand register is loaded. Its
  // done is ignored while a start is pending, because a division cut short by
  // an abort can still end in that cycle.
  assign dividend = (state == ROUND) ? fec_temp : 15'(n_short);
  assign divisor  = (state == ROUND) ? 15'(eta) : 15'd360;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      divide_start   <= 1'b0;
      done           <= 1'b0;
      error          <= 1'b0;
      code           <= 1'b0;
      row            <= '0;
      eta            <= 4'd2;
      k_ldpc         <= '0;
      n_outer        <= '0;
      n_pad          <= '0;
      n_short_part   <= '0;
      n_punc         <= '0;
      n_fec          <= '0;
      n_repeat       <= '0;
      n_total        <= '0;
      p_tx           <= '0;
      cells          <= '0;
      held_k_sig     <= '0;
      n_short        <= '0;
      held_numerator <= '0;
      held_shift     <= '0;
      held_b         <= '0;
      punc_temp      <= '0;
      fec_temp       <= '0;
      held_scaled    <= '0;
    end else if (abort) begin
      state        <= IDLE;
      done         <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      done         <= 1'b0;
      divide_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            code           <= is_detail && (mode >= 3'd3);
            row            <= is_detail ? mode : 3'd0;
            eta            <= mode_eta;
            k_ldpc         <= (is_detail && (mode >= 3'd3)) ? 13'd6480 : 13'd3240;
            n_outer        <= k_sig + 13'd168;
            held_k_sig     <= k_sig;
            held_numerator <= a_numerator;
            held_shift     <= a_shift;
            held_b         <= b_constant;
            if (k_sig == '0 || k_sig > k_limit || mode == 3'd0) begin
              error <= 1'b1;
              done  <= 1'b1;
            end else begin
              error <= 1'b0;
              state <= PREPARE;
            end
          end
        end

        PREPARE: begin
          n_short      <= k_ldpc - held_k_sig - 13'd168;
          divide_start <= 1'b1;
          state        <= SHORTEN;
        end

        // Shortened groups and bits, N_short / 360
        SHORTEN: begin
          held_scaled <= scaled_short;
          if (divide_done && !divide_start) begin
            n_pad        <= quotient[4:0];
            n_short_part <= remainder[8:0];
            punc_temp    <= held_scaled + held_b;
            state        <= PUNCTURE;
          end
        end

        PUNCTURE: begin
          fec_temp <= 15'(n_outer) + 15'(16200 - 32'(k_ldpc)) - 15'(punc_temp);
          if (is_detail && mode == 3'd1)
            n_repeat <= {repeat_half, 1'b0} - 15'd508;
          else if (!is_detail && mode == 3'd1)
            n_repeat <= 15'd3672;
          else
            n_repeat <= '0;
          divide_start <= 1'b1;
          state        <= ROUND;
        end

        // Round N_FEC up to whole cells
        ROUND: begin
          if (divide_done && !divide_start)
            state <= FINISH;
        end

        // Only QPSK repeats bits, so N_repeat / eta is a shift
        default: begin
          n_fec   <= 14'(fec_rounded);
          n_punc  <= 14'(15'(punc_temp) - (fec_rounded - fec_temp));
          n_total <= fec_rounded + n_repeat;
          p_tx    <= 14'(15'(16200 - 32'(k_ldpc)) - (15'(punc_temp) - (fec_rounded - fec_temp)));
          cells   <= 14'(quotient + 15'(remainder != '0) + 15'(n_repeat >> 1));
          done    <= 1'b1;
          state   <= IDLE;
        end
      endcase
    end
  end

endmodule
