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
is specified in the interface document, and the budgets in the specification.

1. Conventions
==============

Every unit has ``clk`` and ``rst_n`` (the core reset after its synchronizer,
active low, asserted asynchronously). Streams between units use ``*_valid``
and ``*_ready``, and a word moves in a cycle in which both are high. A valid
word is held stable until it moves. Pulses (``*_start``, ``*_done``) are one
cycle wide. Widths are in bits, counts start at 0, and bit 0 of a field is
its least significant bit unless stated.

``LANES`` is a top-level parameter (16 in this release) and must be a power
of two between 16 and 32.

2. Number formats
=================

2.1 Cells
---------

A cell word holds I in [11:0] and Q in [23:12], each two's complement with
1.0 = 512, and the channel state ``csi`` in [31:24], unsigned.

2.2 Constellation points
------------------------

Each first-quadrant coordinate of A/322 (non-uniform constellation tables)
is stored as ``round(x * 512)``, an unsigned 11-bit integer. QPSK uses 362
for both coordinates.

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
sent once are ``P_tx = 16200 - K_ldpc - N_punc``.

L1-Basic always has ``K_sig`` = 200. L1-Detail of ``K_L1D`` =
8 x L1B_L1_Detail_size_bytes bits is split into
``N_cw = ceil(K_L1D / K_seg)`` codewords of ``K_sig = 8 * ceil(K_L1D / (8 * N_cw))``
bits each, the last padded with zero bits after the CRC. ``K_seg`` is 1592
for mode 1 (the largest whole-byte ``K_sig`` whose repeated bits fit in the
parity), 3072 for mode 2 (code A less BCH parity) and 6312 for modes 3 to 7
(code B less BCH parity). The assumption is stated in the specification
because the open transmitter covers one codeword only.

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
N_outer <= s < N_outer + N_repeat      parity(s - N_outer), the first copy
otherwise                              parity(s - N_outer - N_repeat)
=====================================  ==============================================

``parity(q) = order[q / 360] * 360 + q mod 360``, with ``order`` the parity
permutation row of the codeword (absolute group numbers).

Shortened information bits are the ``N_pad`` whole groups first in the
shortening row, and the first ``N_short_part`` bits of the next group in that
row. Reordered parity bits ``q >= max(P_tx, N_repeat)`` are punctured.

Expected value of each of the 16,200 codeword bits after the link:

===========================  ============================================
codeword bit                 final LLR in the decoder's message memory
===========================  ============================================
shortened                    +31
punctured, never sent        0
sent once                    its LLR
sent twice (repetition)      sat(LLR_1 + LLR_2), saturated to [-31, +31]
===========================  ============================================

3.3 Beats
---------

The formatter sends shortened and punctured bits as fill beats, in any order
that it chooses, before, between or after the beats of the cells. Of the two
copies of a repeated bit, the one that the formatter sends first is written
and the other is added (``llr_add``), and the written copy's beat must come
before the added copy's. Which copy comes first is the formatter's choice.
The bench checks only the final memory and these rules, not the order or
grouping of beats.

The formatter collects the LLRs of eight rows in its coalescing buffer
before it turns them into beats, so that the consecutive stream bits of one
column, which are mostly consecutive codeword bits, share a beat.

3.4 Arrival order of L1-Detail rows
-----------------------------------

L1-Basic rows arrive in order 0, 1, 2 and so on. An L1-Detail codeword in a
frame with ``P = L1B_preamble_num_symbols + 1`` preamble symbols deals its
rows over the symbols: row ``j`` is sent in symbol ``j mod P``, and each
symbol carries its rows in increasing order. Arrival ``i`` of the codeword
is therefore row ``j = p + P * m``, where symbol ``p`` holds
``ceil((R - p) / P)`` rows and ``m`` counts arrivals within it. With P = 1
this is plain order. Codewords of one frame arrive one after another.

4. Outer code, descrambling and CRC
===================================

BCH (A/322, L1 signaling, BCH encoding): t = 12 over GF(2^14), field
polynomial x^14 + x^5 + x^3 + x + 1, generator the product of the minimal
polynomials of alpha^1, alpha^3 to alpha^23. The BCH codeword is the
``N_outer`` bits that are not shortened, in codeword order, the first being
the coefficient of x^(N_outer - 1). Syndromes, the Berlekamp-Massey key
equation (one GF multiply-accumulate a cycle) and the Chien search run over
these bits only. A word whose Chien search finds fewer roots than the
locator's degree, or a root outside [0, N_outer), is uncorrectable.

Descrambling (A/322, L1 signaling, scrambling): a 16-bit register preset to
0x018F at the start of each codeword's ``K_sig`` bits. For each byte the mask
is register bits 2, 3, 4, 5, 9, 12, 13, 15 as mask bits 7 down to 0, the
byte (first bit most significant) is XORed with it, and the register then
shifts right by one and, if the bit shifted out was 1, is XORed with 0xD31C.

CRC-32 (A/322, L1 signaling, CRC): most significant bit first, preset all
ones, no final inversion, feedback mask 0x00210801. L1-Basic's CRC covers its
168 field bits. L1-Detail's covers its first ``K_L1D - 32`` bits, across its
codewords, and is followed by the 32 CRC bits. Padding is not covered.

5. PLP map
==========

The 256-word map macro holds a reserved area for the four slots and a
general area.

======  ==========  ===========================================================
words   content     layout
======  ==========  ===========================================================
0-31    slot k at   w0: [31] found, [30] type, [29:28] layer, [23:16]
        8k to 8k+7  subframe index, [5:0] plp_id.  w1: [23:0] plp_start.
                    w2: [23:0] plp_size.  w3: [13:0] num_subslices.
                    w4: [23:0] subslice_interval.  w5: [23:0] subslice_length.
                    w6: [3:0] plp_mod, [7:4] plp_cod, [11:8] plp_fec_type,
                    [13:12] TI_mode.  w7: 0
32      header      [7:0] subframe count, [15:8] general words used,
                    [16] overflow, [23:17] PLP count of the frame (saturating)
33-255  general     entries in parse order. A subframe entry is one word:
                    [31:30] = 01, [23:16] subframe index, [15:10] num_plp - 1,
                    [9:8] fft_size, [7:4] guard_interval, [0] mimo.
                    A PLP entry is two words: [31:30] = 10, [23:16] subframe
                    index, [13] type, [12:11] layer, [5:0] plp_id; then
                    [23:0] plp_start with [31:28] plp_mod.
======  ==========  ===========================================================

An entry that does not fit whole is not written, later entries are dropped,
and the overflow bit is set. For type 0 the subslice length is ``plp_size``
and ``num_subslices`` is 1. For type 1 it is ``floor(plp_size /
num_subslices)``. A slot whose PLP is not found keeps ``found`` = 0 and
extracts nothing.

A slot matches the first PLP in parse order whose ``plp_id`` equals the
slot's and whose layer is 0. The selection registers are sampled when the
L1-Detail parse starts.

6. Extraction
=============

Data cells are counted per subframe from 0. Subframe 0 starts with the first
data cell of the frame, which may lie in the preamble, and each
``cell_subframe_start`` on a data cell starts the next subframe. For a slot
with start S, size Z, interval V, length L and N subslices, data cell ``n``
of the slot's subframe is a member when, for type 0, S <= n < S + Z, and for
type 1, n >= S, (n - S) / V < N and (n - S) mod V < L. The extractor keeps a
position and a subslice counter for each slot and compares, without
dividing. A cell in more than one slot goes out once, with the lowest slot
number. ``plp_first`` marks a slot's first member cell in the subframe and
``plp_last`` its last (the Z-th, or N * L-th for type 1).

7. Units and their ports
========================

Port lists give direction, width and the unit that drives or takes the
signal. Only the main ports are listed; a unit may take more status or
control lines from the sequencer where noted.

7.0 Wrappers
------------

Units reach macros, clock gates and synchronizers only through these
wrappers.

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
                       keeps it until the next read. A read of the word written in the
                       same cycle is not allowed.
``l1p_sram_256x32``    as above with 8-bit addresses
``l1p_clock_gate``     ``clk``, ``enable``, ``test_enable`` (tied to
                       ``scan_en``), ``gated_clk``
``l1p_sync``           parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``:
                       two flip-flops
``l1p_reset_sync``     ``clk``, ``rst_n`` (asynchronous input),
                       ``test_mode``, ``rst_n_out``: asserted at once,
                       released after two edges, bypassed in ``test_mode``
``l1p_skid_buffer``    parameter ``WIDTH``; ``clk``, ``rst_n``,
                       ``in_valid``, ``in_ready``, ``in_data``,
                       ``out_valid``, ``out_ready``, ``out_data``: two
                       entries, ``in_ready``, ``out_valid`` and
                       ``out_data`` driven from registers. Every port
                       interface of the block uses one.
=====================  =======================================================

7.1 l1p_cell_input
------------------

Owns the cell and bootstrap ports with their input registers and the skid
buffer behind ``cell_ready``. Routes by count.

===================  ======  ====  ===============================================
port                 dir     bits  meaning
===================  ======  ====  ===============================================
cell_*, bs_*         in/out        the top-level ports
st_valid/ready/data  out     32    L1 cells to the store
dc_valid/ready       out           data cells to the extractor
dc_data              out     32
dc_subframe_start    out           the cell starts a subframe
dc_frame_first       out           first data cell of the frame
frame_start          out           pulse: a frame's first cell was accepted
l1_last_cell         out           pulse: the frame's last L1 cell was accepted
preamble_error       out           pulse: an L1 cell came with cell_preamble low
l1b_mode             out     3     mode captured from bs_* (1 to 7)
l1b_mode_valid       out           a mode has been captured since reset
l1b_cells            in      13    L1-Basic cell count of the captured mode
l1d_cells            in      19    L1B_L1_Detail_total_cells
l1d_cells_valid      in            high once L1-Basic is parsed and good
frame_drop           in            drop cells until the next cell_frame_start
frame_open           in            high while the previous frame is processed;
                                   a cell_frame_start cell waits until it falls
===================  ======  ====  ===============================================

The L1-Basic cell count of each mode is a constant of the ATSC figures:
3820, 934, 484, 259, 163, 112 and 71 cells for modes 1 to 7.

Cells after the L1-Basic count wait (``cell_ready`` low) until
``l1d_cells_valid``, so that a data cell never enters the store.

7.2 l1p_cell_store
------------------

Eight ``l1p_sram_512x32`` banks, cell index modulo 8 selects the bank, as a
4,096-cell FIFO. ``in_valid/in_ready/in_data`` from the cell input,
``out_valid/out_ready/out_data`` to the formatter, ``flush`` (from the
sequencer, empties the FIFO), ``count`` [12:0].

7.3 l1p_demapper
----------------

``in_valid/in_ready``, ``in_data`` [31:0] (a cell), ``in_mode`` [2:0],
``out_valid`` (no ready; the formatter always takes it), ``out_llr`` [47:0]
(label position k in [6k+5:6k]), ``out_eta`` [3:0]. Cells leave in order.

7.4 l1p_fec_params
------------------

``start``, ``is_detail``, ``mode`` [2:0], ``k_sig`` [12:0]; ``done`` pulse
and the sizes of section 3.1, held until the next ``start``.

7.5 l1p_formatter
-----------------

Takes ``cw_start`` from the sequencer with ``cw_is_detail``, ``cw_mode``,
``cw_k_sig``, ``cw_symbols`` (P, 1 to 8), reads the codeword's ``R`` cells
from the store, drives the LLR link ports (``llr_*`` except ``llr_abort``)
through its output registers and skid buffer, and pulses ``cw_done`` after
the beat with ``llr_last`` has been accepted. ``cw_error`` marks a codeword
whose sizes are out of range. The sizes of the current codeword stay on
``cw_code``, ``cw_n_outer`` [12:0], ``cw_row`` [2:0], ``cw_n_pad`` [4:0],
``cw_n_short_part`` [8:0] and ``cw_cells`` [13:0] from ``cw_sizes_valid``
until the next ``cw_start``, for the BCH decoder. ``first_beat`` pulses when
the beat with ``llr_first`` is accepted. Fill beats (shortened and
punctured bits) take link cycles that cell beats leave free.

7.6 l1p_hardbit_buffer
----------------------

One ``l1p_sram_256x32``. Owns ``hb_*`` with their registers and skid buffer.
Writes the words of one codeword, then pulses ``cw_ready`` with
``word_count`` and ``length_error``; the BCH decoder reads with
``rd_en/rd_addr`` [7:0] and ``rd_data`` one cycle later, and returns
``release`` when done. Words are discarded while ``discard`` is high (set by
``llr_abort`` and held until the next ``llr_first`` beat is sent).

7.7 l1p_bch_decoder
-------------------

Takes ``start`` with ``k_ldpc``, ``n_outer``, the shortening map (``row``,
``n_pad``, ``n_short_part``) and reads the buffer. Puts out the corrected
``K_sig`` information bits as bytes: ``byte_valid/byte_ready/byte_data``
[7:0] (first bit in [7]), ``byte_last``, then ``done`` with ``corrected``
[3:0] (bits corrected) and ``uncorrectable``.

7.8 l1p_l1_checker
------------------

Descrambles each codeword's bytes and computes the CRC over L1-Basic, or
over L1-Detail across its codewords (``crc_start`` at the first, ``crc_bytes``
[12:0] the byte count covered). Passes descrambled bytes to the parser
(``out_valid/out_ready/out_data/out_last``) and ends with ``crc_done`` and
``crc_ok``.

7.9 l1p_l1_parser
-----------------

Parses L1-Basic into ``l1b_fields`` [167:0] (first field bit in [167]) and
L1-Detail field by field. Writes the map through ``l1p_plp_map``'s write
port, computes each slot's subslice length with a sequential divider, and
pulses ``parse_done`` with ``map_overflow`` and ``unsupported`` (a field
value that the parser does not handle, such as
L1B_L1_Detail_additional_parity_mode other than 0, L1D_num_rf other than 0,
or ``plp_layer`` other than 0 with LDM fields).

7.10 l1p_plp_map
----------------

One ``l1p_sram_256x32``. Port 0 writes from the parser. Port 1 reads for the
extractor (priority) and the register window. A window read in the cycle
after a write to the same word returns the written word.

7.11 l1p_extractor
------------------

Loads the slots from words 0 to 31 when ``table_valid`` rises, then takes
data cells from the cell input and drives ``plp_*`` through its output
registers. Holds ``dc_ready`` low until ``table_valid`` or ``frame_drop``.

7.12 l1p_sequencer
------------------

States: idle, basic (format, decode, check, parse L1-Basic), detail
(``N_cw`` codewords), parse, valid, bad. Raises ``table_valid`` after a good
parse, clears it at every frame start. Marks a frame bad on an
uncorrectable codeword, a CRC failure, a length error, a codeword size out
of range, a preamble error or an unsupported field, drains the frame's L1
cells and drops its data cells.

7.13 l1p_registers and l1p_apb_bridge
-------------------------------------

The bridge samples an APB transfer in the ``apb_clk`` domain, holds address
and data, and raises ``req``. The core side synchronizes ``req``, performs
the access, and raises ``ack`` with the read data and error. The APB side
synchronizes ``ack``, completes the transfer and lowers ``req``, and the core
lowers ``ack``. Both return to zero, so a reset of either side means idle.
The register file and its map are in the interface document.
