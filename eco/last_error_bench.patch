--- a/tb/l1p_tb_cell_source.sv
+++ b/tb/l1p_tb_cell_source.sv
@@ -173,4 +173,40 @@
     idle_cell();
   endtask
 
+  // A bootstrap pulse that clears the mode, so that every later frame starts
+  // with no mode captured
+  task automatic clear_mode();
+    @(posedge clk);
+    #(DRIVE_NS);
+    bs_valid    = 1'b1;
+    bs_l1b_mode = '0;
+    @(posedge clk);
+    #(DRIVE_NS);
+    bs_valid = 1'b0;
+    repeat (2) begin
+      @(posedge clk);
+      #(DRIVE_NS);
+    end
+  endtask
+
+  // Frame starts of one cell each, offered back to back from the time of
+  // the call
+  task automatic send_starts(input int count);
+    current_index    = -1;
+    current_frame    = -1;
+    cell_valid       = 1'b1;
+    cell_data        = '0;
+    cell_frame_start = 1'b1;
+    cell_preamble    = 1'b1;
+    cell_is_data     = 1'b0;
+    for (int i = 0; i < count; i++) begin
+      do begin
+        @(posedge clk);
+      end while (!cell_ready);
+      accepted++;
+    end
+    #(DRIVE_NS);
+    idle_cell();
+  endtask
+
 endmodule
--- a/tb/l1p_tb_decoder.sv
+++ b/tb/l1p_tb_decoder.sv
@@ -57,6 +57,8 @@
   int latency_max   = 200;
   int hold_codeword = -1;
   bit hold_in_reset = 1'b0;
+  // Frame starts closer than 16 cycles keep llr_abort high for longer
+  bit long_aborts   = 1'b0;
   int current_frame = 0;
   int frame_first   = 0;
   int frame_end     = 0;
@@ -477,7 +479,7 @@
     end else begin
       if (frame_abort) begin
         frame_aborts++;
-        if (abort_length != ABORT_CYCLES) begin
+        if (abort_length != ABORT_CYCLES && !long_aborts) begin
           fail($sformatf("llr_abort high for %0d cycles after a frame was marked bad, expected %0d",
                          abort_length, ABORT_CYCLES));
         end
--- a/tb/lismoren_l1p_tb.sv
+++ b/tb/lismoren_l1p_tb.sv
@@ -32,6 +32,10 @@
   localparam int  RELEASE_EDGES  = 3;
   localparam int  FAST_LATENCY   = 4;
   localparam int  SKID_CELLS     = 2;
+  localparam int  MAX_BURSTS     = 8;
+  localparam int  MAX_TRIALS     = 64;
+  localparam int  BURST_SETTLE   = 40;
+  localparam int  PHASE_EDGES    = 100;
 
   // ==========================================================================
   // Register map
@@ -49,6 +53,7 @@
   localparam logic [11:0] CW_UNCORRECTABLE = 12'h024;
   localparam logic [11:0] CRC_ERRORS       = 12'h028;
   localparam logic [11:0] BIT_CORRECTIONS  = 12'h02C;
+  localparam logic [11:0] LAST_ERROR       = 12'h030;
   localparam logic [11:0] PLP_SELECT       = 12'h040;
   localparam logic [11:0] L1B_FIELDS       = 12'h080;
   localparam logic [11:0] MAP              = 12'h400;
@@ -96,8 +101,11 @@
     end
   end
 
+  realtime clk_edge_time = 0.0;
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    clk_edge_time = $realtime;
   end
 
   always @(posedge apb_clk) begin
@@ -303,12 +311,15 @@
   // ==========================================================================
 
   string       test = "modes";
+  string       cases;
   string       dir;
   logic [31:0] meta         [8];
   logic [31:0] frame_table  [MAX_FRAMES];
   logic [31:0] select_table [4 * MAX_FRAMES];
   logic [31:0] l1b_table    [6 * MAX_FRAMES];
   logic [31:0] map_table    [MAP_WORDS * MAX_FRAMES];
+  logic [31:0] last_table   [MAX_FRAMES];
+  logic [31:0] start_table  [MAX_TRIALS + 3 * MAX_BURSTS + 2];
   int          frame_codeword_first [MAX_FRAMES + 1];
   int          optional_rank  [MAX_FRAMES];
   int          frame_mode     [MAX_FRAMES];
@@ -347,6 +358,7 @@
   int     run_latency_min   = 150;
   int     run_latency_max   = 250;
   int     release_edges     = 0;
+  int     straddled         = 0;
 
   function automatic void fail(input string text);
     bench_errors++;
@@ -549,6 +561,25 @@
   // Case loading
   // ==========================================================================
 
+  // The bench's own tree, from the path of this file, so that a patched
+  // copy reads its own cases when run from the project's root
+  function automatic string source_root();
+    string path;
+    int    slashes;
+
+    path    = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return path.substr(0, i);
+        end
+      end
+    end
+    return "";
+  endfunction
+
   function automatic bit case_exists(input string name);
     int fd;
 
@@ -561,8 +592,8 @@
   endfunction
 
   task automatic load_case();
-    string names [10] = '{"meta.hex", "cells.hex", "frames.hex", "select.hex", "l1b.hex", "map.hex",
-                          "cw.hex", "llr.hex", "hb.hex", "plp.hex"};
+    string names [12] = '{"meta.hex", "cells.hex", "frames.hex", "select.hex", "l1b.hex", "map.hex",
+                          "cw.hex", "llr.hex", "hb.hex", "plp.hex", "last.hex", "starts.hex"};
 
     foreach (names[i]) begin
       if (!case_exists(names[i])) begin
@@ -579,10 +610,16 @@
     $readmemh({dir, "select.hex"}, select_table);
     $readmemh({dir, "l1b.hex"}, l1b_table);
     $readmemh({dir, "map.hex"}, map_table);
+    $readmemh({dir, "last.hex"}, last_table);
+    for (int i = 0; i < $size(start_table); i++) begin
+      start_table[i] = '0;
+    end
+    $readmemh({dir, "starts.hex"}, start_table);
     frame_count    = int'(meta[1]);
     codeword_count = int'(meta[2]);
     if (meta[0] > MAX_CELLS || frame_count > MAX_FRAMES || codeword_count > MAX_CODEWORDS ||
-        meta[3] > MAX_PLP_CELLS || meta[4] > MAX_HB_WORDS) begin
+        meta[3] > MAX_PLP_CELLS || meta[4] > MAX_HB_WORDS || start_table[0] > MAX_TRIALS ||
+        start_table[start_table[0] + 1] > MAX_BURSTS) begin
       $display("BENCH ERROR case %s exceeds the bench sizes", test);
       $display("BENCH FAIL");
       $finish;
@@ -629,6 +666,7 @@
     read_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
     read_check(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
     read_check(ERROR_CAUSE, 32'h0, 32'hFFFF_FFFF, "ERROR_CAUSE");
+    read_check(LAST_ERROR, 32'h0, 32'hFFFF_FFFF, "LAST_ERROR");
     for (int i = 0; i < 7; i++) begin
       read_check(FRAME_COUNT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("counter 0x%03h", FRAME_COUNT + 4 * i));
     end
@@ -644,10 +682,10 @@
   endtask
 
   task automatic check_register_access();
-    logic [11:0] unmapped [12] = '{12'h030, 12'h03C, 12'h050, 12'h07C, 12'h098, 12'h0FC, 12'h100, 12'h3FC,
-                                   12'h800, 12'hFFC, 12'h002, 12'h041};
-    logic [11:0] read_only [8] = '{ID, STATUS, ERROR_CAUSE, FRAME_COUNT, CW_COUNT, BIT_CORRECTIONS,
-                                   L1B_FIELDS, MAP};
+    logic [11:0] unmapped [14] = '{12'h034, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h098, 12'h0FC, 12'h100,
+                                   12'h3FC, 12'h800, 12'hFFC, 12'h002, 12'h032, 12'h041};
+    logic [11:0] read_only [9] = '{ID, STATUS, ERROR_CAUSE, FRAME_COUNT, CW_COUNT, BIT_CORRECTIONS,
+                                   LAST_ERROR, L1B_FIELDS, MAP};
 
     // Read-write registers keep their fields only
     write_check(IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
@@ -680,6 +718,7 @@
     read_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
     read_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes");
     read_check(ERROR_CAUSE, 32'h0, 32'hFFFF_FFFF, "ERROR_CAUSE after writes");
+    read_check(LAST_ERROR, 32'h0, 32'hFFFF_FFFF, "LAST_ERROR after writes");
     read_check(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after writes");
     read_check(CW_COUNT, 32'h0, 32'hFFFF_FFFF, "CW_COUNT after writes");
     read_check(BIT_CORRECTIONS, 32'h0, 32'hFFFF_FFFF, "BIT_CORRECTIONS after writes");
@@ -807,6 +846,63 @@
   // Frame result checks
   // ==========================================================================
 
+  // LAST_ERROR before a frame, in a run whose count has not been restarted
+  function automatic logic [31:0] last_before(input int frame);
+    return (frame > 0) ? last_table[frame - 1] : 32'h0;
+  endfunction
+
+  // LAST_ERROR is loaded in the cycle that sets IRQ_STATUS[1]. Once that bit
+  // reads 1 the old value must not be seen again, and the new value must not
+  // be seen while it still reads 0. A frame stops at its first mismatch.
+  task automatic poll_last_error(input int frame, input logic [31:0] earlier, input logic [31:0] later,
+                                 inout bit event_seen, inout bit old_seen, inout bit new_seen,
+                                 inout bit mismatch);
+    logic [31:0] data;
+    bit          slverr;
+    bit          done;
+
+    apb_read(IRQ_STATUS, data, slverr, done);
+    if (done && !slverr) begin
+      if (new_seen && !data[1]) begin
+        fail($sformatf("frame %0d: LAST_ERROR read %08h before IRQ_STATUS[1] was set", frame, later));
+        mismatch = 1'b1;
+      end
+      event_seen |= data[1];
+    end
+    apb_read(LAST_ERROR, data, slverr, done);
+    if (!done) begin
+      return;
+    end
+    if (slverr) begin
+      fail($sformatf("frame %0d: LAST_ERROR read answered with pslverr", frame));
+      mismatch = 1'b1;
+    end else if (data === later) begin
+      new_seen = 1'b1;
+    end else if (data === earlier && !event_seen) begin
+      old_seen = 1'b1;
+    end else begin
+      fail($sformatf("frame %0d: LAST_ERROR reads %08h with IRQ_STATUS[1] %b, expected %08h or before the event %08h",
+                     frame, data, event_seen, later, earlier));
+      mismatch = 1'b1;
+    end
+  endtask
+
+  // A frame marked bad at its start is read while its dropped cells are
+  // still being sent, so before the next frame starts
+  task automatic check_at_once(input int frame);
+    logic [31:0] data;
+    bit          slverr;
+    bit          done;
+
+    apb_read(LAST_ERROR, data, slverr, done);
+    if (u_cells.started_frame != frame) begin
+      fail($sformatf("frame %0d: the next frame started before LAST_ERROR was read", frame));
+    end else if (!done || slverr || data !== last_table[frame]) begin
+      fail($sformatf("frame %0d: LAST_ERROR reads %08h (pslverr %b), expected %08h", frame, data, slverr,
+                     last_table[frame]));
+    end
+  endtask
+
   task automatic check_irq(input logic [31:0] expected, input logic [31:0] mask);
     logic [31:0] data;
     bit          slverr;
@@ -856,6 +952,13 @@
     longint      table_cycle;
     longint      table_decoder;
     longint      spent;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    bit          polled;
+    bit          event_seen;
+    bit          old_seen;
+    bit          new_seen;
+    bit          mismatch;
 
     good     = frame_table[frame][31];
     cause    = {25'h0, frame_table[frame][6:0]};
@@ -863,6 +966,14 @@
     map_word = 0;
     status   = '0;
 
+    earlier    = last_before(frame);
+    later      = last_table[frame];
+    polled     = !good && cut_frames == 0 && core_resets == 0;
+    event_seen = 1'b0;
+    old_seen   = 1'b0;
+    new_seen   = 1'b0;
+    mismatch   = 1'b0;
+
     // STATUS belongs to the frame once its first cell has been taken. After
     // a frame cut short, the cell may wait in the port's skid buffer while
     // STATUS still shows the cut frame, so FRAME_COUNT is polled instead.
@@ -874,12 +985,25 @@
       do begin
         apb_read(FRAME_COUNT, data, slverr, done);
       end while (!attempt_aborted && (!done || slverr || data < 32'(frame + 1)));
+
+      // The frames before still show in LAST_ERROR, although ERROR_CAUSE
+      // was cleared by this frame's start
+      if (!attempt_aborted) begin
+        apb_read(LAST_ERROR, data, slverr, done);
+        if (!done || slverr || (data !== last_table[frame - 1] && (good || data !== later))) begin
+          fail($sformatf("frame %0d: LAST_ERROR reads %08h (pslverr %b) after the frame's start, expected %08h",
+                         frame, data, slverr, last_table[frame - 1]));
+        end
+      end
     end
 
     forever begin
       if (attempt_aborted) begin
         return;
       end
+      if (polled && !mismatch) begin
+        poll_last_error(frame, earlier, later, event_seen, old_seen, new_seen, mismatch);
+      end
       apb_read(STATUS, status, slverr, done);
       if (attempt_aborted) begin
         return;
@@ -955,6 +1079,8 @@
                        frame, u_decoder.frame_aborts - aborts_before, cut_frames, cycle));
       end
     end
+    read_check(LAST_ERROR, later, 32'hFFFF_FFFF, $sformatf("frame %0d LAST_ERROR", frame));
+    straddled += int'(old_seen && new_seen);
     checks_done = 1'b1;
   endtask
 
@@ -1075,10 +1201,10 @@
             apb_edges     = 0;
             do begin
               started = apb_edges;
-              u_apb.transfer(PLP_SELECT, 1'b0, 32'h0, data, slverr, done);
+              u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
               tries++;
               if (!done || data !== 32'h0) begin
-                fail($sformatf("PLP_SELECT0 read after core reset: done %b pslverr %b data %08h", done,
+                fail($sformatf("LAST_ERROR read after core reset: done %b pslverr %b data %08h", done,
                                slverr, data));
               end
               if (slverr && started >= 6) begin
@@ -1086,7 +1212,7 @@
               end
             end while (slverr && tries < 16);
             apb_edges_run = 1'b0;
-            for (int i = 1; i < 4; i++) begin
+            for (int i = 0; i < 4; i++) begin
               u_apb.access(PLP_SELECT + 12'(4 * i), 1'b0, 32'h0, data, slverr, done);
               if (!done || slverr || data !== 32'h0) begin
                 fail($sformatf("PLP_SELECT%0d after core reset: pslverr %b data %08h", i, slverr, data));
@@ -1184,7 +1310,14 @@
     #(APB_DRIVE_NS);
     apb_rst_n = 1'b1;
 
-    // First apb_clk cycle after the reset ends
+    // First apb_clk cycle after the reset ends. A bad frame may fail before
+    // or after the read.
+    u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
+    if (!done || slverr ||
+        (data !== last_before(frame) && (frame_table[frame][31] || data !== last_table[frame]))) begin
+      fail($sformatf("first LAST_ERROR read after APB reset: done %b pslverr %b data %08h, expected %08h", done,
+                     slverr, data, last_before(frame)));
+    end
     if (kind == 0) begin
       u_apb.transfer(STATUS, 1'b0, 32'h0, data, slverr, done);
       if (!done || slverr) begin
@@ -1432,8 +1565,9 @@
     end
   endtask
 
-  // A frame cut short is sent together with the frames that follow it, up
-  // to the first frame that is not cut short, whose cells follow at once.
+  // A frame cut short, or one that the next frame follows at once, is sent
+  // together with the frames after it, up to the first frame that is
+  // neither, whose cells follow at once.
   task automatic run_frame(input int frame, input int core_kind, input int apb_kind,
                            output bit interrupted, output int next);
     int last;
@@ -1443,11 +1577,11 @@
     bit cells_aborted;
 
     last = frame;
-    while (frame_table[last][25] && last + 1 < frame_count) begin
+    while ((frame_table[last][25] || frame_table[last][26]) && last + 1 < frame_count) begin
       last++;
     end
-    if (frame_table[last][25]) begin
-      fail($sformatf("frame %0d is cut short but no frame follows it", last));
+    if (frame_table[last][25] || frame_table[last][26]) begin
+      fail($sformatf("frame %0d is cut short or followed at once but no frame follows it", last));
     end
     cut_frames = last - frame;
     next       = last + 1;
@@ -1491,7 +1625,12 @@
         // The decoder moves on at the abort of each frame cut short
         for (int f = frame; f < last && !frame_over; f++) begin
           wait (u_decoder.abort_rises > rises_before + f - frame || frame_over);
-          if (!frame_over) begin
+          if (!frame_over && frame_table[f][26]) begin
+            $display("frame %0d: marked bad at its start, llr_abort at cycle %0d", f, cycle);
+            u_decoder.close_frame();
+            expect_codewords(f + 1);
+            check_at_once(f);
+          end else if (!frame_over) begin
             $display("frame %0d: cut short, llr_abort at cycle %0d", f, cycle);
             u_decoder.close_frame();
             expect_codewords(f + 1);
@@ -1527,6 +1666,178 @@
   endtask
 
   // ==========================================================================
+  // LAST_ERROR over long counts and single resets
+  // ==========================================================================
+
+  // Time since the last clk edge, in whole picoseconds
+  function automatic longint clk_phase_ps();
+    return longint'(($realtime - clk_edge_time) * 1000.0);
+  endfunction
+
+  // A frame start is offered 1 to 16 clk cycles into a read, once under an
+  // IRQ_STATUS read and once under a LAST_ERROR read, both started at the
+  // same phase of the two clocks. Since both registers are set at the same
+  // edge, the two reads must see the start's event at the same offsets.
+  task automatic check_last_error_cycle(inout logic [31:0] kept);
+    logic [31:0] data;
+    bit          slverr;
+    bit          done;
+    bit          event_seen;
+    bit          loaded;
+    bit          both [2];
+    int          trials;
+    int          edges;
+    longint      phase;
+    string       pattern;
+
+    trials  = int'(start_table[0]);
+    pattern = "";
+    phase   = -1;
+    both    = '{1'b0, 1'b0};
+    for (int trial = 0; trial < trials; trial++) begin
+      write_check(IRQ_STATUS, IRQ_ALL, "IRQ_STATUS");
+      edges = 0;
+      do begin
+        @(posedge apb_clk);
+        edges++;
+      end while (phase >= 0 && clk_phase_ps() != phase && edges < PHASE_EDGES);
+      if (phase < 0) begin
+        phase = clk_phase_ps();
+      end else if (clk_phase_ps() != phase) begin
+        fail("no apb_clk edge at the phase of the first sweep trial");
+        return;
+      end
+      #(APB_DRIVE_NS);
+
+      u_apb.lock_bus();
+      fork
+        u_apb.transfer((trial % 2) ? LAST_ERROR : IRQ_STATUS, 1'b0, 32'h0, data, slverr, done);
+        begin
+          repeat (trial / 2 + 1) begin
+            @(posedge clk);
+          end
+          #(DRIVE_NS);
+          u_cells.send_starts(1);
+        end
+      join
+      u_apb.unlock_bus();
+
+      if (!done || slverr) begin
+        fail($sformatf("sweep trial %0d: read failed, done %b pslverr %b", trial, done, slverr));
+      end else if (trial % 2 == 0) begin
+        event_seen = data[1];
+      end else begin
+        loaded       = (data === start_table[trial + 1]);
+        both[loaded] = 1'b1;
+        pattern      = {pattern, loaded ? "1" : "0"};
+        if (!loaded && data !== kept) begin
+          fail($sformatf("sweep trial %0d: LAST_ERROR reads %08h, expected %08h or %08h", trial, data, kept,
+                         start_table[trial + 1]));
+        end else if (loaded != event_seen) begin
+          fail($sformatf("frame start %0d cycles into a read: IRQ_STATUS[1] read %b, but LAST_ERROR %0s", trial / 2 + 1,
+                         event_seen, loaded ? "was loaded" : "was not"));
+        end
+      end
+      kept = start_table[trial + 1];
+      repeat (BURST_SETTLE) begin
+        @(posedge clk);
+      end
+    end
+    $display("LAST_ERROR loaded under reads with a frame start 1 to %0d cycles in: %s", trials / 2, pattern);
+    read_check(LAST_ERROR, kept, 32'hFFFF_FFFF, "LAST_ERROR after the sweep");
+    if (!both[0] || !both[1]) begin
+      fail("the sweep did not reach both sides of the frame-bad event");
+    end
+  endtask
+
+  // Each burst sends frame starts with no mode up to the frame number that
+  // the case gives, so that every bit of LAST_ERROR[31:16] is seen set
+  task automatic check_last_error_starts();
+    logic [31:0] data;
+    logic [31:0] kept;
+    bit          slverr;
+    bit          done;
+    int          first;
+    int          steps;
+    int          tries;
+    int          started;
+
+    first = int'(start_table[0]) + 1;
+    steps = int'(start_table[first]);
+    if (start_table[0] == 0 || steps == 0) begin
+      fail("the case gives no frame starts");
+      return;
+    end
+    kept                  = last_table[frame_count - 1];
+    u_decoder.long_aborts = 1'b1;
+    u_cells.clear_mode();
+    check_last_error_cycle(kept);
+    for (int step = 0; step < steps; step++) begin
+      u_cells.send_starts(int'(start_table[first + 3 * step + 1]));
+      repeat (BURST_SETTLE) begin
+        @(posedge clk);
+      end
+      kept = start_table[first + 3 * step + 3];
+      read_check(FRAME_COUNT, start_table[first + 3 * step + 2], 32'hFFFF_FFFF,
+                 $sformatf("FRAME_COUNT after burst %0d", step));
+      read_check(LAST_ERROR, kept, 32'hFFFF_FFFF, $sformatf("LAST_ERROR after burst %0d", step));
+      if (step == 0) begin
+        error_check(LAST_ERROR, 1'b1, "LAST_ERROR");
+        read_check(LAST_ERROR, kept, 32'hFFFF_FFFF, "LAST_ERROR after a write");
+      end
+    end
+    wait (llr_abort === 1'b0);
+    @(posedge clk);
+    #(DRIVE_NS);
+    u_decoder.long_aborts = 1'b0;
+
+    // apb_rst_n alone
+    u_apb.lock_bus();
+    @(posedge apb_clk);
+    #(APB_DRIVE_NS);
+    apb_rst_n = 1'b0;
+    repeat (3) begin
+      @(posedge apb_clk);
+    end
+    #(APB_DRIVE_NS);
+    apb_rst_n = 1'b1;
+    u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
+    if (!done || slverr || data !== kept) begin
+      fail($sformatf("LAST_ERROR read first after apb_rst_n alone: done %b pslverr %b data %08h, expected %08h",
+                     done, slverr, data, kept));
+    end
+
+    // rst_n alone
+    @(posedge clk);
+    #(DRIVE_NS);
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES) begin
+      @(posedge clk);
+    end
+    #(DRIVE_NS);
+    rst_n         = 1'b1;
+    tries         = 0;
+    apb_edges_run = 1'b1;
+    apb_edges     = 0;
+    do begin
+      started = apb_edges;
+      u_apb.transfer(LAST_ERROR, 1'b0, 32'h0, data, slverr, done);
+      tries++;
+      if (!done || data !== 32'h0) begin
+        fail($sformatf("LAST_ERROR read after rst_n alone: done %b pslverr %b data %08h", done, slverr, data));
+      end
+      if (slverr && started >= 6) begin
+        fail($sformatf("pslverr on a transfer starting %0d apb_clk cycles after rst_n alone", started));
+      end
+    end while (slverr && tries < 16);
+    apb_edges_run = 1'b0;
+    u_apb.unlock_bus();
+    apb_cycles(40);
+    read_check(LAST_ERROR, 32'h0, 32'hFFFF_FFFF, "LAST_ERROR 40 cycles after rst_n alone");
+    read_check(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after rst_n alone");
+  endtask
+
+  // ==========================================================================
   // End of run
   // ==========================================================================
 
@@ -1587,7 +1898,13 @@
     bit  interrupted;
 
     void'($value$plusargs("test=%s", test));
-    dir = {"tests/cases/", test, "/"};
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = {source_root(), "tests/cases/"};
+    end
+    if (cases.len() > 0 && cases[cases.len() - 1] != "/") begin
+      cases = {cases, "/"};
+    end
+    dir = {cases, test, "/"};
     if (test != "modes" && test != "large" && test != "subframes" && test != "stalls" && test != "errors" &&
         test != "overflow" && test != "core_reset" && test != "apb_reset" && test != "registers" &&
         test != "workload" && test != "spread" && test != "aborts") begin
@@ -1642,7 +1959,7 @@
     // Frames, with replays after core resets
     frame = 0;
     while (frame < frame_count) begin
-      core_kind = (test == "core_reset" && core_resets < 3) ? core_resets : -1;
+      core_kind = (test == "core_reset" && core_resets < 3 && frame_table[frame][31]) ? core_resets : -1;
       apb_kind  = (test == "apb_reset") ? frame % 2 : -1;
       sink_frame_start = u_sink.index;
       run_frame(frame, core_kind, apb_kind, interrupted, next);
@@ -1674,6 +1991,10 @@
     if (test == "apb_reset" && apb_resets != frame_count) begin
       fail($sformatf("%0d APB resets made, %0d planned", apb_resets, frame_count));
     end
+    if (test == "registers") begin
+      check_last_error_starts();
+    end
+    $display("%0d bad frames showed LAST_ERROR both before and after their frame-bad event", straddled);
     report_optional();
     print_figures();
     finish_run();
