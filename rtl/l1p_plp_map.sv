// ============================================================================
// l1p_plp_map.sv  PLP map memory and its read arbitration
// ============================================================================

module l1p_plp_map (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        extractor_rd_en,
  input  logic [7:0]  extractor_rd_addr,
  output logic        extractor_rd_grant,
  output logic        extractor_rd_valid,
  output logic [31:0] extractor_rd_data,

  input  logic        win_req,
  input  logic [7:0]  win_addr,
  output logic        win_done,
  output logic [31:0] win_data
);

  logic        win_waiting;
  logic [7:0]  win_hold_addr;
  logic        win_request;
  logic        win_wanted;
  logic [7:0]  win_read_addr;
  logic        win_issue;
  logic        win_in_flight;
  logic        extractor_issue;
  logic        extractor_in_flight;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;

  // ==========================================================================
  // Read port arbitration
  // ==========================================================================

  // One window read is outstanding from its request to its win_done
  assign win_request   = win_req & !win_waiting & !win_in_flight & !win_done;
  assign win_wanted    = win_request | win_waiting;
  assign win_read_addr = win_waiting ? win_hold_addr : win_addr;

  // A read of the word written in the same cycle waits a cycle, because the
  // macro cannot do both. It then returns the new word.
  assign extractor_rd_grant = !(wr_en && wr_addr == extractor_rd_addr);
  assign extractor_issue    = extractor_rd_en & extractor_rd_grant;
  assign win_issue          = win_wanted & !extractor_rd_en & !(wr_en && wr_addr == win_read_addr);

  assign rd_en   = extractor_issue | win_issue;
  assign rd_addr = extractor_rd_en ? extractor_rd_addr : win_read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_waiting   <= 1'b0;
      win_hold_addr <= '0;
    end else begin
      win_waiting <= win_wanted & !win_issue;
      if (win_request) begin
        win_hold_addr <= win_addr;
      end
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  l1p_sram_256x32 u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // Read data comes two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_in_flight       <= 1'b0;
      win_done            <= 1'b0;
      extractor_in_flight <= 1'b0;
      extractor_rd_valid  <= 1'b0;
    end else begin
      win_in_flight       <= win_issue;
      win_done            <= win_in_flight;
      extractor_in_flight <= extractor_issue;
      extractor_rd_valid  <= extractor_in_flight;
    end
  end

  assign extractor_rd_data = rd_data;
  assign win_data          = rd_data;

endmodule
