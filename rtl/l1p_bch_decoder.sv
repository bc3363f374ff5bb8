// ============================================================================
// l1p_bch_decoder.sv  BCH t=12 decoder over the unshortened bits
// ============================================================================

module l1p_bch_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [12:0] n_outer,
  input  logic [2:0]  row,
  input  logic [4:0]  n_pad,
  input  logic [8:0]  n_short_part,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        cw_release,
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  output logic        done,
  output logic [3:0]  corrected,
  output logic        uncorrectable
);

  typedef enum logic [2:0] {
    DECODER_IDLE,
    DECODER_LOAD_SYNDROMES,
    DECODER_SYNDROMES,
    DECODER_KEY_EQUATION,
    DECODER_LOAD_OUTPUT,
    DECODER_OUTPUT
  } decoder_state_t;

  // BCH parity is 168 bits, 21 bytes
  localparam logic [9:0] PARITY_BYTES = 10'd21;

  decoder_state_t state;

  logic        decoder_clk;
  logic        clock_enable;

  logic [2:0]  row_q;
  logic [4:0]  n_pad_q;
  logic [5:0]  skip_bytes_q;
  logic [9:0]  total_last_q;
  logic [9:0]  info_last_q;
  logic        chien_enable;

  logic        advance;
  logic        reader_load;
  logic [9:0]  reader_last;
  logic        emit;
  logic        finish;
  logic        reader_busy;
  logic        data_valid;
  logic [7:0]  data;

  logic [24:1][13:0] syndrome;
  logic              syndrome_nonzero;
  logic [13:0]       beta;

  logic              key_start;
  logic              key_done;
  logic [12:0][13:0] locator;
  logic [4:0]        degree;

  logic [7:0]  roots;
  logic [3:0]  root_total;
  logic [9:0]  output_index;
  logic [3:0]  root_count;
  logic        correctable;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign clock_enable = start || state != DECODER_IDLE || done;

  l1p_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  assign advance     = !byte_valid || byte_ready;
  assign reader_load = (state == DECODER_LOAD_SYNDROMES) || (state == DECODER_LOAD_OUTPUT);
  assign reader_last = (state == DECODER_OUTPUT && !chien_enable) ? info_last_q : total_last_q;
  assign key_start   = (state == DECODER_SYNDROMES) && !reader_busy && syndrome_nonzero;
  assign correctable = degree <= 5'd12 && degree == {1'b0, root_count};

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= DECODER_IDLE;
      row_q         <= '0;
      n_pad_q       <= '0;
      skip_bytes_q  <= '0;
      total_last_q  <= '0;
      info_last_q   <= '0;
      chien_enable  <= 1'b0;
      cw_release    <= 1'b0;
      done          <= 1'b0;
      corrected     <= '0;
      uncorrectable <= 1'b0;
    end else begin
      cw_release <= 1'b0;
      done       <= 1'b0;

      case (state)
        DECODER_IDLE: begin
          if (start) begin
            state        <= DECODER_LOAD_SYNDROMES;
            row_q        <= row;
            n_pad_q      <= n_pad;
            skip_bytes_q <= n_short_part[8:3];
            total_last_q <= n_outer[12:3] - 10'd1;
            info_last_q  <= n_outer[12:3] - PARITY_BYTES - 10'd1;
          end
        end

        DECODER_LOAD_SYNDROMES: begin
          state <= DECODER_SYNDROMES;
        end

        DECODER_SYNDROMES: begin
          if (!reader_busy) begin
            chien_enable <= syndrome_nonzero;
            state        <= syndrome_nonzero ? DECODER_KEY_EQUATION : DECODER_LOAD_OUTPUT;
          end
        end

        DECODER_KEY_EQUATION: begin
          if (key_done) begin
            state <= DECODER_LOAD_OUTPUT;
          end
        end

        DECODER_LOAD_OUTPUT: begin
          state <= DECODER_OUTPUT;
        end

        DECODER_OUTPUT: begin
          if (finish) begin
            cw_release <= 1'b1;
          end
          if (!reader_busy && !byte_valid) begin
            state         <= DECODER_IDLE;
            done          <= 1'b1;
            uncorrectable <= chien_enable && !correctable;
            corrected     <= (chien_enable && correctable) ? root_count : 4'd0;
          end
        end

        default: begin
          state <= DECODER_IDLE;
        end
      endcase
    end
  end

  // K_sig is whole bytes, so N_outer and the partly shortened count are too
  always_ff @(posedge decoder_clk) begin
    if (start && state == DECODER_IDLE) begin
      assert (n_outer[2:0] == 3'd0 && n_short_part[2:0] == 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  l1p_bch_byte_reader u_byte_reader (
    .clk        (decoder_clk),
    .rst_n      (rst_n),
    .load       (reader_load),
    .advance    (advance),
    .row        (row_q),
    .n_pad      (n_pad_q),
    .skip_bytes (skip_bytes_q),
    .last_byte  (reader_last),
    .emit       (emit),
    .finish     (finish),
    .busy       (reader_busy),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .byte_valid (data_valid),
    .byte_data  (data)
  );

  l1p_bch_syndromes u_syndromes (
    .clk      (decoder_clk),
    .clear    (state == DECODER_LOAD_SYNDROMES),
    .update   (state == DECODER_SYNDROMES && data_valid),
    .data     (data),
    .syndrome (syndrome),
    .nonzero  (syndrome_nonzero),
    .beta     (beta)
  );

  l1p_bch_key_equation u_key_equation (
    .clk        (decoder_clk),
    .rst_n      (rst_n),
    .clear      (state == DECODER_LOAD_SYNDROMES),
    .start      (key_start),
    .syndrome   (syndrome),
    .beta       (beta),
    .chien_step (state == DECODER_OUTPUT && chien_enable && emit),
    .done       (key_done),
    .locator    (locator),
    .degree     (degree)
  );

  l1p_bch_chien_search u_chien_search (
    .clk     (decoder_clk),
    .rst_n   (rst_n),
    .locator (locator),
    .step    (state == DECODER_OUTPUT && emit),
    .advance (advance),
    .enable  (chien_enable),
    .roots   (roots)
  );

  // --------------------------------------------------------------------------
  // Correction and output
  // --------------------------------------------------------------------------
  always_comb begin
    root_total = root_count;
    for (int lane = 0; lane < 8; lane++) begin
      root_total = root_total + {3'd0, roots[lane]};
    end
  end

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_index <= '0;
      root_count   <= '0;
      byte_valid   <= 1'b0;
      byte_data    <= '0;
      byte_last    <= 1'b0;
    end else if (state == DECODER_LOAD_OUTPUT) begin
      output_index <= '0;
      root_count   <= '0;
    end else if (state == DECODER_OUTPUT && advance) begin
      byte_valid <= data_valid && output_index <= info_last_q;
      if (data_valid) begin
        output_index <= output_index + 10'd1;
        root_count   <= root_total;
        byte_data    <= data ^ roots;
        byte_last    <= (output_index == info_last_q);
      end
    end
  end

endmodule
