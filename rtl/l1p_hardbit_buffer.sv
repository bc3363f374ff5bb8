// ============================================================================
// l1p_hardbit_buffer.sv  Hard-bit link input and one-codeword buffer
// ============================================================================

module l1p_hardbit_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hb_valid,
  output logic        hb_ready,
  input  logic [31:0] hb_data,
  input  logic        hb_last,
  input  logic [7:0]  expected_words,
  input  logic        discard,
  output logic        cw_ready,
  output logic [7:0]  word_count,
  output logic        length_error,
  input  logic        cw_release,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_store;
  logic        word_fits;
  logic        write_enable;
  logic        codeword_error;

  logic        held;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic        overflow;

  // --------------------------------------------------------------------------
  // Link input
  // --------------------------------------------------------------------------
  l1p_skid_buffer #(
    .WIDTH (33)
  ) u_input_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (hb_valid),
    .in_ready  (hb_ready),
    .in_data   ({hb_last, hb_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_last, word_data})
  );

  // A held codeword stops the link until the decoder releases it. Discarded
  // words are taken at once and dropped.
  assign word_ready   = discard || !held;
  assign word_store   = word_valid && word_ready && !discard;
  assign word_fits    = (count < expected_words);
  assign write_enable = word_store && word_fits;
  assign count_next   = (count == 8'hFF) ? count : count + 8'd1;

  assign codeword_error = overflow || !word_fits || ({1'b0, count} + 9'd1 != {1'b0, expected_words});

  // --------------------------------------------------------------------------
  // Word count and codeword end
  // --------------------------------------------------------------------------
  // A codeword with a length error is not held, because no decoder will read
  // it and release it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held         <= 1'b0;
      count        <= '0;
      overflow     <= 1'b0;
      cw_ready     <= 1'b0;
      word_count   <= '0;
      length_error <= 1'b0;
    end else begin
      cw_ready <= 1'b0;

      if (cw_release) begin
        held <= 1'b0;
      end

      if (discard) begin
        count    <= '0;
        overflow <= 1'b0;
      end else if (word_store) begin
        if (word_last) begin
          count        <= '0;
          overflow     <= 1'b0;
          cw_ready     <= 1'b1;
          word_count   <= count_next;
          length_error <= codeword_error;
          held         <= !codeword_error;
        end else begin
          count <= count_next;
          if (!word_fits) begin
            overflow <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Codeword memory
  // --------------------------------------------------------------------------
  l1p_sram_256x32 u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (write_enable),
    .wr_addr (count),
    .wr_data (word_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
