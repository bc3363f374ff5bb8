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
  input  logic [3:0]  layout_symbols,
  input  logic [12:0] layout_rows
);

  localparam logic [12:0] DEPTH = 13'd4096;

  // Cell indices count arrivals modulo 8192. The sequencer rejects a layout
  // whose span exceeds the store, so the read index is never more than 4096
  // places behind the next write or 4095 ahead of it, and the differences
  // below never wrap.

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
  // Read control
  // ==========================================================================

  // L1-Detail arrives as a matrix of P columns and Q full rows, written row
  // by row and sent column by column, with the N mod P cells of the short
  // row appended. A cell of the matrix lies column x Q + row places after the
  // first L1-Detail place, so a read steps by Q along a row and then goes
  // back to one place after the row's start.
  logic        spread;
  logic [2:0]  column;
  logic [2:0]  last_column;
  logic [12:0] row_step;
  logic [12:0] rows_left;
  logic [12:0] row_place;

  // The bank read registers hold up to three cells read ahead. A step along
  // a row can land on a bank whose register still holds an unread cell, so
  // the banks of the cells in flight are queued and such a bank waits.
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

  assign read_issue = readable && (ahead < 3'd3) && !bank_busy && !layout_load;
  assign out_valid  = landed != 2'd0;
  assign out_fire   = out_valid & out_ready;

  // Every unread cell of the matrix lies at or after the start of the row
  // being read. Once that row's first column has been read, its start place
  // is free as well.
  assign oldest = spread ? row_place + 13'(column != '0) : read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index  <= '0;
      reading     <= 1'b0;
      landed      <= '0;
      bank_queue  <= '{default: '0};
      spread      <= 1'b0;
      column      <= '0;
      last_column <= '0;
      row_step    <= '0;
      rows_left   <= '0;
      row_place   <= '0;
    end else if (flush) begin
      read_index <= '0;
      reading    <= 1'b0;
      landed     <= '0;
      spread     <= 1'b0;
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

      // L1-Detail matrix from the next place
      if (layout_load) begin
        spread      <= (layout_symbols > 4'd1) && (layout_rows != '0);
        column      <= '0;
        last_column <= 3'(layout_symbols - 4'd1);
        row_step    <= layout_rows;
        rows_left   <= layout_rows;
        row_place   <= read_index;
      end

      // Next place
      if (read_issue) begin
        if (!spread) begin
          read_index <= read_index + 13'd1;
        end else if (column != last_column) begin
          column     <= column + 3'd1;
          read_index <= read_index + row_step;
        end else if (rows_left == 13'd1) begin
          column     <= '0;
          spread     <= 1'b0;
          read_index <= read_index + 13'd1;
        end else begin
          column     <= '0;
          rows_left  <= rows_left - 13'd1;
          row_place  <= row_place + 13'd1;
          read_index <= row_place + 13'd1;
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
