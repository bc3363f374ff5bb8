// ============================================================================
// l1p_field_buffer.sv  Bit buffer between input bytes and field groups
// ============================================================================

module l1p_field_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [7:0]  push_data,
  input  logic        pop,
  input  logic [5:0]  pop_width,
  output logic [6:0]  fill,
  output logic        space,
  output logic [39:0] window
);

  // Bytes enter at the bottom and the oldest unread bit sits at fill - 1,
  // so a pop only lowers the fill count and the data never shifts by a
  // variable amount.
  logic [63:0]  bits;
  logic [103:0] padded;
  logic [6:0]   pop_count;
  logic [6:0]   push_count;

  assign padded     = {bits, 40'd0};
  assign window     = padded[fill +: 40];
  assign space      = fill <= 7'd56;
  assign pop_count  = pop ? {1'b0, pop_width} : 7'd0;
  assign push_count = push ? 7'd8 : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (clear) begin
      fill <= '0;
    end else begin
      fill <= fill - pop_count + push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      bits <= {bits[55:0], push_data};
    end
  end

endmodule
