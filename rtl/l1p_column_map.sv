// ============================================================================
// l1p_column_map.sv  Codeword bit positions of the interleaver columns
// ============================================================================

module l1p_column_map (
  input  logic             clk,
  input  logic             rst_n,

  // Codeword layout
  input  logic [2:0]       row,
  input  logic [3:0]       eta,
  input  logic [13:0]      cells,
  input  logic [4:0]       info_groups,
  input  logic [17:0]      shortened,
  input  logic [4:0]       partial_group,
  input  logic [8:0]       partial_start,
  input  logic             repeat_present,
  input  logic             repeat_wraps,
  input  logic [5:0]       repeat_last_group,
  input  logic [8:0]       repeat_last_end,
  input  logic [4:0]       first_group,

  // Parity limits as group and offset
  input  logic [5:0]       p_tx_group,
  input  logic [8:0]       p_tx_offset,
  input  logic [5:0]       repeat_group,
  input  logic [8:0]       repeat_offset,
  input  logic [5:0]       wrap_group,
  input  logic [8:0]       wrap_offset,

  // Commands
  input  logic             place,
  input  logic             step,
  input  logic [3:0]       step_size,
  input  logic             symbol_change,

  // Current bit of every column
  output logic             ready,
  output logic [7:0][10:0] column_addr,
  output logic [7:0][1:0]  column_segment,
  output logic [7:0][8:0]  column_offset,
  output logic [7:0]       column_below_p_tx,
  output logic [7:0]       column_below_repeat,
  output logic [7:0]       column_below_wrap
);

  localparam logic [1:0] SEGMENT_INFO   = 2'd0;
  localparam logic [1:0] SEGMENT_REPEAT = 2'd1;
  localparam logic [1:0] SEGMENT_PARITY = 2'd2;
  localparam logic [1:0] SEGMENT_WRAP   = 2'd3;

  function automatic logic [10:0] times_45(input logic [5:0] group);
    times_45 = {group, 5'd0} + {2'd0, group, 3'd0} + {3'd0, group, 2'd0} + {5'd0, group};
  endfunction

  // Reordered parity bit group x 360 + offset lies below the limit
  function automatic logic below(input logic [5:0] group, input logic [8:0] offset,
                                 input logic [5:0] limit_group, input logic [8:0] limit_offset);
    below = (group < limit_group) || (group == limit_group && offset < limit_offset);
  endfunction

  function automatic logic [2:0] below_limits(input logic [5:0] group, input logic [8:0] offset,
                                              input logic [5:0] limit_groups [3],
                                              input logic [8:0] limit_offsets [3]);
    for (int l = 0; l < 3; l++)
      below_limits[l] = below(group, offset, limit_groups[l], limit_offsets[l]);
  endfunction

  // ==========================================================================
  // Column state
  // ==========================================================================

  // Column e reads stream bits e * R + j. Each column keeps its position as a
  // run (an information group, or a group of the repetition part's first or
  // second pass over the parity, or of the parity sent once) and an offset in
  // it, and steps by the row distance, so no bit needs a division by 360.
  // Runs are 45 addresses apart and aligned to them. The position of a
  // symbol's first row is saved, and the next symbol starts one row after it.

  logic [7:0][1:0]  segment;
  logic [7:0][5:0]  group;
  logic [7:0][8:0]  offset;
  logic [7:0][10:0] addr;
  logic [7:0][14:0] pending;
  logic [7:0]       last_run;
  logic [7:0][2:0]  limits;
  logic [7:0]       save_pending;
  logic [7:0][1:0]  saved_segment;
  logic [7:0][5:0]  saved_group;
  logic [7:0][8:0]  saved_offset;
  logic [7:0][10:0] saved_addr;
  logic [7:0]       saved_last_run;
  logic [7:0][2:0]  saved_limits;

  logic [7:0]       active;
  logic [7:0][8:0]  remaining;
  logic [7:0]       crossing;
  logic [7:0]       crossing_seen;
  logic [7:0]       engine_busy;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      active[e]    = (e < 32'(eta));
      remaining[e] = (last_run[e] ? repeat_last_end : 9'd360) - offset[e];
      crossing[e]  = active[e] && !engine_busy[e] && (pending[e] != '0) && (pending[e] >= 15'(remaining[e]));
    end
  end

  assign ready          = ((pending == '0) && (engine_busy == '0)) || (active == '0);
  assign column_addr    = addr;
  assign column_segment = segment;
  assign column_offset  = offset;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      column_below_p_tx[e]   = limits[e][0];
      column_below_repeat[e] = limits[e][1];
      column_below_wrap[e]   = limits[e][2];
    end
  end

  // ==========================================================================
  // Run crossing engine
  // ==========================================================================

  // Crossings are rare (one per 360 arrivals in a column), so one engine in
  // three stages (pick, next run, write back) serves every column. The
  // crossing flags are registered, so a flag raised before its column
  // went busy is masked at the pick.
  logic        pick_valid;
  logic [2:0]  pick_column;
  logic        engine_valid;
  logic [2:0]  engine_column;
  logic [1:0]  engine_segment;
  logic [5:0]  engine_group;
  logic [14:0] engine_pending;
  logic [8:0]  engine_remaining;
  logic        write_valid;
  logic [2:0]  write_column;
  logic [1:0]  write_segment;
  logic [5:0]  write_group;
  logic [8:0]  write_start;
  logic [14:0] write_pending;
  logic        write_last_run;
  logic [17:0] kept_groups;

  always_comb begin
    pick_valid  = 1'b0;
    pick_column = '0;
    for (int e = 7; e >= 0; e--) begin
      if (crossing_seen[e] && !engine_busy[e]) begin
        pick_valid  = 1'b1;
        pick_column = 3'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_seen    <= '0;
      engine_valid     <= 1'b0;
      engine_column    <= '0;
      engine_segment   <= '0;
      engine_group     <= '0;
      engine_pending   <= '0;
      engine_remaining <= '0;
    end else begin
      crossing_seen <= place ? '0 : crossing;
      engine_valid  <= pick_valid && !place;
      if (pick_valid) begin
        engine_column    <= pick_column;
        engine_segment   <= segment[pick_column];
        engine_group     <= group[pick_column];
        engine_pending   <= pending[pick_column];
        engine_remaining <= remaining[pick_column];
      end
    end
  end

  always_comb begin
    engine_busy = '0;
    if (engine_valid)
      engine_busy[engine_column] = 1'b1;
    if (write_valid)
      engine_busy[write_column] = 1'b1;
  end

  // Next run
  logic [17:0] kept_above;
  logic        next_info_found;
  logic [4:0]  next_info_group;
  logic [1:0]  next_segment;
  logic [5:0]  next_group;
  logic [8:0]  next_start;
  logic [5:0]  parity_group;
  logic [10:0] next_base;
  logic [4:0]  unused_shorten_group;

  always_comb begin
    for (int g = 0; g < 18; g++)
      kept_above[g] = kept_groups[g] && (g > 32'(engine_group));

    next_info_found = 1'b0;
    next_info_group = '0;
    for (int g = 17; g >= 0; g--) begin
      if (kept_above[g]) begin
        next_info_found = 1'b1;
        next_info_group = 5'(g);
      end
    end

    next_segment = engine_segment;
    next_group   = engine_group + 1'b1;
    case (engine_segment)
      SEGMENT_INFO: begin
        if (next_info_found) begin
          next_group = {1'b0, next_info_group};
        end else begin
          next_segment = repeat_present ? SEGMENT_REPEAT : SEGMENT_PARITY;
          next_group   = '0;
        end
      end
      // Only code A repeats, so the first pass ends after 36 groups
      SEGMENT_REPEAT: begin
        if (repeat_wraps && engine_group == 6'd35) begin
          next_segment = SEGMENT_WRAP;
          next_group   = '0;
        end else if (!repeat_wraps && engine_group == repeat_last_group) begin
          next_segment = SEGMENT_PARITY;
          next_group   = '0;
        end
      end
      SEGMENT_WRAP: begin
        if (engine_group == repeat_last_group) begin
          next_segment = SEGMENT_PARITY;
          next_group   = '0;
        end
      end
      default: begin
      end
    endcase

    if (next_segment == SEGMENT_INFO && next_group[4:0] == partial_group)
      next_start = partial_start;
    else
      next_start = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      write_column   <= '0;
      write_segment  <= '0;
      write_group    <= '0;
      write_start    <= '0;
      write_pending  <= '0;
      write_last_run <= 1'b0;
      kept_groups    <= '0;
    end else begin
      write_valid <= engine_valid && !place;
      if (engine_valid) begin
        write_column   <= engine_column;
        write_segment  <= next_segment;
        write_group    <= next_group;
        write_start    <= next_start;
        write_pending  <= engine_pending - 15'(engine_remaining);
        write_last_run <= (next_segment == (repeat_wraps ? SEGMENT_WRAP : SEGMENT_REPEAT)) &&
                          (next_group == repeat_last_group);
      end
      if (place) begin
        for (int g = 0; g < 18; g++)
          kept_groups[g] <= (g < 32'(info_groups)) && !shortened[g];
      end
    end
  end

  assign next_base = times_45((write_segment == SEGMENT_INFO) ? write_group : parity_group);

  l1p_group_tables u_tables (
    .row           (row),
    .index         (write_group),
    .shorten_group (unused_shorten_group),
    .parity_group  (parity_group)
  );

  // ==========================================================================
  // Column updates
  // ==========================================================================

  // The comparisons with the parity limits are made for every way a column
  // can move, ahead of the choice, and kept in registers, so that the
  // formatter reads them without an adder or comparator in its commit path.
  logic [5:0]  limit_groups [3];
  logic [8:0]  limit_offsets [3];
  logic [14:0] stream_start [8];
  logic [7:0]  fits;
  logic [7:0]  unit_fits;
  logic [7:0]  saved_fits;
  logic [7:0][8:0] step_offset;
  logic [7:0][8:0] unit_offset;
  logic [7:0][8:0] pending_offset;
  logic [7:0][2:0] step_limits;
  logic [7:0][2:0] unit_limits;
  logic [7:0][2:0] pending_limits;
  logic [2:0]  write_limits;
  logic [2:0]  first_limits;
  logic [8:0]  first_offset;

  assign limit_groups  = '{p_tx_group, repeat_group, wrap_group};
  assign limit_offsets = '{p_tx_offset, repeat_offset, wrap_offset};
  assign first_offset  = (first_group == partial_group) ? partial_start : '0;
  assign first_limits  = below_limits({1'b0, first_group}, first_offset, limit_groups, limit_offsets);
  assign write_limits  = below_limits(write_group, write_start, limit_groups, limit_offsets);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      stream_start[e]   = 15'(cells * 14'(e));
      fits[e]           = (remaining[e] > 9'(step_size));
      unit_fits[e]      = (remaining[e] > 9'd1);
      saved_fits[e]     = ((saved_last_run[e] ? repeat_last_end : 9'd360) - saved_offset[e] > 9'd1);
      step_offset[e]    = offset[e] + 9'(step_size);
      unit_offset[e]    = offset[e] + 1'b1;
      pending_offset[e] = offset[e] + 9'(pending[e]);
      step_limits[e]    = below_limits(group[e], step_offset[e], limit_groups, limit_offsets);
      unit_limits[e]    = below_limits(group[e], unit_offset[e], limit_groups, limit_offsets);
      pending_limits[e] = below_limits(group[e], pending_offset[e], limit_groups, limit_offsets);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment        <= '0;
      group          <= '0;
      offset         <= '0;
      addr           <= '0;
      pending        <= '0;
      last_run       <= '0;
      limits         <= '0;
      save_pending   <= '0;
      saved_segment  <= '0;
      saved_group    <= '0;
      saved_offset   <= '0;
      saved_addr     <= '0;
      saved_last_run <= '0;
      saved_limits   <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        // First row of a symbol, with the limits of the row after it
        if (!engine_busy[e] && pending[e] == '0 && save_pending[e]) begin
          saved_segment[e]  <= segment[e];
          saved_group[e]    <= group[e];
          saved_offset[e]   <= offset[e];
          saved_addr[e]     <= addr[e];
          saved_last_run[e] <= last_run[e];
          saved_limits[e]   <= unit_limits[e];
          save_pending[e]   <= 1'b0;
        end

        if (place) begin
          segment[e]      <= SEGMENT_INFO;
          group[e]        <= {1'b0, first_group};
          offset[e]       <= first_offset;
          last_run[e]     <= 1'b0;
          limits[e]       <= first_limits;
          addr[e]         <= times_45({1'b0, first_group}) + 11'(first_offset[8:3]);
          pending[e]      <= active[e] ? stream_start[e] : '0;
          save_pending[e] <= active[e];
        end else if (step && active[e] && symbol_change) begin
          // A symbol of one row is still being saved, so its state is current
          save_pending[e] <= 1'b1;
          if (!save_pending[e]) begin
            segment[e]  <= saved_segment[e];
            group[e]    <= saved_group[e];
            last_run[e] <= saved_last_run[e];
            if (saved_fits[e]) begin
              offset[e] <= saved_offset[e] + 1'b1;
              limits[e] <= saved_limits[e];
              addr[e]   <= saved_addr[e] + 11'(saved_offset[e][2:0] == 3'd7);
            end else begin
              offset[e]  <= saved_offset[e];
              addr[e]    <= saved_addr[e];
              pending[e] <= 15'd1;
            end
          end else if (unit_fits[e]) begin
            offset[e] <= unit_offset[e];
            limits[e] <= unit_limits[e];
            addr[e]   <= addr[e] + 11'(offset[e][2:0] == 3'd7);
          end else begin
            pending[e] <= 15'd1;
          end
        end else if (step && active[e]) begin
          save_pending[e] <= 1'b0;
          if (fits[e]) begin
            offset[e] <= step_offset[e];
            limits[e] <= step_limits[e];
            addr[e]   <= addr[e] + 11'(5'({1'b0, offset[e][2:0]} + 5'(step_size)) >> 3);
          end else begin
            pending[e] <= 15'(step_size);
          end
        end else if (write_valid && write_column == 3'(e)) begin
          segment[e]  <= write_segment;
          group[e]    <= write_group;
          last_run[e] <= write_last_run;
          offset[e]   <= write_start;
          limits[e]   <= write_limits;
          addr[e]     <= next_base + 11'(write_start[8:3]);
          pending[e]  <= write_pending;
        end else if (!engine_busy[e] && pending[e] != '0 && pending[e] < 15'(remaining[e])) begin
          offset[e]  <= pending_offset[e];
          limits[e]  <= pending_limits[e];
          addr[e]    <= addr[e] + 11'(9'({6'd0, offset[e][2:0]} + 9'(pending[e])) >> 3);
          pending[e] <= '0;
        end
      end
    end
  end

endmodule
