.. ===========================================================================
.. design_review.rst  Findings of the design review and their cover
.. ===========================================================================

=====================================
Lismoren-L1P design review
=====================================

The plan was reviewed before design work began, by reading it against the
requirements and the figures of ATSC A/322, "Physical Layer Protocol". The
review worked concrete cases through the plan, recomputed its budgets, and
kept only faults that it could show with a failing case. Every finding was
fixed in the plan, and the fixes are part of the specification, the
interface and the microarchitecture documents. The review of the
implementation added DR-15 to DR-18, and the plan of release 1.1 DR-19 to
DR-22. Severity is serious where the fault
breaks a function or a target, and minor where it costs margin.

1. Findings
===========

The findings, their fixes and the cover of each are listed below. A cover
names the testbench runs that check the fix, and all twelve testbench runs
pass in sign-off run 8 at commit 74dac98. A cover in the layout names the
run that checked it, and a cover in sign-off names the check.

=====  ===============================  ========  ===============================  ===============================
id     failing case                     severity  fix in the design                covered by
=====  ===============================  ========  ===============================  ===============================
DR-1   The store freed a codeword's     serious   The store is read codeword by    large and spread, pass in run 8
       cells only after formatting                codeword by computed cell
       it, so an L1-Detail mode 3                 index, with one cursor per
       codeword with K_sig 6,312                  preamble symbol, and frees a
       (5,774 cells) filled the                   place once every earlier
       4,096-cell store and the                   arrival has been read. A
       block hung.                                codeword of any size streams
                                                  through at P = 1, and a spread
                                                  whose span exceeds 4,096 cells
                                                  is a size error.
DR-2   The deadline counted one         serious   The budget covers a full store   workload, passes in run 8
       codeword, but a full store of              and two back ends. Syndromes,    (FIGURE table_cycles 67,632)
       256-NUC L1-Detail cells behind             Chien search, descrambling,
       bit-serial back ends took                  CRC and parse run 8 bits a
       84,000 to 92,000 cycles.                   cycle, and ``LANES`` is at
                                                  least 16 (72,236 cycles).
DR-3   Repetition in mode 1 sends       serious   The LLR link has ``llr_add``,    modes and large, pass in run 8
       parity bits twice, up to about             and the decoder adds the
       4,700 rows apart, and up to                second copy with saturation.
       10 kbit of first copies had no
       place to wait.
DR-4   A toggle handshake across the    serious   Four-phase request and           core_reset and apb_reset, pass
       APB crossing made a phantom                acknowledge that return to       in run 8
       access after ``apb_rst_n``                 zero. The core reset is
       alone and replayed the last                stretched and synchronized into
       write after ``rst_n`` alone.               ``apb_clk``, and a request
                                                  outstanding at either reset is
                                                  answered with ``apb_pslverr``
                                                  or dropped.
DR-5   An uncorrectable codeword or a   serious   A bad frame drains its L1        errors and aborts, pass in
       CRC failure left                           cells and drops its data cells   run 8
       ``table_valid`` low for good,              until the next
       so the first data cell held                ``cell_frame_start``.
       ``cell_ready`` low and the next            ``table_valid`` clears at every
       frame never entered.                       frame start, and STATUS and
                                                  ``apb_irq`` report the failure.
DR-6   ``rst_n`` alone between          serious   ``llr_abort`` is high during     core_reset, passes in run 8
       ``llr_last`` and the last                  ``rst_n`` and 16 cycles after,
       hard-bit word let the                      the decoder drops codewords in
       decoder's remaining words pass             flight, and returned words are
       as the next frame's L1-Basic,              discarded until the next
       or deadlocked the links.                   ``llr_first``.
DR-7   256 subframes of one PLP each    serious   A reserved area holds the four   overflow, passes in run 8
       need at least 12,288 bits of               selected PLPs, the rest fills
       map against 8,192 in the                   the general area, and overflow
       macro.                                     is flagged.
DR-8   BCH over the zero-padded LDPC    serious   Syndromes and Chien search run   errors and modes, pass in
       word gave a non-zero syndrome              over the N_outer unshortened     run 8
       for an error-free L1-Basic                 bits only.
       mode 1 codeword.
DR-9   Routing by ``cell_preamble``     serious   Cells are routed by count, data  subframes and spread, pass in
       sent the preamble's data cells             cells of the preamble belong to  run 8
       to the store and shifted every             subframe 0, and L1-Detail rows
       PLP's cell count.                          follow the dealing over P
                                                  symbols.
DR-10  ``cell_ready`` depended on the   serious   Every port is registered, and    the bench's registered-output
       offered cell, leaving 0.925 ns             each ready has a two-entry       check in every run, passes in
       from pin to pin against at                 skid buffer.                     run 8, and sign-off timing of
       least 1.0 ns of cells at ss.                                                the ports passes in runs 5
                                                                                   and 8
DR-11  The plan allowed 11.5 ns of      serious   Stages are pipelined to about    placed timing at ss, +0.878 ns
       logic a stage, where scan                  six full-adder levels within a   worst setup slack at edec779
       flip-flops, clock variation                9.6-ns budget.                   (run 3), and sign-off setup
       and 5 % OCV leave 10.2 ns,                                                  slack +1.317 ns at ss at
       and 9.6 ns with the kit                                                     5978d23 (run 10)
       update's reserve.
DR-12  The west-end macros' port 0      serious   Every macro face with pins       floorplan check in CI, passes
       control pins (met3, west face)             keeps a channel, at least 30 um  at edec779 (run 3), and the
       faced the core edge with no                at the west end.                 route is DRC-clean in run 8
       room to route.
DR-13  102 pins at 12.9 um on the       minor     The test and scan pins moved to  floorplan check in CI, passes
       plan's 1,311-um east edge left             the west edge.                   at edec779 (run 3)
       about 3 um at each corner.
DR-14  A cell's LLRs never shared a     minor     The formatter coalesces the      workload, passes in run 8
       beat, so a 1,413-cell codeword             LLRs of each column over up to   (FIGURE llr_beats 3,032)
       needed about 11,900 one-lane               eight rows.
       beats and QPSK was bound by
       the link.
DR-15  The project's own checks were    serious   Sign-off plants a fault in each  the faults check of sign-off,
       not planted with faults, so a              own check: a store bank turned   4 of 4 caught at ca45115
       check that always passes would             by 180 degrees in the placed
       go unnoticed.                              DEF for the floorplan check, a
                                                  scan link tied to 0 in the
                                                  routed netlist for the scan
                                                  shift, ``apb_pslverr`` without
                                                  its reset for the reset check,
                                                  and a changed PLP map word of
                                                  the modes case for the
                                                  testbench in the simulator.
DR-16  Both sign-off modes held         serious   ``shift`` leaves ``scan_en``     slack in every mode and
       ``scan_en`` by case analysis,              free with the scan ports'        corner of sign-off runs 12
       so neither its buffer tree nor             20 ns budget on the west edge,   and 14, with ``scan_en`` as a
       the capture cycle at the 50 ns             and both clocks are timed        startpoint in ``shift``
       test clock was timed. A repair             together for setup there.
       or ECO that lengthened the
       tree past the test clock would
       still sign off.
DR-17  The pin order of both            minor     A committed table per edge       floorplan check in CI, and
       neighbours existed only inside             gives the order, the placement   ``make views`` in runs 12, 14
       the placement script, so it                reads it, the floorplan check
       could change unnoticed and                 holds the placed pins to it,
       could not be handed over.                  and the views copy it with
                                                  each pin's place and layer.
DR-18  The macro placement typed the    minor     The sizes are read from each     floorplan check in CI, with
       SRAM sizes, so a changed view              macro's master, and the          the macros unchanged in runs
       would overlap the channels                 floorplan DEF is unchanged.      12 and 14
       without an error.
DR-19  FRAME_COUNT takes a frame        serious   LAST_ERROR is loaded with        ``errors`` (frames 17, 23, 31
       start one edge late, so a frame            IRQ_STATUS[1] from ERROR_CAUSE   and 32: no mode, first cell
       marked bad at its start (no                and FRAME_COUNT plus the frame   low, back-to-back bad starts,
       mode captured, first cell with             start still in flight.           second cell low at frame 29),
       ``cell_preamble`` low, back-to-                                             ``aborts`` (cut frames read
       back bad starts) would record                                               after the next start) and
       the previous frame's number. A                                              ``registers`` (cycle sweep),
       bench of mid-frame failures                                                 release 1.1 bench,
       misses it.                                                                  ``tb/README.rst`` section 11,
                                                                                   pass in run 16
DR-20  The frozen synthesis bans no     serious   Banned masters of the copied     the banned-cell check on the
       kit-update cell, so the copied             cones are replaced by the        release 1.1 DEF (``make
       read multiplexer brings back               kit-update rule, the smallest    check-eco2``), with its fault
       ``a22oi_1``, ``o22ai_1`` and               allowed drive of the same        in sign-off, 115 replaced and
       other banned cells.                        family, before legalization.     none left in run 16
DR-21  The frozen comparison forbids    minor     Start cells are locked through   the frozen check of the release
       any start cell to move, and                legalization and repair, and     1.1 sign-off, with the cells
       repair shifts placed cells to              marked do-not-touch through      added, removed, resized and
       make room for its buffers.                 repair, so only new cells are    moved in the run record (none
                                                  sized and moved.                 resized or moved in run 16)
DR-22  The router also reroutes wires   minor     Setup and hold are signed off    slack at every corner in both
       of nets that were not cleared,             over the whole block, not only   modes in the release 1.1
       clock trunks among them, so                the patch.                       sign-off, run 16 (2,501 nets
       latency near the register unit                                              rerouted)
       can move.
=====  ===============================  ========  ===============================  ===============================

2. Second review of the plan
============================

A second reading of the plan against the requirements gave the five cases
below. Each was worked as a directed test or check on the design as it then
stood, and the design was changed where the test failed. The table gives the
outcome, and the cover names the testbench run that checks it. Every one of
them passes in run 8 at commit 74dac98.

=====  ================================  ================  ================================  ===============================
id     failing case                      outcome           design                            covered by
=====  ================================  ================  ================================  ===============================
R2-1   Data cells that arrive before     already handled   Cells after the L1-Basic count    every run checks that at most
       the L1-Detail count is known                        wait at the port until the        two cells beyond the L1-Basic
       are written into the store and                      count is loaded. The port's       count are accepted before its
       lost to the extractor.                              skid buffer takes two of them,    last hard-bit word, and spread
                                                           which are routed later.           frames 2 and 5 select a PLP at
                                                                                             data cell 0 behind a short
                                                                                             L1-Detail
R2-2   A frame that fails while later    already handled   Every failure raises              aborts, with later codewords
       codewords are in the decoder      for failures,     ``llr_abort`` for 16 cycles       sent in part and whole and
       leaves them there, and their      fixed for cut     and discards returned words       returned after the failure,
       hard bits are taken as the next   frames            until the next ``llr_first``.     and two frames cut short
       frame's.                                            A new frame start while L1
                                                           cells are due now marks the
                                                           frame bad instead of waiting.
R2-3   L1-Detail of two codewords over   fixed             The store is read codeword by     spread (P = 2 to 8, two to
       two preamble symbols arrives as                     codeword by computed index, and   three codewords, W = 4,096
       half of A, half of B, the rest                      a span W above 4,096 cells is     good, 4,097 and 4,103 bad),
       of A and the rest of B, and a                       a size error.                     workload at P = 2
       FIFO store mixes them.
R2-4   An APB write outstanding at a     already handled   The core side takes a request     core_reset, 16 ``rst_n``
       short ``rst_n`` pulse is                            only after it has seen the        pulses over one ``apb_clk``
       performed after the reset.                          synchronized request low since    period, each write ends with
                                                           its reset.                        ``apb_pslverr`` and no effect
R2-5   ``hb_ready`` is high during       already handled   ``hb_ready`` is low in reset      core_reset, ``hb_ready`` low
       reset, so words are accepted                        and rises after the release       through every reset, and words
       while the buffer is in reset.                       while ``llr_abort`` is high.      offered through it are taken
                                                                                             only after the release
=====  ================================  ================  ================================  ===============================
