// ============================================================================
// l1p_sram_256x32.sv  256x32 SRAM macro with registered read data
// ============================================================================

module l1p_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Port 0 read data is never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout0;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] macro_dout1;
  logic        read_pending;

  // Port 0 writes only, port 1 reads only
  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // Read data register
  // The macro registers rd_addr at the edge that samples rd_en, and this
  // register takes its output at the next edge, so rd_data is valid two
  // cycles after rd_en. It loads only after a read because the macro output
  // is undefined after a cycle without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_data      <= '0;
    end else begin
      read_pending <= rd_en;
      if (read_pending) begin
        rd_data <= macro_dout1;
      end
    end
  end

endmodule
