// ============================================================================
// l1p_fill_beats.sv  Beats for shortened and punctured codeword bits
// ============================================================================

module l1p_fill_beats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        clear,
  input  logic [4:0]  info_groups,
  input  logic [44:0] full_groups,
  input  logic [4:0]  partial_group,
  input  logic [8:0]  partial_count,
  input  logic [5:0]  punctured_group,
  input  logic [8:0]  punctured_start,
  input  logic        punctured_present,

  input  logic        pop,
  output logic        valid,
  output logic [10:0] addr,
  output logic [7:0]  mask,
  output logic        shortened,
  output logic        final_beat,
  output logic        done
);

  logic        loading;
  logic        emitting;
  logic [44:0] groups_left;
  logic [10:0] base;
  logic [5:0]  beat;
  logic [5:0]  first_beat;
  logic [5:0]  last_beat;
  logic [2:0]  first_lane;
  logic [2:0]  last_lane;

  // ==========================================================================
  // Next group with fill
  // ==========================================================================

  logic [5:0]  next_group;
  logic        next_full;
  logic        next_shortened;
  logic [8:0]  range_low;
  logic [8:0]  range_high;
  logic [8:0]  range_last;

  always_comb begin
    next_group = '0;
    for (int g = 44; g >= 0; g--) begin
      if (groups_left[g])
        next_group = 6'(g);
    end
    next_full      = |(full_groups & (45'(1) << next_group));
    next_shortened = (next_group < {1'b0, info_groups});
    range_low      = '0;
    range_high     = 9'd360;
    if (!next_full && !next_shortened && punctured_present && next_group == punctured_group)
      range_low = punctured_start;
    if (!next_full && next_shortened && next_group[4:0] == partial_group)
      range_high = partial_count;
    range_last = range_high - 1'b1;
  end

  // ==========================================================================
  // Beats of the current group
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      emitting    <= 1'b0;
      groups_left <= '0;
      base        <= '0;
      beat        <= '0;
      first_beat  <= '0;
      last_beat   <= '0;
      first_lane  <= '0;
      last_lane   <= '0;
      shortened   <= 1'b0;
    end else if (clear) begin
      loading     <= 1'b0;
      emitting    <= 1'b0;
      groups_left <= '0;
    end else if (start) begin
      groups_left <= full_groups;
      if (partial_count != '0)
        groups_left[{1'b0, partial_group}] <= 1'b1;
      if (punctured_present)
        groups_left[punctured_group] <= 1'b1;
      loading <= 1'b1;
    end else if (loading) begin
      if (groups_left == '0) begin
        loading <= 1'b0;
      end else begin
        groups_left[next_group] <= 1'b0;
        base                    <= {next_group, 5'd0} + {2'd0, next_group, 3'd0} + {3'd0, next_group, 2'd0} + {5'd0, next_group};
        beat                    <= range_low[8:3];
        first_beat              <= range_low[8:3];
        last_beat               <= range_last[8:3];
        first_lane              <= range_low[2:0];
        last_lane               <= range_last[2:0];
        shortened               <= next_shortened;
        loading                 <= 1'b0;
        emitting                <= 1'b1;
      end
    end else if (emitting && pop) begin
      if (beat == last_beat) begin
        emitting <= 1'b0;
        loading  <= (groups_left != '0);
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  always_comb begin
    mask = 8'hFF;
    if (beat == first_beat)
      mask = mask & (8'hFF << first_lane);
    if (beat == last_beat)
      mask = mask & (8'hFF >> (3'd7 - last_lane));
  end

  assign valid      = emitting;
  assign addr       = base + 11'(beat);
  assign final_beat = emitting && (beat == last_beat) && (groups_left == '0);
  assign done       = !loading && !emitting;

endmodule
