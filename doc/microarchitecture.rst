.. ===========================================================================
.. microarchitecture.rst  Units, internal interfaces and number formats
.. ===========================================================================

=====================================
Lismoren-L1P microarchitecture
=====================================

Lismoren-L1P is built from the units below, all in the ``clk`` domain except
the APB side of the bridge. This document fixes the number formats, the
algorithms that must be bit-exact between the reference model and the RTL,
and the ports between units. The port-level behaviour seen by the neighbours
is specified in the Lismoren-L1P interface, and the budgets in the
Lismoren-L1P specification.

1. Conventions
==============

Every unit has ``clk`` and ``rst_n`` (the core reset after its synchronizer,
active low, asserted asynchronously). Streams between units use ``*_valid``
and ``*_ready``, and a word moves in a cycle in which both are high. A valid
word is held stable until it moves. Pulses (``*_start``, ``*_done``) are one
cycle wide. Widths are in bits, counts start at 0, and bit 0 of a field is
its least significant bit unless stated.

``LANES`` is a top-level parameter and must be a power of two between 16 and
32. It is 16 in this release, the smallest value that meets the deadline
(Lismoren-L1P specification, section 4).

2. Number formats
=================

2.1 Cells
---------

A cell word holds I in [11:0] and Q in [23:12], each two's complement with
1.0 = 512, and the channel state ``csi`` in [31:24], unsigned.

2.2 Constellation points
------------------------

Each first-quadrant coordinate of ATSC A/322, "Physical Layer Protocol"
(non-uniform constellation tables), is stored as ``round(x * 512)``, an
unsigned 11-bit integer. QPSK uses 362 for both coordinates.

A point index ``p`` of ``eta`` bits is the rotated label read as an unsigned
number, label bit 0 being its most significant bit. Its two most significant
bits select the quadrant: 00 gives (+x, +y), 01 gives (-x, +y), 10 gives
(+x, -y) and 11 gives (-x, -y). The remaining ``eta - 2`` bits index the
first-quadrant table of the mode's constellation (mode 1 to 3 QPSK, 4 16-NUC
8/15, 5 64-NUC 9/15, 6 256-NUC 9/15, 7 256-NUC 13/15).

2.3 Max-log LLR
---------------

For a cell (I, Q, csi) and every point ``p`` with coordinates (x, y):

============  =================================================================
quantity      definition
============  =================================================================
``D(p)``      (I - x)^2 + (Q - y)^2, exact (up to 25 bits)
``Dq(p)``     min(D(p) >> 8, 65535), 16 bits
``M(k, v)``   minimum of ``Dq(p)`` over the points whose label bit k equals v
``t(k)``      M(k, 1) - M(k, 0), clamped to [-4095, 4095]
``llr(k)``    sign(t) * min(31, (abs(t) * csi) >> 10)
============  =================================================================

The LLR is positive for bit 0 and lies in [-31, +31]. A ``csi`` of 0 gives
LLRs of 0. ``k`` is the label position before the rotation is undone.

The demapper walks the points in index order, ``LANES`` a cycle, so a cell
of P points takes ceil(P / ``LANES``) cycles: at 16 lanes, QPSK and 16-NUC
one cycle, 64-NUC four and 256-NUC sixteen. In cycle ``n`` lane ``l`` takes
point ``n * LANES + l``, so the low log2(``LANES``) index bits follow the
lane and the rest follow the cycle. Lanes beyond P (QPSK) are masked.

3. Codeword formatting
======================

3.1 Sizes
---------

``l1p_fec_params`` computes, once a codeword, the sizes of the ATSC figures
(A/322, L1 signaling, shortening, puncturing and repetition): ``K_ldpc``
(3240 for code A, 6480 for code B), ``N_outer = K_sig + 168``, ``N_pad``,
the partly shortened group's count ``N_short_part``, ``N_punc``, ``N_FEC``,
``N_repeat``, ``N_total = N_FEC + N_repeat``, ``eta`` and the row count
``R = N_total / eta``, which is the codeword's cell count. The parity bits
sent after the repetition part are ``P_tx = 16200 - K_ldpc - N_punc``.
``N_repeat`` is 0 except in mode 1, where it is 3672 for L1-Basic and
``2 * floor(61 * N_outer / 16) - 508`` for L1-Detail.

L1-Basic always has ``K_sig`` = 200. L1-Detail of ``K_L1D`` =
8 x L1B_L1_Detail_size_bytes bits is split into
``N_cw = ceil(K_L1D / K_seg)`` codewords of
``K_sig = 8 * ceil(K_L1D / (8 * N_cw))`` bits each, the last padded with
zero bits after the CRC. ``K_seg`` is the segment size of ATSC A/322 (L1
signaling, L1-Detail segmentation): 2352 for mode 1, 3072 for mode 2 and
6312 for modes 3 to 7. The split into codewords of equal size is an
assumption stated in the specification, because the open transmitter covers
one codeword only.

3.2 From a cell to codeword bits
--------------------------------

Cell ``j`` of a codeword (its row) carries label positions k = 0 to
``eta - 1``. With ``r = j mod eta`` (``r = 0`` for QPSK), label position
``k`` carries column ``e = (k + r) mod eta``, which is stream bit
``s = e * R + j``.

Stream bit ``s`` is codeword bit ``c``:

=====================================  ==============================================
range of ``s``                         codeword bit ``c``
=====================================  ==============================================
s < N_outer                            the s-th information bit that is not shortened,
                                       counting in codeword order
N_outer <= s < N_outer + N_repeat      parity((s - N_outer) mod 12960), the
                                       repetition part
otherwise                              parity(s - N_outer - N_repeat)
=====================================  ==============================================

``parity(q) = order[q / 360] * 360 + q mod 360``, with ``order`` the parity
permutation row of the codeword (absolute group numbers).

Shortened information bits are the ``N_pad`` whole groups first in the
shortening row, and the first ``N_short_part`` bits of the next group in that
row. Reordered parity bits ``q >= max(P_tx, N_repeat)`` are punctured.

N_repeat exceeds the 12,960 parity bits of code A from K_sig = 1600 on. The
repetition part then starts again at the first reordered parity bit, and the
bits ``q < min(P_tx, N_repeat - 12960)`` are sent three times. An L1-Detail
of 250 bytes in mode 1, for example, is one codeword with K_sig = 2000,
N_outer = 2168, N_punc = 3752, N_FEC = 11376, N_repeat = 16022 and 13,699
cells, and its reordered parity bits 0 to 3061 are sent three times.

The expected value of each of the 16,200 codeword bits after the link is
given below. LLR_1, LLR_2 and LLR_3 are the copies of a bit in arrival order
(section 3.3), and sat() saturates to [-31, +31].

===========================  ============================================
codeword bit                 final LLR in the decoder's message memory
===========================  ============================================
shortened                    +31
punctured, never sent        0
sent once                    its LLR
sent twice                   sat(LLR_1 + LLR_2)
sent three times             sat(sat(LLR_1 + LLR_2) + LLR_3)
===========================  ============================================

3.3 Beats
---------

The formatter takes the cells of a codeword in row order. The one exception
is a single L1-Detail codeword (N_cw = 1) spread over P > 1 preamble
symbols, whose rows it takes in A/322 arrival order (section 3.4). It sends
their bits in that order and the shortened and punctured bits as fill beats.
The testbench checks only the final memory and the rules of the
Lismoren-L1P interface, section 3.2, not the order or grouping of beats.

The demapper inside the formatter has no ready on its output. The formatter
therefore keeps a row buffer of 12 entries and issues a cell to the
demapper only against a credit, an entry that no row in the buffer or cell
in flight has claimed.

Beats are coalesced per column. Each of the ``eta`` columns of a row owns an
open beat, which collects consecutive LLRs of one address and one kind, up to
eight rows. The kind is 0 for a written LLR, 1 for a first add and 2 for a
second add. An open beat is closed when its column's next LLR has another
address or kind, and at the codeword's end. Closed beats go to the link with
written beats first, then first adds, then second adds.

A repeated bit is sent in the repetition part's first pass (reordered parity
bit ``q < N_repeat``), in its second pass (``q < N_repeat - 12960``) and in
the parity part (``q < P_tx``). The copies arrive with their rows, and the
copies in one row in column order (column ``e`` of row ``j`` carries stream
bit ``e * R + j``). The first copy to arrive is written and each later copy
is added with the kind of its place in arrival order. When two copies share a
row, the copy in the repetition part comes first in column order and is
written.

A beat closes at most eight arrivals after its first LLR, so a copy whose
previous copy arrived more than eight rows earlier reaches the link after
it. A row that holds a copy whose previous copy arrived eight or fewer rows
earlier, or in the same row, takes further passes. The first pass places the
other copies, and each later pass first closes every open beat and then
places the copies that wait for it. In row order, among whole-byte sizes,
this happens only for L1-Detail mode 1 with K_sig = 512, and the copies of a
bit sent three times are always more than eight rows apart. In the arrival
order of a single spread codeword it happens for two copies at K_sig = 472
to 544, and for three copies at K_sig = 1,600 and 1,880 with P = 2, 3, 4 or
6. The result is correct in every case.

The formatter's rate in mode 1 with ``llr_ready`` high is given below. Even
the slowest size stays far below the 16 cycles of a 256-NUC cell, which set
the deadline (Lismoren-L1P specification, section 4).

============================================  ==================
L1-Detail mode 1 codeword                     cycles a cell
============================================  ==================
K_sig = 512                                   2.76
K_sig = 2,000 and 2,352                       about 1.04
every other whole-byte size                   at most 1.41
============================================  ==================

Fill beats carry +31 (shortened) or 0 (punctured) in every lane, with the
mask selecting the bits, and use the link cycles that the cell beats leave
free. The beat with ``llr_last`` may be a fill beat.

3.4 Arrival order of L1-Detail cells
------------------------------------

L1-Basic cells arrive in row order. The ``N`` = L1B_L1_Detail_total_cells
L1-Detail cells of a frame are numbered over all its codewords in row order,
so that row ``j`` of codeword ``c`` is cell ``i = c * R + j``. ATSC A/322
spreads them over the ``P = L1B_preamble_num_symbols + 1`` preamble
symbols. It writes the cells row by row into P columns, reads them out
column by column and appends the ``N mod P`` cells left over. With
``Q = floor(N / P)``, cell ``i`` is therefore L1-Detail arrival

    a(i) = (i mod P) * Q + floor(i / P)    for i < P * Q
    a(i) = i                               otherwise.

For one codeword of R = 5 rows and P = 2, the rows arrive in the order 0, 2,
1, 3, 4. With P = 1 the cells arrive in row order.

With two or more codewords (N_cw >= 2) the store reads the frame's cells in
row order, cell ``i`` from place ``first + a(i)``, where ``first`` is the
place of the first L1-Detail arrival. The formatter then takes the rows of
every codeword in row order, as for L1-Basic.

A store place is written again only once no later read needs it. With ``k``
the next cell to read, the places below ``first + ceil(k / P)`` are free
while ``k < P * Q``, and the places below ``first + k`` after that. Cell
``k = m * P + P - 1``, the last column of row ``m``, is arrival
``(P - 1) * Q + m`` and is read while the places from ``first + m + 1`` on
are held, so the store must hold a span of

    W = (P - 1) * floor(N / P)

cells, 0 for P = 1. A frame with N_cw >= 2 and W above 4,096 is marked bad
with a size error (ERROR_CAUSE[2]) before any L1-Detail cell enters the
store. The largest L1-Detail that fits, ``N = P * floor(4096 / (P - 1)) +
P - 1`` cells, is given below for each P.

========  =====  =====  =====  =====  =====  =====  =====
P         2      3      4      5      6      7      8
========  =====  =====  =====  =====  =====  =====  =====
N, cells  8,193  6,146  5,463  5,124  4,919  4,780  4,687
========  =====  =====  =====  =====  =====  =====  =====

A single codeword (N_cw = 1, so N = R) spread over P > 1 symbols is read
from the store in arrival order. It needs a span of one place and is never
rejected for its span. The formatter takes its rows in arrival order, that
is rows ``p, p + P, ..., p + (Q - 1) * P`` for ``p = 0`` to ``P - 1`` with
``Q = floor(R / P)``, and then the leftover rows ``P * Q`` to ``R - 1``.

4. Outer code, descrambling and CRC
===================================

BCH (A/322, L1 signaling, BCH encoding) uses t = 12 over GF(2^14), the field
polynomial x^14 + x^5 + x^3 + x + 1 and, as generator, the product of the
minimal polynomials of alpha^1, alpha^3 to alpha^23. The BCH codeword is the
``N_outer`` bits that are not shortened, in codeword order, the first being
the coefficient of x^(N_outer - 1). K_ldpc, 360 and K_sig are multiples of 8,
so the shortened bits are whole bytes and are skipped byte by byte, with no
bit aligner. The RTL asserts this.

The decoder runs the passes below over these bits only, 8 bits a cycle.

=================  ==========================================  ===================
pass               work                                        cycles
=================  ==========================================  ===================
syndromes          24 syndromes of the ``N_outer`` bits        about N_outer / 8
key equation       inversionless Berlekamp-Massey, 12          601
                   iterations of 45 cycles and a 60-cycle
                   preload on one GF multiply-accumulate,
                   skipped when every syndrome is 0
Chien search       from degree N_outer - 1 downward, with      about N_outer / 8
                   correction and byte output in the same
                   pass
=================  ==========================================  ===================

A locator of degree above 12, or whose number of roots found differs from its
degree, is uncorrectable. ``corrected`` then reads 0, and the bytes that are
put out carry no guarantee. With the 203 hard-bit words a code B codeword
takes about 2,440 cycles from its first word to its last byte.

Descrambling (A/322, L1 signaling, scrambling) uses a 16-bit register that
is preset to 0x018F after every codeword's last byte, so that each codeword's
``K_sig`` bits, padding included, start from the preset. For each byte the
mask is register bits 2, 3, 4, 5, 9, 12, 13, 15 as mask bits 7 down to 0, the
byte (first bit most significant) is XORed with it, and the register then
shifts right by one and, if the bit shifted out was 1, is XORed with 0xD31C.

The CRC-32 (A/322, L1 signaling, CRC) is computed most significant bit
first, with the register preset to all ones, no final inversion and the
feedback mask 0x00210801. L1-Basic's CRC covers its 168 field bits.
L1-Detail's covers its first ``K_L1D - 32`` bits, across its codewords, and
is followed by the 32 CRC bits. Padding is not covered. Every descrambled
byte, CRC and padding included, passes on to the parser.

5. PLP map
==========

The 256-word map macro holds a reserved area for the four slots and a
general area.

The layout of the words is given below.

======  ==========  ===========================================================
words   content     layout
======  ==========  ===========================================================
0-31    slot k at   w0: [31] found, [30] type, [29:28] layer (0), [23:16]
        8k to 8k+7  subframe index, [5:0] plp_id.  w1: [23:0] plp_start.
                    w2: [23:0] plp_size.  w3: [13:0] num_subslices as
                    sent, the subslice count less one.
                    w4: [23:0] subslice_interval.  w5: [23:0] subslice_length.
                    w6: [3:0] plp_mod, [7:4] plp_cod, [11:8] plp_fec_type,
                    [13:12] TI_mode.  w7: 0
32      header      [7:0] subframe count (saturating at 255), [15:8] general
                    words used, [16] overflow, [23:17] PLP count of the frame
                    (saturating at 127)
33-255  general     entries in parse order. A subframe entry is one word:
                    [31:30] = 01, [23:16] subframe index, [15:10] num_plp - 1,
                    [9:8] fft_size, [7:4] guard_interval, [0] mimo.
                    A PLP entry is two words: [31:30] = 10, [23:16] subframe
                    index, [13] type, [12:11] layer, [5:0] plp_id; then
                    [23:0] plp_start with [31:28] plp_mod.
======  ==========  ===========================================================

Every L1-Detail parse writes all 32 slot words and the header. An entry that
does not fit whole is not written, later entries are dropped, and the overflow
bit is set. After the entries, the rest of the general area is written with
zeros, so that unused words read 0. A PLP of type 0 is written as one
subslice, with ``num_subslices`` 0, interval 0 and a subslice length of
``plp_size``. For type 1 the subslice length is
``floor(plp_size / (num_subslices + 1))``. A PLP whose L1D_plp_fec_type is
6 to 15 carries no L1D_plp_mod and L1D_plp_cod. Its ``plp_mod`` and
``plp_cod`` then read 0 in slot word 6, and so does ``plp_mod`` in the second
word of its entry. A slot that is disabled, or whose PLP is not found, is
written as eight zero words and extracts nothing.

A slot matches the first PLP in parse order whose ``plp_id`` equals the
slot's and whose layer is 0. The selection registers are sampled when the
L1-Detail parse starts.

Reads of the map return their data two cycles after issue. The extractor has
priority over the register window. A read of a word that the parser writes
in the same cycle waits one cycle and then returns the new word.

6. Extraction
=============

Data cells are counted per subframe from 0. Subframe 0 starts with the first
data cell of the frame, which may lie in the preamble, and each
``cell_subframe_start`` on a data cell starts the next subframe. A
``cell_subframe_start`` on the first data cell opens subframe 1. For a slot
with start S, size Z, interval V, length L and N = ``num_subslices`` + 1
subslices, data cell ``n`` of the slot's subframe is a member when, for type
0, S <= n < S + Z, and for type 1, n >= S,
floor((n - S) / V) <= ``num_subslices`` and (n - S) mod V < L. The extractor
keeps a position and a subslice counter for each slot and compares, without
dividing. A cell in more than one slot goes out once, with the lowest slot
number. ``plp_first`` marks a slot's first member cell in the subframe and
``plp_last`` its last (the Z-th, or N * L-th for type 1). A type 1 slot with
V = 0 is not loaded and has no members.

When ``table_valid`` rises, the extractor loads words 0, 1, 3, 4 and 5 of each
slot, 20 words, in about 22 cycles, and takes data cells only after that.
While ``frame_drop`` is high it accepts and drops every cell.

For a type 1 PLP whose interval V is less than its subslice length L, the
slot's offset wraps before it reaches L, which is why such a PLP gets no
``plp_last`` (Lismoren-L1P interface, section 5.1).

7. Units and their ports
========================

Port lists give direction, width and the unit that drives or takes the
signal. Only the main ports are listed. A unit may take more status or
control lines from the sequencer where noted.

7.0 Wrappers
------------

Units reach macros, clock gates and synchronizers only through the wrappers
below.

=====================  =======================================================
wrapper                ports
=====================  =======================================================
``l1p_sram_512x32``    ``clk``, ``rst_n``, ``wr_en``, ``wr_addr`` [8:0],
                       ``wr_data`` [31:0] (port 0), ``rd_en``, ``rd_addr``
                       [8:0] (port 1), ``rd_data`` [31:0]. The macro
                       samples ``rd_en`` at the end of the cycle in which it
                       is high and drives its output after the next falling
                       edge, and a register right after the macro takes it
                       at the following edge. ``rd_data`` therefore holds
                       the word in the second cycle after ``rd_en`` and
                       keeps it until the next read. A read of the word
                       written in the same cycle is not allowed.
``l1p_sram_256x32``    as above with 8-bit addresses
``l1p_clock_gate``     ``clk``, ``enable``, ``test_enable`` (tied to
                       ``scan_en``), ``gated_clk``
``l1p_sync``           parameter ``WIDTH``, with ``clk``, ``rst_n``, ``d``
                       and ``q``, two flip-flops
``l1p_reset_sync``     ``clk``, ``rst_n`` (asynchronous input),
                       ``test_mode``, ``rst_n_out``, asserted at once,
                       released after two edges, bypassed in ``test_mode``
``l1p_skid_buffer``    parameter ``WIDTH``, with ``clk``, ``rst_n``,
                       ``clear``, ``in_valid``, ``in_ready``, ``in_data``,
                       ``out_valid``, ``out_ready`` and ``out_data``. It has
                       two entries, and ``in_ready``, ``out_valid`` and
                       ``out_data`` are driven from registers. Every
                       valid/ready port interface of the block uses one.
                       ``clear`` drops the second entry and a word taken
                       in with it, and a word on the output stays until it
                       is taken. Only the LLR link's instance is cleared.
=====================  =======================================================

7.1 l1p_cell_input
------------------

The cell input owns the cell and bootstrap ports with their input registers
and the skid buffer behind ``cell_ready``, and routes cells by count. Its
ports are listed below.

===================  ======  ====  ===============================================
port                 dir     bits  meaning
===================  ======  ====  ===============================================
cell_*, bs_*         in/out        the top-level ports
st_valid/ready/data  out     32    L1 cells to the store
dc_valid/ready       out           data cells to the extractor
dc_data              out     32
dc_subframe_start    out           the cell starts a subframe
dc_frame_first       out           first data cell of the frame
frame_start          out           pulse, a frame's first cell was taken
l1_last_cell         out           pulse, the frame's last L1 cell was taken
                                   (not used at the top)
preamble_error       out           pulse, an L1 cell came with cell_preamble low
frame_cut            out           a cell_frame_start cell waits while L1 cells
                                   of the open frame are still due
l1b_mode             out     3     mode captured from bs_* (1 to 7, 0 if none),
                                   for STATUS
l1b_mode_valid       out           a mode is captured
frame_mode           out     3     the mode that the frame's first cell carried,
                                   for the sequencer
frame_mode_valid     out           that cell carried a captured mode
l1d_cells            in      19    L1B_L1_Detail_total_cells
l1d_cells_valid      in            rises with layout_load once the
                                   L1-Detail size checks have passed
frame_drop           in            drop cells until the next cell_frame_start
frame_open           in            high while the previous frame is processed,
                                   and a cell_frame_start cell waits until it
                                   falls
===================  ======  ====  ===============================================

The unit keeps the L1-Basic cell count of each mode itself, 3,820, 934, 484,
259, 163, 112 and 69 cells for modes 1 to 7. ``bs_*`` is registered once
before capture, and a ``bs_valid`` with mode 0 clears the captured mode. The
captured mode and its valid flag enter the port's skid buffer with every cell,
so a frame's first cell carries the mode that stood when it was accepted. The
cell count, the sequencer's mode, the preamble check and the drop of a frame
without a mode all take that copy when the cell is taken, however long it
waited behind an open frame.

A first cell is taken only when the previous frame is closed, no frame start
is in progress, and the data cell stage is empty or hands its cell to the
extractor in that cycle. The extractor's slot clear at ``frame_start`` can
therefore reach no data cell of the previous frame.

Cells after the L1-Basic count wait (``cell_ready`` low) until
``l1d_cells_valid``, so that a data cell never enters the store and no
L1-Detail cell enters it before the size checks. A cell with
``cell_frame_start`` that arrives while the open frame is still short of
its L1-Basic count, or of its L1-Detail count once that is known, raises
``frame_cut``. The sequencer marks the frame bad, and the cell then starts
the next frame. Cells
before the first frame start after reset, and cells of a frame that starts
with no mode captured, are dropped. ``cell_subframe_start`` is ignored on L1
cells.

7.2 l1p_cell_store
------------------

The store holds 4,096 cells in eight ``l1p_sram_512x32`` banks, with the
arrival index modulo 8 selecting the bank. It takes ``in_valid/in_ready/in_data``
from the cell input and drives ``out_valid/out_ready/out_data`` to the
formatter. ``out_valid`` comes from a register. The first cell leaves 4 cycles
after it is accepted. Up to three cells are read ahead, one bank each, and a
read waits while its bank still holds a cell read ahead. ``flush`` (from the
sequencer) empties the store, and a flush wins over a write in the same
cycle.

L1-Basic is read in arrival order. When the sequencer has checked the
L1-Detail sizes it pulses ``layout_load`` with P and Q = floor(N / P). With
N_cw >= 2 the store then reads the L1-Detail cells in row order, cell ``i``
from place ``first + a(i)``, and frees places as section 3.4 gives. A single
L1-Detail codeword is read in arrival order.

Reads in arrival order take one cell a cycle. In row order the reads of a
spread layout step by Q places, and several reads in a row can hit one
bank. With Q a multiple of 8 the
cells of a row lie in one bank, and with Q = 1 mod 8 at P = 2, or Q = 0, 1
or 4 mod 8 at P = 3, nearby reads collide. The store then gives at worst one
cell every two cycles. At P = 8 with Q a multiple of 8, eight reads in a row
share one bank and take three cycles each. The deadline budget of the
Lismoren-L1P specification, section 4, still holds. A QPSK backlog of 4,096
cells takes 8,192 cycles at two cycles a cell and 12,288 at three, and a
256-NUC cell takes 16 cycles in the demapper in any case.

``in_ready`` falls when 4,096 places lie between the oldest place not yet
freed and the newest. The sequencer rejects every layout of two or more
codewords whose span W exceeds the store, and a single codeword needs one
place, so the store never waits on itself.

7.3 l1p_demapper
----------------

The demapper is instantiated inside the formatter. Its ports are
``in_valid/in_ready``, ``in_data`` [31:0] (a cell), ``in_mode`` [2:0],
``out_valid``, ``out_llr`` [47:0] (label position k in [6k+5:6k]) and
``out_eta`` [3:0]. ``out_valid`` has no ready, and the formatter takes every
output into its row buffer. Cells leave in order.

7.4 l1p_fec_params
------------------

The unit takes ``start``, ``abort``, ``is_detail``, ``mode`` [2:0] and
``k_sig`` [12:0]. It pulses ``done`` with ``error`` and the sizes of section
3.1, which are held until the next ``start``. ``error`` is set for a K_sig of
0, a K_sig above K_seg (3,072 for L1-Basic) or mode 0. ``abort`` (the
formatter's ``cw_abort``) returns the unit to idle. A division done that
ends in the cycle in which a new division starts is ignored, because it
belongs to a division cut short by the abort.

7.5 l1p_formatter
-----------------

The formatter takes ``cw_start`` from the sequencer with ``cw_is_detail``,
``cw_mode`` and ``cw_k_sig``. After about 250 cycles of sizes and tables it
reads the codeword's ``R`` cells from the store, demaps them, and drives the
LLR link ports (``llr_*`` except ``llr_abort``) through its skid buffer. It
pulses ``cw_done`` after the beat with ``llr_last`` has been accepted. For a
K_sig of 0 or above K_seg, or mode 0, it pulses ``cw_error`` instead of
``cw_done`` and sends nothing.

``cw_abort`` from the sequencer stops the codeword at once, returns the size
unit to idle, drops the rows still in the demapper and clears the beats that
have not reached the link's skid buffer. The skid buffer drops its second
entry, and a beat on its output stays, unchanged, until the decoder takes
it. ``link_held`` is high from the abort until that beat is taken, and the
top drives ``llr_abort`` as the sequencer's ``llr_abort`` OR ``link_held``.
The sizes of the current codeword stay
on ``cw_code``, ``cw_n_outer`` [12:0], ``cw_row`` [2:0], ``cw_n_pad`` [4:0],
``cw_n_short_part`` [8:0] and ``cw_cells`` [13:0] from ``cw_sizes_valid``
until the next ``cw_start``, for the BCH decoder and the sequencer.
``first_beat`` pulses when the beat with ``llr_first`` is accepted.

7.6 l1p_hardbit_buffer
----------------------

The buffer owns ``hb_*`` with their registers and skid buffer, and writes the
words of one codeword into one ``l1p_sram_256x32``. It takes
``expected_words`` (102 or 203) from the sequencer. Words beyond that count
are not written. At ``hb_last`` it pulses ``cw_ready`` with ``word_count``
and ``length_error``, and a codeword with a length error is not held. The
BCH decoder reads with ``rd_en/rd_addr`` [7:0], gets ``rd_data`` in the
second cycle after the read, and pulses ``cw_release`` when it has read the
codeword. Words are discarded while ``discard`` is high (set by
``llr_abort`` and held until the next beat with ``llr_first`` is accepted).

7.7 l1p_bch_decoder
-------------------

The decoder takes ``start`` with ``n_outer`` and the shortening map
(``row``, ``n_pad``, ``n_short_part``). It takes them from the formatter's
current sizes, which is correct because every L1-Detail codeword of a frame
has the same sizes. It reads the buffer, pulses ``cw_release`` when the last
word has been read, and puts out the corrected ``K_sig`` information bits as
bytes on ``byte_valid/byte_ready/byte_data`` [7:0] (first bit in [7]) and
``byte_last``. It ends with ``done``, ``corrected`` [3:0] (bits corrected)
and ``uncorrectable``.

7.8 l1p_l1_checker
------------------

The checker descrambles each codeword's bytes and computes the CRC over
L1-Basic, or over L1-Detail across its codewords. ``crc_start`` arms a run
that begins with the next codeword's first byte, and ``crc_bytes`` [12:0]
gives the bytes covered. The checker passes every descrambled byte to the
parser (``out_valid/out_ready/out_data/out_last``) and ends the run with
``crc_done`` and ``crc_ok``.

7.9 l1p_l1_parser
-----------------

The parser takes ``parse_basic`` and ``parse_detail`` from the sequencer.
It parses L1-Basic into ``l1b_fields`` [167:0] (first field bit in [167]),
which is cleared at ``parse_basic`` and filled as the bytes arrive, and
pulses ``basic_done``. It parses L1-Detail field by field, writes the map
through ``l1p_plp_map``'s write port, computes each slot's subslice length
with a sequential divider, and pulses ``parse_done`` with ``map_overflow``,
``unsupported`` and ``parse_error``. ``unsupported`` is set for
L1B_L1_Detail_additional_parity_mode other than 0, L1D_num_rf other than 0,
L1B_First_Sub_mimo or L1D_mimo set, any ``plp_layer`` other than 0 and
TI mode 3. ``parse_error`` is set when the fields run past
8 x L1B_L1_Detail_size_bytes - 32 bits. Parsing and map writes finish in
either case.

The parse follows the L1-Detail syntax of ATSC A/322. L1D_bsid follows the
subframes only for L1D_version 1 or above. The fields of each PLP are taken
in the groups below, one group a cycle once its bits are in the field
buffer. A PLP therefore takes six groups, and one more for each
L1D_plp_HTI_num_fec_blocks field, and the parser still takes at least 8 bits
a cycle on average.

================  ==========================================  ===================================
group             fields (bits)                               sent
================  ==========================================  ===================================
id                L1D_plp_id (6), L1D_plp_lls_flag (1),       always
                  L1D_plp_layer (2), L1D_plp_start (24)
size              L1D_plp_size (24),                          always
                  L1D_plp_scrambler_type (2),
                  L1D_plp_fec_type (4)
coding            L1D_plp_mod (4), L1D_plp_cod (4)            for L1D_plp_fec_type 0 to 5
                  L1D_plp_TI_mode (2)                         always
block             L1D_plp_fec_block_start (15)                for TI mode 0
                  L1D_plp_CTI_fec_block_start (22)            for TI mode 1
                  L1D_plp_type (1)                            for layer 0
                  L1D_plp_ldm_injection_level (5)             for layers 1 to 3
subslice          L1D_plp_num_subslices (14),                 for layer 0 and type 1
                  L1D_plp_subslice_interval (24)
interleaver       L1D_plp_TI_extended_interleaving (1)        for layer 0, TI mode 1 or 2, and
                                                              L1D_plp_mod sent and 0
                  L1D_plp_CTI_depth (3),                      for layer 0 and TI mode 1
                  L1D_plp_CTI_start_row (11)
                  L1D_plp_HTI_inter_subframe (1),             for layer 0 and TI mode 2
                  L1D_plp_HTI_num_ti_blocks (4),
                  L1D_plp_HTI_num_fec_blocks_max (12)
HTI blocks        L1D_plp_HTI_num_fec_blocks (12), one        for layer 0 and TI mode 2,
                  group each                                  L1D_plp_HTI_num_ti_blocks + 1
                                                              times when
                                                              L1D_plp_HTI_inter_subframe is 1
                                                              and once otherwise
                  L1D_plp_HTI_cell_interleaver (1), in the    for layer 0 and TI mode 2
                  last group
================  ==========================================  ===================================

For L1D_plp_fec_type 6 to 15, which send no L1D_plp_mod, A/322 does not say
whether L1D_plp_TI_extended_interleaving is sent. The parser takes it as
absent.

7.10 l1p_plp_map
----------------

The map is one ``l1p_sram_256x32``. Port 0 writes from the parser. Port 1
reads for the extractor, which has priority, and for the register window,
as section 5 gives.

7.11 l1p_extractor
------------------

The extractor loads its slots from the map when ``table_valid`` rises, then
takes data cells from the cell input and drives ``plp_*`` through its skid
buffer. It holds ``dc_ready`` low until its slots are loaded, unless
``frame_drop`` is high, and drops cells only while ``frame_drop`` is high.
Cells in its output buffer are never cleared.

7.12 l1p_sequencer
------------------

The sequencer steps through the states idle, basic wait, basic, detail check,
the two divisions for N_cw and K_sig, detail sizes, the division of
L1B_L1_Detail_total_cells by P, detail cells, detail, valid and bad. Its rules
are listed below.

* ``table_valid`` rises once every L1-Detail codeword has been decoded, the
  CRC has passed and the parse is done without a flag, and it is cleared at
  every frame start. STATUS.busy (``frame_open``) is high from frame start
  until ``table_valid`` rises or the frame is marked bad.
* ERROR_CAUSE holds the first failure only. The CRC is judged after every
  codeword of the frame has been decoded, so an uncorrectable codeword is
  reported first. CRC_ERRORS counts only frames that fail on their CRC.
  STATUS.unsupported is ERROR_CAUSE[6].
* L1B_L1_Detail_additional_parity_mode other than 0 is flagged in the detail
  check state, before any L1-Detail cell is taken. An
  L1B_L1_Detail_fec_type of 7 or an L1B_L1_Detail_size_bytes of 0 is a size
  error.
* The first L1-Detail codeword is started before any L1-Detail cell enters
  the store, and N_cw x R is compared with L1B_L1_Detail_total_cells. A
  difference, or with N_cw >= 2 a span W above 4,096 cells (section 3.4), is
  a size error (ERROR_CAUSE[2]). Otherwise ``layout_load`` and
  ``l1d_cells_valid`` rise together, which lets the first L1-Detail cell
  into the store.
* ``frame_cut`` marks the open frame bad with ERROR_CAUSE[3], as an L1 cell
  with ``cell_preamble`` low does.
* ``expected_words`` is 102 for code A and 203 for code B.
* A failed frame flushes the store, aborts the formatter and raises
  ``llr_abort``, so that the decoder drops a partly sent codeword. The
  sequencer holds its ``llr_abort`` for 16 cycles, and the formatter's
  ``link_held`` keeps the top's ``llr_abort`` high while the one beat of the
  aborted codeword that can remain waits on the link (section 7.5). Every
  back-end unit returns to idle on the abort, so a frame cut in any of its
  cells leaves nothing for the next frame. ``llr_abort`` is also high during
  the core reset and for 16 cycles after its release.
* A codeword already in the hard-bit buffer when its frame fails is still
  decoded, so that the buffer is released. The next L1-Basic codeword waits
  until the BCH decoder is idle, and ``cw_start`` waits while ``llr_abort``
  is high.

7.13 l1p_registers and l1p_apb_bridge
-------------------------------------

The bridge contains its own reset synchronizers for ``apb_rst_n`` and for the
core reset seen in ``apb_clk``. It samples an APB transfer in the ``apb_clk``
domain, holds address and data, and raises ``req``. The core side
synchronizes ``req``, performs the access, and raises ``ack`` with the read
data and error. The APB side synchronizes ``ack``, completes the transfer and
lowers ``req``, and the core lowers ``ack``. Both return to zero, so a reset
of either side means idle. The held address, data and response registers are
not reset.

A request that the core saw before an APB reset is performed once and its
answer is dropped. After an APB reset no new request goes out until ``ack``
is seen low, and ``apb_pready`` stays low meanwhile. After a core reset the
core side acts on no request until it has seen ``req`` low. An address whose
bits [1:0] are not 0 gives ``apb_pslverr``. The register file and its map are
in the Lismoren-L1P interface, section 6.
