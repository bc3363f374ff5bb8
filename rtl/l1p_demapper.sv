// ============================================================================
// l1p_demapper.sv  Max-log demapper with LANES distance lanes
// ============================================================================

module l1p_demapper #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_mode,

  output logic        out_valid,
  output logic [47:0] out_llr,
  output logic [3:0]  out_eta
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int CYCLE_BITS = 8 - LANE_BITS;
  localparam int TREE_REGS  = LANE_BITS / 2;

  localparam logic [2:0] CONST_QPSK    = 3'd0;
  localparam logic [2:0] CONST_NUC16   = 3'd1;
  localparam logic [2:0] CONST_NUC64   = 3'd2;
  localparam logic [2:0] CONST_NUC256A = 3'd3;
  localparam logic [2:0] CONST_NUC256B = 3'd4;

  // ==========================================================================
  // Constellation tables
  // ==========================================================================

  // First-quadrant points as {x, y}, round(x * 512)
  function automatic logic [21:0] point_table(input logic [2:0] constellation,
                                              input logic [5:0] index);
    case ({constellation, index})
      {3'd1, 6'd0}:    point_table = {11'd130,  11'd252};
      {3'd1, 6'd1}:    point_table = {11'd252,  11'd130};
      {3'd1, 6'd2}:    point_table = {11'd252,  11'd617};
      {3'd1, 6'd3}:    point_table = {11'd617,  11'd252};
      {3'd2, 6'd0}:    point_table = {11'd67,   11'd170};
      {3'd2, 6'd1}:    point_table = {11'd84,   11'd162};
      {3'd2, 6'd2}:    point_table = {11'd83,   11'd364};
      {3'd2, 6'd3}:    point_table = {11'd200,  11'd316};
      {3'd2, 6'd4}:    point_table = {11'd170,  11'd67};
      {3'd2, 6'd5}:    point_table = {11'd162,  11'd84};
      {3'd2, 6'd6}:    point_table = {11'd364,  11'd83};
      {3'd2, 6'd7}:    point_table = {11'd316,  11'd200};
      {3'd2, 6'd8}:    point_table = {11'd149,  11'd749};
      {3'd2, 6'd9}:    point_table = {11'd424,  11'd635};
      {3'd2, 6'd10}:   point_table = {11'd106,  11'd531};
      {3'd2, 6'd11}:   point_table = {11'd301,  11'd450};
      {3'd2, 6'd12}:   point_table = {11'd749,  11'd149};
      {3'd2, 6'd13}:   point_table = {11'd635,  11'd424};
      {3'd2, 6'd14}:   point_table = {11'd531,  11'd106};
      {3'd2, 6'd15}:   point_table = {11'd450,  11'd301};
      {3'd3, 6'd0}:    point_table = {11'd46,   11'd68};
      {3'd3, 6'd1}:    point_table = {11'd47,   11'd71};
      {3'd3, 6'd2}:    point_table = {11'd45,   11'd198};
      {3'd3, 6'd3}:    point_table = {11'd45,   11'd198};
      {3'd3, 6'd4}:    point_table = {11'd57,   11'd74};
      {3'd3, 6'd5}:    point_table = {11'd58,   11'd75};
      {3'd3, 6'd6}:    point_table = {11'd106,  11'd184};
      {3'd3, 6'd7}:    point_table = {11'd101,  11'd185};
      {3'd3, 6'd8}:    point_table = {11'd54,   11'd386};
      {3'd3, 6'd9}:    point_table = {11'd91,   11'd379};
      {3'd3, 6'd10}:   point_table = {11'd52,   11'd302};
      {3'd3, 6'd11}:   point_table = {11'd61,   11'd302};
      {3'd3, 6'd12}:   point_table = {11'd218,  11'd319};
      {3'd3, 6'd13}:   point_table = {11'd187,  11'd342};
      {3'd3, 6'd14}:   point_table = {11'd167,  11'd264};
      {3'd3, 6'd15}:   point_table = {11'd152,  11'd271};
      {3'd3, 6'd16}:   point_table = {11'd167,  11'd39};
      {3'd3, 6'd17}:   point_table = {11'd167,  11'd45};
      {3'd3, 6'd18}:   point_table = {11'd242,  11'd51};
      {3'd3, 6'd19}:   point_table = {11'd242,  11'd62};
      {3'd3, 6'd20}:   point_table = {11'd150,  11'd65};
      {3'd3, 6'd21}:   point_table = {11'd151,  11'd66};
      {3'd3, 6'd22}:   point_table = {11'd196,  11'd133};
      {3'd3, 6'd23}:   point_table = {11'd202,  11'd129};
      {3'd3, 6'd24}:   point_table = {11'd397,  11'd57};
      {3'd3, 6'd25}:   point_table = {11'd385,  11'd110};
      {3'd3, 6'd26}:   point_table = {11'd337,  11'd53};
      {3'd3, 6'd27}:   point_table = {11'd330,  11'd89};
      {3'd3, 6'd28}:   point_table = {11'd302,  11'd252};
      {3'd3, 6'd29}:   point_table = {11'd335,  11'd213};
      {3'd3, 6'd30}:   point_table = {11'd255,  11'd201};
      {3'd3, 6'd31}:   point_table = {11'd275,  11'd184};
      {3'd3, 6'd32}:   point_table = {11'd83,   11'd851};
      {3'd3, 6'd33}:   point_table = {11'd242,  11'd814};
      {3'd3, 6'd34}:   point_table = {11'd65,   11'd691};
      {3'd3, 6'd35}:   point_table = {11'd192,  11'd664};
      {3'd3, 6'd36}:   point_table = {11'd532,  11'd665};
      {3'd3, 6'd37}:   point_table = {11'd396,  11'd756};
      {3'd3, 6'd38}:   point_table = {11'd429,  11'd540};
      {3'd3, 6'd39}:   point_table = {11'd320,  11'd619};
      {3'd3, 6'd40}:   point_table = {11'd56,   11'd481};
      {3'd3, 6'd41}:   point_table = {11'd124,  11'd469};
      {3'd3, 6'd42}:   point_table = {11'd57,   11'd572};
      {3'd3, 6'd43}:   point_table = {11'd158,  11'd556};
      {3'd3, 6'd44}:   point_table = {11'd289,  11'd391};
      {3'd3, 6'd45}:   point_table = {11'd225,  11'd432};
      {3'd3, 6'd46}:   point_table = {11'd351,  11'd453};
      {3'd3, 6'd47}:   point_table = {11'd264,  11'd514};
      {3'd3, 6'd48}:   point_table = {11'd844,  11'd83};
      {3'd3, 6'd49}:   point_table = {11'd811,  11'd255};
      {3'd3, 6'd50}:   point_table = {11'd688,  11'd71};
      {3'd3, 6'd51}:   point_table = {11'd658,  11'd206};
      {3'd3, 6'd52}:   point_table = {11'd652,  11'd546};
      {3'd3, 6'd53}:   point_table = {11'd743,  11'd406};
      {3'd3, 6'd54}:   point_table = {11'd525,  11'd450};
      {3'd3, 6'd55}:   point_table = {11'd602,  11'd335};
      {3'd3, 6'd56}:   point_table = {11'd493,  11'd57};
      {3'd3, 6'd57}:   point_table = {11'd472,  11'd146};
      {3'd3, 6'd58}:   point_table = {11'd566,  11'd57};
      {3'd3, 6'd59}:   point_table = {11'd547,  11'd174};
      {3'd3, 6'd60}:   point_table = {11'd370,  11'd319};
      {3'd3, 6'd61}:   point_table = {11'd420,  11'd249};
      {3'd3, 6'd62}:   point_table = {11'd433,  11'd372};
      {3'd3, 6'd63}:   point_table = {11'd494,  11'd283};
      {3'd4, 6'd0}:    point_table = {11'd635,  11'd547};
      {3'd4, 6'd1}:    point_table = {11'd649,  11'd411};
      {3'd4, 6'd2}:    point_table = {11'd505,  11'd602};
      {3'd4, 6'd3}:    point_table = {11'd531,  11'd464};
      {3'd4, 6'd4}:    point_table = {11'd620,  11'd263};
      {3'd4, 6'd5}:    point_table = {11'd726,  11'd311};
      {3'd4, 6'd6}:    point_table = {11'd517,  11'd250};
      {3'd4, 6'd7}:    point_table = {11'd531,  11'd354};
      {3'd4, 6'd8}:    point_table = {11'd357,  11'd688};
      {3'd4, 6'd9}:    point_table = {11'd363,  11'd569};
      {3'd4, 6'd10}:   point_table = {11'd64,   11'd755};
      {3'd4, 6'd11}:   point_table = {11'd427,  11'd484};
      {3'd4, 6'd12}:   point_table = {11'd339,  11'd308};
      {3'd4, 6'd13}:   point_table = {11'd353,  11'd389};
      {3'd4, 6'd14}:   point_table = {11'd429,  11'd288};
      {3'd4, 6'd15}:   point_table = {11'd438,  11'd379};
      {3'd4, 6'd16}:   point_table = {11'd648,  11'd53};
      {3'd4, 6'd17}:   point_table = {11'd764,  11'd61};
      {3'd4, 6'd18}:   point_table = {11'd551,  11'd48};
      {3'd4, 6'd19}:   point_table = {11'd461,  11'd43};
      {3'd4, 6'd20}:   point_table = {11'd638,  11'd157};
      {3'd4, 6'd21}:   point_table = {11'd750,  11'd184};
      {3'd4, 6'd22}:   point_table = {11'd541,  11'd153};
      {3'd4, 6'd23}:   point_table = {11'd468,  11'd130};
      {3'd4, 6'd24}:   point_table = {11'd280,  11'd35};
      {3'd4, 6'd25}:   point_table = {11'd291,  11'd100};
      {3'd4, 6'd26}:   point_table = {11'd352,  11'd27};
      {3'd4, 6'd27}:   point_table = {11'd378,  11'd76};
      {3'd4, 6'd28}:   point_table = {11'd322,  11'd233};
      {3'd4, 6'd29}:   point_table = {11'd308,  11'd163};
      {3'd4, 6'd30}:   point_table = {11'd404,  11'd217};
      {3'd4, 6'd31}:   point_table = {11'd391,  11'd146};
      {3'd4, 6'd32}:   point_table = {11'd42,   11'd596};
      {3'd4, 6'd33}:   point_table = {11'd42,   11'd502};
      {3'd4, 6'd34}:   point_table = {11'd129,  11'd631};
      {3'd4, 6'd35}:   point_table = {11'd128,  11'd517};
      {3'd4, 6'd36}:   point_table = {11'd37,   11'd350};
      {3'd4, 6'd37}:   point_table = {11'd42,   11'd425};
      {3'd4, 6'd38}:   point_table = {11'd111,  11'd342};
      {3'd4, 6'd39}:   point_table = {11'd121,  11'd424};
      {3'd4, 6'd40}:   point_table = {11'd220,  11'd740};
      {3'd4, 6'd41}:   point_table = {11'd300,  11'd496};
      {3'd4, 6'd42}:   point_table = {11'd232,  11'd618};
      {3'd4, 6'd43}:   point_table = {11'd213,  11'd517};
      {3'd4, 6'd44}:   point_table = {11'd258,  11'd323};
      {3'd4, 6'd45}:   point_table = {11'd274,  11'd407};
      {3'd4, 6'd46}:   point_table = {11'd183,  11'd334};
      {3'd4, 6'd47}:   point_table = {11'd197,  11'd420};
      {3'd4, 6'd48}:   point_table = {11'd29,   11'd38};
      {3'd4, 6'd49}:   point_table = {11'd30,   11'd115};
      {3'd4, 6'd50}:   point_table = {11'd88,   11'd38};
      {3'd4, 6'd51}:   point_table = {11'd90,   11'd114};
      {3'd4, 6'd52}:   point_table = {11'd33,   11'd270};
      {3'd4, 6'd53}:   point_table = {11'd31,   11'd193};
      {3'd4, 6'd54}:   point_table = {11'd101,  11'd265};
      {3'd4, 6'd55}:   point_table = {11'd94,   11'd189};
      {3'd4, 6'd56}:   point_table = {11'd212,  11'd36};
      {3'd4, 6'd57}:   point_table = {11'd218,  11'd108};
      {3'd4, 6'd58}:   point_table = {11'd149,  11'd37};
      {3'd4, 6'd59}:   point_table = {11'd153,  11'd111};
      {3'd4, 6'd60}:   point_table = {11'd244,  11'd247};
      {3'd4, 6'd61}:   point_table = {11'd230,  11'd177};
      {3'd4, 6'd62}:   point_table = {11'd171,  11'd257};
      {3'd4, 6'd63}:   point_table = {11'd160,  11'd184};
      default:         point_table = {11'd362, 11'd362};
    endcase
  endfunction

  function automatic logic [15:0] min16(input logic [15:0] a, input logic [15:0] b);
    min16 = (b < a) ? b : a;
  endfunction

  // ==========================================================================
  // Cell issue
  // ==========================================================================

  logic                  busy;
  logic [CYCLE_BITS-1:0] cycle;
  logic [CYCLE_BITS-1:0] cycle_last;
  logic [4:0]            constellation;
  logic [3:0]            eta;
  logic signed [12:0]    cell_i;
  logic signed [12:0]    cell_q;
  logic signed [12:0]    cell_i_negated;
  logic signed [12:0]    cell_q_negated;
  logic [7:0]            cell_csi;
  logic                  accept;
  logic [2:0]            mode_constellation;
  logic [3:0]            mode_eta;
  logic [CYCLE_BITS-1:0] mode_cycle_last;

  assign in_ready = !busy || (cycle == cycle_last);
  assign accept   = in_valid && in_ready;

  always_comb begin
    case (in_mode)
      3'd4: begin
        mode_constellation = CONST_NUC16;
        mode_eta           = 4'd4;
      end
      3'd5: begin
        mode_constellation = CONST_NUC64;
        mode_eta           = 4'd6;
      end
      3'd6: begin
        mode_constellation = CONST_NUC256A;
        mode_eta           = 4'd8;
      end
      3'd7: begin
        mode_constellation = CONST_NUC256B;
        mode_eta           = 4'd8;
      end
      default: begin
        mode_constellation = CONST_QPSK;
        mode_eta           = 4'd2;
      end
    endcase
    mode_cycle_last = '0;
    if (mode_eta > 4'(LANE_BITS))
      mode_cycle_last = CYCLE_BITS'((1 << (mode_eta - 4'(LANE_BITS))) - 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      cycle      <= '0;
      cycle_last <= '0;
    end else if (accept) begin
      busy       <= 1'b1;
      cycle      <= '0;
      cycle_last <= mode_cycle_last;
    end else if (busy) begin
      if (cycle == cycle_last)
        busy <= 1'b0;
      else
        cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      constellation  <= 5'(1 << mode_constellation);
      eta            <= mode_eta;
      cell_i         <= 13'($signed(in_data[11:0]));
      cell_q         <= 13'($signed(in_data[23:12]));
      cell_i_negated <= -13'($signed(in_data[11:0]));
      cell_q_negated <= -13'($signed(in_data[23:12]));
      cell_csi       <= in_data[31:24];
    end
  end

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  localparam int STAGES = 6 + TREE_REGS;

  logic [STAGES-1:0] stage_valid;
  logic              lane_enable;
  logic              lane_clk;

  assign lane_enable = busy || (|stage_valid);

  l1p_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Valid and last flags, ungated
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], busy};
      stage_last  <= {stage_last[STAGES-2:0], busy && (cycle == cycle_last)};
    end
  end

  // Cell side data along the lane stages
  localparam int LANE_STAGES = 3 + TREE_REGS;

  logic [CYCLE_BITS-1:0] pipe_cycle [LANE_STAGES];
  logic                  pipe_first [LANE_STAGES];
  logic [3:0]            pipe_eta   [LANE_STAGES];
  logic [7:0]            pipe_csi   [LANE_STAGES];

  always_ff @(posedge lane_clk) begin
    pipe_cycle[0] <= cycle;
    pipe_first[0] <= (cycle == '0);
    pipe_eta[0]   <= eta;
    pipe_csi[0]   <= cell_csi;
    for (int s = 1; s < LANE_STAGES; s++) begin
      pipe_cycle[s] <= pipe_cycle[s-1];
      pipe_first[s] <= pipe_first[s-1];
      pipe_eta[s]   <= pipe_eta[s-1];
      pipe_csi[s]   <= pipe_csi[s-1];
    end
  end

  // ==========================================================================
  // Distance lanes
  // ==========================================================================

  logic [15:0] lane_distance [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]         point;
    logic               point_valid;
    logic               negative_x;
    logic               negative_y;
    logic [21:0]        coordinates;
    logic signed [12:0] folded_i;
    logic signed [12:0] folded_q;
    logic signed [12:0] offset_i;
    logic signed [12:0] offset_q;
    logic [11:0]        reverse_i;
    logic [11:0]        reverse_q;
    logic [11:0]        distance_i;
    logic [11:0]        distance_q;
    logic               valid_1;
    logic [23:0]        square_i;
    logic [23:0]        square_q;
    logic               valid_2;
    logic [16:0]        scaled;

    // Point of this lane in this cycle
    assign point = 8'({cycle, LANE_BITS'(lane)});

    // The constellation register is one-hot to keep the table shallow
    always_comb begin
      point_valid = 1'b1;
      negative_x  = point[6];
      negative_y  = point[7];
      coordinates = '0;
      if (constellation[CONST_QPSK]) begin
        point_valid = (point < 8'd4);
        negative_x  = point[0];
        negative_y  = point[1];
        coordinates = point_table(CONST_QPSK, 6'd0);
      end
      if (constellation[CONST_NUC16]) begin
        point_valid = (point < 8'd16);
        negative_x  = point[2];
        negative_y  = point[3];
        coordinates = point_table(CONST_NUC16, {4'd0, point[1:0]});
      end
      if (constellation[CONST_NUC64]) begin
        point_valid = (point < 8'd64);
        negative_x  = point[4];
        negative_y  = point[5];
        coordinates = point_table(CONST_NUC64, {2'd0, point[3:0]});
      end
      if (constellation[CONST_NUC256A])
        coordinates = point_table(CONST_NUC256A, point[5:0]);
      if (constellation[CONST_NUC256B])
        coordinates = point_table(CONST_NUC256B, point[5:0]);
    end

    // On the negative side |(-I) - x| stands for |I + x|
    always_comb begin
      folded_i  = negative_x ? cell_i_negated : cell_i;
      folded_q  = negative_y ? cell_q_negated : cell_q;
      offset_i  = folded_i - $signed({2'b00, coordinates[21:11]});
      offset_q  = folded_q - $signed({2'b00, coordinates[10:0]});
      reverse_i = 12'($signed({2'b00, coordinates[21:11]}) - folded_i);
      reverse_q = 12'($signed({2'b00, coordinates[10:0]}) - folded_q);
    end

    always_ff @(posedge lane_clk) begin
      distance_i <= offset_i[12] ? reverse_i : offset_i[11:0];
      distance_q <= offset_q[12] ? reverse_q : offset_q[11:0];
      valid_1    <= point_valid;
    end

    // Squares
    always_ff @(posedge lane_clk) begin
      square_i <= distance_i * distance_i;
      square_q <= distance_q * distance_q;
      valid_2  <= valid_1;
    end

    // Scaled and saturated distance. Points beyond the constellation never win.
    assign scaled = 17'(({1'b0, square_i} + {1'b0, square_q}) >> 8);

    always_ff @(posedge lane_clk) begin
      if (!valid_2 || scaled[16])
        lane_distance[lane] <= 16'hFFFF;
      else
        lane_distance[lane] <= scaled[15:0];
    end
  end

  // ==========================================================================
  // Minimum trees over the lanes
  // ==========================================================================

  // Level l holds vector 0, the minimum over blocks of 2^l lanes, and for
  // every lane bit b below l the vectors 2b+1 and 2b+2, the minimum over the
  // lanes of such a block whose bit b is 0 and 1. Even levels are registered.
  for (genvar level = 0; level <= LANE_BITS; level++) begin : g_level
    localparam int WIDTH_N = LANES >> level;
    localparam int VECTORS = 2 * level + 1;

    logic [15:0] node [VECTORS][WIDTH_N];

    if (level == 0) begin : g_leaf
      for (genvar x = 0; x < WIDTH_N; x++) begin : g_x
        assign node[0][x] = lane_distance[x];
      end
    end else begin : g_inner
      logic [15:0] value [VECTORS][WIDTH_N];

      for (genvar x = 0; x < WIDTH_N; x++) begin : g_x
        assign value[0][x]         = min16(g_level[level-1].node[0][2*x], g_level[level-1].node[0][2*x+1]);
        assign value[2*level-1][x] = g_level[level-1].node[0][2*x];
        assign value[2*level][x]   = g_level[level-1].node[0][2*x+1];
        for (genvar vector = 1; vector < 2 * level - 1; vector++) begin : g_vector
          assign value[vector][x] = min16(g_level[level-1].node[vector][2*x],
                                          g_level[level-1].node[vector][2*x+1]);
        end
      end

      if (level % 2 == 0) begin : g_register
        always_ff @(posedge lane_clk) begin
          node <= value;
        end
      end else begin : g_pass
        assign node = value;
      end
    end
  end

  logic [15:0] all_min;
  logic [15:0] lane_min [8][2];

  assign all_min = g_level[LANE_BITS].node[0][0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_min[b][0] = 16'hFFFF;
      lane_min[b][1] = 16'hFFFF;
    end
    for (int b = 0; b < LANE_BITS; b++) begin
      lane_min[b][0] = g_level[LANE_BITS].node[2*b+1][0];
      lane_min[b][1] = g_level[LANE_BITS].node[2*b+2][0];
    end
  end

  // ==========================================================================
  // Minimum across the cycles of a cell
  // ==========================================================================

  localparam int TREE_STAGE = 2 + TREE_REGS;

  logic [CYCLE_BITS-1:0] tree_cycle;
  logic                  tree_first;
  logic [3:0]            tree_eta;
  logic [7:0]            tree_csi;
  logic [7:0]            point_bits;
  logic [15:0]           candidate [8][2];
  logic [15:0]           bit_min [8][2];
  logic [3:0]            min_eta;
  logic [7:0]            min_csi;

  assign tree_cycle = pipe_cycle[TREE_STAGE];
  assign tree_first = pipe_first[TREE_STAGE];
  assign tree_eta   = pipe_eta[TREE_STAGE];
  assign tree_csi   = pipe_csi[TREE_STAGE];

  // Point index bits above the lanes come from the cycle
  assign point_bits = {tree_cycle, LANE_BITS'(0)};

  // Label position k is point index bit eta - 1 - k
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int v = 0; v < 2; v++) begin
        candidate[k][v] = 16'hFFFF;
        for (int b = 0; b < 8; b++) begin
          if (32'(tree_eta) == k + b + 1) begin
            if (b < LANE_BITS)
              candidate[k][v] = lane_min[b][v];
            else if (point_bits[b] == v[0])
              candidate[k][v] = all_min;
          end
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int v = 0; v < 2; v++) begin
        if (tree_first)
          bit_min[k][v] <= candidate[k][v];
        else
          bit_min[k][v] <= min16(bit_min[k][v], candidate[k][v]);
      end
    end
    min_eta <= tree_eta;
    min_csi <= tree_csi;
  end

  // ==========================================================================
  // LLR scaling
  // ==========================================================================

  logic [7:0]  negative;
  logic [15:0] difference [8];
  logic [11:0] magnitude [8];
  logic [7:0]  llr_negative;
  logic [7:0]  llr_csi;
  logic [3:0]  llr_eta;
  logic [19:0] product [8];
  logic [7:0]  product_negative;
  logic [3:0]  product_eta;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      negative[k]   = bit_min[k][1] < bit_min[k][0];
      difference[k] = negative[k] ? bit_min[k][0] - bit_min[k][1] : bit_min[k][1] - bit_min[k][0];
    end
  end

  // Clamped difference, 0 beyond eta
  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (k >= 32'(min_eta))
        magnitude[k] <= '0;
      else if (difference[k] > 16'd4095)
        magnitude[k] <= 12'd4095;
      else
        magnitude[k] <= difference[k][11:0];
    end
    llr_negative <= negative;
    llr_csi      <= min_csi;
    llr_eta      <= min_eta;
  end

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 8; k++) begin
      product[k] <= magnitude[k] * llr_csi;
    end
    product_negative <= llr_negative;
    product_eta      <= llr_eta;
  end

  // Output registers
  logic [47:0] llr_value;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] saturated;
      saturated           = (product[k][19:15] != '0) ? 5'd31 : product[k][14:10];
      llr_value[6*k +: 6] = product_negative[k] ? -{1'b0, saturated} : {1'b0, saturated};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_llr   <= '0;
      out_eta   <= '0;
    end else begin
      out_valid <= stage_valid[STAGES-1] && stage_last[STAGES-1];
      if (stage_valid[STAGES-1] && stage_last[STAGES-1]) begin
        out_llr <= llr_value;
        out_eta <= product_eta;
      end
    end
  end

endmodule
