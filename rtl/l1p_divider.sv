// ============================================================================
// l1p_divider.sv  Sequential restoring divider
// ============================================================================

module l1p_divider #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,

  output logic             done,
  output logic [WIDTH-1:0] quotient,
  output logic [WIDTH-1:0] remainder
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [COUNT_BITS-1:0] steps_left;
  logic [WIDTH-1:0]      held_divisor;
  logic [WIDTH:0]        shifted;
  logic [WIDTH:0]        reduced;

  assign shifted = {remainder, quotient[WIDTH-1]};
  assign reduced = shifted - {1'b0, held_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left   <= '0;
      done         <= 1'b0;
      held_divisor <= '0;
      quotient     <= '0;
      remainder    <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        steps_left   <= COUNT_BITS'(WIDTH);
        held_divisor <= divisor;
        quotient     <= dividend;
        remainder    <= '0;
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
        done       <= (steps_left == COUNT_BITS'(1));
        if (reduced[WIDTH]) begin
          remainder <= shifted[WIDTH-1:0];
          quotient  <= {quotient[WIDTH-2:0], 1'b0};
        end else begin
          remainder <= reduced[WIDTH-1:0];
          quotient  <= {quotient[WIDTH-2:0], 1'b1};
        end
      end
    end
  end

endmodule
