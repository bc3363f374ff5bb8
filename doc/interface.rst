.. ===========================================================================
.. interface.rst  Ports, registers and their rules
.. ===========================================================================

=====================================
Lismoren-L1P interface
=====================================

Lismoren-L1P has five data interfaces and a register interface. Cells arrive
from the frequency deinterleaver on the north edge with the bootstrap's
L1-Basic mode. LLR beats go to the shared LDPC decoder and hard bits return
from it on the south edge, where the selected PLP cells also leave for the
time deinterleaver. Registers are reached over APB on the east edge, in the
``apb_clk`` domain. Every other port is synchronous to ``clk``.

Every output is driven from a register, every input is taken into a register,
and every ready signal comes from a two-entry skid buffer. An output responds
to an input one clock edge later at the earliest, so no path runs from an
input pin to an output pin. On every
valid/ready link a transfer takes place at a rising edge of ``clk`` at which
both are high, and a valid word and its side signals are held stable until
they move.

1. Ports
========

Budgets are the external delays, maximum input and output delay in ns, that
the specification's port constraints give. Every port sees a
``sky130_fd_sc_hd__buf_2`` driver and a 15 fF load.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

===================  ===  =====  ===========  ======  ==============================
port                 dir  width  clock        budget  meaning
===================  ===  =====  ===========  ======  ==============================
``clk``              in   1                           core clock, 12.5 ns (50 ns in
                                                      ``shift``)
``rst_n``            in   1      async                core reset, active low
``apb_clk``          in   1                           APB clock, 40 ns (50 ns in
                                                      ``shift``)
``apb_rst_n``        in   1      async                APB reset, active low
``test_mode``        in   1      static               1 in ``shift``, bypasses the
                                                      reset synchronizers
``scan_en``          in   1      ``clk``,     20.0    1 while the chains shift, 0 in
                                 ``apb_clk``          capture and in ``func``, also
                                                      the test enable of every clock
                                                      gate
``scan_in[7:0]``     in   8      ``clk``,     20.0    chain inputs, chain 7 on
                                 ``apb_clk``          ``apb_clk``, 0 to 6 on ``clk``
``scan_out[7:0]``    out  8      ``clk``,     20.0    chain outputs
                                 ``apb_clk``
===================  ===  =====  ===========  ======  ==============================

In ``func``, ``test_mode`` and ``scan_en`` must be 0. The scan budgets, that
of ``scan_en`` included, apply in ``shift`` only.

1.2 Cell input and bootstrap
----------------------------

The cell input and bootstrap ports are synchronous to ``clk``.

========================  ===  =====  ======  ===========================================
port                      dir  width  budget  meaning
========================  ===  =====  ======  ===========================================
``cell_valid``            in   1      5.6     a cell is offered
``cell_ready``            out  1      5.6     the block takes the cell
``cell_data[31:0]``       in   32     5.6     I in [11:0] and Q in [23:12], two's
                                              complement with 1.0 = 512, channel state
                                              in [31:24], unsigned
``cell_frame_start``      in   1      5.6     the cell is the first of a frame
``cell_preamble``         in   1      5.6     the cell belongs to a preamble symbol
``cell_subframe_start``   in   1      5.6     the cell is the first of a subframe
``bs_valid``              in   1      5.6     ``bs_l1b_mode`` is valid in this cycle
``bs_l1b_mode[2:0]``      in   3      5.6     L1-Basic FEC mode from the bootstrap, 1
                                              to 7, or 0 to clear the captured mode
========================  ===  =====  ======  ===========================================

1.3 LLR link
------------

The LLR link ports go to the LDPC decoder and are synchronous to ``clk``.

===================  ===  =====  ======  ===============================================
port                 dir  width  budget  meaning
===================  ===  =====  ======  ===============================================
``llr_valid``        out  1      6.25    a beat is offered
``llr_ready``        in   1      6.25    the decoder takes the beat
``llr_data[47:0]``   out  48     6.25    lane i in [6i+5:6i], a 6-bit two's complement
                                         LLR from -31 to +31, positive for bit 0
``llr_addr[10:0]``   out  11     6.25    the beat covers codeword bits 8 x
                                         ``llr_addr`` to 8 x ``llr_addr`` + 7
``llr_mask[7:0]``    out  8      6.25    lane i is written or added when bit i is 1
``llr_add``          out  1      6.25    add the masked lanes to the stored LLRs
``llr_first``        out  1      6.25    first beat of a codeword
``llr_last``         out  1      6.25    last beat of a codeword
``llr_code``         out  1      6.25    0 for rate 3/15 Type A, 1 for rate 6/15
                                         Type B
``llr_abort``        out  1      6.25    drop this block's codewords in flight
===================  ===  =====  ======  ===============================================

1.4 Hard-bit link
-----------------

The hard-bit link ports come from the LDPC decoder and are synchronous to
``clk``.

===================  ===  =====  ======  ===============================================
port                 dir  width  budget  meaning
===================  ===  =====  ======  ===============================================
``hb_valid``         in   1      6.25    a word is offered
``hb_ready``         out  1      6.25    the block takes the word
``hb_data[31:0]``    in   32     6.25    32 information bits, the first in [31]
``hb_last``          in   1      6.25    last word of a codeword
===================  ===  =====  ======  ===============================================

1.5 PLP cell output
-------------------

The PLP output ports go to the time deinterleaver and are synchronous to
``clk``.

===================  ===  =====  ======  ===============================================
port                 dir  width  budget  meaning
===================  ===  =====  ======  ===============================================
``plp_valid``        out  1      5.0     a member cell is offered
``plp_ready``        in   1      5.0     the time deinterleaver takes the cell
``plp_data[31:0]``   out  32     5.0     the cell word as it arrived on ``cell_data``
``plp_slot[1:0]``    out  2      5.0     slot whose PLP the cell belongs to
``plp_first``        out  1      5.0     first cell of the slot's PLP in the subframe
``plp_last``         out  1      5.0     last cell of the slot's PLP in the subframe
===================  ===  =====  ======  ===============================================

1.6 APB
-------

The APB ports are synchronous to ``apb_clk``. The interface has no
``pprot`` and no ``pstrb``, and every write is of a whole word.

=====================  ===  =====  ======  =============================================
port                   dir  width  budget  meaning
=====================  ===  =====  ======  =============================================
``apb_paddr[11:0]``    in   12     16.0    byte address of a word
``apb_psel``           in   1      16.0    select
``apb_penable``        in   1      16.0    access phase
``apb_pwrite``         in   1      16.0    1 for a write
``apb_pwdata[31:0]``   in   32     16.0    write data
``apb_prdata[31:0]``   out  32     16.0    read data, 0 on an error and on a write
``apb_pready``         out  1      16.0    ends the access phase
``apb_pslverr``        out  1      16.0    the transfer failed and had no effect
``apb_irq``            out  1      16.0    interrupt, active high level
=====================  ===  =====  ======  =============================================

2. Cell input
=============

2.1 Routing by count
--------------------

The block does not use ``cell_preamble`` to route cells. It counts the cells
of a frame from the one with ``cell_frame_start``. The first N cells are
L1-Basic, where N depends on the L1-Basic mode as the table below gives. The
next L1B_L1_Detail_total_cells cells are L1-Detail, and every later cell is a
data cell.

============  =====  =====  =====  =====  =====  =====  =====
mode          1      2      3      4      5      6      7
============  =====  =====  =====  =====  =====  =====  =====
N (cells)     3,820  934    484    259    163    112    69
============  =====  =====  =====  =====  =====  =====  =====

``bs_valid`` and ``bs_l1b_mode`` are taken into a register, and the mode is
captured in the cycle after that. A ``bs_valid`` with ``bs_l1b_mode`` = 0
clears the captured mode. The mode of a frame is the one captured when the
frame's first cell is accepted at the port, and it travels with that cell.
A ``bs_valid`` therefore applies to a frame when it comes at least one
``clk`` cycle before the cycle in which the frame's first cell is accepted
(``cell_valid`` and ``cell_ready`` both high). A ``bs_valid`` in that cycle or
later applies to the next frame, even while the first cell still waits behind
an open frame. A frame that starts with no mode captured is marked bad with
ERROR_CAUSE[5], and its cells are accepted and dropped.

2.2 Rules for the frequency deinterleaver
-----------------------------------------

The following rules bind the cell source.

* Every L1 cell of a frame arrives before its first data cell. A
  ``cell_frame_start`` that comes while L1 cells of the open frame are still
  due cuts that frame short. Once the frame's L1-Basic has been parsed, or at
  once while L1-Basic cells are still due, the open frame is marked bad with
  ERROR_CAUSE[3] and the cell starts the next frame. While L1-Basic is being
  decoded the cell waits. Wherever the cut falls, the next frame enters and
  decodes normally, because the formatter's size unit and every back-end unit
  return to idle on the abort. A frame whose L1 cells stop with no new frame
  start stays open.
* ``bs_valid`` for a frame comes at least one cycle before the frame's first
  cell is accepted, and not again until that cell has been accepted. A
  second ``bs_valid`` before the acceptance replaces the first.
* ``cell_frame_start`` is high on the first cell of every frame and only there.
* ``cell_preamble`` is high on every L1 cell. An L1 cell with
  ``cell_preamble`` low marks the frame bad with ERROR_CAUSE[3].
  ``cell_preamble`` is not checked on data cells.
* L1-Basic cells arrive in row order. The L1-Detail cells are spread over
  the P = L1B_preamble_num_symbols + 1 preamble symbols in the order of
  ATSC A/322, taken over all the L1-Detail cells of the frame, as the
  Lismoren-L1P microarchitecture gives in section 3.4. A frame of two or
  more L1-Detail codewords whose spread needs a store span W above 4,096
  cells, as defined there, is marked bad with ERROR_CAUSE[2] before any
  L1-Detail cell enters the store. An L1-Detail of one codeword, and every
  L1-Detail with P = 1, is never rejected for its span.

2.3 Subframes
-------------

Data cells are counted per subframe from 0. Subframe 0 starts with the first
data cell of the frame, which may lie in a preamble symbol. Every data cell
with ``cell_subframe_start`` high starts the next subframe, so the source
raises it on the first cell of subframe 1 and of each later subframe. On the
first data cell it still starts subframe 1, and subframe 0 is then empty.
``cell_subframe_start`` is ignored on L1 cells.

2.4 When ``cell_ready`` is low
------------------------------

``cell_ready`` is low only in the cases below. No cell is lost in any of
them.

* ``rst_n`` is asserted or the core has not yet left reset.
* The cell store has no free place, because 4,096 places lie between the
  oldest place not yet freed and the newest (Lismoren-L1P microarchitecture,
  section 3.4).
* The cell is beyond the L1-Basic count and L1-Basic has not yet been decoded,
  checked and parsed.
* The cell is a data cell of a frame that is not bad, and the extractor has
  not yet loaded its slots, which takes about 22 cycles after ``table_valid``
  rises.
* The cell carries ``cell_frame_start`` and the previous frame is still open,
  that is, its table has not become valid and it has not been marked bad.
* The cell carries ``cell_frame_start`` and a data cell of the previous frame
  has not yet passed the extractor's slots, because the PLP output is
  stalled or the slots are still loading.
* The PLP output is stalled and the extractor's pipeline is full.

``cell_ready`` comes from the two-entry skid buffer at the port, so it falls
only after the skid buffer is full. In each case above, up to two cells
beyond the point where the block stops are therefore accepted and wait in
the skid buffer. In particular the two cells after the last L1-Basic cell
are accepted at once, and they are routed only once the L1-Detail count is
known.

After a reset, cells are accepted and dropped until one with
``cell_frame_start`` arrives. In a bad frame, and in a frame that starts with
no mode captured, cells are accepted and dropped until the next
``cell_frame_start``.

3. LLR link
===========

3.1 Beats
---------

A codeword is sent as beats of up to eight LLRs. Lane i of a beat carries
codeword bit 8 x ``llr_addr`` + i, for ``llr_addr`` from 0 to 2,024. Only the
lanes whose bit in ``llr_mask`` is 1 are valid. The other lanes carry no
defined value and must be ignored. With ``llr_add`` low the valid lanes are
written into the decoder's message memory. With ``llr_add`` high they are
added to the LLRs already written there, and the sum is saturated to the
range -31 to +31 after each add. ``llr_code`` is constant on every beat of a
codeword, and it is 0 for L1-Basic and L1-Detail modes 1 and 2, and 1 for
L1-Detail modes 3 to 7.

3.2 Rules
---------

The block keeps the following rules on every codeword.

* The first beat has ``llr_first`` high and the last has ``llr_last`` high.
  No other beat has either.
* Each of the 16,200 codeword bits is written in exactly one beat.
* A bit sent twice (repetition, mode 1) is added in exactly one further beat,
  and a bit sent three times in exactly two. Each of these beats comes after
  the beat of the copy before it.
* The copies of a bit are sent in arrival order. The first copy to arrive is
  written and every later copy is added, in the order of arrival.
* A codeword's beats all come before the next codeword's first beat.
* No beat is presented while ``llr_abort`` is high after a reset.
* When a frame is aborted (section 3.3), at most one beat of the aborted
  codeword is presented while ``llr_abort`` is high. It is the beat that was
  presented and not taken at the edge at which ``llr_abort`` rose, and it
  stays unchanged until the decoder takes it.
* No beat of the aborted codeword is presented once ``llr_abort`` has fallen,
  and the next codeword's first beat comes no earlier than the edge at which
  it falls.

Arrival order is the order in which the block takes the rows (cells) of the
codeword, and within one row the order of its columns, which is stream order
(Lismoren-L1P microarchitecture, section 3.2). The rows are taken in row
order, except those of a single L1-Detail codeword spread over more than one
preamble symbol, which are taken in the order of ATSC A/322 (Lismoren-L1P
microarchitecture, section 3.4). When two copies of a bit lie in one row, the
copy in the repetition part is therefore written. With LLR_1, LLR_2 and LLR_3
in arrival order, a bit sent three times ends as sat(sat(LLR_1 + LLR_2) +
LLR_3). The final message memory holds the values that the Lismoren-L1P
microarchitecture tabulates in section 3.2 for bits that are shortened,
punctured, or sent once, twice or three times.

The order is otherwise free. The block chooses the order and grouping of its
beats, and where the fill beats of shortened and punctured bits fall among
the beats of the cells. The beat with ``llr_last`` may be a fill beat. The
decoder must accept beats in any order that keeps the rules above, and the
testbench checks only the final memory and these rules.

3.3 Abort
---------

``llr_abort`` is high while ``rst_n`` is asserted and for 16 ``clk`` cycles
after the core leaves reset. It falls between 16 and 32 cycles after ``rst_n``
rises. It is also raised when a frame is marked bad, whatever the cause, so
that the decoder drops a partly sent codeword. It then falls 16 cycles after
its rise, or later, at the edge at which the decoder takes the beat of the
aborted codeword that is still presented (section 3.2). The decoder must
therefore keep taking beats while ``llr_abort`` is high, or the abort does
not end.

The block may send the codewords that follow one still being decoded, so when
a codeword fails, each later codeword of its frame may have been sent not at
all, in part or whole, and its hard bits may be on their way back. While
``llr_abort`` is high, the decoder must drop every beat that it takes and
every codeword of this block that it holds, both beats received and hard bits
not yet returned. A decoder that is still returning words of a dropped
codeword may finish them, and the block takes and discards them, but it must
return no such word after it has accepted the first beat of the next codeword.

4. Hard-bit link
================

For each codeword sent, the decoder returns the K_ldpc information bits in
order, 32 bits a word, in the order in which the codewords were sent. Word w
holds codeword bits 32w to 32w + 31, bit 32w in ``hb_data[31]``. The last word
of a codeword has ``hb_last`` high and holds its remaining bits in its upper
lanes, and its lower lanes are ignored.

==========  ======  =====  ==========================
code        K_ldpc  words  bits in the last word
==========  ======  =====  ==========================
A           3,240   102    8, in ``hb_data[31:24]``
B           6,480   203    16, in ``hb_data[31:16]``
==========  ======  =====  ==========================

``hb_ready`` is low while the hard-bit buffer holds a codeword that the BCH
decoder has not released, and while the core is in reset. It falls as
``rst_n`` is asserted and rises at the third or fourth ``clk`` edge after
``rst_n`` rises, once the core has left reset, while ``llr_abort`` is still high, so
that the words of a codeword in flight are taken and discarded. Words that arrive
beyond the expected count are accepted and not stored. When ``hb_last``
arrives after a number of words other than the table's, the codeword has a
length error, found at ``hb_last``. It is neither held nor decoded, and the
frame is marked bad with ERROR_CAUSE[4]. A codeword already held when its
frame is marked bad is still decoded, so that the buffer is released.

From the assertion of ``llr_abort`` until the block's first beat with
``llr_first`` has been accepted, ``hb_ready`` is high whenever the core is out
of reset, and every word is accepted and discarded.

5. PLP output
=============

5.1 Slots and membership
------------------------

Four slots are set by PLP_SELECT0 to PLP_SELECT3. A slot matches the first PLP
in parse order whose ``plp_id`` equals the slot's and whose layer is 0, and
takes that PLP's subframe index, start S, size Z, type, L1D_plp_num_subslices,
interval V and subslice length L from the map. A slot that is not enabled, or
whose PLP is not found, extracts nothing.

Data cell n of the slot's subframe is a member when S <= n < S + Z for a PLP
of type 0. L1D_plp_num_subslices is the subslice count less one, so a PLP of
type 1 has N = L1D_plp_num_subslices + 1 subslices of L = floor(Z / N) cells.
Its data cell n is a member when n >= S,
floor((n - S) / V) <= L1D_plp_num_subslices and (n - S) mod V < L. A cell
that is a member of several slots goes out once, with the lowest slot number,
and counts as a cell of that slot only. ``plp_first`` marks a slot's first
member cell in the subframe and ``plp_last`` its last, the Z-th for type 0
and the (N x L)-th for type 1. The flags follow the cell's position in the
slot's PLP, so a slot whose first or last member cell goes out with a lower
slot shows no ``plp_first`` or ``plp_last``. Cells that are not members are
dropped. A PLP of type 1 with V = 0 has no members.

A PLP of type 1 whose interval V is less than its subslice length L gets no
``plp_last``. This is a known limitation. ATSC A/322, "Physical Layer
Protocol", does not allow such a PLP.

5.2 Timing and back-pressure
----------------------------

A member cell accepted at ``cell_*`` at a rising edge of ``clk`` is presented
on ``plp_*``, with ``plp_valid`` high, no more than 4 edges after the edge
that accepts it, provided the extractor had loaded its slots when the cell was
accepted and ``plp_ready`` has been high since. Up to three data cells can be
accepted before the slots are loaded, and they wait inside the block until
then. Cells leave in arrival order. When ``plp_ready`` is low the cells wait
in the extractor's pipeline, and when it is full ``cell_ready`` falls. No cell
is lost, also at a frame start, because the next frame's first cell waits
until every data cell of the previous frame has passed the slots. Data cells
of a bad frame are dropped until the next ``cell_frame_start``.

6. APB
======

6.1 Transfers
-------------

Transfers follow APB with wait states. The bridge captures address, direction
and data in the first cycle of the access phase and holds ``apb_pready`` low
until the core has answered through the crossing. A transfer takes its setup
cycle and the first access cycle, in which the request is launched, two
``clk`` cycles to synchronize the request, the access itself (three ``clk``
cycles for a register), two ``apb_clk`` cycles to synchronize the answer and
one more to drive ``apb_pready``. A MAP read takes about four ``clk`` cycles
more, and waits while the extractor loads its slots (section 7). Read data
and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high.
A register access takes at most 8 ``apb_clk`` cycles and a MAP read at most
20, counted from the ``apb_clk`` edge that samples the setup phase to the
edge that samples ``apb_pready`` high.

A transfer ends with ``apb_pslverr`` high, read data 0 and no effect in the
cases below.

* A write to a read-only or unmapped address.
* A read of an unmapped address.
* An address whose bits [1:0] are not 0, which counts as unmapped.
* Any transfer that the APB side completes while it sees the core in reset,
  including one outstanding when ``rst_n`` is asserted that the core had
  not yet answered.

6.2 Interrupt
-------------

``apb_irq`` is high while IRQ_STATUS & IRQ_ENABLE is not 0. The core
registers this level one cycle after a change, and the bridge synchronizes
it into ``apb_clk``. ``apb_irq`` therefore follows a change in the core
within about one ``clk`` cycle and two ``apb_clk`` cycles, and always within
4 ``apb_clk`` cycles, so it can stay high for up to 4 cycles after the write
that clears its cause has ended.

6.3 Register map
----------------

All registers are 32 bits wide at word addresses. The register map is given
below.

=======  =================  ======  ======  ======================================
offset   name               access  reset   fields
=======  =================  ======  ======  ======================================
0x000    ID                 RO      —       0x4C315031
0x004    STATUS             RO      0       [0] table_valid, [1] frame_bad,
                                            [2] map_overflow, [3] busy,
                                            [4] unsupported, [10:8] captured
                                            L1-Basic mode, [11] mode captured
0x008    IRQ_STATUS         W1C     0       [0] table valid rose, [1] frame
                                            marked bad, [2] map overflow
0x00C    IRQ_ENABLE         RW      0       [2:0] enables of IRQ_STATUS
0x010    ERROR_CAUSE        RO      0       first failure of the current
                                            frame, cleared at frame start:
                                            [0] uncorrectable codeword,
                                            [1] CRC, [2] size out of range,
                                            [3] preamble flag, [4] hard-bit
                                            count, [5] no bootstrap mode,
                                            [6] unsupported field
0x014    FRAME_COUNT        RO      0       frames started
0x018    GOOD_FRAMES        RO      0       frames whose table became valid
0x01C    CW_COUNT           RO      0       codewords decoded
0x020    CW_CORRECTED       RO      0       codewords with corrected bits
0x024    CW_UNCORRECTABLE   RO      0       uncorrectable codewords
0x028    CRC_ERRORS         RO      0       frames failed on their CRC
0x02C    BIT_CORRECTIONS    RO      0       bits corrected
0x030    LAST_ERROR         RO      0       [6:0] ERROR_CAUSE of the last
                                            bad frame, [31:16] bits [15:0]
                                            of its frame number
0x040    PLP_SELECT0        RW      0       [6] enable, [5:0] plp_id
0x044    PLP_SELECT1        RW      0       as PLP_SELECT0
0x048    PLP_SELECT2        RW      0       as PLP_SELECT0
0x04C    PLP_SELECT3        RW      0       as PLP_SELECT0
0x080    L1B_FIELDS0 to 5   RO      0       L1-Basic field bits, bit 32w + i
         (0x080 to 0x094)                   in word w at [31 - i], word 5
                                            holding bits 160 to 167 in
                                            [31:24]
0x400    MAP (to 0x7FC)     RO      —       word i of the PLP map at
                                            0x400 + 4i
=======  =================  ======  ======  ======================================

Addresses 0x034 to 0x03C, 0x050 to 0x07C, 0x098 to 0x3FC and 0x800 to 0xFFC
are unmapped. Bits not listed below read 0, and writes to them are ignored.
Every register except MAP is cleared by ``rst_n`` and kept through
``apb_rst_n``.

6.4 Fields
----------

ID holds the constant 0x4C315031.

STATUS reports the current frame. When the block takes a frame's first cell,
bits 0, 1, 2 and 4 are cleared and bit 3 is set. A frame that starts with no
mode captured, or whose first cell has ``cell_preamble`` low, sets bit 1
instead of bit 3.

======  =================  =====================================================
bits    name               meaning
======  =================  =====================================================
0       table_valid        the PLP map of the current frame is valid and data
                           cells are extracted
1       frame_bad          the current frame has been marked bad
2       map_overflow       the table became valid with map entries dropped
                           because they did not fit
3       busy               a frame is open, from its start until its table
                           becomes valid or it is marked bad
4       unsupported        ERROR_CAUSE[6], the frame carries a field value
                           flagged as unsupported or its L1-Detail parse ran
                           past the fields
10:8    l1b_mode           the captured L1-Basic mode, 0 when none is captured
11      mode_captured      a mode is captured (cleared by ``rst_n`` and by a
                           ``bs_valid`` with mode 0)
======  =================  =====================================================

IRQ_STATUS records events. A bit is set by its event, whatever IRQ_ENABLE
holds, and cleared by writing 1 to it. IRQ_ENABLE bits [2:0] enable the bits
of the same number.

======  =================  =====================================================
bits    name               set when
======  =================  =====================================================
0       table_valid_rose   STATUS.table_valid rises
1       frame_bad          a frame is marked bad
2       map_overflow       STATUS.map_overflow is set
======  =================  =====================================================

ERROR_CAUSE is cleared when the block takes a frame's first cell, so the cause
of a frame cut short by the next frame's start is kept only in LAST_ERROR.
The failure that marks the frame bad sets its bit, and no later failure of the
same frame is recorded. Two bits are set together only when two failures are
found in the same cycle. An additional parity mode other than 0 sets bit 6
alone, whatever the size fields hold. An L1 cell with ``cell_preamble`` low
marks the frame bad as soon as it is taken. The CRC is judged only after every
codeword of the frame has been decoded, so a frame with an uncorrectable
codeword reports bit 0 and not bit 1.

======  =================  =====================================================
bits    name               failure
======  =================  =====================================================
0       uncorrectable      a codeword is uncorrectable (BCH)
1       crc                the CRC of L1-Basic or L1-Detail fails
2       size               a codeword size is out of range, N_cw x R
                           differs from L1B_L1_Detail_total_cells,
                           L1B_L1_Detail_fec_type is 7,
                           L1B_L1_Detail_size_bytes is 0, or an
                           L1-Detail of two or more codewords is spread
                           too widely for the store
3       preamble           an L1 cell arrived with ``cell_preamble`` low,
                           or a new frame started while L1 cells were
                           still due
4       hardbit_count      a codeword returned the wrong number of words
5       no_mode            the frame started with no mode captured
6       unsupported        a field value flagged as unsupported, or an
                           L1-Detail parse that runs past the fields
======  =================  =====================================================

The counters are 32 bits wide, wrap, and are cleared only by ``rst_n``.

=====================  ========================================================
counter                counts
=====================  ========================================================
FRAME_COUNT            frames started, bad ones included
GOOD_FRAMES            rises of STATUS.table_valid
CW_COUNT               codewords whose BCH decoding ended, uncorrectable ones
                       and those of a frame already marked bad included,
                       not those with a length error
CW_CORRECTED           decoded codewords with at least one bit corrected
CW_UNCORRECTABLE       uncorrectable codewords
CRC_ERRORS             frames marked bad by a CRC failure, of L1-Basic or
                       L1-Detail
BIT_CORRECTIONS        bits corrected in correctable codewords
=====================  ========================================================

LAST_ERROR holds the cause and the number of the most recent bad frame, so
that software that serves the frame-bad interrupt late, or a frame cut short
by the next start, still finds them.
It is loaded at the ``clk`` edge that sets IRQ_STATUS[1], one edge after the
edge that sets ERROR_CAUSE. Bits [6:0] take ERROR_CAUSE, which cannot change
between these two edges, and bits [31:16] take bits [15:0] of the frame's
own number, the FRAME_COUNT value that its start produced. Bits [15:7] read
0. LAST_ERROR is 0 from ``rst_n`` until the first bad frame, so a non-zero
[6:0] shows that a bad frame has been seen. A frame start, a good frame, an
APB write and ``apb_rst_n`` leave it unchanged, and a write to 0x030 ends
with ``apb_pslverr``.

FRAME_COUNT takes a frame start one edge after the start, so a frame that is
marked bad at its start loads LAST_ERROR at the same edge at which
FRAME_COUNT reaches the frame's number. The edges at which the three
registers change for frame n are listed below, for a frame taken at edge S
and marked bad at edge B.

==============================  ===============  ================  ==============
frame n                         ERROR_CAUSE      IRQ_STATUS[1],    FRAME_COUNT
                                                 LAST_ERROR
==============================  ===============  ================  ==============
marked bad later (B > S)        set at B         set at B + 1      n from S + 1
marked bad at its start         set at S         set at S + 1      n from S + 1
(no mode captured, first cell
with ``cell_preamble`` low)
cut short by the next start     [3] set at B,    set at B + 1      n + 1 one edge
                                cleared by the                     after the next
                                next start                         start
==============================  ===============  ================  ==============

PLP_SELECT0 to PLP_SELECT3 select the PLPs of slots 0 to 3. Bit [6] enables
the slot and bits [5:0] hold its ``plp_id``. The four registers are sampled
when a frame's L1-Detail parse starts.

L1B_FIELDS0 to L1B_FIELDS5 hold the 168 field bits of the frame's L1-Basic,
the first transmitted bit in L1B_FIELDS0[31] and the last in
L1B_FIELDS5[24]. They read 0 from each frame start until the frame's
L1-Basic has passed its CRC and been parsed, and keep the fields from then
until the next frame start. A frame whose L1-Basic fails therefore shows 0.
L1B_FIELDS5 bits [23:0] always read 0.

MAP gives read access to the 256 words of the PLP map, whose layout is given
in the Lismoren-L1P microarchitecture, section 5. Its content is defined while
STATUS.table_valid is 1. Words that the parse does not fill then read 0, and
so do the eight words of a slot that is disabled or whose PLP is not found.
At other times a read returns what the macro holds, which may be a previous
frame's map or a partly written one. The map is written only in a frame
whose L1-Detail parse starts.

7. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below.

=============================================  ====================================
case                                           outcome
=============================================  ====================================
MAP read and extractor slot load               The extractor goes first. The read
                                               takes the port in the next free
                                               cycle, one cycle later for each
                                               extractor read that it meets, at
                                               most 20.
MAP read of a word the parser writes in the    Returns the written word. A read
same or the previous cycle                     in the cycle of the write waits
                                               one cycle.
Cell write and cell read in one store bank     Both proceed, on port 0 and port 1.
                                               A cell is never read in the cycle
                                               in which it is written.
Hard-bit words and BCH reads                   Never meet. The next codeword's
                                               words wait (``hb_ready`` low) until
                                               the BCH decoder releases the
                                               buffer.
Back-pressure on every link at once            Each link waits. No cell, beat or
                                               word is lost, and the order on
                                               every link is kept.
IRQ_STATUS write-one-to-clear in the cycle     The new event wins, and the bit
of a new event                                 stays 1.
PLP_SELECT write during a parse                Takes effect at the next frame's
                                               L1-Detail parse. A write that ends
                                               before the frame's first cell is
                                               accepted applies to that frame.
Counter read in the cycle it counts            Returns the value before the count.
Any register read in the cycle of an event     Returns the value before the event.
``bs_valid`` during a frame                    Applies to the next frame whose
                                               first cell is accepted at least
                                               one cycle later (section 2.1).
``cell_frame_start`` while the previous        If L1 cells of that frame are still
frame is open                                  due, the frame is marked bad
                                               (section 2.2). Otherwise the cell
                                               waits until that frame's table is
                                               valid or it is marked bad, and its
                                               data cells have passed the
                                               extractor's slots (section 2.4).
A data cell in several slots                   Goes out once, with the lowest slot
                                               number.
=============================================  ====================================

8. Resets
=========

Each reset acts alone. The ports behave as follows during each reset and
after its release.

==================  ===================================  ===================================
port                ``rst_n`` asserted                   ``apb_rst_n`` asserted
==================  ===================================  ===================================
``cell_ready``      low                                  unaffected
``llr_valid``       low                                  unaffected
``llr_abort``       high                                 unaffected
``hb_ready``        low                                  unaffected
``plp_valid``       low                                  unaffected
``apb_pready``      transfers end with ``apb_pslverr``   low, no transfer is taken
                    and read data 0
``apb_irq``         falls within 4 ``apb_clk`` cycles,   low
                    since IRQ_STATUS is cleared
registers           cleared to their reset values        kept
==================  ===================================  ===================================

Cells, beats, words and PLP cells held inside the block when ``rst_n`` is
asserted are discarded. However short the ``rst_n`` pulse, the APB side sees
the core in reset for at least two ``apb_clk`` cycles.

The first cycles after each reset ends give the outcomes below.

==============================================  ====================================
case                                            outcome
==============================================  ====================================
cell offered in the first cycle after           Waits for ``cell_ready``. Cells
``rst_n`` rises                                 before the first with
                                                ``cell_frame_start`` are dropped.
hard-bit word offered after ``rst_n`` rises     Waits for ``hb_ready``, then is
                                                discarded until the first beat with
                                                ``llr_first``.
APB transfer starting in the first              Ends with ``apb_pslverr`` and no
``apb_clk`` cycles after ``rst_n`` rises        effect while the APB side sees the
                                                core in reset, otherwise normally.
                                                Every transfer starting 6 or more
                                                ``apb_clk`` cycles after the rise
                                                ends normally.
APB transfer in the first ``apb_clk`` cycle     Held with ``apb_pready`` low until
after ``apb_rst_n`` rises                       the bridge has left reset and seen
                                                ``ack`` low, then ends normally.
transfer outstanding when ``rst_n`` is          Ends with ``apb_pslverr``, or
asserted                                        normally if the core had already
                                                answered it. It is never replayed
                                                after the release.
transfer outstanding when ``apb_rst_n`` is      Dropped. A request that the core had
asserted                                        seen is performed once and its answer
                                                is dropped, so a write takes effect
                                                once or not at all.
==============================================  ====================================

While ``apb_rst_n`` is asserted the core goes on processing, and IRQ_STATUS
keeps collecting events. ``apb_irq`` follows them again once the APB side
leaves reset.
