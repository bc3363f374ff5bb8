// ============================================================================
// l1p_registers.sv  Control, status and counter registers
// ============================================================================

module l1p_registers (
  input  logic         clk,
  input  logic         rst_n,

  // Access from the bridge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  // Only the low bits of a write are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // PLP map window
  output logic         win_req,
  output logic [7:0]   win_addr,
  input  logic [31:0]  win_data,
  input  logic         win_done,

  // Status
  input  logic         table_valid,
  input  logic         frame_bad,
  input  logic         map_overflow,
  input  logic         busy,
  input  logic         unsupported,
  input  logic [2:0]   l1b_mode,
  input  logic         l1b_mode_valid,
  input  logic [6:0]   error_cause,
  input  logic [167:0] l1b_fields,
  input  logic         l1b_fields_valid,

  // Interrupt events
  input  logic         event_table_valid,
  input  logic         event_frame_bad,
  input  logic         event_map_overflow,

  // Counter events
  input  logic         count_frame,
  input  logic         count_good_frame,
  input  logic         count_codeword,
  input  logic         count_corrected,
  input  logic         count_uncorrectable,
  input  logic         count_crc_error,
  input  logic [3:0]   bits_corrected,

  // Control
  output logic [3:0][6:0] plp_select,
  output logic         irq
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_STATUS           = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE       = 10'h003;
  localparam logic [9:0] ADDR_ERROR_CAUSE      = 10'h004;
  localparam logic [9:0] ADDR_FRAME_COUNT      = 10'h005;
  localparam logic [9:0] ADDR_GOOD_FRAMES      = 10'h006;
  localparam logic [9:0] ADDR_CW_COUNT         = 10'h007;
  localparam logic [9:0] ADDR_CW_CORRECTED     = 10'h008;
  localparam logic [9:0] ADDR_CW_UNCORRECTABLE = 10'h009;
  localparam logic [9:0] ADDR_CRC_ERRORS       = 10'h00A;
  localparam logic [9:0] ADDR_BIT_CORRECTIONS  = 10'h00B;
  localparam logic [9:0] ADDR_LAST_ERROR       = 10'h00C;
  localparam logic [9:0] ADDR_PLP_SELECT0      = 10'h010;
  localparam logic [9:0] ADDR_PLP_SELECT1      = 10'h011;
  localparam logic [9:0] ADDR_PLP_SELECT2      = 10'h012;
  localparam logic [9:0] ADDR_PLP_SELECT3      = 10'h013;
  localparam logic [9:0] ADDR_L1B_FIELDS0      = 10'h020;
  localparam logic [9:0] ADDR_L1B_FIELDS1      = 10'h021;
  localparam logic [9:0] ADDR_L1B_FIELDS2      = 10'h022;
  localparam logic [9:0] ADDR_L1B_FIELDS3      = 10'h023;
  localparam logic [9:0] ADDR_L1B_FIELDS4      = 10'h024;
  localparam logic [9:0] ADDR_L1B_FIELDS5      = 10'h025;

  localparam logic [31:0] ID_VALUE = 32'h4C31_5031;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] frame_counter;
  logic [31:0] good_frame_counter;
  logic [31:0] codeword_counter;
  logic [31:0] corrected_counter;
  logic [31:0] uncorrectable_counter;
  logic [31:0] crc_error_counter;
  logic [31:0] bit_counter;
  logic [6:0]  last_error_cause;
  logic [15:0] last_error_frame;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0]  word;
  logic        aligned;
  logic        window_hit;
  logic        readable;
  logic        writable;
  logic [31:0] read_value;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [3:0]  write_plp_select;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_events;
  logic [191:0] l1b_words;

  assign word       = reg_addr[11:2];
  assign aligned    = reg_addr[1:0] == 2'b00;
  assign window_hit = aligned & (word[9:8] == 2'b01);
  // The parser fills its field register before the CRC is known
  assign l1b_words  = l1b_fields_valid ? {l1b_fields, 24'b0} : '0;

  // Read value and mapped addresses
  always_comb begin
    read_value = '0;
    readable   = aligned;
    writable   = 1'b0;
    unique case (word)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value[0]    = table_valid;
        read_value[1]    = frame_bad;
        read_value[2]    = map_overflow;
        read_value[3]    = busy;
        read_value[4]    = unsupported;
        read_value[10:8] = l1b_mode;
        read_value[11]   = l1b_mode_valid;
      end
      ADDR_IRQ_STATUS: begin
        read_value[2:0] = irq_status;
        writable        = aligned;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[2:0] = irq_enable;
        writable        = aligned;
      end
      ADDR_ERROR_CAUSE: begin
        read_value[6:0] = error_cause;
      end
      ADDR_FRAME_COUNT:      read_value = frame_counter;
      ADDR_GOOD_FRAMES:      read_value = good_frame_counter;
      ADDR_CW_COUNT:         read_value = codeword_counter;
      ADDR_CW_CORRECTED:     read_value = corrected_counter;
      ADDR_CW_UNCORRECTABLE: read_value = uncorrectable_counter;
      ADDR_CRC_ERRORS:       read_value = crc_error_counter;
      ADDR_BIT_CORRECTIONS:  read_value = bit_counter;
      ADDR_LAST_ERROR: begin
        read_value[6:0]   = last_error_cause;
        read_value[31:16] = last_error_frame;
      end
      ADDR_PLP_SELECT0, ADDR_PLP_SELECT1, ADDR_PLP_SELECT2, ADDR_PLP_SELECT3: begin
        read_value[6:0] = plp_select[word[1:0]];
        writable        = aligned;
      end
      ADDR_L1B_FIELDS0:      read_value = l1b_words[191:160];
      ADDR_L1B_FIELDS1:      read_value = l1b_words[159:128];
      ADDR_L1B_FIELDS2:      read_value = l1b_words[127:96];
      ADDR_L1B_FIELDS3:      read_value = l1b_words[95:64];
      ADDR_L1B_FIELDS4:      read_value = l1b_words[63:32];
      ADDR_L1B_FIELDS5:      read_value = l1b_words[31:0];
      default: begin
        readable = window_hit;
      end
    endcase
  end

  assign write_irq_status    = reg_req & reg_write & writable & (word == ADDR_IRQ_STATUS);
  assign write_irq_enable    = reg_req & reg_write & writable & (word == ADDR_IRQ_ENABLE);
  assign irq_clear           = write_irq_status ? reg_wdata[2:0] : 3'b000;
  assign irq_events          = {event_map_overflow, event_frame_bad, event_table_valid};

  for (genvar slot = 0; slot < 4; slot++) begin : g_select_write
    assign write_plp_select[slot] = reg_req & reg_write & writable & (word == ADDR_PLP_SELECT0 + 10'(slot));
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        plp_select[slot] <= '0;
      end else if (write_plp_select[slot]) begin
        plp_select[slot] <= reg_wdata[6:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counter         <= '0;
      good_frame_counter    <= '0;
      codeword_counter      <= '0;
      corrected_counter     <= '0;
      uncorrectable_counter <= '0;
      crc_error_counter     <= '0;
      bit_counter           <= '0;
    end else begin
      if (count_frame) begin
        frame_counter <= frame_counter + 32'd1;
      end
      if (count_good_frame) begin
        good_frame_counter <= good_frame_counter + 32'd1;
      end
      if (count_codeword) begin
        codeword_counter <= codeword_counter + 32'd1;
        bit_counter      <= bit_counter + 32'(bits_corrected);
      end
      if (count_corrected) begin
        corrected_counter <= corrected_counter + 32'd1;
      end
      if (count_uncorrectable) begin
        uncorrectable_counter <= uncorrectable_counter + 32'd1;
      end
      if (count_crc_error) begin
        crc_error_counter <= crc_error_counter + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Last error
  // ==========================================================================

  // Loaded on the frame-bad event, with IRQ_STATUS[1]. ERROR_CAUSE was set
  // on the edge before and holds in this cycle. The frame counter lags the
  // frame start by one edge, so a frame start still in flight is added: a
  // frame marked bad at its own start then records its own number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_error_cause <= '0;
      last_error_frame <= '0;
    end else if (event_frame_bad) begin
      last_error_cause <= error_cause;
      last_error_frame <= frame_counter[15:0] + 16'(count_frame);
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // A window read holds win_req until the map answers with win_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      win_req   <= 1'b0;
      win_addr  <= '0;
    end else begin
      reg_done <= 1'b0;

      if (reg_req) begin
        if (window_hit && !reg_write) begin
          win_req  <= 1'b1;
          win_addr <= word[7:0];
        end else begin
          reg_done  <= 1'b1;
          reg_rdata <= (reg_write || !readable) ? 32'd0 : read_value;
          reg_error <= reg_write ? !writable : !readable;
        end
      end

      if (win_req && win_done) begin
        win_req   <= 1'b0;
        reg_done  <= 1'b1;
        reg_rdata <= win_data;
        reg_error <= 1'b0;
      end
    end
  end

endmodule
