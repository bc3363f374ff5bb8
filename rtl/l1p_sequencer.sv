// ============================================================================
// l1p_sequencer.sv  Frame control from L1-Basic to the PLP table
// ============================================================================

module l1p_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Cell input
  input  logic         frame_start,
  input  logic         preamble_error,
  input  logic         frame_cut,
  input  logic [2:0]   l1b_mode,
  input  logic         l1b_mode_valid,
  output logic [18:0]  l1d_cells,
  output logic         l1d_cells_valid,
  output logic         frame_drop,
  output logic         frame_open,

  // Cell store
  output logic         store_flush,
  output logic         layout_load,
  output logic [3:0]   layout_symbols,
  output logic [12:0]  layout_rows,

  // Formatter
  output logic         cw_start,
  output logic         cw_is_detail,
  output logic [2:0]   cw_mode,
  output logic [12:0]  cw_k_sig,
  output logic [3:0]   cw_symbols,
  output logic         cw_abort,
  input  logic         cw_done,
  input  logic         cw_error,
  input  logic         cw_sizes_valid,
  input  logic [13:0]  cw_cells,
  input  logic         first_beat,

  // LLR link and hard-bit buffer
  output logic         llr_abort,
  output logic         discard,
  output logic [7:0]   expected_words,
  input  logic         cw_ready,
  input  logic         length_error,

  // BCH decoder
  output logic         bch_start,
  input  logic         bch_done,
  input  logic [3:0]   bch_corrected,
  input  logic         bch_uncorrectable,

  // Checker
  output logic         crc_start,
  output logic [12:0]  crc_bytes,
  input  logic         crc_done,
  input  logic         crc_ok,

  // Parser
  output logic         parse_basic,
  output logic         parse_detail,
  input  logic         basic_done,
  input  logic         parse_done,
  input  logic         map_overflow,
  input  logic         unsupported,
  input  logic         parse_error,
  input  logic [12:0]  l1d_size_bytes,
  input  logic [2:0]   l1d_fec_type,
  input  logic [1:0]   l1d_additional_parity_mode,
  input  logic [18:0]  l1d_total_cells,
  input  logic [2:0]   preamble_num_symbols,

  // Status
  output logic         table_valid,
  output logic         basic_good,
  output logic         frame_bad,
  output logic         status_map_overflow,
  output logic         status_unsupported,
  output logic [6:0]   error_cause,
  output logic         event_table_valid,
  output logic         event_frame_bad,
  output logic         event_map_overflow,

  // Counter events
  output logic         count_frame,
  output logic         count_good_frame,
  output logic         count_codeword,
  output logic         count_corrected,
  output logic         count_uncorrectable,
  output logic         count_crc_error,
  output logic [3:0]   bits_corrected
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CAUSE_UNCORRECTABLE = 0;
  localparam int CAUSE_CRC           = 1;
  localparam int CAUSE_SIZE          = 2;
  localparam int CAUSE_PREAMBLE      = 3;
  localparam int CAUSE_LENGTH        = 4;
  localparam int CAUSE_NO_MODE       = 5;
  localparam int CAUSE_UNSUPPORTED   = 6;

  localparam logic [12:0] BASIC_K_SIG     = 13'd200;
  localparam logic [12:0] BASIC_CRC_BYTES = 13'd21;
  localparam logic [7:0]  WORDS_CODE_A    = 8'd102;
  localparam logic [7:0]  WORDS_CODE_B    = 8'd203;
  localparam logic [4:0]  ABORT_CYCLES    = 5'd16;
  localparam logic [18:0] STORE_CELLS     = 19'd4096;

  typedef enum logic [3:0] {
    S_IDLE,
    S_BASIC_WAIT,
    S_BASIC,
    S_DETAIL_CHECK,
    S_DIVIDE_COUNT,
    S_DIVIDE_SIZE,
    S_DETAIL_SIZES,
    S_DIVIDE_ROWS,
    S_DETAIL_CELLS,
    S_DETAIL,
    S_VALID,
    S_BAD
  } state_t;

  state_t state;

  // ==========================================================================
  // Abort of the LLR link
  // ==========================================================================

  // llr_abort resets to 1 and stays high for 16 cycles after the reset
  // release or a frame abort. discard then holds until the next first beat.
  logic [4:0] abort_count;
  logic       abort_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= ABORT_CYCLES;
      llr_abort   <= 1'b1;
      discard     <= 1'b1;
    end else begin
      if (abort_link) begin
        abort_count <= ABORT_CYCLES;
        llr_abort   <= 1'b1;
      end else if (abort_count != 5'd0) begin
        abort_count <= abort_count - 5'd1;
        llr_abort   <= abort_count != 5'd1;
      end

      if (abort_link || llr_abort) begin
        discard <= 1'b1;
      end else if (first_beat) begin
        discard <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Detail sizes
  // ==========================================================================

  logic        divide_start;
  logic        divide_done;
  logic [15:0] divide_dividend;
  logic [15:0] divide_divisor;
  logic [15:0] divide_quotient;
  logic [15:0] divide_remainder;
  logic [15:0] divide_ceiling;
  logic [2:0]  detail_mode;
  logic [12:0] segment_bits;
  logic [5:0]  detail_codewords;
  logic [18:0] cell_sum;
  logic [5:0]  sum_left;
  logic        sum_settled;
  logic        cells_differ;
  logic [2:0]  span_left;
  logic [18:0] span_sum;
  logic        span_bad;

  l1p_divider #(.WIDTH(16)) divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (divide_dividend),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  assign divide_ceiling = divide_quotient + 16'(divide_remainder != 16'd0);

  assign detail_mode = l1d_fec_type + 3'd1;

  // K_seg of each L1-Detail mode
  always_comb begin
    unique case (detail_mode)
      3'd1:    segment_bits = 13'd2352;
      3'd2:    segment_bits = 13'd3072;
      default: segment_bits = 13'd6312;
    endcase
  end

  // ==========================================================================
  // Failure detection
  // ==========================================================================

  logic       held_pending;
  logic       bch_busy;
  logic       part_first;
  logic       part_detail;
  logic       extra_parity;
  logic       size_invalid;
  logic       active;
  logic       decoding;
  logic       decoding_done;
  logic       crc_seen;
  logic       crc_good;
  logic       parse_seen;
  logic       parse_flags;
  logic       overflow_seen;
  logic [5:0] decode_left;
  logic [6:0] cause;
  logic       fail;
  logic       start_ok;

  assign active        = state inside {S_BASIC_WAIT, S_BASIC, S_DETAIL_CHECK, S_DIVIDE_COUNT,
                                       S_DIVIDE_SIZE, S_DETAIL_SIZES, S_DIVIDE_ROWS, S_DETAIL_CELLS,
                                       S_DETAIL};
  assign decoding      = active & (state != S_BASIC_WAIT);
  assign start_ok      = l1b_mode_valid & ~preamble_error;

  // Back-end results are ignored while the frame waits for its first
  // codeword, because a codeword of a failed frame may still be finishing.
  // The CRC is judged after every codeword has been decoded, so that an
  // uncorrectable codeword is reported ahead of the CRC failure it causes.
  always_comb begin
    cause = '0;
    if (active) begin
      cause[CAUSE_SIZE]     = cw_error;
      cause[CAUSE_PREAMBLE] = preamble_error | frame_cut;
    end
    if (decoding) begin
      cause[CAUSE_UNCORRECTABLE] = bch_done & bch_uncorrectable;
      cause[CAUSE_CRC]           = crc_seen & ~crc_good & decoding_done & ~bch_busy;
      cause[CAUSE_LENGTH]        = cw_ready & length_error;
      if (state == S_DETAIL_CHECK) begin
        cause[CAUSE_UNSUPPORTED] = extra_parity;
        cause[CAUSE_SIZE]        = ~extra_parity & size_invalid;
      end
      if (state == S_DETAIL_CELLS && sum_left == 6'd0 && span_left == 3'd0 && sum_settled) begin
        cause[CAUSE_SIZE] = cells_differ | span_bad;
      end
      if (state == S_DETAIL && decoding_done && !bch_busy && crc_seen && crc_good && parse_seen) begin
        cause[CAUSE_UNSUPPORTED] = parse_flags;
      end
    end
  end

  assign fail = cause != 7'd0;

  // ==========================================================================
  // Back end
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pending        <= 1'b0;
      bch_busy            <= 1'b0;
      bch_start           <= 1'b0;
      crc_start           <= 1'b0;
      parse_basic         <= 1'b0;
      parse_detail        <= 1'b0;
      count_codeword      <= 1'b0;
      count_corrected     <= 1'b0;
      count_uncorrectable <= 1'b0;
      bits_corrected      <= '0;
    end else begin
      bch_start    <= 1'b0;
      crc_start    <= 1'b0;
      parse_basic  <= 1'b0;
      parse_detail <= 1'b0;

      // Codeword held in the hard-bit buffer
      if (cw_ready && !length_error) begin
        held_pending <= 1'b1;
      end

      // The parse of a part starts with its first codeword. A codeword held
      // when the frame fails is still decoded, so that the buffer is released.
      if (held_pending && !bch_busy) begin
        held_pending <= 1'b0;
        bch_busy     <= 1'b1;
        bch_start    <= 1'b1;
        crc_start    <= part_first;
        parse_basic  <= part_first & ~part_detail;
        parse_detail <= part_first & part_detail;
      end

      if (bch_done) begin
        bch_busy <= 1'b0;
      end

      // Counter events
      count_codeword      <= bch_done;
      count_corrected     <= bch_done & ~bch_uncorrectable & (bch_corrected != 4'd0);
      count_uncorrectable <= bch_done & bch_uncorrectable;
      bits_corrected      <= (bch_done && !bch_uncorrectable) ? bch_corrected : 4'd0;
    end
  end

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic       formatter_busy;
  logic [5:0] format_left;
  logic       back_end_idle;
  logic       codeword_issue;

  assign back_end_idle  = ~bch_busy & ~held_pending & ~bch_start;
  assign codeword_issue = state == S_DETAIL && format_left != 6'd0 && !formatter_busy && !cw_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_IDLE;
      frame_open          <= 1'b0;
      frame_drop          <= 1'b0;
      table_valid         <= 1'b0;
      basic_good          <= 1'b0;
      frame_bad           <= 1'b0;
      error_cause         <= '0;
      status_map_overflow <= 1'b0;
      l1d_cells           <= '0;
      l1d_cells_valid     <= 1'b0;
      store_flush         <= 1'b0;
      layout_load         <= 1'b0;
      layout_symbols      <= 4'd1;
      layout_rows         <= '0;
      cw_start            <= 1'b0;
      cw_is_detail        <= 1'b0;
      cw_mode             <= '0;
      cw_k_sig            <= '0;
      cw_symbols          <= 4'd1;
      cw_abort            <= 1'b0;
      abort_link          <= 1'b0;
      expected_words      <= WORDS_CODE_A;
      crc_bytes           <= '0;
      formatter_busy      <= 1'b0;
      format_left         <= '0;
      decode_left         <= '0;
      decoding_done       <= 1'b1;
      part_first          <= 1'b0;
      part_detail         <= 1'b0;
      crc_seen            <= 1'b0;
      crc_good            <= 1'b0;
      parse_seen          <= 1'b0;
      parse_flags         <= 1'b0;
      overflow_seen       <= 1'b0;
      divide_start        <= 1'b0;
      divide_dividend     <= '0;
      divide_divisor      <= '0;
      detail_codewords    <= '0;
      cell_sum            <= '0;
      sum_left            <= '0;
      sum_settled         <= 1'b0;
      cells_differ        <= 1'b0;
      span_left           <= '0;
      span_sum            <= '0;
      span_bad            <= 1'b0;
      extra_parity        <= 1'b0;
      size_invalid        <= 1'b0;
      event_table_valid   <= 1'b0;
      event_frame_bad     <= 1'b0;
      event_map_overflow  <= 1'b0;
      count_frame         <= 1'b0;
      count_good_frame    <= 1'b0;
      count_crc_error     <= 1'b0;
    end else begin
      store_flush        <= 1'b0;
      layout_load        <= 1'b0;
      cw_start           <= 1'b0;
      cw_abort           <= 1'b0;
      abort_link         <= 1'b0;
      divide_start       <= 1'b0;
      event_table_valid  <= 1'b0;
      event_frame_bad    <= 1'b0;
      event_map_overflow <= 1'b0;
      count_frame        <= 1'b0;
      count_good_frame   <= 1'b0;
      count_crc_error    <= 1'b0;
      cells_differ       <= cell_sum != l1d_total_cells;
      span_bad           <= (detail_codewords != 6'd1) &&
                            ((span_sum > STORE_CELLS) ||
                             (layout_symbols != 4'd1 && l1d_total_cells[18:16] != '0));

      // L1-Basic checks, registered because the parser's fields are stable
      // well before they are used
      extra_parity <= l1d_additional_parity_mode != 2'd0;
      size_invalid <= (l1d_fec_type == 3'd7) | (l1d_size_bytes == 13'd0);

      // Codeword bookkeeping
      if (cw_start) begin
        formatter_busy <= 1'b1;
        format_left    <= format_left - 6'd1;
      end
      if (cw_done || cw_error) begin
        formatter_busy <= 1'b0;
      end
      if (bch_start) begin
        part_first <= 1'b0;
      end
      // Kept as a flag to shorten the failure path
      if (bch_done && decode_left != 6'd0) begin
        decode_left   <= decode_left - 6'd1;
        decoding_done <= decode_left == 6'd1;
      end
      if (crc_done && !part_first) begin
        crc_seen <= 1'b1;
        crc_good <= crc_ok;
      end
      if ((basic_done || parse_done) && !part_first) begin
        parse_seen    <= 1'b1;
        parse_flags   <= unsupported | parse_error;
        overflow_seen <= parse_done & map_overflow;
      end

      if (frame_start) begin
        // New frame
        frame_open          <= 1'b1;
        frame_drop          <= 1'b0;
        table_valid         <= 1'b0;
        basic_good          <= 1'b0;
        frame_bad           <= 1'b0;
        error_cause         <= '0;
        status_map_overflow <= 1'b0;
        l1d_cells_valid     <= 1'b0;
        count_frame         <= 1'b1;
        cw_is_detail        <= 1'b0;
        cw_mode             <= l1b_mode;
        cw_k_sig            <= BASIC_K_SIG;
        cw_symbols          <= 4'd1;
        expected_words      <= WORDS_CODE_A;
        crc_bytes           <= BASIC_CRC_BYTES;
        crc_seen            <= 1'b0;
        parse_seen          <= 1'b0;
        state               <= S_BASIC_WAIT;
        if (!start_ok) begin
          frame_open                  <= 1'b0;
          frame_drop                  <= 1'b1;
          frame_bad                   <= 1'b1;
          error_cause[CAUSE_NO_MODE]  <= ~l1b_mode_valid;
          error_cause[CAUSE_PREAMBLE] <= l1b_mode_valid & preamble_error;
          store_flush                 <= 1'b1;
          abort_link                  <= 1'b1;
          event_frame_bad             <= 1'b1;
          state                       <= S_BAD;
        end
      end else if (fail) begin
        // Failed frame
        frame_open      <= 1'b0;
        frame_drop      <= 1'b1;
        frame_bad       <= 1'b1;
        error_cause     <= cause;
        count_crc_error <= cause[CAUSE_CRC];
        l1d_cells_valid <= 1'b0;
        store_flush     <= 1'b1;
        cw_abort        <= 1'b1;
        abort_link      <= 1'b1;
        formatter_busy  <= 1'b0;
        format_left     <= '0;
        event_frame_bad <= 1'b1;
        state           <= S_BAD;
      end else begin
        unique case (state)
          S_BASIC_WAIT: begin
            if (back_end_idle && !llr_abort) begin
              cw_start      <= 1'b1;
              format_left   <= 6'd1;
              decode_left   <= 6'd1;
              decoding_done <= 1'b0;
              part_first    <= 1'b1;
              part_detail   <= 1'b0;
              crc_seen      <= 1'b0;
              parse_seen    <= 1'b0;
              overflow_seen <= 1'b0;
              state         <= S_BASIC;
            end
          end

          S_BASIC: begin
            if (decoding_done && !bch_busy && crc_seen && parse_seen) begin
              basic_good <= 1'b1;
              state      <= S_DETAIL_CHECK;
            end
          end

          // Failures of this step are raised by the cause logic
          S_DETAIL_CHECK: begin
            divide_start    <= 1'b1;
            divide_dividend <= {l1d_size_bytes, 3'b000};
            divide_divisor  <= 16'(segment_bits);
            state           <= S_DIVIDE_COUNT;
          end

          S_DIVIDE_COUNT: begin
            if (divide_done) begin
              detail_codewords <= divide_ceiling[5:0];
              divide_start     <= 1'b1;
              divide_dividend  <= 16'(l1d_size_bytes);
              divide_divisor   <= divide_ceiling;
              state            <= S_DIVIDE_SIZE;
            end
          end

          // The first codeword is started before any L1-Detail cell enters,
          // so that its cell count can be checked against the total
          S_DIVIDE_SIZE: begin
            if (divide_done) begin
              cw_start       <= 1'b1;
              cw_is_detail   <= 1'b1;
              cw_mode        <= detail_mode;
              cw_k_sig       <= {divide_ceiling[9:0], 3'b000};
              layout_symbols <= {1'b0, preamble_num_symbols} + 4'd1;
              cw_symbols     <= (detail_codewords == 6'd1) ? {1'b0, preamble_num_symbols} + 4'd1 : 4'd1;
              expected_words <= (detail_mode >= 3'd3) ? WORDS_CODE_B : WORDS_CODE_A;
              crc_bytes      <= (l1d_size_bytes >= 13'd4) ? l1d_size_bytes - 13'd4 : 13'd0;
              format_left    <= detail_codewords;
              decode_left    <= detail_codewords;
              decoding_done  <= 1'b0;
              part_first     <= 1'b1;
              part_detail    <= 1'b1;
              crc_seen       <= 1'b0;
              parse_seen     <= 1'b0;
              state          <= S_DETAIL_SIZES;
            end
          end

          // cw_sizes_valid still shows the last codeword while cw_start is high
          S_DETAIL_SIZES: begin
            if (cw_sizes_valid && !cw_start) begin
              divide_start    <= 1'b1;
              divide_dividend <= l1d_total_cells[15:0];
              divide_divisor  <= 16'(layout_symbols);
              state           <= S_DIVIDE_ROWS;
            end
          end

          // Full rows Q of the L1-Detail matrix. A total of 65,536 cells or
          // more is cut here, but is already too wide for the store when P > 1.
          // A single codeword is read in arrival order and has no matrix.
          S_DIVIDE_ROWS: begin
            if (divide_done) begin
              layout_rows <= (detail_codewords == 6'd1) ? 13'd0 : divide_quotient[12:0];
              cell_sum    <= '0;
              sum_left    <= detail_codewords;
              span_sum    <= '0;
              span_left   <= 3'(layout_symbols - 4'd1);
              sum_settled <= 1'b0;
              state       <= S_DETAIL_CELLS;
            end
          end

          // N_cw times the codeword's cells and W = (P - 1) x Q, compared a
          // cycle after the sums
          S_DETAIL_CELLS: begin
            if (sum_left != 6'd0 || span_left != 3'd0) begin
              if (sum_left != 6'd0) begin
                cell_sum <= cell_sum + 19'(cw_cells);
                sum_left <= sum_left - 6'd1;
              end
              if (span_left != 3'd0) begin
                span_sum  <= span_sum + 19'(divide_quotient);
                span_left <= span_left - 3'd1;
              end
            end else if (!sum_settled) begin
              sum_settled <= 1'b1;
            end else begin
              l1d_cells       <= l1d_total_cells;
              l1d_cells_valid <= 1'b1;
              layout_load     <= 1'b1;
              state           <= S_DETAIL;
            end
          end

          S_DETAIL: begin
            if (codeword_issue) begin
              cw_start <= 1'b1;
            end
            if (decoding_done && !bch_busy && crc_seen && crc_good && parse_seen) begin
              frame_open          <= 1'b0;
              table_valid         <= 1'b1;
              status_map_overflow <= overflow_seen;
              event_table_valid   <= 1'b1;
              event_map_overflow  <= overflow_seen;
              count_good_frame    <= 1'b1;
              state               <= S_VALID;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign status_unsupported = error_cause[CAUSE_UNSUPPORTED];

endmodule
