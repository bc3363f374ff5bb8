// ============================================================================
// l1p_tb_plp_sink.sv  PLP cell sink, ordered check and latency
// ============================================================================

`timescale 1ns/1ps

module l1p_tb_plp_sink #(
  parameter int MAX_PLP_CELLS = 262144
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  input  logic        plp_valid,
  output logic        plp_ready,
  input  logic [31:0] plp_data,
  input  logic [1:0]  plp_slot,
  input  logic        plp_first,
  input  logic        plp_last,

  input  logic        cell_valid,
  input  logic        cell_ready,
  input  logic [31:0] cell_data,
  input  logic        cell_is_data
);

  localparam real DRIVE_NS  = 1.0;
  localparam int  PRINT_MAX = 20;

  typedef struct {
    logic [31:0] data;
    longint      cycle;
  } accept_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [35:0] expected [MAX_PLP_CELLS];
  int          expected_count = 0;
  int          index          = 0;
  int          stall_percent  = 0;
  int          error_count    = 0;
  longint      latency_max    = 0;
  int          unmatched      = 0;
  accept_t     accepts [$];

  bit          held           = 1'b0;
  logic [35:0] held_value     = '0;

  // Frames sent again take their cells from these ranges of plp.hex, in
  // turn, in place of the running index
  int          range_first [$];
  int          range_end   [$];
  bit          ranges_on      = 1'b0;

  // plp_ready held low for this many cycles from the next drive
  int          hold_left      = 0;

  initial begin
    plp_ready = 1'b1;
  end

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= PRINT_MAX) begin
      $display("BENCH ERROR %t plp: %s", $time, text);
    end
  endfunction

  task automatic expect_range(input int first, input int end_index);
    if (end_index > first) begin
      range_first.push_back(first);
      range_end.push_back(end_index);
    end
    ranges_on = 1'b1;
  endtask

  task automatic load(input string dir, input int count);
    expected_count = count;
    $readmemh({dir, "plp.hex"}, expected);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  task automatic take_cell();
    logic [35:0] actual;
    logic [35:0] wanted;
    bit          found;

    actual = {plp_slot, plp_first, plp_last, plp_data};
    if (ranges_on) begin
      if (range_first.size() == 0) begin
        fail($sformatf("extra PLP cell: slot %0d first %b last %b data %08h", plp_slot, plp_first, plp_last,
                       plp_data));
      end else begin
        wanted = expected[range_first[0]];
        if (actual !== wanted) begin
          fail($sformatf("PLP cell %0d of plp.hex: slot %0d first %b last %b data %08h, expected slot %0d first %b last %b data %08h",
                         range_first[0], plp_slot, plp_first, plp_last, plp_data, wanted[35:34], wanted[33],
                         wanted[32], wanted[31:0]));
        end
        range_first[0]++;
        if (range_first[0] >= range_end[0]) begin
          void'(range_first.pop_front());
          void'(range_end.pop_front());
        end
      end
      index++;
      return;
    end
    if (index >= expected_count) begin
      fail($sformatf("extra PLP cell %0d: slot %0d first %b last %b data %08h", index, plp_slot,
                     plp_first, plp_last, plp_data));
      index++;
      return;
    end
    wanted = expected[index];
    if (actual !== wanted) begin
      fail($sformatf("PLP cell %0d: slot %0d first %b last %b data %08h, expected slot %0d first %b last %b data %08h",
                     index, plp_slot, plp_first, plp_last, plp_data, wanted[35:34], wanted[33], wanted[32],
                     wanted[31:0]));
    end
    index++;

    // Latency from the matching data cell
    found = 1'b0;
    while (accepts.size() > 0 && !found) begin
      if (accepts[0].data === plp_data) begin
        found = 1'b1;
        if (cycle - accepts[0].cycle > latency_max) begin
          latency_max = cycle - accepts[0].cycle;
        end
      end
      void'(accepts.pop_front());
    end
    if (!found) begin
      unmatched++;
    end
  endtask

  // Outputs are judged in reset only once it has had a clock edge to act,
  // because registers may start in any state
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      accepts.delete();
      held = 1'b0;
      if (plp_valid && reset_edges >= 2) begin
        fail("plp_valid high during core reset");
      end
    end else begin
      if (held && (plp_valid !== 1'b1 || {plp_slot, plp_first, plp_last, plp_data} !== held_value)) begin
        fail("PLP cell changed or withdrawn before it was taken");
      end
      if (cell_valid && cell_ready && cell_is_data) begin
        accepts.push_back('{data: cell_data, cycle: cycle});
      end
      if (plp_valid && plp_ready) begin
        take_cell();
      end
      held       = plp_valid && !plp_ready;
      held_value = {plp_slot, plp_first, plp_last, plp_data};
    end

    #(DRIVE_NS);
    plp_ready = (stall_percent > 0) ? ($urandom_range(99, 0) >= stall_percent) : 1'b1;
    if (hold_left > 0) begin
      plp_ready = 1'b0;
      hold_left--;
    end
  end

endmodule
