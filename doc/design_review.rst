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
DR-22. DR-20 to DR-22 concern the functional ECO of release 1.1 (commit
419a850), which later releases do not use because LAST_ERROR is built from
the RTL. The corrections of the design to ATSC A/322 and to the interface
added DR-23 to DR-33, and the corrected arrival order and segmentation were
reviewed in the same way. Severity is serious where the fault breaks a
function or a target, and minor where it costs margin.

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
       cells only after formatting it,            codeword by computed cell
       so an L1-Detail mode 3 codeword            index, with one cursor per
       with K_sig 6,312 (5,774 cells)             preamble symbol (replaced by
       filled the 4,096-cell store and            DR-32), and frees a place once
       the block hung.                            every earlier arrival has been
                                                  read. A codeword of any size
                                                  streams through at P = 1, and a
                                                  spread whose span exceeds 4,096
                                                  cells is a size error.
DR-2   The deadline counted one         serious   The budget covers a full store   workload, passes in run 8
       codeword, but a full store of              and two back ends. Syndromes,    (FIGURE table_cycles 67,632)
       256-NUC L1-Detail cells behind             Chien search, descrambling,
       bit-serial back ends took                  CRC and parse run 8 bits a
       84,000 to 92,000 cycles.                   cycle, and ``LANES`` is at
                                                  least 16 (72,236 cycles).
DR-3   Repetition in mode 1 sends       serious   The LLR link has ``llr_add``,    modes and large, pass in run 8
       parity bits twice, up to about             and the decoder adds the second
       4,700 rows apart, and up to 10             copy with saturation. The copy
       kbit of first copies had no                placement is replaced by DR-33.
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
                                                  symbols (replaced by DR-32).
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
       bench of mid-frame failures                                                 ``tb/README.rst`` section 11,
       misses it.                                                                  pass in runs 16 and 18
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
       leaves them there, and their      fixed for cut     (replaced by DR-28) and discards  returned after the failure, and
       hard bits are taken as the next   frames            returned words until the next     two frames cut short
       frame's.                                            ``llr_first``. A new frame start
                                                           while L1 cells are due marks the
                                                           frame bad instead of waiting.
R2-3   L1-Detail of two codewords over   fixed             The store is read codeword by     spread (P = 2 to 8, two to
       two preamble symbols arrives as                     codeword by computed index        three codewords, W = 4,096
       half of A, half of B, the rest                      (replaced by DR-32), and a span   good, 4,097 and 4,103 bad),
       of A and the rest of B, and a                       W above 4,096 cells is a size     workload at P = 2
       FIFO store mixes them.                              error.
R2-4   An APB write outstanding at a     already handled   The core side takes a request     core_reset, 16 ``rst_n``
       short ``rst_n`` pulse is                            only after it has seen the        pulses over one ``apb_clk``
       performed after the reset.                          synchronized request low since    period, each write ends with
                                                           its reset.                        ``apb_pslverr`` and no effect
R2-5   ``hb_ready`` is high during       already handled   ``hb_ready`` is low in reset      core_reset, ``hb_ready`` low
       reset, so words are accepted                        and rises after the release       through every reset, and words
       while the buffer is in reset.                       while ``llr_abort`` is high.      offered through it are taken
                                                                                             only after the release
=====  ================================  ================  ================================  ===============================

3. Corrections to ATSC A/322 and the interface
==============================================

The design was corrected for the eleven faults below, in which it departed
from ATSC A/322 or from its own interface. The cover names the testbench run
and the frame or scenario that checks the fix. Every cover passes in the
bench of sign-off run 18 (commit d7f55aa) and again after the tests that
followed it, which renumber the frames of ``large`` and ``spread`` as given
here.

=====  ===============================  ========  ===============================  ===============================
id     failing case                     severity  fix in the design                covered by
=====  ===============================  ========  ===============================  ===============================
DR-23  L1D_plp_num_subslices was read   serious   The map keeps the field as       subframes, frame 3
       as the subslice count, where               sent. L is floor(Z / (field +
       A/322 sends the count less one,            1)), and a type 1 PLP has
       so a dispersed PLP lost its                (field + 1) x L members.
       last subslice and its
       ``plp_last``.
DR-24  L1-Basic mode 7 was laid out     serious   Mode 7 L1-Basic punctures        modes, frame 6, and every mode
       with 71 cells and N_FEC 568                12,776 bits, and the cell input  7 frame (workload)
       instead of the 69 cells and 552            counts 69 L1-Basic cells.
       bits that A/322's puncturing of
       12,776 bits gives, so L1-Detail
       started two cells late.
DR-25  Inter-subframe hybrid TI sends   serious   The field is parsed              modes, frames 7 and 8
       one L1D_plp_HTI_num_fec_blocks             L1D_plp_HTI_num_ti_blocks + 1
       per TI block, and the parse                times when
       read one, so every later field             L1D_plp_HTI_inter_subframe is
       was misread.                               1, one cycle each.
DR-26  L1D_plp_mod and L1D_plp_cod      serious   Both are parsed for FEC types 0  modes, frames 9 to 11
       were parsed for FEC types 6 to             to 5 only and read 0 in the map
       15, which do not send them, so             otherwise.
       the rest of the PLP was
       misread.
DR-27  L1D_bsid was parsed for          serious   L1D_bsid is parsed only for      modes, frame 12
       L1D_version 0, which does not              L1D_version 1 or above.
       send it.
DR-28  A beat that the decoder held     serious   The link's skid buffer drops     errors, frame 15, and aborts,
       off was withdrawn as                       only its second entry at a       frame 6, with the decoder
       ``llr_abort`` rose, which                  clear, so the presented beat     stand-in's hold check on every
       breaks the valid/ready rule of             stays until it is taken, and     beat
       the link.                                  ``llr_abort`` stays high until
                                                  then (``link_held``).
DR-29  A frame cut in its first cells   serious   The size unit takes the abort,   aborts, scenarios cut_3, cut_5,
       left the size unit running, so             returns to idle and ignores a    cut_8 and cut_12
       the next frame's L1-Basic took             division done that ends as a
       stale sizes or the formatter               new division starts. Every
       waited for sizes that never                back-end unit returns to idle
       came.                                      on the abort.
DR-30  A bootstrap pulse that came      serious   The captured mode travels with   aborts, scenario bootstrap_open
       after a frame's first cell was             every cell through the port's
       accepted, while that cell                  skid buffer, so a frame takes
       waited behind an open frame,               the mode that stood when its
       set that frame's mode.                     first cell was accepted.
DR-31  With the PLP output stalled, a   serious   A first cell is taken only once  aborts, scenario stall_end
       frame's last member cells were             the previous frame's data cells
       lost at the next frame's start,            have passed the extractor's
       when the extractor cleared its             slots.
       slots.
DR-32  Spread L1-Detail was expected    serious   The store reads two or more      spread, frames 0 to 3, 10 and
       with the rows of each codeword             codewords in row order at place  11, and the single-codeword
       dealt over the symbols, where              first + a(i), and a single       frames of R4-1
       A/322 writes the frame's cells             codeword is read and formatted
       row by row into P columns and              in arrival order (R4-1).
       sends them column by column.
DR-33  L1-Detail mode 1 was segmented   serious   K_seg is 2,352 in mode 1. The    modes, frames 13 to 15
       at 1,592 bits instead of                   repetition starts again at the
       A/322's 2,352, and a repetition            first reordered parity bit, and
       longer than the 12,960 parity              a bit sent three times is
       bits had no third copy.                    written once and added twice in
                                                  arrival order.
=====  ===============================  ========  ===============================  ===============================

4. Review of the corrected plan
===============================

The corrected arrival order and segmentation were reviewed as the plan was,
and the review gave the six cases below. The table gives the
outcome, and the cover names the check.

=====  ================================  ================  ================================  ===============================
id     failing case                      outcome           design                            covered by
=====  ================================  ================  ================================  ===============================
R4-1   A single L1-Detail codeword       fixed             The store reads a single          large, frames 1 to 4 (mode 1 at
       spread over P > 1 symbols was                       codeword in arrival order with a  250 bytes over two symbols, mode
       read in row order and needed the                    span of one place, and the        3 at K_sig 6,312 over four, mode
       full span. One mode 1 codeword                      formatter takes its rows in       1 at K_sig 1,600 and 1,880), and
       with K_sig 2,352 (15,833 cells)                     A/322 arrival order.              spread, frames 12 to 23
       over two symbols needed 7,917
       cells and was rejected.
R4-2   In row order the reads of a       documented        At worst one cell every two       the read rate and budget in the
       spread layout can hit one store                     cycles, or three at P = 8 with Q  Lismoren-L1P microarchitecture,
       bank in a row, so the store                         a multiple of 8, within the       section 7.2
       gives fewer than one cell a                         deadline budget.
       cycle.
R4-3   The interface left free the       fixed             The copies go in arrival order,   modes, frames 13 to 15, and
       order in which the copies of a                      the first written and the later   large, frames 1 and 3, with
       bit sent three times are added,                     ones added in that order, as a    saturating triples whose result
       but the saturated sum depends on                    rule of the Lismoren-L1P          depends on the order
       it, so the final memory was not                     interface, section 3.2.
       defined.
R4-4   The documents put the span check  fixed             The check comes before any        every run checks that at most
       before any L1-Detail cell is                        L1-Detail cell enters the store,  two cells beyond the L1-Basic
       accepted, but two cells after                       and ``l1d_cells_valid`` rises     count are accepted before its
       the last L1-Basic cell are                          with ``layout_load`` after the    last hard-bit word
       accepted into the port's skid                       size checks.
       buffer at once.
R4-5   The specification's verification  the verification  The verification status is        run 18, Lismoren-L1P
       status names passes of the        status is stated  written from the run of the       specification, section 10
       testbench on RTL that predates    after the run     corrected design.
       the corrections of section 3.
R4-6   The store held the start of the   fixed             Places below first + ceil(k / P)  spread, frames 3 (W = 4,096,
       row being read after its first                      are freed while k < P x Q, and W  good), 4 (4,100) and 6 (4,097)
       cell had been read, so the span                     = (P - 1) x floor(N / P) is
       was (P - 1) x Q + 1 and                             checked for N_cw >= 2 only.
       L1-Detail at the limit, 8,192
       and 8,193 cells at P = 2, was
       rejected.
=====  ================================  ================  ================================  ===============================
