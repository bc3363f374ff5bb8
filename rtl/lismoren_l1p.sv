// ============================================================================
// lismoren_l1p.sv  L1 signaling processor and PLP extractor top
// ============================================================================

module lismoren_l1p #(
  parameter int LANES = 16
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // cell input
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [31:0] cell_data,
  input  logic        cell_frame_start,
  input  logic        cell_preamble,
  input  logic        cell_subframe_start,

  // bootstrap
  input  logic        bs_valid,
  input  logic [2:0]  bs_l1b_mode,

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
  output logic        llr_abort,

  // hard-bit link
  input  logic        hb_valid,
  output logic        hb_ready,
  input  logic [31:0] hb_data,
  input  logic        hb_last,

  // PLP cell output
  output logic        plp_valid,
  input  logic        plp_ready,
  output logic [31:0] plp_data,
  output logic [1:0]  plp_slot,
  output logic        plp_first,
  output logic        plp_last,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;

  l1p_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Scan chains are stitched into these ports after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Cell input and store
  // ==========================================================================

  logic        store_in_valid;
  logic        store_in_ready;
  logic [31:0] store_in_data;
  logic        store_out_valid;
  logic        store_out_ready;
  logic [31:0] store_out_data;
  logic        store_flush;
  logic        data_cell_valid;
  logic        data_cell_ready;
  logic [31:0] data_cell_data;
  logic        data_cell_subframe_start;
  logic        data_cell_frame_first;
  logic        frame_start;
  logic        preamble_error;
  logic [2:0]  l1b_mode;
  logic        l1b_mode_valid;
  logic [2:0]  frame_mode;
  logic        frame_mode_valid;
  logic [18:0] l1d_cells;
  logic        l1d_cells_valid;
  logic        frame_drop;
  logic        frame_open;
  logic        frame_cut;
  logic        layout_load;
  logic [3:0]  layout_symbols;
  logic [12:0] layout_rows;

  l1p_cell_input u_cell_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cell_valid          (cell_valid),
    .cell_ready          (cell_ready),
    .cell_data           (cell_data),
    .cell_frame_start    (cell_frame_start),
    .cell_preamble       (cell_preamble),
    .cell_subframe_start (cell_subframe_start),
    .bs_valid            (bs_valid),
    .bs_l1b_mode         (bs_l1b_mode),
    .st_valid            (store_in_valid),
    .st_ready            (store_in_ready),
    .st_data             (store_in_data),
    .dc_valid            (data_cell_valid),
    .dc_ready            (data_cell_ready),
    .dc_data             (data_cell_data),
    .dc_subframe_start   (data_cell_subframe_start),
    .dc_frame_first      (data_cell_frame_first),
    .frame_start         (frame_start),
    .l1_last_cell        (),
    .preamble_error      (preamble_error),
    .frame_cut           (frame_cut),
    .l1b_mode            (l1b_mode),
    .l1b_mode_valid      (l1b_mode_valid),
    .frame_mode          (frame_mode),
    .frame_mode_valid    (frame_mode_valid),
    .l1d_cells           (l1d_cells),
    .l1d_cells_valid     (l1d_cells_valid),
    .frame_drop          (frame_drop),
    .frame_open          (frame_open)
  );

  l1p_cell_store u_cell_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_valid         (store_in_valid),
    .in_ready         (store_in_ready),
    .in_data          (store_in_data),
    .out_valid        (store_out_valid),
    .out_ready        (store_out_ready),
    .out_data         (store_out_data),
    .flush            (store_flush),
    .layout_load      (layout_load),
    .layout_symbols   (layout_symbols),
    .layout_rows      (layout_rows)
  );

  // ==========================================================================
  // Formatter with the demapper
  // ==========================================================================

  logic        cw_start;
  logic        cw_is_detail;
  logic [2:0]  cw_mode;
  logic [12:0] cw_k_sig;
  logic [3:0]  cw_symbols;
  logic        cw_abort;
  logic        cw_done;
  logic        cw_error;
  logic        first_beat;
  logic        cw_code;
  logic [12:0] cw_n_outer;
  logic [2:0]  cw_row;
  logic [4:0]  cw_n_pad;
  logic [8:0]  cw_n_short_part;
  logic [13:0] cw_cells;
  logic        cw_sizes_valid;
  logic        link_held;
  logic        link_abort;

  l1p_formatter #(
    .LANES (LANES)
  ) u_formatter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cw_abort        (cw_abort),
    .cw_start        (cw_start),
    .cw_is_detail    (cw_is_detail),
    .cw_mode         (cw_mode),
    .cw_k_sig        (cw_k_sig),
    .cw_symbols      (cw_symbols),
    .cw_done         (cw_done),
    .cw_error        (cw_error),
    .first_beat      (first_beat),
    .cw_code         (cw_code),
    .cw_n_outer      (cw_n_outer),
    .cw_row          (cw_row),
    .cw_n_pad        (cw_n_pad),
    .cw_n_short_part (cw_n_short_part),
    .cw_cells        (cw_cells),
    .cw_sizes_valid  (cw_sizes_valid),
    .in_valid        (store_out_valid),
    .in_ready        (store_out_ready),
    .in_data         (store_out_data),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_addr        (llr_addr),
    .llr_mask        (llr_mask),
    .llr_add         (llr_add),
    .llr_first       (llr_first),
    .llr_last        (llr_last),
    .llr_code        (llr_code),
    .link_held       (link_held)
  );

  // A beat presented when a frame is aborted stays until the decoder takes
  // it, and llr_abort stays high until then.
  assign llr_abort = link_abort | link_held;

  // ==========================================================================
  // Hard bits, BCH and CRC
  // ==========================================================================

  logic        discard;
  logic [7:0]  expected_words;
  logic        hb_cw_ready;
  logic        hb_length_error;
  logic        hb_release;
  logic        hb_rd_en;
  logic [7:0]  hb_rd_addr;
  logic [31:0] hb_rd_data;
  logic        bch_start;
  logic        bch_done;
  logic [3:0]  bch_corrected;
  logic        bch_uncorrectable;
  logic        bch_byte_valid;
  logic        bch_byte_ready;
  logic [7:0]  bch_byte_data;
  logic        bch_byte_last;
  logic        crc_start;
  logic [12:0] crc_bytes;
  logic        crc_done;
  logic        crc_ok;
  logic        checked_valid;
  logic        checked_ready;
  logic [7:0]  checked_data;
  logic        checked_last;

  l1p_hardbit_buffer u_hardbit_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hb_valid       (hb_valid),
    .hb_ready       (hb_ready),
    .hb_data        (hb_data),
    .hb_last        (hb_last),
    .expected_words (expected_words),
    .discard        (discard),
    .cw_ready       (hb_cw_ready),
    .word_count     (),
    .length_error   (hb_length_error),
    .cw_release     (hb_release),
    .rd_en          (hb_rd_en),
    .rd_addr        (hb_rd_addr),
    .rd_data        (hb_rd_data)
  );

  // All L1-Detail codewords of a frame have the same sizes, so the BCH
  // decoder can take the formatter's current sizes when it starts.
  l1p_bch_decoder u_bch_decoder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (bch_start),
    .n_outer       (cw_n_outer),
    .row           (cw_row),
    .n_pad         (cw_n_pad),
    .n_short_part  (cw_n_short_part),
    .rd_en         (hb_rd_en),
    .rd_addr       (hb_rd_addr),
    .rd_data       (hb_rd_data),
    .cw_release    (hb_release),
    .byte_valid    (bch_byte_valid),
    .byte_ready    (bch_byte_ready),
    .byte_data     (bch_byte_data),
    .byte_last     (bch_byte_last),
    .done          (bch_done),
    .corrected     (bch_corrected),
    .uncorrectable (bch_uncorrectable)
  );

  l1p_l1_checker u_l1_checker (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .crc_start (crc_start),
    .crc_bytes (crc_bytes),
    .in_valid  (bch_byte_valid),
    .in_ready  (bch_byte_ready),
    .in_data   (bch_byte_data),
    .in_last   (bch_byte_last),
    .out_valid (checked_valid),
    .out_ready (checked_ready),
    .out_data  (checked_data),
    .out_last  (checked_last),
    .crc_done  (crc_done),
    .crc_ok    (crc_ok)
  );

  // ==========================================================================
  // Parser and PLP map
  // ==========================================================================

  logic [3:0][6:0] plp_select;
  logic [167:0]    l1b_fields;
  logic            parse_basic;
  logic            parse_detail;
  logic            basic_done;
  logic            parse_done;
  logic            map_overflow;
  logic            unsupported;
  logic            parse_error;
  logic [12:0]     l1d_size_bytes;
  logic [2:0]      l1d_fec_type;
  logic [1:0]      l1d_additional_parity_mode;
  logic [18:0]     l1d_total_cells;
  logic [2:0]      preamble_num_symbols;
  logic            map_wr_en;
  logic [7:0]      map_wr_addr;
  logic [31:0]     map_wr_data;
  logic            map_rd_en;
  logic [7:0]      map_rd_addr;
  logic            map_rd_grant;
  logic            map_rd_valid;
  logic [31:0]     map_rd_data;
  logic            win_req;
  logic [7:0]      win_addr;
  logic            win_done;
  logic [31:0]     win_data;

  l1p_l1_parser u_l1_parser (
    .clk                               (clk),
    .rst_n                             (core_rst_n),
    .scan_en                           (scan_en),
    .parse_basic                       (parse_basic),
    .parse_detail                      (parse_detail),
    .plp_select                        (plp_select),
    .in_valid                          (checked_valid),
    .in_ready                          (checked_ready),
    .in_data                           (checked_data),
    .in_last                           (checked_last),
    .l1b_fields                        (l1b_fields),
    .basic_done                        (basic_done),
    .l1d_size_bytes                    (l1d_size_bytes),
    .l1d_fec_type                      (l1d_fec_type),
    .l1d_additional_parity_mode        (l1d_additional_parity_mode),
    .l1d_total_cells                   (l1d_total_cells),
    .num_subframes                     (),
    .preamble_num_symbols              (preamble_num_symbols),
    .time_info_flag                    (),
    .first_sub_mimo                    (),
    .first_sub_miso                    (),
    .first_sub_fft_size                (),
    .first_sub_reduced_carriers        (),
    .first_sub_guard_interval          (),
    .first_sub_num_ofdm_symbols        (),
    .first_sub_scattered_pilot_pattern (),
    .first_sub_scattered_pilot_boost   (),
    .first_sub_sbs_first               (),
    .first_sub_sbs_last                (),
    .map_wr_en                         (map_wr_en),
    .map_wr_addr                       (map_wr_addr),
    .map_wr_data                       (map_wr_data),
    .parse_done                        (parse_done),
    .map_overflow                      (map_overflow),
    .unsupported                       (unsupported),
    .parse_error                       (parse_error)
  );

  l1p_plp_map u_plp_map (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .wr_en              (map_wr_en),
    .wr_addr            (map_wr_addr),
    .wr_data            (map_wr_data),
    .extractor_rd_en    (map_rd_en),
    .extractor_rd_addr  (map_rd_addr),
    .extractor_rd_grant (map_rd_grant),
    .extractor_rd_valid (map_rd_valid),
    .extractor_rd_data  (map_rd_data),
    .win_req            (win_req),
    .win_addr           (win_addr),
    .win_done           (win_done),
    .win_data           (win_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        table_valid;
  logic        basic_good;
  logic        frame_bad;
  logic        status_map_overflow;
  logic        status_unsupported;
  logic [6:0]  error_cause;
  logic        event_table_valid;
  logic        event_frame_bad;
  logic        event_map_overflow;
  logic        count_frame;
  logic        count_good_frame;
  logic        count_codeword;
  logic        count_corrected;
  logic        count_uncorrectable;
  logic        count_crc_error;
  logic [3:0]  bits_corrected;

  l1p_sequencer u_sequencer (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .frame_start                (frame_start),
    .preamble_error             (preamble_error),
    .frame_cut                  (frame_cut),
    .l1b_mode                   (frame_mode),
    .l1b_mode_valid             (frame_mode_valid),
    .l1d_cells                  (l1d_cells),
    .l1d_cells_valid            (l1d_cells_valid),
    .frame_drop                 (frame_drop),
    .frame_open                 (frame_open),
    .store_flush                (store_flush),
    .layout_load                (layout_load),
    .layout_symbols             (layout_symbols),
    .layout_rows                (layout_rows),
    .cw_start                   (cw_start),
    .cw_is_detail               (cw_is_detail),
    .cw_mode                    (cw_mode),
    .cw_k_sig                   (cw_k_sig),
    .cw_symbols                 (cw_symbols),
    .cw_abort                   (cw_abort),
    .cw_done                    (cw_done),
    .cw_error                   (cw_error),
    .cw_sizes_valid             (cw_sizes_valid),
    .cw_cells                   (cw_cells),
    .first_beat                 (first_beat),
    .llr_abort                  (link_abort),
    .discard                    (discard),
    .expected_words             (expected_words),
    .cw_ready                   (hb_cw_ready),
    .length_error               (hb_length_error),
    .bch_start                  (bch_start),
    .bch_done                   (bch_done),
    .bch_corrected              (bch_corrected),
    .bch_uncorrectable          (bch_uncorrectable),
    .crc_start                  (crc_start),
    .crc_bytes                  (crc_bytes),
    .crc_done                   (crc_done),
    .crc_ok                     (crc_ok),
    .parse_basic                (parse_basic),
    .parse_detail               (parse_detail),
    .basic_done                 (basic_done),
    .parse_done                 (parse_done),
    .map_overflow               (map_overflow),
    .unsupported                (unsupported),
    .parse_error                (parse_error),
    .l1d_size_bytes             (l1d_size_bytes),
    .l1d_fec_type               (l1d_fec_type),
    .l1d_additional_parity_mode (l1d_additional_parity_mode),
    .l1d_total_cells            (l1d_total_cells),
    .preamble_num_symbols       (preamble_num_symbols),
    .table_valid                (table_valid),
    .basic_good                 (basic_good),
    .frame_bad                  (frame_bad),
    .status_map_overflow        (status_map_overflow),
    .status_unsupported         (status_unsupported),
    .error_cause                (error_cause),
    .event_table_valid          (event_table_valid),
    .event_frame_bad            (event_frame_bad),
    .event_map_overflow         (event_map_overflow),
    .count_frame                (count_frame),
    .count_good_frame           (count_good_frame),
    .count_codeword             (count_codeword),
    .count_corrected            (count_corrected),
    .count_uncorrectable        (count_uncorrectable),
    .count_crc_error            (count_crc_error),
    .bits_corrected             (bits_corrected)
  );

  // ==========================================================================
  // Extractor
  // ==========================================================================

  l1p_extractor u_extractor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .table_valid       (table_valid),
    .frame_start       (frame_start),
    .frame_drop        (frame_drop),
    .map_rd_en         (map_rd_en),
    .map_rd_addr       (map_rd_addr),
    .map_rd_grant      (map_rd_grant),
    .map_rd_valid      (map_rd_valid),
    .map_rd_data       (map_rd_data),
    .dc_valid          (data_cell_valid),
    .dc_ready          (data_cell_ready),
    .dc_data           (data_cell_data),
    .dc_subframe_start (data_cell_subframe_start),
    .dc_frame_first    (data_cell_frame_first),
    .plp_valid         (plp_valid),
    .plp_ready         (plp_ready),
    .plp_data          (plp_data),
    .plp_slot          (plp_slot),
    .plp_first         (plp_first),
    .plp_last          (plp_last)
  );

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq;

  l1p_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .win_req             (win_req),
    .win_addr            (win_addr),
    .win_data            (win_data),
    .win_done            (win_done),
    .table_valid         (table_valid),
    .frame_bad           (frame_bad),
    .map_overflow        (status_map_overflow),
    .busy                (frame_open),
    .unsupported         (status_unsupported),
    .l1b_mode            (l1b_mode),
    .l1b_mode_valid      (l1b_mode_valid),
    .error_cause         (error_cause),
    .l1b_fields          (l1b_fields),
    .l1b_fields_valid    (basic_good),
    .event_table_valid   (event_table_valid),
    .event_frame_bad     (event_frame_bad),
    .event_map_overflow  (event_map_overflow),
    .count_frame         (count_frame),
    .count_good_frame    (count_good_frame),
    .count_codeword      (count_codeword),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_crc_error     (count_crc_error),
    .bits_corrected      (bits_corrected),
    .plp_select          (plp_select),
    .irq                 (irq)
  );

  l1p_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .irq         (irq)
  );

endmodule
