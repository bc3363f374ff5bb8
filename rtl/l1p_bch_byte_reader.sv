// ============================================================================
// l1p_bch_byte_reader.sv  Unshortened codeword bytes from the hard-bit buffer
// ============================================================================

module l1p_bch_byte_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic [2:0]  row,
  input  logic [4:0]  n_pad,
  input  logic [5:0]  skip_bytes,
  input  logic [9:0]  last_byte,
  output logic        emit,
  output logic        finish,
  output logic        busy,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        byte_valid,
  output logic [7:0]  byte_data
);

  // --------------------------------------------------------------------------
  // Shortening map
  // --------------------------------------------------------------------------
  // Groups are 45 bytes long and start on byte boundaries. K_sig is a whole
  // number of bytes, so the partly shortened group loses whole bytes too.
  localparam int GROUPS      = 18;
  localparam int GROUP_BYTES = 45;

  localparam logic [4:0] NONE = 5'd31;

  // shortening order per row, first entry shortened first
  localparam logic [4:0] ORDER [8][GROUPS] = '{
    '{ 5'd4,  5'd1,  5'd5,  5'd2,  5'd8,  5'd6,  5'd0,  5'd7,  5'd3,
       NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE},
    '{ 5'd7,  5'd8,  5'd5,  5'd4,  5'd1,  5'd2,  5'd6,  5'd3,  5'd0,
       NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE},
    '{ 5'd6,  5'd1,  5'd7,  5'd8,  5'd0,  5'd2,  5'd4,  5'd3,  5'd5,
       NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE},
    '{ 5'd0, 5'd12, 5'd15, 5'd13,  5'd2,  5'd5,  5'd7,  5'd9,  5'd8,
       5'd6, 5'd16, 5'd10, 5'd14,  5'd1, 5'd17, 5'd11,  5'd4,  5'd3},
    '{ 5'd0, 5'd15,  5'd5, 5'd16, 5'd17,  5'd1,  5'd6, 5'd13, 5'd11,
       5'd4,  5'd7, 5'd12,  5'd8, 5'd14,  5'd2,  5'd3,  5'd9, 5'd10},
    '{ 5'd2,  5'd4,  5'd5, 5'd17,  5'd9,  5'd7,  5'd1,  5'd6, 5'd15,
       5'd8, 5'd10, 5'd14, 5'd16,  5'd0, 5'd11, 5'd13, 5'd12,  5'd3},
    '{ 5'd0, 5'd15,  5'd5, 5'd16, 5'd17,  5'd1,  5'd6, 5'd13, 5'd11,
       5'd4,  5'd7, 5'd12,  5'd8, 5'd14,  5'd2,  5'd3,  5'd9, 5'd10},
    '{5'd15,  5'd7,  5'd8, 5'd11,  5'd5, 5'd10, 5'd16,  5'd4, 5'd12,
       5'd3,  5'd0,  5'd6,  5'd9,  5'd1, 5'd14, 5'd17,  5'd2, 5'd13}
  };

  function automatic logic [4:0] group_rank(input logic [2:0] row_index, input logic [4:0] group);
    logic [4:0] rank;
    rank = NONE;
    for (int position = 0; position < GROUPS; position++) begin
      if (ORDER[row_index][position] == group) begin
        rank = 5'(position);
      end
    end
    return rank;
  endfunction

  logic [GROUPS-1:0] shortened_now;
  logic [GROUPS-1:0] partial_now;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0][4:0] ranks;
    logic [4:0]      rank;

    for (genvar row_index = 0; row_index < 8; row_index++) begin : g_row
      localparam logic [4:0] RANK = group_rank(3'(row_index), 5'(g));
      assign ranks[row_index] = RANK;
    end

    assign rank             = ranks[row];
    assign shortened_now[g] = (rank < n_pad);
    assign partial_now[g]   = (rank == n_pad);
  end

  // --------------------------------------------------------------------------
  // Byte walk
  // --------------------------------------------------------------------------
  // The walk runs ahead of the byte stream and reads each word it enters. A
  // step needs a credit, a queue entry that no byte in flight has claimed. A
  // credit returns four cycles after its fetch at the earliest, and four of
  // them keep the walk at a byte a cycle.
  localparam int QUEUE_DEPTH = 4;

  logic [GROUPS-1:0] shortened_groups;
  logic [GROUPS-1:0] partial_groups;
  logic [9:0]        byte_index;
  logic [5:0]        group_byte;
  logic [9:0]        fetched;
  logic              active;
  logic [7:0]        held_word;
  logic              held_word_valid;
  logic [2:0]        credits;
  logic              walk;
  logic              fetch;
  logic              fetch_last;
  logic              skip_group;
  logic              skip_part;
  logic              group_end;

  assign walk       = active && credits != 3'd0;
  assign skip_group = shortened_groups[0];
  assign skip_part  = partial_groups[0] && group_byte == 6'd0 && skip_bytes != 6'd0;
  assign group_end  = (group_byte == 6'(GROUP_BYTES - 1));
  assign fetch      = walk && !skip_group && !skip_part;
  assign fetch_last = (fetched == last_byte);

  assign rd_addr = byte_index[9:2];
  assign rd_en   = fetch && (!held_word_valid || held_word != rd_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shortened_groups <= '0;
      partial_groups   <= '0;
      byte_index       <= '0;
      group_byte       <= '0;
      fetched          <= '0;
      active           <= 1'b0;
      held_word        <= '0;
      held_word_valid  <= 1'b0;
    end else if (load) begin
      shortened_groups <= shortened_now;
      partial_groups   <= partial_now;
      byte_index       <= '0;
      group_byte       <= '0;
      fetched          <= '0;
      active           <= 1'b1;
      held_word_valid  <= 1'b0;
    end else if (walk) begin
      if (skip_group) begin
        shortened_groups <= shortened_groups >> 1;
        partial_groups   <= partial_groups >> 1;
        byte_index       <= byte_index + 10'(GROUP_BYTES);
      end else if (skip_part) begin
        group_byte <= skip_bytes;
        byte_index <= byte_index + 10'(skip_bytes);
      end else begin
        byte_index <= byte_index + 10'd1;
        fetched    <= fetched + 10'd1;
        if (group_end) begin
          group_byte       <= '0;
          shortened_groups <= shortened_groups >> 1;
          partial_groups   <= partial_groups >> 1;
        end else begin
          group_byte <= group_byte + 6'd1;
        end
        if (fetch_last) begin
          active <= 1'b0;
        end
        if (rd_en) begin
          held_word       <= rd_addr;
          held_word_valid <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tokens
  // --------------------------------------------------------------------------
  // rd_data holds the word in the second cycle after rd_en. Each byte is
  // taken from rd_data two cycles after its fetch, stalled stream or not,
  // because the next read can land a cycle later at the earliest.
  logic [1:0]      token_valid;
  logic [1:0][1:0] token_lane;
  logic [1:0]      token_last;
  logic [7:0]      token_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_lane  <= '0;
      token_last  <= '0;
    end else if (load) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[0], fetch};
      token_lane  <= {token_lane[0], byte_index[1:0]};
      token_last  <= {token_last[0], fetch_last};
    end
  end

  always_comb begin
    case (token_lane[1])
      2'd0:    token_byte = rd_data[31:24];
      2'd1:    token_byte = rd_data[23:16];
      2'd2:    token_byte = rd_data[15:8];
      default: token_byte = rd_data[7:0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Byte queue
  // --------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][8:0] queue;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  queue_count;
  logic                        push;
  logic                        head_last;
  logic [7:0]                  head_byte;

  assign push                   = token_valid[1];
  assign {head_last, head_byte} = queue[read_pointer];

  assign emit   = advance && queue_count != 3'd0;
  assign finish = emit && head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      credits       <= 3'(QUEUE_DEPTH);
    end else if (load) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      credits       <= 3'(QUEUE_DEPTH);
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (emit) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(emit);
      credits     <= credits - 3'(fetch) + 3'(emit);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {token_last[1], token_byte};
    end
  end

  // Credits bound the queue
  always_ff @(posedge clk) begin
    if (push) begin
      assert (queue_count != 3'(QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Output stages
  // --------------------------------------------------------------------------
  // Two stages after emit keep the bytes in step with the Chien search
  logic       read_valid;
  logic [7:0] read_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      byte_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b0;
      byte_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= emit;
      byte_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      read_byte <= head_byte;
    end
    if (advance && read_valid) begin
      byte_data <= read_byte;
    end
  end

  assign busy = active || token_valid != 2'b00 || queue_count != 3'd0 || read_valid || byte_valid;

endmodule
