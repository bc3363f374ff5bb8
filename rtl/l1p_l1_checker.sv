// ============================================================================
// l1p_l1_checker.sv  L1 descrambler and CRC-32 check
// ============================================================================

module l1p_l1_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crc_start,
  input  logic [12:0] crc_bytes,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last,
  output logic        crc_done,
  output logic        crc_ok
);

  localparam logic [15:0] SCRAMBLER_PRESET   = 16'h018F;
  localparam logic [15:0] SCRAMBLER_FEEDBACK = 16'hD31C;

  // Feedback mask of the open ATSC 3.0 transmitter. It still has to be confirmed
  // against ATSC A/322, L1 signaling, CRC.
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h0021_0801;

  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_take;

  logic [15:0] scrambler;
  logic [15:0] scrambler_next;
  logic [7:0]  scrambler_mask;
  logic [7:0]  plain;

  logic        crc_armed;
  logic        crc_running;
  logic        codeword_first;
  logic        run_begin;
  logic        run_active;
  logic [12:0] armed_length;
  logic [12:0] crc_length;
  logic [12:0] run_length;
  logic [12:0] byte_count;
  logic [12:0] byte_count_base;
  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [23:0] received;
  logic        covered;
  logic        crc_final;

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------
  l1p_skid_buffer #(
    .WIDTH (9)
  ) u_input_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_last, in_data}),
    .out_valid (byte_valid),
    .out_ready (byte_ready),
    .out_data  ({byte_last, byte_data})
  );

  assign byte_ready = !out_valid || out_ready;
  assign byte_take  = byte_valid && byte_ready;

  // --------------------------------------------------------------------------
  // Descrambler
  // --------------------------------------------------------------------------
  // The register restarts from the preset after every codeword's last byte.
  assign scrambler_mask = {scrambler[2], scrambler[3], scrambler[4], scrambler[5],
                           scrambler[9], scrambler[12], scrambler[13], scrambler[15]};
  assign scrambler_next = {1'b0, scrambler[15:1]} ^ (scrambler[0] ? SCRAMBLER_FEEDBACK : 16'h0000);
  assign plain          = byte_data ^ scrambler_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler      <= SCRAMBLER_PRESET;
      codeword_first <= 1'b1;
    end else if (byte_take) begin
      scrambler      <= byte_last ? SCRAMBLER_PRESET : scrambler_next;
      codeword_first <= byte_last;
    end
  end

  // --------------------------------------------------------------------------
  // CRC
  // --------------------------------------------------------------------------
  // crc_start arms a run that begins with the next codeword's first byte, so
  // bytes still queued from an earlier codeword or run are not counted.
  assign run_begin       = crc_armed && codeword_first;
  assign run_active      = run_begin || crc_running;
  assign run_length      = run_begin ? armed_length : crc_length;
  assign byte_count_base = run_begin ? 13'd0 : byte_count;
  assign crc_base        = run_begin ? 32'hFFFF_FFFF : crc;
  assign covered         = (byte_count_base < run_length);
  assign crc_final       = (byte_count_base == run_length + 13'd3);

  always_comb begin
    crc_next = crc_base;
    for (int position = 7; position >= 0; position--) begin
      if (crc_next[31] ^ plain[position]) begin
        crc_next = {crc_next[30:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        crc_next = {crc_next[30:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_armed    <= 1'b0;
      crc_running  <= 1'b0;
      armed_length <= '0;
      crc_length   <= '0;
      byte_count  <= '0;
      crc         <= '1;
      received    <= '0;
      crc_done    <= 1'b0;
      crc_ok      <= 1'b0;
    end else begin
      crc_done <= 1'b0;

      if (byte_take && run_active) begin
        crc_running <= !crc_final;
        crc_length  <= run_length;
        byte_count  <= byte_count_base + 13'd1;
        if (covered) begin
          crc <= crc_next;
        end else begin
          crc      <= crc_base;
          received <= {received[15:0], plain};
        end
        if (crc_final) begin
          crc_done <= 1'b1;
          crc_ok   <= ({received, plain} == crc_base);
        end
      end

      if (crc_start) begin
        crc_armed    <= 1'b1;
        armed_length <= crc_bytes;
      end else if (byte_take && run_begin) begin
        crc_armed <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
    end else if (byte_ready) begin
      out_valid <= byte_valid;
      if (byte_valid) begin
        out_data <= plain;
        out_last <= byte_last;
      end
    end
  end

endmodule
