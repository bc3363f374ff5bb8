// ============================================================================
// l1p_tb_decoder.sv  LDPC decoder stand-in with message memory checks
// ============================================================================

`timescale 1ns/1ps

module l1p_tb_decoder #(
  parameter int MAX_CODEWORDS = 1024,
  parameter int MAX_HB_WORDS  = 65536
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic [10:0] llr_addr,
  input  logic [7:0]  llr_mask,
  input  logic        llr_add,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic        llr_code,
  input  logic        llr_abort,

  output logic        hb_valid,
  input  logic        hb_ready,
  output logic [31:0] hb_data,
  output logic        hb_last
);

  localparam real DRIVE_NS     = 1.0;
  localparam int  N_LDPC       = 16200;
  localparam int  LLR_MAX      = 31;
  localparam int  PRINT_MAX    = 20;
  localparam int  ABORT_CYCLES = 16;
  localparam int  HOLD_CYCLES  = 40000;
  localparam int  READY_EDGES  = 4;
  localparam int  MAX_ADDS     = 2;
  localparam int  STALL_LIMIT  = 256;

  // An abort held beyond 16 cycles by a waiting beat must be low by the
  // second edge after that beat is taken
  localparam int  ABORT_FALL_CYCLES = 2;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] cw_table  [MAX_CODEWORDS];
  logic [31:0] llr_table [3 * MAX_CODEWORDS];
  logic [31:0] hb_table  [MAX_HB_WORDS];
  int          hb_offset [MAX_CODEWORDS + 1];
  int          cw_count = 0;

  // ==========================================================================
  // Settings from the run
  // ==========================================================================

  int stall_percent = 0;
  int gap_percent   = 0;
  int latency_min   = 200;
  int latency_max   = 200;
  int hold_codeword = -1;
  bit hold_in_reset = 1'b0;
  // Frame starts closer than 16 cycles keep llr_abort high for longer
  bit long_aborts   = 1'b0;
  int current_frame = 0;
  int frame_first   = 0;
  int frame_end     = 0;

  // Frames that follow the current one without a bench step between them
  typedef struct {
    int frame;
    int first;
    int end_codeword;
    int latency;
  } queued_t;

  queued_t queued [$];

  // llr_ready held low from arm_stall until hold_after edges after the
  // next rise of a frame abort
  bit stall_armed   = 1'b0;
  int stall_edges   = 0;
  int stall_left    = 0;
  int hold_after    = 0;
  int stall_hits    = 0;

  // ==========================================================================
  // Receive state
  // ==========================================================================

  byte          memory  [N_LDPC];
  bit           written [N_LDPC];
  byte          added   [N_LDPC];
  bit           receiving     = 1'b0;
  bit           skipping      = 1'b0;
  int           current       = 0;
  int           next_codeword = 0;
  int           beats         = 0;
  int           written_count = 0;
  int           twice_count   = 0;
  bit           code_error    = 1'b0;
  bit           value_error   = 1'b0;
  int           beats_max     = 0;
  int           beats_total   = 0;
  int           checked       = 0;
  int           dropped       = 0;
  bit           abort_before  = 1'b1;
  bit           frame_abort   = 1'b0;
  int           abort_beats   = 0;
  int           abort_length  = 0;
  int           abort_taken   = 0;
  bit           after_abort   = 1'b0;
  int           frame_aborts  = 0;
  int           abort_rises   = 0;
  bit           frame_closed  = 1'b0;
  int           beat_count [MAX_CODEWORDS];

  // Outcome of each codeword, sent_state 0 not sent, 1 in part, 2 whole.
  // late marks an optional codeword still returned after its frame's abort.
  byte          sent_state      [MAX_CODEWORDS];
  bit           late            [MAX_CODEWORDS];
  bit           complete        [MAX_CODEWORDS];
  longint       last_word_cycle [MAX_CODEWORDS];

  // ==========================================================================
  // Return state
  // ==========================================================================

  int           return_codeword [$];
  longint       return_cycle    [$];
  bit           sending         = 1'b0;
  int           send_codeword   = 0;
  int           send_position   = 0;
  int           in_decoder      = 0;
  longint       decoder_cycles  = 0;
  int           words_sent      = 0;
  int           returned        = 0;
  longint       hold_until      = 0;
  bit           reset_hold      = 1'b0;
  int           reset_words     = 0;

  // Beat waiting at the last edge
  bit           beat_held       = 1'b0;
  logic [71:0]  beat_value      = '0;

  int           error_count     = 0;

  initial begin
    llr_ready = 1'b1;
    hb_valid  = 1'b0;
    hb_data   = '0;
    hb_last   = 1'b0;
    for (int i = 0; i < MAX_CODEWORDS; i++) begin
      beat_count[i] = 0;
      clear_codeword(i);
    end
  end

  function automatic void clear_codeword(input int number);
    sent_state[number]      = 0;
    late[number]            = 1'b0;
    complete[number]        = 1'b0;
    last_word_cycle[number] = -1;
  endfunction

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= PRINT_MAX) begin
      $display("BENCH ERROR %t decoder: %s", $time, text);
    end
  endfunction

  function automatic int words_of(input int codeword);
    return int'(cw_table[codeword][15:8]);
  endfunction

  function automatic bit optional(input int codeword);
    return cw_table[codeword][20];
  endfunction

  // Late codewords still to be returned after a frame abort
  function automatic int late_pending();
    int count;

    count = (sending && late[send_codeword]) ? 1 : 0;
    foreach (return_codeword[i]) begin
      if (late[return_codeword[i]]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Loading and frame control
  // ==========================================================================

  task automatic load(input string dir, input int count);
    cw_count = count;
    $readmemh({dir, "cw.hex"}, cw_table);
    $readmemh({dir, "llr.hex"}, llr_table);
    $readmemh({dir, "hb.hex"}, hb_table);
    hb_offset[0] = 0;
    for (int k = 0; k < count; k++) begin
      hb_offset[k + 1] = hb_offset[k] + words_of(k);
    end
  endtask

  // Replays after a core reset call this again with the same frame
  task automatic expect_frame(input int frame, input int first_codeword, input int end_codeword);
    current_frame = frame;
    next_codeword = first_codeword;
    frame_first   = first_codeword;
    frame_end     = end_codeword;
    frame_closed  = 1'b0;
    for (int k = first_codeword; k < end_codeword; k++) begin
      clear_codeword(k);
    end
  endtask

  task automatic queue_frame(input int frame, input int first_codeword, input int end_codeword,
                             input int latency);
    queued.push_back('{frame: frame, first: first_codeword, end_codeword: end_codeword, latency: latency});
  endtask

  task automatic arm_stall(input int edges);
    stall_armed = 1'b1;
    stall_edges = 0;
    stall_left  = -1;
    hold_after  = edges;
  endtask

  // Every required codeword that is not cut must have been received whole.
  // Optional ones are sent as a prefix, which the codeword order ensures.
  task automatic close_frame();
    for (int k = frame_first; k < frame_end; k++) begin
      if (!optional(k) && !cw_table[k][21] && sent_state[k] != 2) begin
        fail($sformatf("frame %0d: codeword %0d not received whole", current_frame, k));
      end
    end
  endtask

  // ==========================================================================
  // Codeword checks
  // ==========================================================================

  task automatic start_codeword();
    queued_t entry;

    if (!receiving && next_codeword >= frame_end && queued.size() > 0) begin
      close_frame();
      entry = queued.pop_front();
      expect_frame(entry.frame, entry.first, entry.end_codeword);
      latency_min = entry.latency;
      latency_max = entry.latency;
    end
    if (receiving) begin
      fail($sformatf("llr_first inside codeword %0d after %0d beats", current, beats));
    end
    receiving     = 1'b1;
    skipping      = 1'b0;
    beats         = 0;
    written_count = 0;
    twice_count   = 0;
    code_error    = 1'b0;
    value_error   = 1'b0;
    current       = next_codeword;
    for (int c = 0; c < N_LDPC; c++) begin
      memory[c]  = 0;
      written[c] = 1'b0;
      added[c]   = 0;
    end

    if (frame_closed) begin
      fail($sformatf("codeword %0d started after its frame %0d was aborted", current, current_frame));
    end
    if (current >= cw_count) begin
      fail($sformatf("codeword %0d sent, the case has %0d", current, cw_count));
      skipping = 1'b1;
    end else if (int'(cw_table[current][31:24]) != (current_frame & 8'hFF)) begin
      fail($sformatf("codeword %0d sent in frame %0d, the case expects it in frame %0d",
                     current, current_frame, cw_table[current][31:24]));
      skipping = 1'b1;
    end else begin
      sent_state[current] = 1;
    end
  endtask

  task automatic take_beat();
    int   position;
    int   value;
    int   sum;

    beats++;
    beats_total++;
    if (!skipping && (llr_code !== cw_table[current][23]) && !code_error) begin
      fail($sformatf("codeword %0d: llr_code %b, expected %b", current, llr_code, cw_table[current][23]));
      code_error = 1'b1;
    end
    if ($isunknown({llr_addr, llr_mask, llr_add, llr_first, llr_last})) begin
      fail($sformatf("codeword %0d: unknown bits in a beat", current));
      return;
    end

    for (int lane = 0; lane < 8; lane++) begin
      if (llr_mask[lane]) begin
        position = 8 * int'(llr_addr) + lane;
        value    = int'($signed(llr_data[6 * lane +: 6]));
        if (position >= N_LDPC) begin
          fail($sformatf("codeword %0d: bit %0d beyond the codeword", current, position));
          continue;
        end
        if ($isunknown(llr_data[6 * lane +: 6]) || value < -LLR_MAX) begin
          if (!value_error) begin
            fail($sformatf("codeword %0d: LLR %b of bit %0d out of range", current,
                           llr_data[6 * lane +: 6], position));
          end
          value_error = 1'b1;
          value       = 0;
        end
        if (!llr_add) begin
          if (written[position]) begin
            fail($sformatf("codeword %0d: bit %0d written twice", current, position));
          end else begin
            written[position] = 1'b1;
            memory[position]  = byte'(value);
            written_count++;
          end
        end else if (!written[position]) begin
          fail($sformatf("codeword %0d: bit %0d added before it was written", current, position));
        end else if (added[position] >= MAX_ADDS) begin
          fail($sformatf("codeword %0d: bit %0d added more than %0d times", current, position, MAX_ADDS));
        end else begin
          sum = int'(memory[position]) + value;
          if (sum > LLR_MAX) begin
            sum = LLR_MAX;
          end
          if (sum < -LLR_MAX) begin
            sum = -LLR_MAX;
          end
          added[position]++;
          memory[position] = byte'(sum);
          twice_count++;
        end
      end
    end
  endtask

  task automatic finish_codeword();
    logic [31:0] signature;
    logic [7:0]  code_byte;
    int          latency;

    receiving = 1'b0;
    next_codeword++;
    if (skipping) begin
      return;
    end

    signature = 32'h811C9DC5;
    for (int c = 0; c < N_LDPC; c++) begin
      code_byte = {added[c] != 0, 1'b0, memory[c][5:0]};
      signature = (signature ^ {24'h0, code_byte}) * 32'h01000193;
    end

    // The frame of a cut codeword fails before the codeword's last cell
    if (cw_table[current][21]) begin
      fail($sformatf("codeword %0d: llr_last sent, but its frame was marked bad before its last cell", current));
      return;
    end

    if (written_count != int'(llr_table[3 * current + 2])) begin
      fail($sformatf("codeword %0d: %0d bits written, expected %0d", current, written_count,
                     llr_table[3 * current + 2]));
    end
    if (twice_count != int'(llr_table[3 * current + 1])) begin
      fail($sformatf("codeword %0d: %0d bits added, expected %0d", current, twice_count,
                     llr_table[3 * current + 1]));
    end
    if (signature !== llr_table[3 * current]) begin
      fail($sformatf("codeword %0d: message memory signature %08h, expected %08h", current,
                     signature, llr_table[3 * current]));
    end

    beat_count[current] = beats;
    if (beats > beats_max) begin
      beats_max = beats;
    end
    checked++;
    sent_state[current] = 2;

    // A held codeword waits until the next one has been received whole
    if (current == hold_codeword) begin
      hold_until = cycle + HOLD_CYCLES;
    end
    if (current == hold_codeword + 1) begin
      hold_until = 0;
    end

    latency = (latency_max > latency_min) ? int'($urandom_range(latency_max, latency_min)) : latency_min;
    return_codeword.push_back(current);
    return_cycle.push_back(cycle + longint'(latency));
    in_decoder++;
  endtask

  // ==========================================================================
  // Abort
  // ==========================================================================

  // An optional codeword received whole before a frame abort is still
  // returned, and the block must take and discard its words. With
  // hold_in_reset set, the codeword being returned at a core reset is
  // offered on until llr_abort falls.
  task automatic abort_all();
    int     keep_codeword [$];
    longint keep_cycle    [$];

    if (receiving) begin
      dropped++;
      $display("decoder: codeword %0d dropped by llr_abort after %0d beats", current, beats);
    end
    receiving = 1'b0;
    skipping  = 1'b0;

    foreach (return_codeword[i]) begin
      if (frame_abort && optional(return_codeword[i])) begin
        late[return_codeword[i]] = 1'b1;
        keep_codeword.push_back(return_codeword[i]);
        keep_cycle.push_back(return_cycle[i]);
      end else begin
        dropped++;
      end
    end
    return_codeword = keep_codeword;
    return_cycle    = keep_cycle;

    if (sending) begin
      if (frame_abort && optional(send_codeword)) begin
        late[send_codeword] = 1'b1;
      end else if (!frame_abort && hold_in_reset) begin
        reset_hold = 1'b1;
      end else begin
        sending = 1'b0;
        dropped++;
      end
    end
    in_decoder = return_codeword.size() + ((sending && send_position == 0) ? 1 : 0);
  endtask

  task automatic take_word();
    send_position++;
    words_sent++;
    if (send_position == 1 && in_decoder > 0) begin
      in_decoder--;
    end
    if (send_position == words_of(send_codeword)) begin
      sending  = 1'b0;
      returned++;
      complete[send_codeword]        = 1'b1;
      last_word_cycle[send_codeword] = cycle;
    end
  endtask

  // ==========================================================================
  // Link process
  // ==========================================================================

  // Outputs are judged in reset only once it has had a clock edge to act,
  // because registers may start in any state
  int reset_edges = 0;
  int out_edges   = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    out_edges   <= rst_n ? out_edges + 1 : 0;
  end

  always @(posedge clk) begin
    bit beat;
    bit word;
    bit held_before;

    beat = llr_valid && llr_ready && (rst_n || reset_edges >= 2);
    word = hb_valid && hb_ready && (rst_n || reset_edges >= 2);

    // Decoder time excluded from the table deadline
    if (in_decoder > 0 && hb_ready) begin
      decoder_cycles++;
    end

    if (!rst_n && reset_edges >= 2 && llr_valid) begin
      fail("llr_valid high during core reset");
    end

    // A waiting beat stays as it is until taken
    if (rst_n && beat_held &&
        (llr_valid !== 1'b1 || {llr_data, llr_addr, llr_mask, llr_add, llr_first, llr_last, llr_code} !== beat_value)) begin
      fail($sformatf("LLR beat withdrawn or changed at cycle %0d before it was taken (llr_valid %b, llr_abort %b)",
                     cycle, llr_valid, llr_abort));
    end
    held_before = beat_held;
    beat_held   = rst_n && llr_valid === 1'b1 && llr_ready !== 1'b1;
    beat_value  = {llr_data, llr_addr, llr_mask, llr_add, llr_first, llr_last, llr_code};

    // Stall over an abort
    if (stall_armed) begin
      stall_edges++;
      if (stall_left < 0 && stall_edges > STALL_LIMIT) begin
        fail($sformatf("llr_abort did not rise within %0d cycles of the stall", STALL_LIMIT));
        stall_armed = 1'b0;
      end
    end

    // After a frame abort the one beat that waited at the rise may still
    // be taken, but none after a reset
    if (llr_abort === 1'b1) begin
      if (!abort_before && rst_n) begin
        frame_abort  = 1'b1;
        abort_length = 0;
        abort_taken  = 0;
        frame_closed = 1'b1;
        abort_rises++;
        if (stall_armed && stall_left < 0) begin
          stall_left = hold_after;
          stall_hits += int'(held_before);
        end
      end
      if (!rst_n) begin
        frame_abort = 1'b0;
      end
      if (frame_abort) begin
        abort_length++;
      end
      if (beat) begin
        abort_beats++;
        abort_taken = abort_length;
        if (!frame_abort || abort_beats > 1) begin
          fail($sformatf("LLR beat %0d accepted while llr_abort is high", abort_beats));
        end
      end
      // hb_ready rises at the third or fourth edge after rst_n rises, so it
      // is high from the fifth edge on
      if (reset_hold && rst_n && out_edges >= READY_EDGES && hb_valid && hb_ready !== 1'b1) begin
        fail($sformatf("hb_ready low at cycle %0d with llr_abort high after the core reset", cycle));
      end
      if (word && rst_n && (sending || reset_hold)) begin
        take_word();
        if (reset_hold) begin
          reset_words++;
        end
      end
      abort_all();
    end else begin
      // At least 16 cycles, and longer only up to the take of a beat that
      // was waiting
      if (frame_abort) begin
        frame_aborts++;
        after_abort = 1'b1;
        if (!long_aborts && (abort_length < ABORT_CYCLES ||
                             abort_length > ABORT_CYCLES && abort_length + 1 - abort_taken > ABORT_FALL_CYCLES)) begin
          fail($sformatf("llr_abort high for %0d cycles after a frame was marked bad, with the last beat taken in cycle %0d of them, expected %0d, or up to %0d after that beat",
                         abort_length, abort_taken, ABORT_CYCLES, ABORT_FALL_CYCLES));
        end
      end
      frame_abort = 1'b0;

      // Beats of the aborted codeword end with the abort
      if (after_abort && llr_valid === 1'b1) begin
        if (llr_first !== 1'b1) begin
          fail($sformatf("LLR beat of the aborted codeword presented at cycle %0d after llr_abort fell", cycle));
        end
        after_abort = 1'b0;
      end
      abort_beats = 0;
      if (word) begin
        take_word();
      end
      if (reset_hold) begin
        reset_hold = 1'b0;
        if (sending) begin
          sending = 1'b0;
          dropped++;
        end
      end

      if (beat) begin
        if (llr_first) begin
          start_codeword();
        end else if (!receiving) begin
          fail("LLR beat without llr_first outside a codeword");
        end
        if (receiving) begin
          take_beat();
          if (llr_last) begin
            finish_codeword();
          end
        end
      end
    end

    abort_before = (llr_abort === 1'b1);
    if (!rst_n) begin
      after_abort = 1'b0;
    end
    if (stall_armed && stall_left >= 0) begin
      if (stall_left == 0) begin
        stall_armed = 1'b0;
      end
      stall_left--;
    end

    #(DRIVE_NS);

    // The next codeword's first beat waits until late words are out
    llr_ready = (stall_percent > 0) ? ($urandom_range(99, 0) >= stall_percent) : 1'b1;
    if (llr_valid === 1'b1 && llr_first === 1'b1 && late_pending() > 0 || stall_armed) begin
      llr_ready = 1'b0;
    end

    // A presented word is held until it is taken
    if (!(hb_valid && !word) || !sending) begin
      hb_valid = 1'b0;
      hb_last  = 1'b0;
      if (!sending && return_codeword.size() > 0 && cycle >= return_cycle[0] &&
          (return_codeword[0] != hold_codeword || cycle >= hold_until)) begin
        if (return_codeword[0] == hold_codeword && hold_until > 0) begin
          $display("decoder: codeword %0d held %0d cycles, the next one was not received whole", hold_codeword,
                   HOLD_CYCLES);
        end
        send_codeword = return_codeword.pop_front();
        void'(return_cycle.pop_front());
        send_position = 0;
        sending       = 1'b1;
      end
      if (sending && !(gap_percent > 0 && $urandom_range(99, 0) < gap_percent)) begin
        hb_valid = 1'b1;
        hb_data  = hb_table[hb_offset[send_codeword] + send_position];
        hb_last  = (send_position == words_of(send_codeword) - 1);
      end else if (gap_percent > 0) begin
        hb_data = $urandom();
      end
    end
  end

endmodule
