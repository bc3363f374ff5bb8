// ============================================================================
// l1p_formatter.sv  Codeword LLR formatting for the LDPC link
// ============================================================================

module l1p_formatter #(
  parameter int LANES     = 16,
  parameter int ROW_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cw_abort,

  // Codeword control
  input  logic        cw_start,
  input  logic        cw_is_detail,
  input  logic [2:0]  cw_mode,
  input  logic [12:0] cw_k_sig,
  input  logic [3:0]  cw_symbols,
  output logic        cw_done,
  output logic        cw_error,
  output logic        first_beat,

  // Sizes for the BCH decoder
  output logic        cw_code,
  output logic [12:0] cw_n_outer,
  output logic [2:0]  cw_row,
  output logic [4:0]  cw_n_pad,
  output logic [8:0]  cw_n_short_part,
  output logic [13:0] cw_cells,
  output logic        cw_sizes_valid,

  // Cells from the store
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // LLR link
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [47:0] llr_data,
  output logic [10:0] llr_addr,
  output logic [7:0]  llr_mask,
  output logic        llr_add,
  output logic        llr_first,
  output logic        llr_last,
  output logic        llr_code,
  output logic        link_held
);

  localparam logic [1:0] SEGMENT_REPEAT = 2'd1;
  localparam logic [1:0] SEGMENT_PARITY = 2'd2;
  localparam logic [1:0] SEGMENT_WRAP   = 2'd3;
  localparam int         COUNT_BITS     = $clog2(ROW_DEPTH + 1);
  localparam int         POINTER_BITS   = $clog2(ROW_DEPTH);

  // Parity bits of code A, the only code with repetition
  localparam logic [14:0] PARITY_A = 15'd12960;

  // Shifts between the copies of a repeated bit
  localparam int WRAP   = 0;
  localparam int REPEAT = 1;
  localparam int TAIL   = 2;

  typedef enum logic [3:0] {
    IDLE,
    PARAMS,
    DIVIDE,
    TABLES,
    PLACE,
    RUN,
    FLUSH,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Codeword sizes
  // ==========================================================================

  logic [2:0]  mode;
  logic [3:0]  symbols;
  logic        params_done;
  logic        params_error;
  logic [3:0]  eta;
  logic [14:0] n_repeat;
  logic [13:0] p_tx;
  logic [12:0] unused_k_ldpc;
  logic [13:0] unused_n_punc;
  logic [13:0] unused_n_fec;
  logic [14:0] unused_n_total;

  l1p_fec_params u_params (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (cw_start && state == IDLE),
    .abort        (cw_abort),
    .is_detail    (cw_is_detail),
    .mode         (cw_mode),
    .k_sig        (cw_k_sig),
    .done         (params_done),
    .error        (params_error),
    .code         (cw_code),
    .row          (cw_row),
    .eta          (eta),
    .k_ldpc       (unused_k_ldpc),
    .n_outer      (cw_n_outer),
    .n_pad        (cw_n_pad),
    .n_short_part (cw_n_short_part),
    .n_punc       (unused_n_punc),
    .n_fec        (unused_n_fec),
    .n_repeat     (n_repeat),
    .n_total      (unused_n_total),
    .p_tx         (p_tx),
    .cells        (cw_cells)
  );

  // ==========================================================================
  // Derived layout
  // ==========================================================================

  // P_tx / 360 and N_repeat / 360 on one sequential divider, and for a
  // codeword spread over P symbols R / P and the copy shifts / P
  logic [2:0]  divide_step;
  logic        divide_start;
  logic [14:0] dividend;
  logic [14:0] divisor;
  logic        divide_done;
  logic [14:0] quotient;
  logic [14:0] remainder;
  logic [8:0]  unused_quotient;
  logic [5:0]  unused_remainder;

  logic [5:0]  p_tx_group;
  logic [8:0]  p_tx_offset;
  logic [5:0]  repeat_group;
  logic [8:0]  repeat_offset;
  logic        repeat_wraps;
  logic [5:0]  wrap_group;
  logic [8:0]  wrap_offset;
  logic [13:0] shift [3];
  logic [13:0] turn [3];

  always_comb begin
    case (divide_step)
      3'd0:    dividend = 15'(p_tx);
      3'd1:    dividend = n_repeat;
      3'd2:    dividend = 15'(cw_cells);
      3'd3:    dividend = 15'(shift[WRAP]);
      3'd4:    dividend = 15'(shift[REPEAT]);
      default: dividend = 15'(shift[TAIL]);
    endcase
  end

  assign divisor          = (divide_step < 3'd2) ? 15'd360 : 15'(symbols);
  assign unused_quotient  = quotient[14:6];
  assign unused_remainder = remainder[14:9];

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

  // Copy shifts in rows. A later copy in the stream lies shift rows after
  // the earlier one, or R - shift rows before it when the stream passes into
  // the next column in between. Both stream distances are below 2 x R.
  logic [14:0] wrap_distance;
  logic [14:0] repeat_distance;
  logic [2:0]  shift_zero;

  assign wrap_distance   = (PARITY_A >= 15'(cw_cells)) ? PARITY_A - 15'(cw_cells) : PARITY_A;
  assign repeat_distance = (n_repeat >= 15'(cw_cells)) ? n_repeat - 15'(cw_cells) : n_repeat;

  // Group tables, walked once a codeword
  logic [5:0]  table_index;
  logic [4:0]  shorten_group;
  logic [5:0]  table_parity_group;
  logic [4:0]  info_groups;
  logic [5:0]  parity_groups;
  logic [44:0] full_groups;
  logic [4:0]  partial_group;
  logic [5:0]  punctured_group;
  logic [5:0]  punctured_index;
  logic [8:0]  punctured_start;
  logic        punctured_present;

  assign info_groups     = cw_code ? 5'd18 : 5'd9;
  assign parity_groups   = cw_code ? 6'd27 : 6'd36;
  assign punctured_index = (15'(p_tx) >= n_repeat) ? p_tx_group : repeat_group;
  assign punctured_start = (15'(p_tx) >= n_repeat) ? p_tx_offset : repeat_offset;

  l1p_group_tables u_tables (
    .row           (cw_row),
    .index         (table_index),
    .shorten_group (shorten_group),
    .parity_group  (table_parity_group)
  );

  // First kept information group
  logic [5:0]  repeat_last_group;
  logic [8:0]  repeat_last_end;
  logic [4:0]  first_group;

  always_comb begin
    first_group = '0;
    for (int g = 17; g >= 0; g--) begin
      if (g < 32'(info_groups) && !full_groups[g])
        first_group = 5'(g);
    end
  end

  // ==========================================================================
  // Cell reader and demapper
  // ==========================================================================

  logic [13:0]           cells_issued;
  logic                  reading;
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] stale;
  logic [COUNT_BITS-1:0] row_count;
  logic                  credit;
  logic                  demap_ready;
  logic                  issue;
  logic                  demap_valid;
  logic [47:0]           demap_llr;
  logic [3:0]            unused_demap_eta;
  logic                  row_write;
  logic                  row_read;

  assign reading  = (state == DIVIDE || state == TABLES || state == PLACE || state == RUN) &&
                    (cells_issued != cw_cells) && !cw_abort;
  assign credit   = (32'(in_flight) + 32'(row_count)) < ROW_DEPTH;
  assign in_ready = reading && credit && demap_ready;
  assign issue    = in_valid && in_ready;

  l1p_demapper #(.LANES(LANES)) u_demapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid && reading && credit),
    .in_ready  (demap_ready),
    .in_data   (in_data),
    .in_mode   (mode),
    .out_valid (demap_valid),
    .out_llr   (demap_llr),
    .out_eta   (unused_demap_eta)
  );

  // Rows still in the demapper when a codeword is aborted are dropped
  assign row_write = demap_valid && (stale == '0) && !cw_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      stale     <= '0;
    end else begin
      in_flight <= in_flight + COUNT_BITS'(issue) - COUNT_BITS'(demap_valid);
      if (cw_abort)
        stale <= in_flight + COUNT_BITS'(issue) - COUNT_BITS'(demap_valid);
      else if (demap_valid && stale != '0)
        stale <= stale - 1'b1;
    end
  end

  // Row buffer
  logic [47:0]             rows [ROW_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [47:0]             head;

  always_comb begin
    head = '0;
    for (int d = 0; d < ROW_DEPTH; d++) begin
      if (32'(read_pointer) == d)
        head = rows[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < ROW_DEPTH; d++) begin
      if (row_write && 32'(write_pointer) == d)
        rows[d] <= demap_llr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      row_count     <= '0;
    end else if (cw_abort || state == IDLE) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      row_count     <= '0;
    end else begin
      if (row_write)
        write_pointer <= (32'(write_pointer) == ROW_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (row_read)
        read_pointer <= (32'(read_pointer) == ROW_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      row_count <= row_count + COUNT_BITS'(row_write) - COUNT_BITS'(row_read);
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  // A codeword spread over P symbols arrives as rows p, p + P, ... p + (Q -
  // 1) x P for p = 0 to P - 1, with Q = floor(R / P), and then rows P x Q to R
  // - 1. Every other codeword has P = 1 and arrives in row order.
  logic [13:0] cell_row;
  logic [2:0]  row_class;
  logic [13:0] class_rows_left;
  logic        leftover;
  logic [13:0] arrival_count;
  logic [2:0]  rotation;
  logic        last_arrival;
  logic [2:0]  last_class;
  logic        class_end;
  logic        into_leftover;
  logic        symbol_change;
  logic [3:0]  step_size;
  logic [13:0] next_row;
  logic [2:0]  next_class;
  logic [2:0]  next_rotation;

  // Arrival constants, set once a codeword
  logic [13:0] full_rows;
  logic [2:0]  spare_rows;
  logic [13:0] matrix_rows;
  logic        few_rows;
  logic [13:0] shift_rows [3];
  logic [2:0]  shift_class [3];
  logic [13:0] turn_rows [3];
  logic [2:0]  turn_class [3];
  logic [3:0]  shift_wrap [3];
  logic [3:0]  turn_wrap [3];
  logic [13:0] shift_limit [3];
  logic [13:0] turn_limit [3];
  logic [2:0]  shift_behind_near;
  logic [2:0]  shift_ahead_near;
  logic [2:0]  turn_behind_near;
  logic [2:0]  turn_ahead_near;

  function automatic logic [2:0] modulo_eta(input logic [4:0] value, input logic [3:0] size);
    if (value >= {size, 1'b0})
      modulo_eta = 3'(value - {size, 1'b0});
    else if (value >= 5'(size))
      modulo_eta = 3'(value - 5'(size));
    else
      modulo_eta = 3'(value);
  endfunction

  assign last_class    = 3'(symbols - 4'd1);
  assign class_end     = (class_rows_left == '0);
  assign into_leftover = leftover || (class_end && row_class == last_class);
  assign symbol_change = class_end && !leftover && (row_class != last_class);
  assign step_size     = into_leftover ? 4'd1 : symbols;
  assign next_class    = symbol_change ? row_class + 1'b1 : row_class;

  always_comb begin
    if (symbol_change)
      next_row = 14'(row_class) + 1'b1;
    else
      next_row = cell_row + 14'(step_size);

    if (eta == 4'd2)
      next_rotation = '0;
    else if (symbol_change)
      next_rotation = modulo_eta(5'(row_class) + 1'b1, eta);
    else
      next_rotation = modulo_eta(5'(rotation) + 5'(step_size), eta);
  end

  // Another copy of a bit in row j lies in row j - D or j + D, with D a
  // shift or a turn. Below row P x Q, row j - D has arrived when j mod P >=
  // D mod P, and row j + D when it lies below P x Q and j mod P + D mod P >=
  // P. Such copies are D / P arrivals apart when D mod P = 0, and can be
  // eight or fewer apart otherwise only for j + D with D mod P = P - 1, as
  // long as Q is 10 or more. Every earlier copy of a leftover row, and every
  // copy when Q is below 10, is taken as close.
  logic [13:0] upcoming_row;
  logic [2:0]  upcoming_class;
  logic        upcoming_leftover;
  logic [2:0]  upcoming_back_arrived;
  logic [2:0]  upcoming_back_near;
  logic [2:0]  upcoming_ahead_arrived;
  logic [2:0]  upcoming_ahead_near;
  logic [2:0]  back_arrived;
  logic [2:0]  back_near;
  logic [2:0]  ahead_arrived;
  logic [2:0]  ahead_near;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      // Copy earlier in the stream
      if (upcoming_row >= shift[x]) begin
        upcoming_back_arrived[x] = upcoming_leftover || (upcoming_class >= shift_class[x]);
        upcoming_back_near[x]    = upcoming_leftover || shift_behind_near[x];
      end else begin
        upcoming_back_arrived[x] = !upcoming_leftover && (upcoming_row < turn_limit[x]) &&
                                   (4'(upcoming_class) >= turn_wrap[x]);
        upcoming_back_near[x]    = turn_ahead_near[x];
      end

      // Copy later in the stream
      if (upcoming_row >= turn[x]) begin
        upcoming_ahead_arrived[x] = upcoming_leftover || (upcoming_class >= turn_class[x]);
        upcoming_ahead_near[x]    = upcoming_leftover || turn_behind_near[x];
      end else begin
        upcoming_ahead_arrived[x] = !upcoming_leftover && (upcoming_row < shift_limit[x]) &&
                                    (4'(upcoming_class) >= shift_wrap[x]);
        upcoming_ahead_near[x]    = shift_ahead_near[x];
      end
    end
  end

  assign upcoming_row      = (state == PLACE) ? '0 : next_row;
  assign upcoming_class    = (state == PLACE) ? '0 : next_class;
  assign upcoming_leftover = (state == PLACE) ? (matrix_rows == '0) : into_leftover;

  // ==========================================================================
  // Columns
  // ==========================================================================

  logic             place;
  logic             step;
  logic             columns_ready;
  logic [7:0][10:0] column_addr;
  logic [7:0][1:0]  column_segment;
  logic [7:0][8:0]  column_offset;
  logic [7:0]       column_below_p_tx;
  logic [7:0]       column_below_repeat;
  logic [7:0]       column_below_wrap;

  l1p_column_map u_columns (
    .clk                 (clk),
    .rst_n               (rst_n),
    .row                 (cw_row),
    .eta                 (eta),
    .cells               (cw_cells),
    .info_groups         (info_groups),
    .shortened           (full_groups[17:0]),
    .partial_group       (partial_group),
    .partial_start       (cw_n_short_part),
    .repeat_present      (n_repeat != '0),
    .repeat_wraps        (repeat_wraps),
    .repeat_last_group   (repeat_last_group),
    .repeat_last_end     (repeat_last_end),
    .first_group         (first_group),
    .p_tx_group          (p_tx_group),
    .p_tx_offset         (p_tx_offset),
    .repeat_group        (repeat_group),
    .repeat_offset       (repeat_offset),
    .wrap_group          (wrap_group),
    .wrap_offset         (wrap_offset),
    .place               (place),
    .step                (step),
    .step_size           (step_size),
    .symbol_change       (symbol_change),
    .ready               (columns_ready),
    .column_addr         (column_addr),
    .column_segment      (column_segment),
    .column_offset       (column_offset),
    .column_below_p_tx   (column_below_p_tx),
    .column_below_repeat (column_below_repeat),
    .column_below_wrap   (column_below_wrap)
  );

  // ==========================================================================
  // Copies of repeated bits
  // ==========================================================================

  // Reordered parity bit q is sent in the repetition part's first pass (q <
  // N_repeat), in its second pass (q < N_repeat - 12960) and in the part
  // sent once (q < P_tx). Copies arrive in the order of their rows' arrival,
  // and copies in one row in column order, which is their stream order. The
  // first copy to arrive is written, and each later one is added with kind 1
  // or 2, its count of copies that arrived before it.
  //
  // A beat closes at most eight arrivals after its first LLR. A copy whose
  // previous copy arrived eight or fewer arrivals before is placed in a later
  // pass of its arrival, which first closes every open beat. A copy whose
  // previous copy lies in the same row takes the pass after that copy's.
  logic [7:0]      active;
  logic [7:0][1:0] column_kind;
  logic [7:0][1:0] level;
  logic [1:0]      pass;
  logic            any_level_one;
  logic            any_level_two;
  logic            last_pass;
  logic [7:0][5:0] column_llr;
  logic [7:0]      place_enable;
  logic [7:0][2:0] place_lane;
  logic            force_close;
  logic            commit;
  logic            arrival_done;
  logic            builder_blocked;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [1:0] arrived;
      logic       near;
      logic       same_row;
      logic [2:0] label;
      active[e] = (e < 32'(eta));
      arrived   = '0;
      near      = 1'b0;
      same_row  = 1'b0;
      // Other copies of the bit in this column that came earlier
      case (column_segment[e])
        SEGMENT_REPEAT: begin
          arrived[0] = column_below_wrap[e] && ahead_arrived[WRAP];
          arrived[1] = column_below_p_tx[e] && ahead_arrived[REPEAT];
          near       = (arrived[0] && ahead_near[WRAP]) || (arrived[1] && ahead_near[REPEAT]);
        end
        SEGMENT_WRAP: begin
          arrived[0] = back_arrived[WRAP];
          arrived[1] = column_below_p_tx[e] && ahead_arrived[TAIL];
          near       = (arrived[0] && back_near[WRAP]) || (arrived[1] && ahead_near[TAIL]);
          same_row   = arrived[0] && shift_zero[WRAP];
        end
        SEGMENT_PARITY: begin
          arrived[0] = column_below_repeat[e] && back_arrived[REPEAT];
          arrived[1] = column_below_wrap[e] && back_arrived[TAIL];
          near       = (arrived[0] && back_near[REPEAT]) || (arrived[1] && back_near[TAIL]);
          same_row   = (arrived[0] && shift_zero[REPEAT]) || (arrived[1] && shift_zero[TAIL]);
        end
        default: begin
        end
      endcase
      column_kind[e] = 2'(arrived[0]) + 2'(arrived[1]);
      // Only QPSK repeats bits, so two copies in one row lie in columns 0
      // and 1
      if (e == 1 && same_row)
        level[e] = level[0] + 1'b1;
      else
        level[e] = {1'b0, near};
      // Column e carries label position (e - r) mod eta
      label         = 3'((e >= 32'(rotation)) ? 4'(e) - 4'(rotation) : 4'(e) + eta - 4'(rotation));
      column_llr[e] = head[6*label +: 6];
      place_lane[e] = column_offset[e][2:0];
    end

    any_level_one = 1'b0;
    any_level_two = 1'b0;
    for (int e = 0; e < 8; e++) begin
      any_level_one = any_level_one || (active[e] && level[e] == 2'd1);
      any_level_two = any_level_two || (active[e] && level[e] == 2'd2);
    end
    last_pass = (pass == 2'd2) || (pass == 2'd1 && !any_level_two) || (!any_level_one && !any_level_two);

    if (state == FLUSH) begin
      place_enable = '0;
      force_close  = 1'b1;
    end else begin
      for (int e = 0; e < 8; e++)
        place_enable[e] = active[e] && (level[e] == pass);
      force_close = (pass != 2'd0);
    end
  end

  assign place        = (state == PLACE);
  assign commit       = ((state == RUN && row_count != '0 && columns_ready) || state == FLUSH) && !builder_blocked;
  assign arrival_done = (state == RUN) && commit && last_pass;
  assign row_read     = arrival_done;
  assign step         = arrival_done && !last_arrival;

  // ==========================================================================
  // Beats
  // ==========================================================================

  logic        builder_valid;
  logic [10:0] builder_addr;
  logic [7:0]  builder_mask;
  logic [47:0] builder_data;
  logic        builder_add;
  logic        builder_single;
  logic        builder_empty;
  logic        take;

  l1p_beat_builder u_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (cw_abort || state == IDLE),
    .place_enable (place_enable),
    .place_addr   (column_addr),
    .place_lane   (place_lane),
    .place_kind   (column_kind),
    .place_llr    (column_llr),
    .force_close  (force_close),
    .commit       (commit),
    .blocked      (builder_blocked),
    .take         (take),
    .beat_valid   (builder_valid),
    .beat_addr    (builder_addr),
    .beat_mask    (builder_mask),
    .beat_data    (builder_data),
    .beat_add     (builder_add),
    .beat_single  (builder_single),
    .empty        (builder_empty)
  );

  logic        fill_start;
  logic        fill_valid;
  logic [10:0] fill_addr;
  logic [7:0]  fill_mask;
  logic        fill_shortened;
  logic        fill_final;
  logic        fill_done;
  logic        fill_pop;

  l1p_fill_beats u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (fill_start),
    .clear             (cw_abort || state == IDLE),
    .info_groups       (info_groups),
    .full_groups       (full_groups),
    .partial_group     (partial_group),
    .partial_count     (cw_n_short_part),
    .punctured_group   (punctured_group),
    .punctured_start   (punctured_start),
    .punctured_present (punctured_present),
    .pop               (fill_pop),
    .valid             (fill_valid),
    .addr              (fill_addr),
    .mask              (fill_mask),
    .shortened         (fill_shortened),
    .final_beat        (fill_final),
    .done              (fill_done)
  );

  // Link output through the skid buffer
  localparam int BEAT_BITS = 48 + 11 + 8 + 4;

  logic                 link_ready;
  logic                 push;
  logic                 push_last;
  logic                 first_pending;
  logic [BEAT_BITS-1:0] push_beat;
  logic [BEAT_BITS-1:0] link_beat;

  assign push      = link_ready && (builder_valid || fill_valid) && (state != IDLE) && !cw_abort;
  assign take      = push && builder_valid;
  assign fill_pop  = push && !builder_valid;
  assign push_last = (state == DRAIN) &&
                     (builder_valid ? (builder_single && fill_done) : (builder_empty && fill_final));

  always_comb begin
    if (builder_valid)
      push_beat = {builder_data, builder_addr, builder_mask, builder_add, first_pending, push_last, cw_code};
    else
      push_beat = {{8{fill_shortened ? 6'd31 : 6'd0}}, fill_addr, fill_mask, 1'b0, first_pending, push_last, cw_code};
  end

  l1p_skid_buffer #(.WIDTH(BEAT_BITS)) u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (cw_abort),
    .in_valid  (push),
    .in_ready  (link_ready),
    .in_data   (push_beat),
    .out_valid (llr_valid),
    .out_ready (llr_ready),
    .out_data  (link_beat)
  );

  assign {llr_data, llr_addr, llr_mask, llr_add, llr_first, llr_last, llr_code} = link_beat;

  // Beat of an aborted codeword still presented
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_held <= 1'b0;
    else if (llr_valid && llr_ready)
      link_held <= 1'b0;
    else if (cw_abort && llr_valid)
      link_held <= 1'b1;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      mode              <= '0;
      symbols           <= 4'd1;
      cw_done           <= 1'b0;
      cw_error          <= 1'b0;
      first_beat        <= 1'b0;
      cw_sizes_valid    <= 1'b0;
      divide_step       <= '0;
      divide_start      <= 1'b0;
      p_tx_group        <= '0;
      p_tx_offset       <= '0;
      repeat_group      <= '0;
      repeat_offset     <= '0;
      repeat_wraps      <= 1'b0;
      wrap_group        <= '0;
      wrap_offset       <= '0;
      repeat_last_group <= '0;
      repeat_last_end   <= '0;
      shift             <= '{default: '0};
      turn              <= '{default: '0};
      shift_zero        <= '0;
      full_rows         <= '0;
      spare_rows        <= '0;
      matrix_rows       <= '0;
      few_rows          <= 1'b0;
      shift_rows        <= '{default: '0};
      shift_class       <= '{default: '0};
      turn_rows         <= '{default: '0};
      turn_class        <= '{default: '0};
      shift_wrap        <= '{default: '0};
      turn_wrap         <= '{default: '0};
      shift_limit       <= '{default: '0};
      turn_limit        <= '{default: '0};
      shift_behind_near <= '0;
      shift_ahead_near  <= '0;
      turn_behind_near  <= '0;
      turn_ahead_near   <= '0;
      table_index       <= '0;
      full_groups       <= '0;
      partial_group     <= '0;
      punctured_group   <= '0;
      punctured_present <= 1'b0;
      fill_start        <= 1'b0;
      cells_issued      <= '0;
      cell_row          <= '0;
      row_class         <= '0;
      class_rows_left   <= '0;
      leftover          <= 1'b0;
      arrival_count     <= '0;
      rotation          <= '0;
      last_arrival      <= 1'b0;
      back_arrived      <= '0;
      back_near         <= '0;
      ahead_arrived     <= '0;
      ahead_near        <= '0;
      pass              <= '0;
      first_pending     <= 1'b0;
    end else begin
      cw_done      <= 1'b0;
      cw_error     <= 1'b0;
      first_beat   <= llr_valid && llr_ready && llr_first && !link_held && (state != IDLE);
      divide_start <= 1'b0;
      fill_start   <= 1'b0;

      if (issue)
        cells_issued <= cells_issued + 1'b1;
      if (push)
        first_pending <= 1'b0;

      if (cw_abort) begin
        state          <= IDLE;
        cw_sizes_valid <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (cw_start) begin
              mode           <= cw_mode;
              symbols        <= cw_symbols;
              cw_sizes_valid <= 1'b0;
              state          <= PARAMS;
            end
          end

          PARAMS: begin
            if (params_done) begin
              if (params_error) begin
                cw_error <= 1'b1;
                state    <= IDLE;
              end else begin
                cw_sizes_valid <= 1'b1;
                cells_issued   <= '0;
                divide_step    <= '0;
                divide_start   <= 1'b1;
                state          <= DIVIDE;
              end
            end
          end

          // A division cut short by an abort can still end while divide_start
          // is high, so its done is ignored then.
          DIVIDE: begin
            if (divide_done && !divide_start) begin
              divide_step  <= divide_step + 1'b1;
              divide_start <= 1'b1;
              case (divide_step)
                3'd0: begin
                  p_tx_group  <= quotient[5:0];
                  p_tx_offset <= remainder[8:0];
                end

                // The second pass of the repetition part covers N_repeat -
                // 12960 bits, whose group is 36 less with the same offset
                3'd1: begin
                  repeat_group      <= quotient[5:0];
                  repeat_offset     <= remainder[8:0];
                  repeat_wraps      <= (n_repeat > PARITY_A);
                  wrap_group        <= (n_repeat > PARITY_A) ? quotient[5:0] - 6'd36 : '0;
                  wrap_offset       <= (n_repeat > PARITY_A) ? remainder[8:0] : '0;
                  repeat_last_group <= ((remainder[8:0] == '0) ? quotient[5:0] - 1'b1 : quotient[5:0]) -
                                       ((n_repeat > PARITY_A) ? 6'd36 : 6'd0);
                  repeat_last_end   <= (remainder[8:0] == '0) ? 9'd360 : remainder[8:0];
                  shift[WRAP]       <= 14'(wrap_distance);
                  shift[REPEAT]     <= 14'(repeat_distance);
                  shift[TAIL]       <= 14'(n_repeat - PARITY_A);
                end

                3'd2: begin
                  full_rows  <= quotient[13:0];
                  spare_rows <= remainder[2:0];
                end

                3'd3: begin
                  shift_rows[WRAP]  <= quotient[13:0];
                  shift_class[WRAP] <= remainder[2:0];
                end

                3'd4: begin
                  shift_rows[REPEAT]  <= quotient[13:0];
                  shift_class[REPEAT] <= remainder[2:0];
                end

                default: begin
                  shift_rows[TAIL]  <= quotient[13:0];
                  shift_class[TAIL] <= remainder[2:0];
                end
              endcase

              // Row order needs no division by P
              if (divide_step == 3'd5 || (divide_step == 3'd1 && symbols == 4'd1)) begin
                divide_start      <= 1'b0;
                table_index       <= '0;
                full_groups       <= '0;
                punctured_present <= 1'b0;
                state             <= TABLES;
              end
            end
          end

          // Shortened and punctured groups, and the copy shifts
          TABLES: begin
            if (table_index < 6'(cw_n_pad))
              full_groups[{1'b0, shorten_group}] <= 1'b1;
            if (table_index == 6'(cw_n_pad))
              partial_group <= shorten_group;
            if (table_index < parity_groups && table_index > punctured_index)
              full_groups[table_parity_group] <= 1'b1;
            if (table_index < parity_groups && table_index == punctured_index) begin
              punctured_group   <= table_parity_group;
              punctured_present <= 1'b1;
            end
            if (table_index == 6'd0) begin
              for (int x = 0; x < 3; x++) begin
                turn[x]       <= cw_cells - shift[x];
                shift_zero[x] <= (shift[x] == '0);
              end
              if (symbols == 4'd1) begin
                full_rows   <= cw_cells;
                spare_rows  <= '0;
                shift_rows  <= shift;
                shift_class <= '{default: '0};
              end
            end

            // Turn R - shift by P from R = Q x P + L
            if (table_index == 6'd1) begin
              matrix_rows <= cw_cells - 14'(spare_rows);
              few_rows    <= (full_rows < 14'd10);
              for (int x = 0; x < 3; x++) begin
                if (spare_rows >= shift_class[x]) begin
                  turn_class[x] <= spare_rows - shift_class[x];
                  turn_rows[x]  <= full_rows - shift_rows[x];
                end else begin
                  turn_class[x] <= 3'(4'(spare_rows) + symbols - 4'(shift_class[x]));
                  turn_rows[x]  <= full_rows - shift_rows[x] - 1'b1;
                end
              end
            end

            // Arrival limits and closeness of the copies
            if (table_index == 6'd2) begin
              for (int x = 0; x < 3; x++) begin
                shift_wrap[x]        <= symbols - 4'(shift_class[x]);
                turn_wrap[x]         <= symbols - 4'(turn_class[x]);
                shift_limit[x]       <= (matrix_rows > shift[x]) ? matrix_rows - shift[x] : '0;
                turn_limit[x]        <= (matrix_rows > turn[x]) ? matrix_rows - turn[x] : '0;
                shift_behind_near[x] <= few_rows || (shift_class[x] == '0 && shift_rows[x] <= 14'd8);
                shift_ahead_near[x]  <= few_rows || (shift_class[x] == last_class && full_rows <= shift_rows[x] + 14'd9);
                turn_behind_near[x]  <= few_rows || (turn_class[x] == '0 && turn_rows[x] <= 14'd8);
                turn_ahead_near[x]   <= few_rows || (turn_class[x] == last_class && full_rows <= turn_rows[x] + 14'd9);
              end
            end

            table_index <= table_index + 1'b1;
            if (table_index == 6'd35) begin
              fill_start <= 1'b1;
              state      <= PLACE;
            end
          end

          PLACE: begin
            cell_row        <= '0;
            row_class       <= '0;
            class_rows_left <= full_rows - 1'b1;
            leftover        <= upcoming_leftover;
            arrival_count   <= '0;
            rotation        <= '0;
            last_arrival    <= (cw_cells == 14'd1);
            back_arrived    <= upcoming_back_arrived;
            back_near       <= upcoming_back_near;
            ahead_arrived   <= upcoming_ahead_arrived;
            ahead_near      <= upcoming_ahead_near;
            pass            <= '0;
            first_pending   <= 1'b1;
            state           <= RUN;
          end

          RUN: begin
            if (commit && !arrival_done)
              pass <= pass + 1'b1;
            if (arrival_done) begin
              pass            <= '0;
              cell_row        <= next_row;
              row_class       <= next_class;
              class_rows_left <= symbol_change ? full_rows - 1'b1 : class_rows_left - 1'b1;
              leftover        <= into_leftover;
              arrival_count   <= arrival_count + 1'b1;
              last_arrival    <= (arrival_count + 14'd2 == cw_cells);
              rotation        <= next_rotation;
              back_arrived    <= upcoming_back_arrived;
              back_near       <= upcoming_back_near;
              ahead_arrived   <= upcoming_ahead_arrived;
              ahead_near      <= upcoming_ahead_near;
              if (last_arrival)
                state <= FLUSH;
            end
          end

          FLUSH: begin
            if (commit)
              state <= DRAIN;
          end

          DRAIN: begin
            if (push && push_last)
              state <= FINISH;
          end

          default: begin
            if (llr_valid && llr_ready && llr_last && !link_held) begin
              cw_done <= 1'b1;
              state   <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
