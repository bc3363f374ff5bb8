// ============================================================================
// l1p_tb_cell_source.sv  Cell and bootstrap source for the testbench
// ============================================================================

`timescale 1ns/1ps

module l1p_tb_cell_source #(
  parameter int MAX_CELLS  = 524288,
  parameter int MAX_FRAMES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [31:0] cell_data,
  output logic        cell_frame_start,
  output logic        cell_preamble,
  output logic        cell_subframe_start,
  output logic        cell_is_data,

  output logic        bs_valid,
  output logic [2:0]  bs_l1b_mode
);

  localparam real DRIVE_NS = 1.0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [35:0] cells [MAX_CELLS];
  int          frame_first [MAX_FRAMES + 1];
  int          frame_count = 0;

  // ==========================================================================
  // Settings and results
  // ==========================================================================

  int     gap_percent   = 0;
  int     gap_max       = 4;
  int     mark_index    = -1;
  int     current_index = -1;
  int     current_frame = -1;
  int     started_frame = -1;
  longint start_cycle   = 0;
  longint mark_cycle    = 0;
  int     accepted      = 0;
  int     error_count   = 0;

  initial begin
    cell_valid          = 1'b0;
    cell_data           = '0;
    cell_frame_start    = 1'b0;
    cell_preamble       = 1'b0;
    cell_subframe_start = 1'b0;
    cell_is_data        = 1'b0;
    bs_valid            = 1'b0;
    bs_l1b_mode         = '0;
  end

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load(input string dir, input int count);
    frame_count = 0;
    $readmemh({dir, "cells.hex"}, cells);
    for (int i = 0; i < count; i++) begin
      if (cells[i][32] && frame_count < MAX_FRAMES) begin
        frame_first[frame_count] = i;
        frame_count++;
      end
    end
    frame_first[frame_count] = count;
  endtask

  function automatic int frame_cells(input int frame);
    return frame_first[frame + 1] - frame_first[frame];
  endfunction

  // ==========================================================================
  // Driving
  // ==========================================================================

  task automatic idle_cell();
    cell_valid          = 1'b0;
    cell_frame_start    = 1'b0;
    cell_preamble       = 1'b0;
    cell_subframe_start = 1'b0;
    cell_is_data        = 1'b0;
    cell_data           = (gap_percent > 0) ? $urandom() : 32'h0;
  endtask

  // Sends one frame's cells, each held until accepted. data_from is the
  // index of the frame's first data cell and the cell before it is timed.
  // With clear set the bootstrap pulse carries mode 0. With immediate set
  // the pulse goes out in the cycle after the previous frame's last cell
  // and the first cell in the cycle after the pulse.
  task automatic send_frame(input  int frame,
                            input  int mode,
                            input  bit clear,
                            input  int data_from,
                            input  bit immediate,
                            output bit aborted);
    int gap;

    aborted    = 1'b0;
    mark_index = data_from - 1;
    if (!immediate) begin
      @(posedge clk);
      #(DRIVE_NS);
    end

    // Bootstrap pulse
    if (mode != 0 || clear) begin
      bs_valid    = 1'b1;
      bs_l1b_mode = mode[2:0];
      @(posedge clk);
      #(DRIVE_NS);
      bs_valid    = 1'b0;
      bs_l1b_mode = '0;
    end
    if (!immediate) begin
      repeat (2) begin
        @(posedge clk);
        #(DRIVE_NS);
      end
    end

    for (int i = frame_first[frame]; i < frame_first[frame + 1]; i++) begin
      if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
        gap = $urandom_range(gap_max, 1);
        idle_cell();
        repeat (gap) begin
          @(posedge clk);
          #(DRIVE_NS);
        end
      end
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end

      current_index       = i;
      current_frame       = frame;
      cell_valid          = 1'b1;
      cell_data           = cells[i][31:0];
      cell_frame_start    = cells[i][32];
      cell_preamble       = cells[i][33];
      cell_subframe_start = cells[i][34];
      cell_is_data        = (i >= data_from);
      do begin
        @(posedge clk);
      end while (rst_n && !cell_ready);
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end

      accepted++;
      if (i == frame_first[frame]) begin
        started_frame = frame;
        start_cycle   = cycle;
      end
      if (i == mark_index) begin
        mark_cycle = cycle;
      end
      #(DRIVE_NS);
    end

    idle_cell();
  endtask

  // Bootstrap pulse from the time of the call, one cycle long
  task automatic pulse(input int mode);
    bs_valid    = 1'b1;
    bs_l1b_mode = mode[2:0];
    @(posedge clk);
    #(DRIVE_NS);
    bs_valid    = 1'b0;
    bs_l1b_mode = '0;
  endtask

  // Cells first to end_index - 1 of cells.hex, back to back from the time
  // of the call, each held until accepted
  task automatic send_cells(input int frame, input int first, input int end_index, input int data_from);
    for (int i = first; i < end_index; i++) begin
      current_index       = i;
      current_frame       = frame;
      cell_valid          = 1'b1;
      cell_data           = cells[i][31:0];
      cell_frame_start    = cells[i][32];
      cell_preamble       = cells[i][33];
      cell_subframe_start = cells[i][34];
      cell_is_data        = (i >= data_from);
      do begin
        @(posedge clk);
      end while (rst_n && !cell_ready);

      accepted++;
      if (i == frame_first[frame]) begin
        started_frame = frame;
        start_cycle   = cycle;
      end
      #(DRIVE_NS);
    end
    idle_cell();
  endtask

  // A bootstrap pulse that clears the mode, so that every later frame starts
  // with no mode captured
  task automatic clear_mode();
    @(posedge clk);
    #(DRIVE_NS);
    bs_valid    = 1'b1;
    bs_l1b_mode = '0;
    @(posedge clk);
    #(DRIVE_NS);
    bs_valid = 1'b0;
    repeat (2) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
  endtask

  // Frame starts of one cell each, offered back to back from the time of
  // the call
  task automatic send_starts(input int count);
    current_index    = -1;
    current_frame    = -1;
    cell_valid       = 1'b1;
    cell_data        = '0;
    cell_frame_start = 1'b1;
    cell_preamble    = 1'b1;
    cell_is_data     = 1'b0;
    for (int i = 0; i < count; i++) begin
      do begin
        @(posedge clk);
      end while (!cell_ready);
      accepted++;
    end
    #(DRIVE_NS);
    idle_cell();
  endtask

endmodule
