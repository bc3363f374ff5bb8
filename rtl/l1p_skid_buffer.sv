// ============================================================================
// l1p_skid_buffer.sv  Two-entry registered stream buffer
// ============================================================================

module l1p_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire  = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // Output register
  // A clear drops the second entry and a word taken in with it, but a word
  // on the output stays until it is taken, so a valid word is never
  // withdrawn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (out_free) begin
      if (clear) begin
        out_valid <= 1'b0;
      end else if (skid_valid) begin
        out_valid <= 1'b1;
        out_data  <= skid_data;
      end else begin
        out_valid <= in_fire;
        if (in_fire) begin
          out_data <= in_data;
        end
      end
    end
  end

  // Second entry
  assign skid_valid_next = (out_free | clear) ? 1'b0 : (skid_valid | in_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
