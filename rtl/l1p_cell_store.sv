// ============================================================================
// l1p_cell_store.sv  Cell store in eight SRAM banks
// ============================================================================

module l1p_cell_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  input  logic        flush,

  // L1-Detail layout over the preamble symbols
  input  logic        layout_load,
  input  logic [5:0]  layout_codewords,
  input  logic [3:0]  layout_symbols,
  input  logic [13:0] layout_rows,
  input  logic [2:0]  layout_long
);

  localparam logic [12:0] DEPTH = 13'd4096;

  // Cell indices count arrivals modulo 8192. Every distance between two live
  // indices is at most 4096, because the sequencer rejects a layout whose
  // codeword spans more, so the differences below never wrap.

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic        write_valid;
  logic [12:0] write_index;
  logic [31:0] write_data;
  logic [12:0] accepted;
  logic        in_fire;

  assign in_fire = in_valid & in_ready;

  // Registered once more at the store, because the banks are spread far
  // from the cell input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_data  <= '0;
      accepted    <= '0;
    end else if (flush) begin
      write_valid <= 1'b0;
      write_index <= '0;
      accepted    <= '0;
    end else begin
      write_valid <= in_fire;
      if (write_valid) begin
        write_index <= write_index + 13'd1;
      end
      if (in_fire) begin
        write_data <= in_data;
        accepted   <= accepted + 13'd1;
      end
    end
  end

  // ==========================================================================
  // Layout of L1-Detail
  // ==========================================================================

  // Symbol p holds q(p) = rows + (p < long) cells of every codeword, and its
  // block starts codewords x T(p) cells after the first L1-Detail cell, with
  // T(p) = p x rows + min(p, long). Each cursor holds the next cell of its
  // symbol and is set up by adding T(p) once per codeword.
  logic        layout_active;
  logic [5:0]  layout_steps;
  logic [5:0]  codewords_left;
  logic [3:0]  symbols;
  logic [13:0] rows;
  logic [2:0]  long_symbols;
  logic [2:0]  segment;
  logic [13:0] segment_left;
  logic [12:0] cursor [8];
  logic [12:0] symbol_offset [8];
  logic        segment_end;
  logic        more_symbols;
  logic [2:0]  next_segment;

  function automatic logic [13:0] segment_length(input logic [2:0] symbol);
    segment_length = rows + 14'(symbol < long_symbols);
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      symbol_offset[p] = 13'(rows * 14'(p)) + 13'((3'(p) < long_symbols) ? 3'(p) : long_symbols);
    end
  end

  assign next_segment = segment + 3'd1;
  assign segment_end  = segment_left == 14'd1;
  assign more_symbols = (4'(segment) + 4'd1 < symbols) && (segment_length(next_segment) != '0);

  // ==========================================================================
  // Read control
  // ==========================================================================

  // The bank read registers hold up to three cells read ahead. A jump between
  // symbols can land on a bank whose register still holds an unread cell, so
  // the banks of the cells in flight are queued and such a bank is skipped.
  logic [12:0] read_index;
  logic [12:0] oldest;
  logic [12:0] written_ahead;
  logic [12:0] occupied;
  logic        readable;
  logic        reading;
  logic [1:0]  landed;
  logic [2:0]  ahead;
  logic [2:0]  bank_queue [3];
  logic [2:0]  read_bank;
  logic        bank_busy;
  logic        read_issue;
  logic        out_fire;

  assign written_ahead = write_index - read_index;
  assign readable      = (written_ahead != '0) && (!written_ahead[12] || written_ahead == DEPTH);
  assign read_bank     = read_index[2:0];
  assign ahead         = 3'(reading) + 3'(landed);

  always_comb begin
    bank_busy = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      if (3'(entry) < ahead && bank_queue[entry] == read_bank)
        bank_busy = 1'b1;
    end
  end

  assign read_issue = readable && (ahead < 3'd3) && !bank_busy && (layout_steps == '0);
  assign out_valid  = landed != 2'd0;
  assign out_fire   = out_valid & out_ready;

  // A cell's place is free once every earlier arrival has been read. In a
  // later symbol of a codeword that is the next codeword's first cell.
  assign oldest = (layout_active && segment != '0 && codewords_left != 6'd1) ? cursor[0] : read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index     <= '0;
      reading        <= 1'b0;
      landed         <= '0;
      bank_queue     <= '{default: '0};
      layout_active  <= 1'b0;
      layout_steps   <= '0;
      codewords_left <= '0;
      symbols        <= 4'd1;
      rows           <= '0;
      long_symbols   <= '0;
      segment        <= '0;
      segment_left   <= '0;
      cursor         <= '{default: '0};
    end else if (flush) begin
      read_index    <= '0;
      reading       <= 1'b0;
      landed        <= '0;
      layout_active <= 1'b0;
      layout_steps  <= '0;
    end else begin
      reading <= read_issue;
      landed  <= landed + 2'(reading) - 2'(out_fire);

      // Bank queue
      if (out_fire) begin
        bank_queue[0] <= bank_queue[1];
        bank_queue[1] <= bank_queue[2];
      end
      if (read_issue) begin
        bank_queue[2'(ahead - 3'(out_fire))] <= read_bank;
      end

      if (layout_load) begin
        layout_active  <= 1'b1;
        layout_steps   <= layout_codewords;
        codewords_left <= layout_codewords;
        symbols        <= layout_symbols;
        rows           <= layout_rows;
        long_symbols   <= layout_long;
        segment        <= '0;
        segment_left   <= layout_rows + 14'(layout_long != '0);
        cursor         <= '{default: read_index};
      end else if (layout_steps != '0) begin
        layout_steps <= layout_steps - 6'd1;
        for (int p = 0; p < 8; p++) begin
          cursor[p] <= cursor[p] + symbol_offset[p];
        end
      end

      if (read_issue) begin
        if (!layout_active) begin
          read_index <= read_index + 13'd1;
        end else if (!segment_end) begin
          read_index   <= read_index + 13'd1;
          segment_left <= segment_left - 14'd1;
        end else begin
          cursor[segment] <= read_index + 13'd1;
          if (more_symbols) begin
            segment      <= next_segment;
            segment_left <= segment_length(next_segment);
            read_index   <= cursor[next_segment];
          end else if (codewords_left == 6'd1) begin
            layout_active <= 1'b0;
            read_index    <= read_index + 13'd1;
          end else begin
            codewords_left <= codewords_left - 6'd1;
            segment        <= '0;
            segment_left   <= segment_length(3'd0);
            read_index     <= (segment == '0) ? read_index + 13'd1 : cursor[0];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Free places
  // ==========================================================================

  assign occupied = accepted + 13'(in_fire) - oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (flush) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= occupied < DEPTH;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [31:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    l1p_sram_512x32 sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .wr_en   (write_valid && write_index[2:0] == 3'(bank)),
      .wr_addr (write_index[11:3]),
      .wr_data (write_data),
      .rd_en   (read_issue && read_bank == 3'(bank)),
      .rd_addr (read_index[11:3]),
      .rd_data (bank_data[bank])
    );
  end

  assign out_data = bank_data[bank_queue[0]];

endmodule
