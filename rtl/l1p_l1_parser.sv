// ============================================================================
// l1p_l1_parser.sv  L1-Basic and L1-Detail parser and PLP map writer
// ============================================================================

module l1p_l1_parser (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           parse_basic,
  input  logic           parse_detail,
  input  logic [3:0][6:0] plp_select,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [7:0]     in_data,
  input  logic           in_last,

  output logic [167:0]   l1b_fields,
  output logic           basic_done,
  output logic [12:0]    l1d_size_bytes,
  output logic [2:0]     l1d_fec_type,
  output logic [1:0]     l1d_additional_parity_mode,
  output logic [18:0]    l1d_total_cells,
  output logic [7:0]     num_subframes,
  output logic [2:0]     preamble_num_symbols,
  output logic [1:0]     time_info_flag,
  output logic           first_sub_mimo,
  output logic [1:0]     first_sub_miso,
  output logic [1:0]     first_sub_fft_size,
  output logic [2:0]     first_sub_reduced_carriers,
  output logic [3:0]     first_sub_guard_interval,
  output logic [10:0]    first_sub_num_ofdm_symbols,
  output logic [4:0]     first_sub_scattered_pilot_pattern,
  output logic [2:0]     first_sub_scattered_pilot_boost,
  output logic           first_sub_sbs_first,
  output logic           first_sub_sbs_last,

  output logic           map_wr_en,
  output logic [7:0]     map_wr_addr,
  output logic [31:0]    map_wr_data,

  output logic           parse_done,
  output logic           map_overflow,
  output logic           unsupported,
  output logic           parse_error
);

  // ==========================================================================
  // States
  // ==========================================================================

  typedef enum logic [4:0] {
    IDLE,
    BASIC,
    HEAD,
    TIME_SECONDS,
    TIME_FRACTION,
    SUBFRAME,
    NUM_PLP,
    PLP_ID,
    PLP_SIZE,
    PLP_CODING,
    PLP_BLOCK,
    PLP_SUBSLICE,
    PLP_INTERLEAVER,
    PLP_HTI_BLOCKS,
    BSID,
    SLOT_DIVIDE,
    SLOT_WAIT,
    SLOT_WRITE,
    HEADER,
    CLEAR,
    FINISH
  } state_t;

  localparam logic [4:0] L1B_FIELD_BYTES = 5'd21;
  localparam logic [7:0] GENERAL_FIRST   = 8'd33;
  localparam logic [7:0] HEADER_ADDR     = 8'd32;
  localparam logic [7:0] GENERAL_WORDS   = 8'd223;

  state_t state;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = parse_basic | parse_detail | (state != IDLE)
                      | basic_done | parse_done | map_wr_en;

  l1p_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // L1-Basic fields
  // ==========================================================================

  // Field bit p of the L1-Basic syntax is l1b_fields[167 - p]. Both frame
  // length variants take 23 bits, so every later field has a fixed place.
  assign time_info_flag                    = l1b_fields[162:161];
  assign num_subframes                     = l1b_fields[133:126];
  assign preamble_num_symbols              = l1b_fields[125:123];
  assign l1d_size_bytes                    = l1b_fields[117:105];
  assign l1d_fec_type                      = l1b_fields[104:102];
  assign l1d_additional_parity_mode        = l1b_fields[101:100];
  assign l1d_total_cells                   = l1b_fields[99:81];
  assign first_sub_mimo                    = l1b_fields[80];
  assign first_sub_miso                    = l1b_fields[79:78];
  assign first_sub_fft_size                = l1b_fields[77:76];
  assign first_sub_reduced_carriers        = l1b_fields[75:73];
  assign first_sub_guard_interval          = l1b_fields[72:69];
  assign first_sub_num_ofdm_symbols        = l1b_fields[68:58];
  assign first_sub_scattered_pilot_pattern = l1b_fields[57:53];
  assign first_sub_scattered_pilot_boost   = l1b_fields[52:50];
  assign first_sub_sbs_first               = l1b_fields[49];
  assign first_sub_sbs_last                = l1b_fields[48];

  // ==========================================================================
  // Byte input
  // ==========================================================================

  logic        detail_active;
  logic        fields_active;
  logic        input_ended;
  logic        buffer_space;
  logic        accept;
  logic        push;
  logic [4:0]  basic_count;
  logic [12:0] bytes_to_end;

  assign detail_active = (state != IDLE) && (state != BASIC);
  assign fields_active = (state >= HEAD) && (state <= BSID);

  always_comb begin
    in_ready = 1'b0;
    if (state == BASIC) begin
      in_ready = 1'b1;
    end else if (detail_active && !input_ended) begin
      in_ready = !fields_active || buffer_space;
    end
  end

  assign accept = in_valid & in_ready;
  assign push   = accept & fields_active;

  // L1-Basic capture, CRC bytes dropped
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1b_fields  <= '0;
      basic_count <= '0;
    end else if (parse_basic) begin
      l1b_fields  <= '0;
      basic_count <= '0;
    end else if (state == BASIC && accept && basic_count != L1B_FIELD_BYTES) begin
      l1b_fields  <= {l1b_fields[159:0], in_data};
      basic_count <= basic_count + 5'd1;
    end
  end

  // The last codeword of L1-Detail is the one whose last byte reaches
  // L1B_L1_Detail_size_bytes, since only that codeword carries padding.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_to_end <= '0;
      input_ended  <= 1'b0;
    end else if (parse_detail) begin
      bytes_to_end <= l1d_size_bytes;
      input_ended  <= 1'b0;
    end else if (detail_active && accept) begin
      if (bytes_to_end != 13'd0) begin
        bytes_to_end <= bytes_to_end - 13'd1;
      end
      if (in_last && bytes_to_end <= 13'd1) begin
        input_ended <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Field groups
  // ==========================================================================

  logic [5:0]  group_width;
  logic [6:0]  fill;
  logic [39:0] window;
  logic [15:0] field_bits_left;
  logic        group_fits;
  logic        group_ready;
  logic        group_pop;
  logic        group_fail;

  logic [7:0]  subframe_index;
  logic        subframe_sbs;
  logic        bsid_sent;
  logic [5:0]  plp_left;
  logic [1:0]  plp_layer;
  logic        plp_coded;
  logic [1:0]  plp_ti_mode;
  logic [3:0]  plp_mod;
  logic        plp_type;
  logic        plp_extended;
  logic [3:0]  hti_blocks_left;

  l1p_field_buffer u_field_buffer (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (parse_detail),
    .push      (push),
    .push_data (in_data),
    .pop       (group_pop),
    .pop_width (group_width),
    .fill      (fill),
    .space     (buffer_space),
    .window    (window)
  );

  // Bits taken by each state, from conditions already held in registers
  always_comb begin
    group_width = 6'd0;
    case (state)
      HEAD: begin
        group_width = 6'd7;
      end
      TIME_SECONDS: begin
        group_width = (time_info_flag != 2'd0) ? 6'd32 : 6'd0;
      end
      TIME_FRACTION: begin
        case (time_info_flag)
          2'd1:    group_width = 6'd10;
          2'd2:    group_width = 6'd20;
          2'd3:    group_width = 6'd30;
          default: group_width = 6'd0;
        endcase
      end
      SUBFRAME: begin
        group_width = ((subframe_index != 8'd0) ? 6'd33 : 6'd0)
                    + ((num_subframes != 8'd0) ? 6'd1 : 6'd0)
                    + 6'd1;
      end
      NUM_PLP: begin
        group_width = subframe_sbs ? 6'd19 : 6'd6;
      end
      PLP_ID: begin
        group_width = 6'd33;
      end
      PLP_SIZE: begin
        group_width = 6'd30;
      end
      PLP_CODING: begin
        group_width = plp_coded ? 6'd10 : 6'd2;
      end
      PLP_BLOCK: begin
        group_width = ((plp_ti_mode == 2'd0) ? 6'd15 : 6'd0)
                    + ((plp_ti_mode == 2'd1) ? 6'd22 : 6'd0)
                    + ((plp_layer == 2'd0) ? 6'd1 : 6'd5);
      end
      PLP_SUBSLICE: begin
        group_width = (plp_layer == 2'd0 && plp_type) ? 6'd38 : 6'd0;
      end
      PLP_INTERLEAVER: begin
        if (plp_layer == 2'd0) begin
          group_width = plp_extended ? 6'd1 : 6'd0;
          if (plp_ti_mode == 2'd1) begin
            group_width = group_width + 6'd14;
          end
          if (plp_ti_mode == 2'd2) begin
            group_width = group_width + 6'd17;
          end
        end
      end
      PLP_HTI_BLOCKS: begin
        group_width = (hti_blocks_left == 4'd0) ? 6'd13 : 6'd12;
      end
      BSID: begin
        group_width = bsid_sent ? 6'd16 : 6'd0;
      end
      default: begin
        group_width = 6'd0;
      end
    endcase
  end

  // A group that runs past the field bits ends the parse with an error.
  // The bits it waits for otherwise always arrive, since the last codeword
  // comes after every L1-Detail byte.
  assign group_fits  = {10'd0, group_width} <= field_bits_left;
  assign group_ready = fill >= {1'b0, group_width};
  assign group_pop   = fields_active & group_fits & group_ready;
  assign group_fail  = fields_active & !group_fits;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_bits_left <= '0;
    end else if (parse_detail) begin
      field_bits_left <= (l1d_size_bytes >= 13'd4) ? {l1d_size_bytes, 3'd0} - 16'd32 : 16'd0;
    end else if (group_pop) begin
      field_bits_left <= field_bits_left - {10'd0, group_width};
    end
  end

  // ==========================================================================
  // Window fields
  // ==========================================================================

  logic        window_mimo;
  logic [1:0]  window_fft_size;
  logic [3:0]  window_guard_interval;
  logic        window_sbs;
  logic [5:0]  window_num_plp;
  logic [5:0]  window_plp_id;
  logic [1:0]  window_plp_layer;
  logic [23:0] window_plp_start;
  logic [23:0] window_plp_size;
  logic [3:0]  window_plp_fec_type;
  logic [3:0]  window_plp_mod;
  logic [3:0]  window_plp_cod;
  logic [1:0]  window_plp_ti_mode;
  logic        window_plp_type;
  logic [13:0] window_num_subslices;
  logic [23:0] window_subslice_interval;
  logic        window_hti_inter_subframe;
  logic [3:0]  window_hti_num_ti_blocks;

  // Subframe i > 0
  assign window_mimo           = window[39];
  assign window_fft_size       = window[36:35];
  assign window_guard_interval = window[31:28];
  assign window_sbs            = window[8] | window[7];

  // L1D_num_plp, behind L1D_sbs_null_cells when present
  assign window_num_plp = subframe_sbs ? window[26:21] : window[39:34];

  // PLP_ID group
  assign window_plp_id    = window[39:34];
  assign window_plp_layer = window[32:31];
  assign window_plp_start = window[30:7];

  // PLP_SIZE group
  assign window_plp_size     = window[39:16];
  assign window_plp_fec_type = window[13:10];

  // PLP_CODING group. FEC types 6 to 15 send neither modulation nor code
  // rate, and both are then kept as 0.
  assign window_plp_mod     = plp_coded ? window[39:36] : 4'd0;
  assign window_plp_cod     = plp_coded ? window[35:32] : 4'd0;
  assign window_plp_ti_mode = plp_coded ? window[31:30] : window[39:38];

  // L1D_plp_type, behind the FEC block start of TI modes 0 and 1
  always_comb begin
    case (plp_ti_mode)
      2'd0:    window_plp_type = window[24];
      2'd1:    window_plp_type = window[17];
      default: window_plp_type = window[39];
    endcase
  end

  // PLP_SUBSLICE group
  assign window_num_subslices     = window[39:26];
  assign window_subslice_interval = window[25:2];

  // HTI head, behind L1D_plp_TI_extended_interleaving when present
  assign window_hti_inter_subframe = plp_extended ? window[38] : window[39];
  assign window_hti_num_ti_blocks  = plp_extended ? window[37:34] : window[38:35];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0]  tail_slot;
  logic [2:0]  tail_word;
  logic        divide_start;
  logic        divide_done;
  logic [23:0] quotient;
  logic [3:0]  slot_found;
  logic [3:0]  slot_type;
  logic [13:0] slot_num_subslices [4];
  logic [23:0] slot_size [4];
  logic        tail_divides;
  logic        hti_more;
  logic [7:0]  general_used;
  logic [7:0]  general_addr;

  assign tail_divides = slot_found[tail_slot] & slot_type[tail_slot];
  assign divide_start = (state == SLOT_DIVIDE) & tail_divides;

  // Another L1D_plp_HTI_num_fec_blocks group follows
  assign hti_more = (state == PLP_INTERLEAVER) ? (plp_layer == 2'd0) & (plp_ti_mode == 2'd2)
                                               : (hti_blocks_left != 4'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      subframe_index <= '0;
      plp_left       <= '0;
      tail_slot      <= '0;
      tail_word      <= '0;
      basic_done     <= 1'b0;
      parse_done     <= 1'b0;
    end else begin
      basic_done <= 1'b0;
      parse_done <= 1'b0;

      if (parse_basic) begin
        state <= BASIC;
      end else if (parse_detail) begin
        state          <= HEAD;
        subframe_index <= '0;
        tail_slot      <= '0;
        tail_word      <= '0;
      end else if (group_fail) begin
        state <= SLOT_DIVIDE;
      end else begin
        case (state)
          BASIC: begin
            if (accept && in_last) begin
              basic_done <= 1'b1;
              state      <= IDLE;
            end
          end

          // Field groups in L1-Detail order
          HEAD: begin
            if (group_pop) begin
              state <= TIME_SECONDS;
            end
          end
          TIME_SECONDS: begin
            if (group_pop) begin
              state <= TIME_FRACTION;
            end
          end
          TIME_FRACTION: begin
            if (group_pop) begin
              state <= SUBFRAME;
            end
          end
          SUBFRAME: begin
            if (group_pop) begin
              state <= NUM_PLP;
            end
          end
          NUM_PLP: begin
            if (group_pop) begin
              plp_left <= window_num_plp;
              state    <= PLP_ID;
            end
          end
          PLP_ID: begin
            if (group_pop) begin
              state <= PLP_SIZE;
            end
          end
          PLP_SIZE: begin
            if (group_pop) begin
              state <= PLP_CODING;
            end
          end
          PLP_CODING: begin
            if (group_pop) begin
              state <= PLP_BLOCK;
            end
          end
          PLP_BLOCK: begin
            if (group_pop) begin
              state <= PLP_SUBSLICE;
            end
          end
          PLP_SUBSLICE: begin
            if (group_pop) begin
              state <= PLP_INTERLEAVER;
            end
          end
          PLP_INTERLEAVER,
          PLP_HTI_BLOCKS: begin
            if (group_pop) begin
              if (hti_more) begin
                state <= PLP_HTI_BLOCKS;
              end else if (plp_left != 6'd0) begin
                plp_left <= plp_left - 6'd1;
                state    <= PLP_ID;
              end else if (subframe_index != num_subframes) begin
                subframe_index <= subframe_index + 8'd1;
                state          <= SUBFRAME;
              end else begin
                state <= BSID;
              end
            end
          end
          BSID: begin
            if (group_pop) begin
              state <= SLOT_DIVIDE;
            end
          end

          // Slot words and header
          SLOT_DIVIDE: begin
            state <= tail_divides ? SLOT_WAIT : SLOT_WRITE;
          end
          SLOT_WAIT: begin
            if (divide_done) begin
              state <= SLOT_WRITE;
            end
          end
          SLOT_WRITE: begin
            tail_word <= tail_word + 3'd1;
            if (tail_word == 3'd7) begin
              tail_slot <= tail_slot + 2'd1;
              state     <= (tail_slot == 2'd3) ? HEADER : SLOT_DIVIDE;
            end
          end
          HEADER: begin
            state <= (general_used == GENERAL_WORDS) ? FINISH : CLEAR;
          end
          CLEAR: begin
            if (general_addr == 8'd255) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if (input_ended) begin
              parse_done <= 1'b1;
              state      <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Subframe and PLP fields
  // ==========================================================================

  logic [1:0]  subframe_fft_size;
  logic [3:0]  subframe_guard_interval;
  logic        subframe_mimo;
  logic        subframe_seen;
  logic [5:0]  plp_id;
  logic [23:0] plp_start;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe_fft_size       <= '0;
      subframe_guard_interval <= '0;
      subframe_mimo           <= 1'b0;
      subframe_sbs            <= 1'b0;
      subframe_seen           <= 1'b0;
      bsid_sent               <= 1'b0;
      plp_layer               <= '0;
      plp_coded               <= 1'b0;
      plp_ti_mode             <= '0;
      plp_mod                 <= '0;
      plp_type                <= 1'b0;
      hti_blocks_left         <= '0;
    end else if (parse_detail) begin
      subframe_seen <= 1'b0;
    end else if (group_pop) begin
      case (state)
        HEAD: begin
          bsid_sent <= window[39:36] != 4'd0;
        end
        SUBFRAME: begin
          subframe_seen <= 1'b1;
          if (subframe_index == 8'd0) begin
            subframe_fft_size       <= first_sub_fft_size;
            subframe_guard_interval <= first_sub_guard_interval;
            subframe_mimo           <= first_sub_mimo;
            subframe_sbs            <= first_sub_sbs_first | first_sub_sbs_last;
          end else begin
            subframe_fft_size       <= window_fft_size;
            subframe_guard_interval <= window_guard_interval;
            subframe_mimo           <= window_mimo;
            subframe_sbs            <= window_sbs;
          end
        end
        PLP_ID: begin
          plp_layer <= window_plp_layer;
        end
        PLP_SIZE: begin
          plp_coded <= window_plp_fec_type <= 4'd5;
        end
        PLP_CODING: begin
          plp_ti_mode <= window_plp_ti_mode;
          plp_mod     <= window_plp_mod;
        end
        PLP_BLOCK: begin
          plp_type <= (plp_layer == 2'd0) & window_plp_type;
        end
        PLP_INTERLEAVER: begin
          hti_blocks_left <= window_hti_inter_subframe ? window_hti_num_ti_blocks : 4'd0;
        end
        PLP_HTI_BLOCKS: begin
          if (hti_blocks_left != 4'd0) begin
            hti_blocks_left <= hti_blocks_left - 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (group_pop && state == PLP_ID) begin
      plp_id    <= window_plp_id;
      plp_start <= window_plp_start;
    end
  end

  // L1D_plp_TI_extended_interleaving is taken as absent when the FEC type
  // sends no L1D_plp_mod, because only a sent QPSK modulation calls for it.
  assign plp_extended = (plp_ti_mode == 2'd1 || plp_ti_mode == 2'd2) & plp_coded & (plp_mod == 4'd0);

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [5:0]  select_id [4];
  logic [3:0]  select_enable;
  logic [3:0]  plp_match;
  logic [3:0]  plp_match_next;
  logic [7:0]  slot_subframe [4];
  logic [23:0] slot_start [4];
  logic [23:0] slot_subslice_interval [4];
  logic [3:0]  slot_fec_type [4];
  logic [3:0]  slot_mod [4];
  logic [3:0]  slot_cod [4];
  logic [1:0]  slot_ti_mode [4];

  // First layer-0 PLP of the selected id, over all subframes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      plp_match_next[k] = select_enable[k] & !slot_found[k]
                        & (window_plp_id == select_id[k])
                        & (window_plp_layer == 2'd0);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_enable <= '0;
      slot_found    <= '0;
      slot_type     <= '0;
      plp_match     <= '0;
    end else if (parse_detail) begin
      for (int k = 0; k < 4; k++) begin
        select_enable[k] <= plp_select[k][6];
      end
      slot_found <= '0;
      slot_type  <= '0;
      plp_match  <= '0;
    end else if (group_pop && state == PLP_ID) begin
      plp_match  <= plp_match_next;
      slot_found <= slot_found | plp_match_next;
    end else if (group_pop && state == PLP_BLOCK) begin
      for (int k = 0; k < 4; k++) begin
        if (plp_match[k]) begin
          slot_type[k] <= window_plp_type;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (parse_detail) begin
      for (int k = 0; k < 4; k++) begin
        select_id[k] <= plp_select[k][5:0];
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (group_pop && state == PLP_ID && plp_match_next[k]) begin
        slot_subframe[k] <= subframe_index;
        slot_start[k]    <= window_plp_start;
      end
      if (group_pop && state == PLP_SIZE && plp_match[k]) begin
        slot_size[k]     <= window_plp_size;
        slot_fec_type[k] <= window_plp_fec_type;
      end
      if (group_pop && state == PLP_CODING && plp_match[k]) begin
        slot_mod[k]     <= window_plp_mod;
        slot_cod[k]     <= window_plp_cod;
        slot_ti_mode[k] <= window_plp_ti_mode;
      end
      if (group_pop && state == PLP_SUBSLICE && plp_match[k] && plp_type) begin
        slot_num_subslices[k]     <= window_num_subslices;
        slot_subslice_interval[k] <= window_subslice_interval;
      end
    end
  end

  // Subslice length. The divisor is L1D_plp_num_subslices + 1, which
  // reaches 16,384 and needs 15 bits.
  l1p_divider #(
    .WIDTH (24)
  ) u_divider (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (slot_size[tail_slot]),
    .divisor   ({9'd0, {1'b0, slot_num_subslices[tail_slot]} + 15'd1}),
    .done      (divide_done),
    .quotient  (quotient),
    .remainder ()
  );

  // ==========================================================================
  // Map writes
  // ==========================================================================

  logic        plp_entry_kept;
  logic [6:0]  plp_count;
  logic [7:0]  subframe_count;
  logic [31:0] slot_word;
  logic [13:0] tail_num_subslices;
  logic [23:0] tail_subslice_interval;
  logic [23:0] tail_subslice_length;

  assign general_addr   = GENERAL_FIRST + general_used;
  assign subframe_count = !subframe_seen ? 8'd0
                        : (subframe_index == 8'hFF) ? 8'hFF
                        : subframe_index + 8'd1;

  // Type 0 is written as a single subslice as long as the PLP
  always_comb begin
    if (slot_type[tail_slot]) begin
      tail_num_subslices     = slot_num_subslices[tail_slot];
      tail_subslice_interval = slot_subslice_interval[tail_slot];
      tail_subslice_length   = quotient;
    end else begin
      tail_num_subslices     = 14'd0;
      tail_subslice_interval = 24'd0;
      tail_subslice_length   = slot_size[tail_slot];
    end
  end

  always_comb begin
    slot_word = '0;
    if (slot_found[tail_slot]) begin
      case (tail_word)
        3'd0:    slot_word = {1'b1, slot_type[tail_slot], 6'd0, slot_subframe[tail_slot],
                              10'd0, select_id[tail_slot]};
        3'd1:    slot_word = {8'd0, slot_start[tail_slot]};
        3'd2:    slot_word = {8'd0, slot_size[tail_slot]};
        3'd3:    slot_word = {18'd0, tail_num_subslices};
        3'd4:    slot_word = {8'd0, tail_subslice_interval};
        3'd5:    slot_word = {8'd0, tail_subslice_length};
        3'd6:    slot_word = {18'd0, slot_ti_mode[tail_slot], slot_fec_type[tail_slot],
                              slot_cod[tail_slot], slot_mod[tail_slot]};
        default: slot_word = '0;
      endcase
    end
  end

  // General entries go in parse order until one does not fit whole. After
  // the header the rest of the general area is cleared, because the map
  // must read 0 wherever the parse wrote nothing.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wr_en      <= 1'b0;
      map_wr_addr    <= '0;
      map_wr_data    <= '0;
      general_used   <= '0;
      plp_entry_kept <= 1'b0;
      plp_count      <= '0;
      map_overflow   <= 1'b0;
    end else begin
      map_wr_en <= 1'b0;
      if (parse_detail) begin
        general_used   <= '0;
        plp_entry_kept <= 1'b0;
        plp_count      <= '0;
        map_overflow   <= 1'b0;
      end else if (group_pop && state == NUM_PLP) begin
        if (!map_overflow && general_used < GENERAL_WORDS) begin
          map_wr_en    <= 1'b1;
          map_wr_addr  <= general_addr;
          map_wr_data  <= {2'b01, 6'd0, subframe_index, window_num_plp,
                           subframe_fft_size, subframe_guard_interval, 3'd0, subframe_mimo};
          general_used <= general_used + 8'd1;
        end else begin
          map_overflow <= 1'b1;
        end
      end else if (group_pop && state == PLP_ID) begin
        if (plp_count != 7'h7F) begin
          plp_count <= plp_count + 7'd1;
        end
      end else if (group_pop && state == PLP_SUBSLICE) begin
        if (!map_overflow && general_used < GENERAL_WORDS - 8'd1) begin
          map_wr_en      <= 1'b1;
          map_wr_addr    <= general_addr;
          map_wr_data    <= {2'b10, 6'd0, subframe_index, 2'd0, plp_type, plp_layer,
                             5'd0, plp_id};
          general_used   <= general_used + 8'd1;
          plp_entry_kept <= 1'b1;
        end else begin
          map_overflow   <= 1'b1;
          plp_entry_kept <= 1'b0;
        end
      end else if (group_pop && state == PLP_INTERLEAVER) begin
        if (plp_entry_kept) begin
          map_wr_en    <= 1'b1;
          map_wr_addr  <= general_addr;
          map_wr_data  <= {plp_mod, 4'd0, plp_start};
          general_used <= general_used + 8'd1;
        end
      end else if (state == SLOT_WRITE) begin
        map_wr_en   <= 1'b1;
        map_wr_addr <= {3'd0, tail_slot, tail_word};
        map_wr_data <= slot_word;
      end else if (state == HEADER) begin
        map_wr_en   <= 1'b1;
        map_wr_addr <= HEADER_ADDR;
        map_wr_data <= {8'd0, plp_count, map_overflow, general_used, subframe_count};
      end else if (state == CLEAR) begin
        map_wr_en    <= 1'b1;
        map_wr_addr  <= general_addr;
        map_wr_data  <= '0;
        general_used <= general_used + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Result flags
  // ==========================================================================

  // Extra parity, several RF channels, MIMO, LDM layers and the reserved TI
  // mode are flagged, because the parse does not follow their fields.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unsupported <= 1'b0;
      parse_error <= 1'b0;
    end else if (parse_detail) begin
      unsupported <= l1d_additional_parity_mode != 2'd0;
      parse_error <= 1'b0;
    end else begin
      if (group_fail) begin
        parse_error <= 1'b1;
      end
      if (group_pop) begin
        case (state)
          HEAD: begin
            if (window[35:33] != 3'd0) begin
              unsupported <= 1'b1;
            end
          end
          SUBFRAME: begin
            if (subframe_index == 8'd0 ? first_sub_mimo : window_mimo) begin
              unsupported <= 1'b1;
            end
          end
          PLP_ID: begin
            if (window_plp_layer != 2'd0) begin
              unsupported <= 1'b1;
            end
          end
          PLP_CODING: begin
            if (window_plp_ti_mode == 2'd3) begin
              unsupported <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
