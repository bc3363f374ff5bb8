// ============================================================================
// l1p_extractor.sv  PLP membership and cell output for four slots
// ============================================================================

module l1p_extractor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        table_valid,
  input  logic        frame_start,
  input  logic        frame_drop,

  output logic        map_rd_en,
  output logic [7:0]  map_rd_addr,
  input  logic        map_rd_grant,
  input  logic        map_rd_valid,
  input  logic [31:0] map_rd_data,

  input  logic        dc_valid,
  output logic        dc_ready,
  input  logic [31:0] dc_data,
  input  logic        dc_subframe_start,
  input  logic        dc_frame_first,

  output logic        plp_valid,
  input  logic        plp_ready,
  output logic [31:0] plp_data,
  output logic [1:0]  plp_slot,
  output logic        plp_first,
  output logic        plp_last
);

  // ==========================================================================
  // Slot loading
  // ==========================================================================

  logic       table_valid_seen;
  logic       table_rise;
  logic       issuing;
  logic       capturing;
  logic       loaded;
  logic [1:0] issue_slot;
  logic [2:0] issue_word;
  logic [1:0] capture_slot;
  logic [2:0] capture_word;
  logic       capture;
  logic       issue_last;
  logic       capture_last;

  // Words 0, 1, 3, 4 and 5 of each slot, since size and format are not
  // needed to find the members
  function automatic logic [2:0] next_word(input logic [2:0] word);
    return (word == 3'd1) ? 3'd3 : word + 3'd1;
  endfunction

  assign table_rise   = table_valid & !table_valid_seen;
  assign map_rd_en    = issuing;
  assign map_rd_addr  = {3'd0, issue_slot, issue_word};
  assign issue_last   = (issue_slot == 2'd3) && (issue_word == 3'd5);
  assign capture      = capturing & map_rd_valid;
  assign capture_last = (capture_slot == 2'd3) && (capture_word == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid_seen <= 1'b0;
      issuing          <= 1'b0;
      capturing        <= 1'b0;
      loaded           <= 1'b0;
      issue_slot       <= '0;
      issue_word       <= '0;
      capture_slot     <= '0;
      capture_word     <= '0;
    end else begin
      table_valid_seen <= table_valid;
      if (frame_start) begin
        issuing   <= 1'b0;
        capturing <= 1'b0;
        loaded    <= 1'b0;
      end else if (table_rise) begin
        issuing      <= 1'b1;
        capturing    <= 1'b1;
        loaded       <= 1'b0;
        issue_slot   <= '0;
        issue_word   <= '0;
        capture_slot <= '0;
        capture_word <= '0;
      end else begin
        if (issuing && map_rd_grant) begin
          issue_word <= (issue_word == 3'd5) ? 3'd0 : next_word(issue_word);
          if (issue_word == 3'd5) begin
            issue_slot <= issue_slot + 2'd1;
          end
          if (issue_last) begin
            issuing <= 1'b0;
          end
        end
        if (capture) begin
          capture_word <= (capture_word == 3'd5) ? 3'd0 : next_word(capture_word);
          if (capture_word == 3'd5) begin
            capture_slot <= capture_slot + 2'd1;
          end
          if (capture_last) begin
            capturing <= 1'b0;
            loaded    <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cell position
  // ==========================================================================

  logic        skid_ready;
  logic        cell_accept;
  logic        cell_step;
  logic        cell_new_subframe;
  logic [7:0]  subframe;
  logic [7:0]  cell_subframe;
  logic [23:0] cell_count;
  logic [23:0] cell_index;

  // The cell input holds a frame start back until the last data cell of the
  // previous frame has been taken here, so no cell of an old frame can meet
  // the slots of the next one.
  assign dc_ready    = frame_drop | (loaded & skid_ready);
  assign cell_accept = dc_valid & dc_ready;
  assign cell_step   = cell_accept & !frame_drop;

  // A subframe start on the first data cell still opens the next subframe
  assign cell_new_subframe = dc_frame_first | dc_subframe_start;
  assign cell_index        = cell_new_subframe ? 24'd0 : cell_count;

  always_comb begin
    cell_subframe = dc_frame_first ? 8'd0 : subframe;
    if (dc_subframe_start) begin
      cell_subframe = cell_subframe + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe   <= '0;
      cell_count <= '0;
    end else if (frame_start) begin
      subframe   <= '0;
      cell_count <= '0;
    end else if (cell_step) begin
      subframe   <= cell_subframe;
      cell_count <= cell_index + 24'd1;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [3:0] slot_member;
  logic [3:0] slot_first;
  logic [3:0] slot_last;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    l1p_extract_slot u_slot (
      .clk               (clk),
      .rst_n             (rst_n),
      .clear             (frame_start),
      .load              (capture && capture_slot == k),
      .load_word         (capture_word),
      .load_data         (map_rd_data),
      .cell_step         (cell_step),
      .cell_new_subframe (cell_new_subframe),
      .cell_subframe     (cell_subframe),
      .cell_index        (cell_index),
      .member            (slot_member[k]),
      .first             (slot_first[k]),
      .last              (slot_last[k])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic [1:0]  chosen;
  logic        send;
  logic [35:0] send_data;
  logic [35:0] out_data;

  // Lowest slot wins
  always_comb begin
    chosen = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_member[k]) begin
        chosen = 2'(k);
      end
    end
  end

  assign send      = cell_step & (slot_member != 4'd0);
  assign send_data = {chosen, slot_first[chosen], slot_last[chosen], dc_data};

  l1p_skid_buffer #(
    .WIDTH (36)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (send),
    .in_ready  (skid_ready),
    .in_data   (send_data),
    .out_valid (plp_valid),
    .out_ready (plp_ready),
    .out_data  (out_data)
  );

  assign plp_slot  = out_data[35:34];
  assign plp_first = out_data[33];
  assign plp_last  = out_data[32];
  assign plp_data  = out_data[31:0];

endmodule
