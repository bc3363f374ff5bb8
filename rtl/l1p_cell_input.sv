// ============================================================================
// l1p_cell_input.sv  Cell and bootstrap ports, routing by count
// ============================================================================

module l1p_cell_input (
  input  logic        clk,
  input  logic        rst_n,

  // Cell port
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [31:0] cell_data,
  input  logic        cell_frame_start,
  input  logic        cell_preamble,
  input  logic        cell_subframe_start,

  // Bootstrap port
  input  logic        bs_valid,
  input  logic [2:0]  bs_l1b_mode,

  // L1 cells to the store
  output logic        st_valid,
  input  logic        st_ready,
  output logic [31:0] st_data,

  // Data cells to the extractor
  output logic        dc_valid,
  input  logic        dc_ready,
  output logic [31:0] dc_data,
  output logic        dc_subframe_start,
  output logic        dc_frame_first,

  // Frame events
  output logic        frame_start,
  output logic        l1_last_cell,
  output logic        preamble_error,
  output logic        frame_cut,
  output logic [2:0]  l1b_mode,
  output logic        l1b_mode_valid,
  output logic [2:0]  frame_mode,
  output logic        frame_mode_valid,

  // Frame control
  input  logic [18:0] l1d_cells,
  input  logic        l1d_cells_valid,
  input  logic        frame_drop,
  input  logic        frame_open
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Bootstrap mode
  logic       bs_valid_q;
  logic [2:0] bs_mode_q;
  logic [2:0] accept_mode;
  logic       accept_mode_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_valid_q     <= 1'b0;
      bs_mode_q      <= '0;
      l1b_mode       <= '0;
      l1b_mode_valid <= 1'b0;
    end else begin
      bs_valid_q <= bs_valid;
      bs_mode_q  <= bs_l1b_mode;
      if (bs_valid_q) begin
        l1b_mode       <= bs_mode_q;
        l1b_mode_valid <= bs_mode_q != 3'd0;
      end
    end
  end

  // Each cell carries the mode captured by its acceptance edge, because the
  // next frame's bootstrap pulse may come while a frame start cell still
  // waits in the port buffer. The registered pulse is bypassed, since the
  // capture itself lags it by one edge.
  assign accept_mode       = bs_valid_q ? bs_mode_q : l1b_mode;
  assign accept_mode_valid = bs_valid_q ? (bs_mode_q != 3'd0) : l1b_mode_valid;

  // Port buffer
  logic        head_valid;
  logic        head_ready;
  logic [38:0] head;
  logic [31:0] head_data;
  logic        head_frame_start;
  logic        head_preamble;
  logic        head_subframe_start;
  logic [2:0]  head_mode;
  logic        head_mode_valid;

  l1p_skid_buffer #(.WIDTH(39)) port_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (cell_valid),
    .in_ready  (cell_ready),
    .in_data   ({accept_mode_valid, accept_mode, cell_subframe_start, cell_preamble,
                 cell_frame_start, cell_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign head_data           = head[31:0];
  assign head_frame_start    = head[32];
  assign head_preamble       = head[33];
  assign head_subframe_start = head[34];
  assign head_mode           = head[37:35];
  assign head_mode_valid     = head[38];

  // ==========================================================================
  // Routing
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_BASIC,
    PHASE_DETAIL_WAIT,
    PHASE_DETAIL,
    PHASE_DATA
  } phase_t;

  phase_t      phase;
  logic [18:0] remaining;
  logic        first_data_pending;
  logic [11:0] basic_cells;
  logic        dropping;
  logic        store_free;
  logic        data_free;
  logic        can_start;
  logic        take;
  logic        start_frame;
  logic        to_store;
  logic        to_data;
  logic        last_basic;
  logic        last_detail;

  // L1-Basic cells of each mode
  always_comb begin
    unique case (head_mode)
      3'd1:    basic_cells = 12'd3820;
      3'd2:    basic_cells = 12'd934;
      3'd3:    basic_cells = 12'd484;
      3'd4:    basic_cells = 12'd259;
      3'd5:    basic_cells = 12'd163;
      3'd6:    basic_cells = 12'd112;
      3'd7:    basic_cells = 12'd69;
      default: basic_cells = 12'd0;
    endcase
  end

  // The sequencer lowers frame_drop one cycle after frame_start, so the
  // drop is masked in that cycle to keep the new frame's second cell.
  assign dropping   = frame_drop & ~frame_start;
  assign store_free = ~st_valid | st_ready;
  assign data_free  = ~dc_valid | dc_ready;

  // A frame start also waits for the data cell stage to empty, because the
  // extractor clears its slots at frame_start and would lose a cell of the
  // previous frame that is still held there by a stalled PLP output.
  assign can_start  = ~frame_open & ~frame_start & data_free & (store_free | ~head_mode_valid);

  always_comb begin
    head_ready  = 1'b0;
    start_frame = 1'b0;
    to_store    = 1'b0;
    to_data     = 1'b0;
    if (head_frame_start) begin
      head_ready  = can_start;
      start_frame = can_start;
      to_store    = can_start & head_mode_valid;
    end else if (dropping || phase == PHASE_IDLE) begin
      head_ready = 1'b1;
    end else begin
      unique case (phase)
        PHASE_BASIC, PHASE_DETAIL: begin
          head_ready = store_free;
          to_store   = store_free;
        end
        PHASE_DATA: begin
          head_ready = data_free;
          to_data    = data_free;
        end
        default: begin
          head_ready = 1'b0;
        end
      endcase
    end
  end

  assign take        = head_valid & head_ready;

  // A new frame while L1 cells are still due cuts the open frame short. The
  // cell waits until the sequencer has closed that frame.
  assign frame_cut = head_valid & head_frame_start & ~dropping &
                     (phase == PHASE_BASIC || phase == PHASE_DETAIL);
  assign last_basic  = phase == PHASE_BASIC && remaining == 19'd1;
  assign last_detail = phase == PHASE_DETAIL && remaining == 19'd1;

  // Frame phase and cell count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase              <= PHASE_IDLE;
      remaining          <= '0;
      first_data_pending <= 1'b0;
      frame_start        <= 1'b0;
      l1_last_cell       <= 1'b0;
      preamble_error     <= 1'b0;
      frame_mode         <= '0;
      frame_mode_valid   <= 1'b0;
    end else begin
      frame_start    <= 1'b0;
      l1_last_cell   <= 1'b0;
      preamble_error <= 1'b0;

      if (take && start_frame) begin
        frame_start        <= 1'b1;
        frame_mode         <= head_mode;
        frame_mode_valid   <= head_mode_valid;
        first_data_pending <= 1'b1;
        preamble_error     <= head_mode_valid & ~head_preamble;
        remaining          <= 19'(basic_cells) - 19'd1;
        phase              <= head_mode_valid ? PHASE_BASIC : PHASE_IDLE;
      end else if (take && to_store) begin
        preamble_error <= ~head_preamble;
        remaining      <= remaining - 19'd1;
        if (last_basic) begin
          phase <= PHASE_DETAIL_WAIT;
        end
        if (last_detail) begin
          phase        <= PHASE_DATA;
          l1_last_cell <= 1'b1;
        end
      end else if (take && to_data) begin
        first_data_pending <= 1'b0;
      end else if (phase == PHASE_DETAIL_WAIT && l1d_cells_valid && !dropping) begin
        remaining <= l1d_cells;
        if (l1d_cells == 19'd0) begin
          phase        <= PHASE_DATA;
          l1_last_cell <= 1'b1;
        end else begin
          phase <= PHASE_DETAIL;
        end
      end
    end
  end

  // ==========================================================================
  // Output stages
  // ==========================================================================

  // A dropped frame also clears the staged cells, so that none enters the
  // store after its flush. The first cell of the next frame is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_data  <= '0;
    end else if (take && to_store) begin
      st_valid <= 1'b1;
      st_data  <= head_data;
    end else if (dropping || st_ready) begin
      st_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_valid          <= 1'b0;
      dc_data           <= '0;
      dc_subframe_start <= 1'b0;
      dc_frame_first    <= 1'b0;
    end else if (take && to_data) begin
      dc_valid          <= 1'b1;
      dc_data           <= head_data;
      dc_subframe_start <= head_subframe_start;
      dc_frame_first    <= first_data_pending;
    end else if (dropping || dc_ready) begin
      dc_valid <= 1'b0;
    end
  end

endmodule
