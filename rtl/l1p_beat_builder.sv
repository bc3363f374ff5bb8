// ============================================================================
// l1p_beat_builder.sv  Coalescing of column LLRs into masked beats
// ============================================================================

module l1p_beat_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // One pass of an arrival
  input  logic [7:0]       place_enable,
  input  logic [7:0][10:0] place_addr,
  input  logic [7:0][2:0]  place_lane,
  input  logic [7:0][1:0]  place_kind,
  input  logic [7:0][5:0]  place_llr,
  input  logic             force_close,
  input  logic             commit,
  output logic             blocked,

  // Closed beats towards the link
  input  logic             take,
  output logic             beat_valid,
  output logic [10:0]      beat_addr,
  output logic [7:0]       beat_mask,
  output logic [47:0]      beat_data,
  output logic             beat_add,
  output logic             beat_single,
  output logic             empty
);

  // Every column owns an open beat that collects its LLRs while they share an
  // address and kind, and a closed slot that waits for the link. Kind 0 is
  // written, and kinds 1 and 2 are the first and second added copies.
  logic [7:0]       open_valid;
  logic [7:0][10:0] open_addr;
  logic [7:0][7:0]  open_mask;
  logic [7:0][47:0] open_data;
  logic [7:0][1:0]  open_kind;
  logic [7:0]       closed_valid;
  logic [7:0][10:0] closed_addr;
  logic [7:0][7:0]  closed_mask;
  logic [7:0][47:0] closed_data;
  logic [7:0][1:0]  closed_kind;

  logic [7:0]       close;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      close[e] = open_valid[e] &&
                 (force_close ||
                  (place_enable[e] && ((open_addr[e] != place_addr[e]) || (open_kind[e] != place_kind[e]))));
    end
  end

  assign blocked = |(close & closed_valid);

  // ==========================================================================
  // Link order
  // ==========================================================================

  // Written beats leave first, then first adds, then second adds. A copy of a
  // bit closes only after the beat of the copy before it has closed, so it can
  // never overtake it.
  logic [7:0] written_closed;
  logic [7:0] first_closed;
  logic [7:0] second_closed;
  logic [2:0] pick;
  logic       pick_found;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      written_closed[e] = closed_valid[e] && (closed_kind[e] == 2'd0);
      first_closed[e]   = closed_valid[e] && (closed_kind[e] == 2'd1);
      second_closed[e]  = closed_valid[e] && (closed_kind[e] == 2'd2);
    end
  end

  always_comb begin
    pick       = '0;
    pick_found = 1'b0;
    for (int e = 7; e >= 0; e--) begin
      if (second_closed[e]) begin
        pick       = 3'(e);
        pick_found = 1'b1;
      end
    end
    for (int e = 7; e >= 0; e--) begin
      if (first_closed[e]) begin
        pick       = 3'(e);
        pick_found = 1'b1;
      end
    end
    for (int e = 7; e >= 0; e--) begin
      if (written_closed[e]) begin
        pick       = 3'(e);
        pick_found = 1'b1;
      end
    end
  end

  assign beat_valid  = pick_found;
  assign beat_addr   = closed_addr[pick];
  assign beat_mask   = closed_mask[pick];
  assign beat_data   = closed_data[pick];
  assign beat_add    = (closed_kind[pick] != 2'd0);
  assign beat_single = ($countones(closed_valid) == 1) && (open_valid == '0);
  assign empty       = (closed_valid == '0) && (open_valid == '0);

  // ==========================================================================
  // Open and closed beats
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid   <= '0;
      closed_valid <= '0;
    end else if (clear) begin
      open_valid   <= '0;
      closed_valid <= '0;
    end else begin
      if (take)
        closed_valid[pick] <= 1'b0;
      if (commit) begin
        for (int e = 0; e < 8; e++) begin
          if (close[e])
            closed_valid[e] <= 1'b1;
          if (place_enable[e])
            open_valid[e] <= 1'b1;
          else if (close[e])
            open_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      for (int e = 0; e < 8; e++) begin
        if (close[e]) begin
          closed_addr[e] <= open_addr[e];
          closed_mask[e] <= open_mask[e];
          closed_data[e] <= open_data[e];
          closed_kind[e] <= open_kind[e];
        end
        if (place_enable[e]) begin
          open_addr[e]                       <= place_addr[e];
          open_kind[e]                       <= place_kind[e];
          for (int lane = 0; lane < 8; lane++) begin
            if (place_lane[e] == 3'(lane)) begin
              open_data[e][6*lane +: 6] <= place_llr[e];
            end
          end
          if (close[e] || !open_valid[e])
            open_mask[e] <= 8'(1) << place_lane[e];
          else
            open_mask[e] <= open_mask[e] | (8'(1) << place_lane[e]);
        end
      end
    end
  end

endmodule
