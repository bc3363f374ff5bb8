// ============================================================================
// l1p_extract_slot.sv  Membership counters of one PLP slot
// ============================================================================

module l1p_extract_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        load,
  input  logic [2:0]  load_word,
  // Layer and reserved bits of word 0 are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] load_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cell_step,
  input  logic        cell_new_subframe,
  input  logic [7:0]  cell_subframe,
  input  logic [23:0] cell_index,

  output logic        member,
  output logic        first,
  output logic        last
);

  // ==========================================================================
  // Slot entry
  // ==========================================================================

  logic        found;
  logic        plp_type;
  logic [7:0]  subframe;
  logic [23:0] start;
  logic [13:0] subslice_last;
  logic [23:0] interval_last;
  logic [23:0] length;

  // A type 1 PLP with a zero interval has no members, so it is not loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found    <= 1'b0;
      plp_type <= 1'b0;
      subframe <= '0;
    end else if (clear) begin
      found <= 1'b0;
    end else if (load && load_word == 3'd0) begin
      found    <= load_data[31];
      plp_type <= load_data[30];
      subframe <= load_data[23:16];
    end else if (load && load_word == 3'd4 && plp_type && load_data[23:0] == 24'd0) begin
      found <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      case (load_word)
        3'd1:    start         <= load_data[23:0];
        3'd3:    subslice_last <= load_data[13:0];
        3'd4:    interval_last <= load_data[23:0] - 24'd1;
        3'd5:    length        <= load_data[23:0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Position in the subframe
  // ==========================================================================

  logic        started;
  logic        finished;
  logic [23:0] offset;
  logic [13:0] subslice;
  logic        started_now;
  logic        finished_now;
  logic [23:0] offset_now;
  logic [13:0] subslice_now;
  logic [24:0] offset_next;
  logic        in_subframe;
  logic        active;
  logic        wrap;
  logic        final_subslice;

  // Progress restarts with every subframe
  assign started_now  = started & !cell_new_subframe;
  assign finished_now = finished & !cell_new_subframe;
  assign offset_now   = started_now ? offset : 24'd0;
  assign subslice_now = started_now ? subslice : 14'd0;
  assign offset_next  = {1'b0, offset_now} + 25'd1;

  // Membership by comparison
  assign in_subframe    = found & (cell_subframe == subframe);
  assign active         = in_subframe & !finished_now & (started_now | (cell_index == start));
  assign member         = active & (offset_now < length);
  assign wrap           = plp_type & (offset_now == interval_last);
  assign final_subslice = subslice_now == subslice_last;
  assign first          = member & !started_now;
  assign last           = member & final_subslice & (offset_next == {1'b0, length});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 1'b0;
      finished <= 1'b0;
      offset   <= '0;
      subslice <= '0;
    end else if (clear) begin
      started  <= 1'b0;
      finished <= 1'b0;
      offset   <= '0;
      subslice <= '0;
    end else if (cell_step) begin
      if (active) begin
        started  <= 1'b1;
        finished <= last | (wrap & final_subslice);
        offset   <= wrap ? 24'd0 : offset_next[23:0];
        subslice <= subslice_now + {13'd0, wrap};
      end else begin
        started  <= started_now;
        finished <= finished_now;
        offset   <= offset_now;
        subslice <= subslice_now;
      end
    end
  end

endmodule
