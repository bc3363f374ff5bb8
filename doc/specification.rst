.. ===========================================================================
.. specification.rst  Datasheet with budgets, clocking and floorplan
.. ===========================================================================

=====================================
Lismoren-L1P specification
=====================================

Lismoren-L1P is the ATSC 3.0 L1 signaling processor and PLP extractor of the
demodulator. It takes equalized cells from the frequency deinterleaver, demaps
the L1 cells of each frame's preamble, and sends every L1 codeword as
addressed LLR beats to the chip's shared LDPC decoder. It then corrects the
returned hard bits with the BCH code, descrambles and checks them, and parses
L1-Basic and L1-Detail into a PLP map. From that map it tags the data cells of
up to four selected PLPs and passes them to the time deinterleaver. The LDPC
decoder is outside the block.

The block is one flat hard macro, ``lismoren_l1p``, on sky130hd. Synthesis of
commit d7f55aa (sign-off run 18) gives 59,303 standard cells beside ten SRAM
macros. The block runs at 80 MHz on ``clk`` and takes register accesses over
APB on its own clock, ``apb_clk``. Its ports and registers are specified in
the Lismoren-L1P interface, and the units, number formats and bit-exact
algorithms in the Lismoren-L1P microarchitecture.

1. Operation
============

1.1 Data flow
-------------

The units are listed below in the order in which a frame passes through them.

=========================  ====================================================
unit                       function
=========================  ====================================================
``l1p_cell_input``         Accepts cells and routes them by count. The first
                           N cells of a frame are L1-Basic (N from the
                           bootstrap's L1-Basic mode, from a table that the
                           unit keeps), the next
                           L1B_L1_Detail_total_cells are L1-Detail, and the
                           rest are data cells.
``l1p_cell_store``         Holds up to 4,096 L1 cells in eight 512x32 macros,
                           reads them in row order, a single spread
                           L1-Detail codeword in arrival order, and frees
                           each place once no later read needs it.
``l1p_formatter``          Undoes the bit interleaving and the parity
                           permutation, coalesces the LLRs of each column
                           into addressed, masked LLR beats, and sends up to
                           eight LLRs a cycle.
``l1p_demapper``           Inside the formatter. ``LANES`` distance lanes and
                           per-bit minimum trees give max-log LLRs of 6 bits.
``l1p_fec_params``         Computes the shortening, puncturing and repetition
                           sizes of each codeword, for the formatter.
``l1p_hardbit_buffer``     Receives the decoded information bits of one
                           codeword into a 256x32 macro.
``l1p_bch_decoder``        Corrects up to 12 bit errors over the unshortened
                           bits, 8 bits a cycle.
``l1p_l1_checker``         Descrambles and checks the CRC-32, 8 bits a cycle.
``l1p_l1_parser``          Parses L1-Basic and L1-Detail and writes the
                           subframe and PLP map.
``l1p_plp_map``            Holds the map in a 256x32 macro and shares its read
                           port between the extractor and the register window.
``l1p_extractor``          Decides the membership of each data cell in one
                           cycle and passes member cells on.
``l1p_sequencer``          Steps each frame through L1-Basic, L1-Detail,
                           parse and extraction, and handles failed frames.
``l1p_registers``,         Hold control, status, counters and a window on the
``l1p_apb_bridge``         PLP map behind an APB crossing.
=========================  ====================================================

A frame begins with the cell that carries ``cell_frame_start``. The L1-Basic
cells are stored, demapped and formatted as one codeword with
K_sig = 200. Cells beyond the L1-Basic count wait at the port until L1-Basic
has been decoded, checked and parsed, because only then is the number of
L1-Detail cells known. Waiting keeps every data cell out of the store. The
L1-Detail cells then stream through the store, and each of its codewords is
formatted, decoded, corrected and checked in turn. The formatter spends about
250 cycles on the sizes and tables of each codeword before its first cell is
read, and it may send a codeword while the BCH decoder works on the previous
one. Once every L1-Detail codeword has been decoded, the CRC has passed and
the parse has written the map, ``table_valid`` rises. The extractor then
loads its four slots from the map in about 22 cycles, and the waiting data
cells are released.

1.2 Failed frames
-----------------

A frame is marked bad by the first of the failures below. ERROR_CAUSE keeps
that failure only.

* An uncorrectable codeword.
* A CRC failure. The CRC is judged only after every codeword of the frame has
  been decoded, so an uncorrectable codeword is reported ahead of the CRC
  failure that it causes.
* A codeword size out of range, an L1-Detail cell total that does not match
  its codewords, an L1B_L1_Detail_fec_type of 7, an
  L1B_L1_Detail_size_bytes of 0, or an L1-Detail of two or more codewords
  spread over the preamble symbols too widely for the store (section 3).
  These are found before any L1-Detail cell enters the store.
* An L1 cell with ``cell_preamble`` low, or a ``cell_frame_start`` while L1
  cells of the frame are still due.
* A wrong hard-bit word count.
* A frame that starts with no captured bootstrap mode.
* An unsupported field value, or an L1-Detail parse that runs past the
  fields (section 2).

The store is then flushed, the formatter and its size unit return to idle,
and ``llr_abort`` is raised so that the decoder drops a partly sent
codeword. It stays high for 16 cycles, and longer while a beat of the
aborted codeword still waits on the link (Lismoren-L1P interface, section
3.3). The codewords after a failed one may have been sent in part or whole,
and the hard-bit words returned for them are discarded until the next
frame's first beat. A codeword already in the hard-bit buffer is still
decoded, so that the buffer is released. The next frame's L1-Basic codeword
is not started until the BCH decoder is idle and ``llr_abort`` is low. The
remaining cells of a bad frame are accepted and dropped until the next
``cell_frame_start``, so that the following frame always enters, and a frame
cut in any of its cells leaves nothing behind that disturbs it.
``table_valid`` is cleared at every frame start. STATUS, ERROR_CAUSE and
``apb_irq`` report the failure.

2. Supported signaling
======================

Every L1-Basic and L1-Detail FEC mode, 1 to 7, is supported (ATSC A/322,
"Physical Layer Protocol", L1 signaling, FEC modes). The block serves one RF
channel. Frames with several subframes and dispersed PLPs are supported, and
so are data cells that start in the preamble.

The following field values are flagged as unsupported. The frame is then
marked bad, with STATUS[4] and ERROR_CAUSE[6] set.

=====================================  =======================================
field                                  values flagged as unsupported
=====================================  =======================================
L1B_L1_Detail_additional_parity_mode   1 to 3
L1D_num_rf                             1 to 7 (several RF channels and
                                       channel bonding)
L1B_First_Sub_mimo, L1D_mimo           1 (MIMO)
L1D_plp_layer                          1 to 3 (LDM is not supported)
L1D_plp_TI_mode                        3 (reserved)
L1-Detail fields                       a parse that runs past the
                                       8 x L1B_L1_Detail_size_bytes - 32
                                       field bits
=====================================  =======================================

An additional parity mode is known from L1-Basic, and the frame is marked bad
before any of its L1-Detail cells are taken. The other values are found
during the L1-Detail parse. The parse and the map writes still finish, and
the frame is marked bad once its CRC has passed. The injection level of an
enhanced-layer PLP is parsed so that the parse stays aligned, and a slot
selects only a PLP of layer 0.

Four points of ATSC A/322 could not be confirmed against the standard's own
text, which was read only as far as an open-source transmitter implements it.
They are assumptions of this design and of its reference model.

* L1-Detail segmentation (A/322, L1 signaling, L1-Detail segmentation). An
  L1-Detail of K_L1D = 8 x L1B_L1_Detail_size_bytes bits is split into N_cw =
  ceil(K_L1D / K_seg) codewords of equal K_sig, a whole number of bytes, with
  zero padding after the CRC in the last codeword. Each codeword, padding
  included, is scrambled from the preset. The segment sizes K_seg are the
  standard's (Lismoren-L1P microarchitecture, section 3.1), but the split was
  checked only against a transmitter that sends one codeword.
* CRC-32 feedback mask (A/322, L1 signaling, CRC). The design uses
  0x00210801, with the register preset to all ones and no final inversion.
  The commonly used CRC-32 mask is 0x04C11DB7. The mask is one constant in
  ``l1p_l1_checker`` and the reference model and is to be confirmed before
  release.
* L1-Detail fields of subframes after the first, and of MIMO, channel bonding
  and LDM (A/322, L1 signaling, L1-Detail syntax). The transmitter sends one
  subframe, so the fields of later subframes are taken from the syntax as
  written. Fields for the cases flagged above are not known to the parser.
* L1D_plp_TI_extended_interleaving for L1D_plp_fec_type 6 to 15 (A/322, L1
  signaling, L1-Detail syntax). The field is sent for TI mode 1 or 2 when
  L1D_plp_mod equals 0, and A/322 does not say whether it is sent when
  L1D_plp_mod is absent. The block takes it as absent (Lismoren-L1P
  microarchitecture, section 7.9).

3. Derived sizes
================

The sizes of each codeword follow from ATSC A/322, L1 signaling, shortening,
puncturing and repetition. The largest L1-Detail codeword of each mode is
the one with K_sig = K_seg. The table below gives these sizes, with the cells
of each codeword against the 4,096-cell store.

=========  ====  ====  =====  =======  =========  =========  ======  ======  ======  ========
codeword   mode  code  K_sig  N_outer  shortened  punctured  sent    sent    cells   hard-bit
                                       bits       bits       twice   three           words
                                                                     times
=========  ====  ====  =====  =======  =========  =========  ======  ======  ======  ========
L1-Basic   1     A     200    368      2,872      9,360      3,600   0       3,820   102
L1-Basic   2     A     200    368      2,872      11,460     0       0       934     102
L1-Basic   3     A     200    368      2,872      12,360     0       0       484     102
L1-Basic   4     A     200    368      2,872      12,292     0       0       259     102
L1-Basic   5     A     200    368      2,872      12,350     0       0       163     102
L1-Basic   6     A     200    368      2,872      12,432     0       0       112     102
L1-Basic   7     A     200    368      2,872      12,776     0       0       69      102
L1-Detail  1     A     2,352  2,520    720        2,520      4,694   5,746   15,833  102
L1-Detail  2     A     3,072  3,240    0          6,036      0       0       5,082   102
L1-Detail  3     B     6,312  6,480    0          4,652      0       0       5,774   203
L1-Detail  4     B     6,312  6,480    0          3,200      0       0       3,250   203
L1-Detail  5     B     6,312  6,480    0          4,284      0       0       1,986   203
L1-Detail  6     B     6,312  6,480    0          4,896      0       0       1,413   203
L1-Detail  7     B     6,312  6,480    0          8,240      0       0       995     203
=========  ====  ====  =====  =======  =========  =========  ======  ======  ======  ========

L1-Detail codewords of modes 1 to 3 can be larger than the store. Mode 1
exceeds it from K_sig = 424 bits, mode 2 from 2,416 and mode 3 from 4,328. The
store frees a place as soon as no later read needs it, so codewords of any
size stream through when the preamble has one symbol. Over P preamble
symbols, A/322 writes the frame's L1-Detail cells into P columns and sends
them column by column. A single codeword is read in that order and streams
through as well. Two or more codewords are read in row order, so the store
must hold about (P - 1) / P of the L1-Detail at once.
The Lismoren-L1P microarchitecture derives this span W in section 3.4 and
tabulates the largest L1-Detail that fits for each P. W must not exceed 4,096
cells, and a frame beyond it is marked bad with a size error. L1-Detail of up
to 8,191 bytes gives at most 28 codewords in mode 1, 22 in mode 2 and 11 in
modes 3 to 7.

The decoder returns K_ldpc information bits in 32-bit words, 3,240 bits in
102 words for code A and 6,480 bits in 203 words for code B. Both fit the
256-word hard-bit buffer.

Each LLR beat carries up to eight codeword bits, so a codeword takes at least
16,200 / 8 = 2,025 write beats. Mode 1 adds at least one add beat for every
eight added copies, which is 450 beats for L1-Basic and 2,024 for the largest
L1-Detail codeword, with its 16,186 added copies. Beats that cross a parity
group or a shortened group carry fewer than eight lanes. The link takes one
beat a cycle, so a codeword needs at least 2,025 cycles of the link, and the
small codewords of modes 4 to 7 are bound by the link rather than the
demapper. The beats measured per codeword are given in section 4.

4. Throughput and deadline
==========================

The PLP map must be valid within 80,000 ``clk`` cycles of the acceptance of
the frame's last L1 cell, so that the first data symbol finds it loaded. The
count runs to the rise of ``table_valid``. The cycles that a codeword spends
in the shared decoder are excluded, from the acceptance of its ``llr_last``
beat to the acceptance of its first hard-bit word, less any of those cycles
in which the block holds ``hb_ready`` low.

The worst case is a store full of 256-NUC L1-Detail cells when the last L1
cell is accepted, because each such cell takes 16 demapper cycles at 16 lanes.
A QPSK cell takes at most 3 cycles, where the store's bank collisions or the
formatter's extra passes slow it (Lismoren-L1P microarchitecture, sections
3.3 and 7.2).
The table below gives the budget at ``LANES`` = 16, in cycles.

=================================================================  =========
step                                                               cycles
=================================================================  =========
back end of L1-Basic (hard bits, syndromes, key equation, Chien      3,100
search, descrambling, CRC, parse)
demap and format of the backlog, 4,096 cells at 16 cycles           65,536
back end of the last L1-Detail codeword                               3,100
PLP map writes                                                          500
total                                                               72,236
margin to 80,000                                                      9.7 %
=================================================================  =========

The table is conservative. Cells beyond the L1-Basic count wait at the port
until L1-Basic is decoded, so the L1-Basic back end ends before the last L1
cell can be accepted, and its row is a reserve for ``hb_ready`` stalls and
for a back end longer than estimated. The back end as built takes about
N_outer / 8 cycles for the syndromes, 601 cycles for the key equation
(12 iterations of 45 cycles and a 60-cycle preload on the one GF
multiply-accumulate) and about N_outer / 8 cycles for the Chien search, which
corrects and puts out the bytes in the same pass. With the 203 hard-bit
words, a code B codeword takes about 2,440 cycles against the 3,100 of the
table. With bit-serial passes a back end takes about 20,000 cycles and the
deadline is missed.

The demapper sets ``LANES``. At 8 lanes the backlog alone takes 4,096 x 32 =
131,072 cycles, so ``LANES`` must be 16 or 32. At 32 lanes the backlog takes
32,768 cycles and the total is 39,468. Synthesis at 16 lanes gives 59,303
cells at commit d7f55aa (run 18), against the 38,000 cells of the plan.
``LANES`` therefore stays at 16, the smallest value that meets the deadline,
and the outline is recomputed from the measured area at RTL freeze
(section 8.1).

The workload run of the testbench drives this worst case with two frames of
five L1-Detail mode 7 codewords each. It prints the largest count as FIGURE
table_cycles, which the specification's goal holds to 80,000. The same run
prints FIGURE extract_latency, the largest number of cycles from the
acceptance of a member data cell at ``cell_*`` to its presentation on
``plp_*`` while ``plp_ready`` is high, which the specification's goal holds
to 4. The figures of the workload run in sign-off run 18 (commit d7f55aa) are
compared with the limits and the derived values below.

=========================  ===========  ================  ==========
figure                     limit        derived           measured
=========================  ===========  ================  ==========
table_cycles               80,000       72,236            67,481
extract_latency            4                              3
llr_beats per codeword                  at least 2,025    2,032
cycles of the run                                         188,789
=========================  ===========  ================  ==========

5. Timing budget
================

5.1 Stage budget
----------------

Setup is checked at ss_100C_1v60 and hold at ff_n40C_1v95 and at ss. The
logic of one pipeline stage gets the time below.

==========================================================  ==========
item                                                        ns
==========================================================  ==========
period of ``clk``                                           12.500
setup uncertainty                                           -0.375
clock-to-output of a scan flip-flop at ss                   -0.820
setup of a scan flip-flop at ss                             -0.470
clock variation                                             -0.100
left for logic and wires                                    10.735
after 5 % OCV on the data path (divided by 1.05)            10.22
reserve for the kit update, 5 % of the period               -0.625
budget of a stage                                           9.60
==========================================================  ==========

A stage is therefore held to about six full-adder levels, 7.2 ns at 1.2 ns
each at ss, which leaves about 2.4 ns for wires and fanout. The squarers,
distance adders and minimum trees of the demapper are pipelined to fit. The
extractor's one-cycle decision compares counters and never divides. Hold
uses an uncertainty of 0.05 ns.

5.2 Port budgets
----------------

Every port is constrained against its clock by the external delays below,
with a ``sky130_fd_sc_hd__buf_2`` driver and a 15 fF load on every port. The
time left inside is the period less the external delay and the setup
uncertainty, and it is shared between the port register and the wire to the
pin.

==================  ============  ======  ============  ===========  ==========
interface           clock         period  external in,  left inside  pin to pin
                                          out (max)
==================  ============  ======  ============  ===========  ==========
cell input,         ``clk``       12.5    5.6, 5.6      6.525        0.925
bootstrap
LLR, hard-bit       ``clk``       12.5    6.25, 6.25    5.875        -0.375
PLP output          ``clk``       12.5    5.0, 5.0      7.125        2.125
APB                 ``apb_clk``   40.0    16.0, 16.0    23.625       7.625
scan (``shift``)    both          50.0    20.0, 20.0    29.625       9.625
==================  ============  ======  ============  ===========  ==========

Minimum external delays are 0.1 ns on inputs and 0.0 ns on outputs. The last
column is the time for a path from an input pin to an output pin of the same
interface. On the cell input it is 0.925 ns, less than the delay of the cells
alone at ss, and on the LLR and hard-bit links it is negative. Every input is
therefore taken into a register and every output, ready signals included, is
driven from a register, with a two-entry skid buffer behind each ready. Port
registers are placed next to their pins, because the clock tree's insertion
delay moves time between the input and output sides.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other.

===========  ==========  ===========  ===========================================
clock        ``func``    ``shift``    flip-flops
===========  ==========  ===========  ===========================================
``clk``      12.5 ns     50 ns        all units and the core side of the bridge
``apb_clk``  40 ns       50 ns        APB side of the bridge and its
                                      synchronizers
===========  ==========  ===========  ===========================================

The two modes are set by case analysis. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift``, ``test_mode`` is 1, ``rst_n`` and
``apb_rst_n`` are held inactive, and ``scan_en`` is left free with the scan
ports' input delay of 20 ns. The shift path and the capture path of every
scan flip-flop, and the enable's own buffer tree, are then timed at 50 ns.
Every port keeps an external delay of 20 ns in ``shift``.

In ``shift`` the tester drives both clock pins in phase from its 50 ns scan
clock, so paths between the two domains are timed for setup at 50 ns. Hold
between the domains is checked in neither mode, because the functional
crossings are synchronized, no chain mixes the clocks, and test patterns
must capture the two domains in separate cycles.

6.2 Clock-domain crossings
--------------------------

Every crossing uses one of the schemes below. Each bit that is synchronized
goes through ``l1p_sync``, two flip-flops.

=====================  ======================================================
signal                 scheme
=====================  ======================================================
APB request            The APB side holds address, write flag and data and
                       raises ``req``. The core synchronizes ``req``,
                       performs the access and raises ``ack`` with the read
                       data and the error flag held. The APB side
                       synchronizes ``ack``, ends the transfer and lowers
                       ``req``, and the core then lowers ``ack``. Both
                       return to zero, so the reset value of either side
                       means idle.
``apb_irq``            The core's registered interrupt level, synchronized
                       into ``apb_clk``.
core reset             Synchronized into ``apb_clk`` by a reset synchronizer
                       of its own, which stretches it to at least two
                       ``apb_clk`` periods so that the APB side always sees
                       a core reset.
``rst_n``,             Each released through ``l1p_reset_sync`` in its own
``apb_rst_n``          domain, asserted at once and released after two edges.
                       ``test_mode`` bypasses the synchronizers. The bridge
                       contains the synchronizers of the APB side.
=====================  ======================================================

The held address and data buses are constrained with a maximum delay of one
core period (12.5 ns) instead of being cut, and so are the asynchronous reset
inputs. This bounds their skew against the two-edge synchronization of
``req`` and ``ack``. The held address, data and response registers are not
reset, so that a reset of one side never changes them while the other side
may sample them.

6.3 Resets
----------

Each reset acts alone.

While ``rst_n`` is asserted, ``cell_ready`` and ``hb_ready`` are low, no LLR
beat or PLP cell is presented, and ``llr_abort`` is high. ``llr_abort`` stays
high for 16 cycles after the core leaves reset and tells the decoder to drop
this block's codewords in flight. During and after it, returned hard-bit
words are discarded until the first beat with ``llr_first`` of the new frame.
The bridge's APB side is not reset, and every transfer that it completes
while it sees the core in reset ends with ``apb_pslverr`` and read data 0. A
request outstanding at the core reset is answered with ``apb_pslverr``, and
after its reset the core side acts on no request until it has seen ``req``
low, so that no access is replayed. A request that the core had already
answered ends normally.

While ``apb_rst_n`` is asserted, the core keeps its registers and goes on
processing cells, LLR beats, hard bits and PLP cells. The bridge takes no
transfer and ``apb_irq`` is low. A request that the core had already seen is
performed once, and its answer is dropped. After the release the bridge
raises no new request until it has seen ``ack`` low, and ``apb_pready``
stays low meanwhile.

No port accepts a transfer while the logic behind it is in reset. The port
behaviour of each reset, and of an access in the first cycle after it, is
tabulated in the Lismoren-L1P interface, section 8.

6.4 Scan and clock gating
-------------------------

Full scan uses eight chains, so that no chain mixes clock domains. Chains 0 to
6 hold the ``clk`` flip-flops and chain 7 holds the ``apb_clk`` flip-flops.
No chain ends on the first stage of a synchronizer. The chains are stitched
by the flow after placement, so the RTL leaves ``scan_in`` unused and drives
``scan_out`` with 0. Clock gates are instantiated through ``l1p_clock_gate``
in the demapper lanes, the BCH decoder and the parser, and synthesis may infer
more. Every clock gate has its test enable on ``scan_en``, so that every
flip-flop is clocked during shift.

7. Memories
===========

The block contains ten SRAM macros from the kit, at full size, each behind a
wrapper that registers its read data in the first flip-flop after the macro.
Read data therefore holds the word in the second cycle after the read.

=====  ======================================  =========  ==================================
count  macro (wrapper)                         size (um)  use
=====  ======================================  =========  ==================================
8      sky130_sram_2kbyte_1rw1r_32x512_8       683.10 x   cell store banks 0 to 7, port 0
       (``l1p_sram_512x32``)                   416.54     written by the cell input, port 1
                                                          read by the formatter
1      sky130_sram_1kbyte_1rw1r_32x256_8       479.78 x   hard-bit buffer, port 0 written
       (``l1p_sram_256x32``)                   397.50     from ``hb_*``, port 1 read by the
                                                          BCH decoder
1      sky130_sram_1kbyte_1rw1r_32x256_8       479.78 x   PLP map, port 0 written by the
       (``l1p_sram_256x32``)                   397.50     parser, port 1 read by the
                                                          extractor and the register window
=====  ======================================  =========  ==================================

The cell store places its m-th arrival in bank m mod 8. A cell is never read
in the cycle in which it is written, so the two ports of a macro do not meet
on one word. The map read port waits a cycle instead of reading a word that
the parser writes in the same cycle.

The kit provides Liberty for these macros at the typical corner only. They
therefore carry a 10 % derate at every corner, and every figure that rests
on their timing or power views is an estimate. Their read data is timed from
the falling clock edge, 0.38 to 0.53 ns after it at typical. The register
that takes it has about half a period, which is why read data is registered
at once.

8. Floorplan
============

8.1 Outline
-----------

The block is a strip with the frequency deinterleaver to the north and the
BICM decoder to the south. Its starting outline is derived below at the
starting utilization of 45 %, counted as cells, taps and macros over the core
area, from the cell count of the plan.

=======================================================  ===============
item                                                     value
=======================================================  ===============
8 macros of 0.2845 mm2 and 2 of 0.1907 mm2               2.658 mm2
standard cells, 38,000 at about 11.5 um2                 0.44 mm2
core area at 45 % utilization                            about 6.9 mm2
4:1 strip, width x height                                about 5.25 x
                                                         1.31 mm
=======================================================  ===============

The RTL was frozen at commit c410925. Its synthesis gives 57,704 cells
(10,200 registers) and 0.581 mm2 of standard cells, or 0.645 mm2 once every
flip-flop is counted at the area of its scan twin. The frozen outline below
follows from that area at the same 45 % (the derivation is written out in
the floorplan script). Later RTL changes need a reason from a report, a
review or a failing test, and the Lismoren-L1P design review lists them. The
synthesis of commit d7f55aa (run 18) gives 59,303 cells, and the outline
stays as frozen, at 45.3 % utilization at the floorplan.

=======================================================  ===================
item                                                     frozen value
=======================================================  ===================
standard cells with scan flip-flops                      0.645 mm2
macros                                                   2.658 mm2
core, 4:1                                                5,483.20 x
                                                         1,370.88 um
                                                         (7.517 mm2)
die, with 22 sites and 4 rows of margin each side        5,503.44 x
                                                         1,392.64 um
                                                         (7.664 mm2)
utilization at the floorplan                             45.0 %
=======================================================  ===================

Sign-off holds the frozen outline to the two goals in the table below. The
core area is the frozen cell and macro area over 45 % (with the taps'
share), and a 4:1 strip of that area is 5.48 mm by 1.37 mm. The die adds
20.24 um in x and 21.76 um in y for the pins, which moves its ratio to
3.95:1 and its area 2 % above the core's.

=====================================  ======================  ==============
goal                                   bound                   frozen value
=====================================  ======================  ==============
die area                               7.60 to 7.70 mm2        7.664 mm2
core aspect ratio, width over height   3.9 to 4.1              4.00
=====================================  ======================  ==============

The placement below is given for this outline.

8.2 Placement
-------------

The cell store takes the west end in two rows of four macros. The north row
is mirrored about the x axis (MX), so that its write port faces a write
channel at the north edge and its read port faces south. The south row is
unmirrored (R0), so that its read port faces north and its write port faces a
channel along the south edge. The two rows face each other across a read
channel of 432.16 um, which holds the read registers, the bank
multiplexer, the demapper and the formatter. This is the congested region.
The formatter's beats, about 75 wires, leave south through the 60-um gaps of
the south row to the LLR pins.

The height and length of the store follow from the macro sizes and channels
below. The channels are those of the frozen outline, as placed in run 8.

=============================================  ===========
item                                           um
=============================================  ===========
north write channel                            42.36
north row                                      416.54
read channel                                   432.16
south row                                      416.54
south write channel                            63.28
height of the core                             1,370.88
west channel (port 0 control pins on met3)     30
four macros of 683.10                          2,732.40
three gaps of 60                               180
length of the store                            2,942.40
=============================================  ===========

The east part, about 2.3 mm long, holds the BCH decoder, checker, parser,
extractor, registers and the APB bridge at the east edge. The hard-bit buffer
macro is placed near the south edge under the hard-bit pins, and the map macro
between the parser and the extractor. Every macro face that carries pins keeps
a channel to the core edge, at least 30 um at the west end. Macros keep gaps
of at least 60 um, with halos and soft blockages at the channel mouths. Each
macro's top edge is placed about 0.8 um above a multiple of 6.9 um.

8.3 Pins
--------

Pins are assigned to edges by interface. The counts below are taken from the
port list of the Lismoren-L1P interface, section 1.

=====  =====  ===========================================================
edge   pins   interfaces and position
=====  =====  ===========================================================
north  43     cell input (37), bootstrap (4), ``clk``, ``rst_n``, near
              x = 3.0 mm where the stream splits west to the store and east
              to the extractor
south  147    LLR link (74) under the exits of the read channel, hard-bit
              link (35) beside the hard-bit buffer, PLP output (38) under
              the extractor
east   84     APB (82), ``apb_clk``, ``apb_rst_n``
west   18     ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
              ``scan_out[7:0]``
=====  =====  ===========================================================

The test and scan pins sit on the west edge to leave room at the east
corners.

The order of the pins along each edge is held in a pin table of that edge,
which the placement follows and the floorplan check holds the layout to.
Each line of a table is one port bit with its interface, its layer and the
row of pins that it belongs to. The lines run from west to east on the
north and south edges and from south to north on the east and west edges.
Every bus but the scan ports runs from bit 0, and the scan pins pair each
chain's output with its input, from chain 7 in the south to chain 0 in the
north. North and south pins are on met2, east and west pins on met3. Each
row is centred on a landmark of the placed macros at a fixed pitch, as the
following table gives.

=====  =========  ====  ===============================================  =========
edge   row        pins  centred on                                       pitch, um
=====  =========  ====  ===============================================  =========
north  split      43    midway between the store and the hard-bit        4.6
                        buffer
south  gap1       25    the first gap of the store's south row from the  1.38
                        west
south  gap2       25    the second gap                                   1.38
south  gap3       24    the third gap                                    1.38
south  hard-bit   35    the middle of the hard-bit buffer                4.6
south  extractor  38    midway between the map and the east edge         4.6
east   middle     84    the middle of the edge                           10.2
west   middle     18    the middle of the edge                           20.4
=====  =========  ====  ===============================================  =========

A new order is made by editing the tables, which redoes the floorplan. A port
of the design that is in no table, a table port that the design lacks, a port
in two tables, or a row that does not follow the one before it along the
edge stops the floorplan. The hand-off carries a copy of each table taken
from the routed layout, with every pin's direction, layer and placed centre
in um. It is written only when the routed order equals the tables.

8.4 Layers and power
--------------------

Signals are routed on met1 to met4. The power grid uses met4 and met5 for its
straps, with the cell rails on met1. Static IR drop must stay within 3 % of
the supply on each rail, with each SRAM macro assumed to draw 8 mW (80 mW for
the ten). The logic's share is taken from the activity of the workload run.

9. Late kit update
==================

After the frozen design passes, a kit update is applied as an ECO. It bans
the mux4 cells, the _1 drive of every four-input AOI and OAI cell, and the
dlygate4sd and dlymetal6s2s delay cells, and it raises the capacitance per
unit length of met1 to met3 by 10 %. The ECO must leave every macro in place
and meet every target of this specification.

The stage budget of section 5.1 plans 5 % of the period, 0.625 ns, as setup
reserve for the slower replacements and the added wire capacitance. The
repair after the clock tree aims at a setup margin of 0.7 ns. Sign-off run 18
(commit d7f55aa) gives the frozen design +1.425 ns at ss, and the ECO, which
costs 0.659 ns under the raised capacitance, keeps +0.766 ns. The 45 %
starting utilization leaves room in the rows for larger replacement cells,
and the floorplan uses no feature that a cell swap would disturb.

9.1 Kit update files
--------------------

The update is derived from the installed kit by ``make kit``, which writes
the files below into ``build/kit/``.

===================================  ================================================
file                                 content
===================================  ================================================
``dont_use.txt``                     banned cells, one full name a line, sorted
``banned.tsv``                       the same cells with family, inputs and drive
``layer_rc.tcl``                     layer RC of placement, repair and global routing
``rules.openrcx.sky130A.*.calibre``  extraction rules of the min, nom and max corners
``summary.txt``                      counts, and capacitance before and after
===================================  ================================================

A cell is banned by its family, the number of its Liberty input pins and its
drive, which gives the 15 cells in the following table. The rule covers the
bb variants of AOI and OAI, while ``a21boi`` (three inputs) and ``a221oi``
(five inputs) stay allowed.

=============================  =======================================================
rule                           banned cells
=============================  =======================================================
mux4, every drive              ``mux4_1``, ``mux4_2``, ``mux4_4``
AOI with four inputs, drive 1  ``a211oi_1``, ``a22oi_1``, ``a2bb2oi_1``, ``a31oi_1``
OAI with four inputs, drive 1  ``o211ai_1``, ``o22ai_1``, ``o2bb2ai_1``, ``o31ai_1``
dlygate4sd, every variant      ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``
dlymetal6s2s                   ``dlymetal6s2s_1``
=============================  =======================================================

The layer RC is the platform's, with the capacitance of met1 to met3 raised
and every resistance kept, as the following table gives. The signal
and clock wire estimates are set again after the raised layers, because they
copy a layer's values when they are set.

=========  ====================  ====================  ==================
layer      before (pF/um)        after (pF/um)         resistance
=========  ====================  ====================  ==================
met1       1.72375e-4            1.896125e-4           8.929e-4 kohm/um
met2       1.36233e-4            1.498563e-4           8.929e-4 kohm/um
met3       2.14962e-4            2.364582e-4           1.567e-4 kohm/um
=========  ====================  ====================  ==================

Each table of the extraction rules holds the capacitance of a wire on one
metal beside a plane below, a plane above, both, or a wire diagonally above,
as a coupling value to the next wire and one fringe value for the rest. The
rules never split that capacitance by the layer that it reaches, so a table
is raised whole when its wire, a plane or the diagonal wire is on met1, met2
or met3. A met4 wire over met3 and a li1 wire under met1 are therefore
raised, and a li1 wire over the substrate or a met4 wire under met5 is kept.
Resistance is never changed. In each corner, 58 tables with 708 rows are
raised.

9.2 ECO
-------

The ECO is a scripted stage (``make eco``) on the frozen finished database,
whose RTL, constraints and flow scripts stay unchanged. It swaps every
banned instance for the smallest allowed drive of the same family and
Liberty function, and each banned delay cell for the allowed delay cell of
the same function with the longest delay at ff. The swapped cells are
legalized with every other cell locked. Setup, hold, slew and capacitance
are then repaired under the raised layer RC with the banned cells excluded,
the touched nets are routed again incrementally, antennas are repaired, and
the rows are filled again. Macros, pins and the outline are never moved.

The ECO is signed off by its own configuration, with the same limits, the
raised extraction rules in every corner, and a comparison with the frozen
finished layout that keeps the ports, logic, clock tree, pins, pin order
and outline. Two targets of its own are checked by the project's scripts
on the ECO's DEF: no banned instance, and every macro, pin and the die as
frozen.

10. Verification status
=======================

All twelve runs of the testbench (modes, large, subframes, stalls, errors,
overflow, core_reset, apb_reset, registers, workload, spread and aborts) pass
on the RTL of commit d7f55aa under the sign-off command's bench check in
Verilator, on the synthesized and routed netlists from random and all-ones
starts, and in the four-state simulator (run 18). The sign-off results of the
routed design are in the README and in the records of the runs. The cases
are written by the reference model from test frames with the properties
below.

=============================  ================================================
item                           in the test frames
=============================  ================================================
LDPC parity bits               pseudo-random stand-ins, because the block
                               never decodes LDPC
reserved fields                sent as ones
L1-Detail padding              zero bits, scrambled with their codeword
channel state                  random from 16 to 255, with 1 % of the cells at 0
noise                          Gaussian, sigma 0.04 of the unit amplitude, on I
                               and Q
forced triples                 in two frames of ``large``, bits sent three
                               times whose LLRs are +31, +31 and -31 in
                               arrival order
=============================  ================================================

The ``errors`` run makes every failure of ERROR_CAUSE, a failed L1-Basic
among them, each followed by a good frame. The ``spread`` run sends
L1-Detail of two codewords or more over two to eight preamble symbols, with
spans W of 4,096 (good), 4,097 and 4,100 cells (bad), and single codewords
of every mode over two to eight symbols. The ``aborts`` run fails frames
before their last codeword, with later codewords sent in part and whole,
cuts frames short by the next frame start, and ends with the frame-boundary
scenarios of the Lismoren-L1P design review, section 3. Each fault of that
section was shown by a case that failed on the RTL before its correction
and passes on the RTL of commit d7f55aa.
