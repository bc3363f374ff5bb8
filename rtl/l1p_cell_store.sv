// ============================================================================
// l1p_cell_store.sv  Cell FIFO in eight SRAM banks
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
  output logic [12:0] count
);

  localparam int DEPTH = 4096;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic        write_valid;
  logic [11:0] write_index;
  logic [31:0] write_data;
  logic        in_fire;

  assign in_fire = in_valid & in_ready;

  // Registered once more at the store, because the banks are spread far
  // from the cell input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_data  <= '0;
    end else if (flush) begin
      write_valid <= 1'b0;
      write_index <= '0;
    end else begin
      write_valid <= in_fire;
      if (write_valid) begin
        write_index <= write_index + 12'd1;
      end
      if (in_fire) begin
        write_data <= in_data;
      end
    end
  end

  // ==========================================================================
  // Read control
  // ==========================================================================

  // The bank read registers hold up to three cells read ahead, one bank
  // each, so reads run at full rate over the two-cycle read latency.
  logic [12:0] written;
  logic [11:0] read_index;
  logic        reading;
  logic [1:0]  landed;
  logic [2:0]  head_bank;
  logic        read_issue;
  logic        out_fire;
  logic [2:0]  ahead;

  assign ahead      = 3'(reading) + 3'(landed);
  assign read_issue = (written != 13'd0) && (ahead < 3'd3);
  assign out_valid  = landed != 2'd0;
  assign out_fire   = out_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written    <= '0;
      read_index <= '0;
      reading    <= 1'b0;
      landed     <= '0;
      head_bank  <= '0;
    end else if (flush) begin
      written    <= '0;
      read_index <= '0;
      reading    <= 1'b0;
      landed     <= '0;
      head_bank  <= '0;
    end else begin
      written <= written + 13'(write_valid) - 13'(read_issue);
      reading <= read_issue;
      landed  <= landed + 2'(reading) - 2'(out_fire);
      if (read_issue) begin
        read_index <= read_index + 12'd1;
      end
      if (out_fire) begin
        head_bank <= head_bank + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [12:0] count_next;

  assign count_next = count + 13'(in_fire) - 13'(out_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      in_ready <= 1'b0;
    end else if (flush) begin
      count    <= '0;
      in_ready <= 1'b1;
    end else begin
      count    <= count_next;
      in_ready <= count_next < 13'(DEPTH);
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
      .rd_en   (read_issue && read_index[2:0] == 3'(bank)),
      .rd_addr (read_index[11:3]),
      .rd_data (bank_data[bank])
    );
  end

  assign out_data = bank_data[head_bank];

endmodule
