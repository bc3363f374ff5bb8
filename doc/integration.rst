.. ===========================================================================
.. integration.rst  Placement, pins, supply and views for the parent
.. ===========================================================================

=====================================
Lismoren-L1P integration notes
=====================================

Lismoren-L1P is placed in the demodulator as one flat hard macro,
``lismoren_l1p``, on sky130hd. It is a strip between the frequency
deinterleaver to the north and the BICM decoder to the south, with the APB
on its east edge and the scan and test ports on its west edge. It contains
ten SRAM macros and 59,303 synthesized cells, runs at 80 MHz on ``clk`` and
has full scan in eight chains.

The figures in this document come from sign-off run 18 (commit d7f55aa),
which gave SIGNOFF PASS, and from the routed layout and hand-off views of
that run. Figures that rest on the SRAMs' typical-only timing or power views
are estimates and are marked so. The block is handed over as frozen and
after the kit-update ECO. Section 8 shows that the placement, pins and
supply connections below hold for both.

1. Outline and placement
========================

1.1 Outline
-----------

The outline was frozen at RTL freeze and is kept in the routed layout. Its
coordinates, from the routed DEF of run 18, are listed below.

=============================  ================================================
item                           value
=============================  ================================================
die                            (0, 0) to (5,503.44, 1,392.64) um, 7.664 mm2,
                               3.95:1
core                           (10.12, 10.88) to (5,493.32, 1,381.76) um,
                               5,483.20 x 1,370.88 um, 7.517 mm2, 4.00:1
margin, east and west          10.12 um, 22 sites of 0.46 um
margin, north and south        10.88 um, 4 rows of 2.72 um
SRAM macros                    10, all inside the core
=============================  ================================================

1.2 Orientation and edges
-------------------------

The block is placed unrotated (R0). Its north edge then faces the frequency
deinterleaver and its south edge the BICM decoder, and each pin group lies
next to the unit that it serves. A rotated or mirrored placement would move
the groups away from their neighbours. The four edges are listed below.

=====  ===========  ==============================  =====  ==============================
edge   length (um)  faces                           pins   interfaces
=====  ===========  ==============================  =====  ==============================
north  5,503.44     frequency deinterleaver         43     cell input, bootstrap,
                                                           ``clk``, ``rst_n``
south  5,503.44     BICM decoder                    147    LLR link to the shared LDPC
                                                           decoder, hard-bit link from
                                                           it, PLP cells to the time
                                                           deinterleaver
east   1,392.64     chip's register bus             84     APB, ``apb_clk``,
                                                           ``apb_rst_n``
west   1,392.64     chip's test control             18     scan chains, ``scan_en``,
                                                           ``test_mode``
=====  ===========  ==============================  =====  ==============================

2. Pins
=======

2.1 Pin shapes and reference files
----------------------------------

In the routed DEF of run 18 every signal pin is a rectangle on the die
edge, with its longer side running into the die. North and south pins are on
met2 and measure 0.14 by 0.49 um. East and west pins are on met3 and measure
0.30 by 0.80 um. Every pin lies on the kit's routing track of its layer, so
the pins stay on the parent's tracks when the parent keeps the kit's track
offsets and places the block's origin on a multiple of 0.46 um in x and
0.68 um in y.

The tables below give each edge's pin groups in order, with the span of
their centres in um from the block's origin and their pitch, taken from the
routed DEF of run 18. The full order, with the coordinates of every pin, is
written by ``make views`` into ``build/handoff/`` (and, for the ECO
design, into ``build/handoff/eco/``) as
``lismoren_l1p_pins_north.csv``, ``lismoren_l1p_pins_south.csv``,
``lismoren_l1p_pins_east.csv`` and ``lismoren_l1p_pins_west.csv``, from the
routed DEF and the committed table of each edge in ``flow/pins/``. Those
files are the reference for the neighbours' pin placement.

2.2 North edge
--------------

The north pins are on met2 at a pitch of 4.6 um. They are centred between
the cell store and the hard-bit buffer, where the cell stream splits west
to the store and east to the extractor. Their groups are listed below from
west to east.

=========================  ==========================================  =====  =====================
group                      ports in order                              pins   x (um)
=========================  ==========================================  =====  =====================
core clock and reset       ``clk``, ``rst_n``                          2      3,037.15 to 3,041.75
cell handshake and flags   ``cell_valid``, ``cell_ready``,             5      3,046.35 to 3,064.75
                           ``cell_frame_start``, ``cell_preamble``,
                           ``cell_subframe_start``
cell data                  ``cell_data[0]`` to ``cell_data[31]``       32     3,069.35 to 3,211.95
bootstrap                  ``bs_valid``, ``bs_l1b_mode[0]`` to         4      3,216.55 to 3,230.35
                           ``bs_l1b_mode[2]``
=========================  ==========================================  =====  =====================

2.3 South edge
--------------

The south pins are on met2. The LLR link is split into three rows at a
pitch of 1.38 um, one under each of the three gaps of the store's south
macro row, so that the formatter's beats run straight down from the read
channel. Note that ``llr_addr`` is split between the first two rows. The
hard-bit pins lie under the hard-bit buffer and the PLP pins under the
extractor. The groups are listed below from west to east.

===================  ================================================  =====  =====================  ==========
group                ports in order                                    pins   x (um)                 pitch (um)
===================  ================================================  =====  =====================  ==========
LLR, first row       ``llr_valid``, ``llr_ready``, ``llr_add``,        25     737.15 to 770.27       1.38
                     ``llr_first``, ``llr_last``, ``llr_code``,
                     ``llr_abort``, ``llr_mask[0]`` to
                     ``llr_mask[7]``, ``llr_addr[0]`` to
                     ``llr_addr[9]``
LLR, second row      ``llr_addr[10]``, ``llr_data[0]`` to              25     1,480.51 to 1,513.63   1.38
                     ``llr_data[23]``
LLR, third row       ``llr_data[24]`` to ``llr_data[47]``              24     2,224.79 to 2,256.53   1.38
hard-bit link        ``hb_valid``, ``hb_ready``, ``hb_last``,          35     3,475.53 to 3,631.93   4.6
                     ``hb_data[0]`` to ``hb_data[31]``
PLP cell output      ``plp_valid``, ``plp_ready``, ``plp_first``,      38     4,983.41 to 5,153.61   4.6
                     ``plp_last``, ``plp_slot[0]``, ``plp_slot[1]``,
                     ``plp_data[0]`` to ``plp_data[31]``
===================  ================================================  =====  =====================  ==========

2.4 East edge
-------------

The east pins are on met3 at a pitch of 10.2 um, centred on the edge. Their
groups are listed below from south to north.

===================  ================================================  =====  =====================
group                ports in order                                    pins   y (um)
===================  ================================================  =====  =====================
read response        ``apb_prdata[0]`` to ``apb_prdata[31]``,          35     273.02 to 619.82
                     ``apb_pready``, ``apb_pslverr``, ``apb_irq``
transfer control     ``apb_psel``, ``apb_penable``, ``apb_pwrite``     3      630.02 to 650.42
clock and reset      ``apb_clk``, ``apb_rst_n``                        2      660.62 to 670.82
address              ``apb_paddr[0]`` to ``apb_paddr[11]``             12     681.02 to 793.22
write data           ``apb_pwdata[0]`` to ``apb_pwdata[31]``           32     803.42 to 1,119.62
===================  ================================================  =====  =====================

2.5 West edge
-------------

The west pins are on met3 at a pitch of 20.4 um, about the middle of the
edge. Each chain's output lies just south of its input. The groups are
listed below from south to north.

===================  ================================================  =====  =====================
group                ports in order                                    pins   y (um)
===================  ================================================  =====  =====================
chains 7 to 4        ``scan_out[7]``, ``scan_in[7]``, and so on to     8      523.26 to 666.06
                     ``scan_out[4]``, ``scan_in[4]``
test controls        ``scan_en``, ``test_mode``                        2      686.46 to 706.86
chains 3 to 0        ``scan_out[3]``, ``scan_in[3]``, and so on to     8      727.26 to 870.06
                     ``scan_out[0]``, ``scan_in[0]``
===================  ================================================  =====  =====================

3. Supply
=========

3.1 Supply pins
---------------

The block has one supply net, VDD at 1.8 V nominal, and one ground, VSS.
The SRAM supplies vccd1 and vssd1 are joined to VDD and VSS inside the
block, so the parent sees two supply pins. Both are horizontal straps on
met5, the block's top layer, as listed below from the routed DEF of run 18.

=====  ======  ================================================================
pin    shapes  straps on met5, 3.2 um wide
=====  ======  ================================================================
VDD    25      x = 10.12 to 5,493.32 um, centred at y = 51.68 + 54.4 k um for
               k = 0 to 24 (51.68 to 1,357.28 um)
VSS    26      25 straps from x = 10.12 to 5,493.32 um, centred at
               y = 24.48 + 54.4 k um for k = 0 to 24 (24.48 to 1,330.08 um),
               and one strap from x = 23.12 to 3,005.52 um at y = 1,365.10 um,
               above the cell store's north macro row
=====  ======  ================================================================

3.2 Power grid
--------------

Signals are routed on met1 to met4, and the grid uses met4 and met5 for its
straps with the cell rails on met1. Run 18 found no signal net above met4.
The layers of the grid in run 18 are listed below. The pitch is that of
one net, and VDD and VSS alternate at half of it.

=====  ============================================  ===========  ==========  ==========
layer  use                                           direction    width (um)  pitch (um)
=====  ============================================  ===========  ==========  ==========
met1   cell rails along every row                    horizontal   0.48        5.44
met4   straps, stopped at the 10-um SRAM halos       vertical     1.6         55.2
met5   straps and supply pins, crossing the SRAMs    horizontal   3.2         54.4
=====  ============================================  ===========  ==========  ==========

Each SRAM macro has vccd1 and vssd1 rings on met4 along its west and east
edges. The met5 straps cross every macro, and vias join them to those rings.

3.3 Connection by the parent
----------------------------

The block is fed only at the ends of its met5 straps. The kit has no routing
layer above met5, so the parent cannot run a grid of its own across the
block, and it connects to nothing of the grid but the met5 supply pins. The
parent joins one of its own met5 straps to each end of every block strap, in
line with it, at the west and east edges, where the straps end 10.12 um
inside the die. Each strap then carries the supply inward from both ends
along its 5,483.20 um. The short VSS strap at y = 1,365.10 um ends 23.12 um
inside the west edge and at x = 3,005.52 um in the east, so it is joined at
the west edge only. The abstract LEF obstructs every layer from li1 to met5
over the whole die, so the parent's signals and grid pass around the block.

The parent must join both ends of all 25 VDD straps and all 25 full-length
VSS straps, and the west end of the short VSS strap. With one edge left
unjoined, every strap would carry its whole load from the other end and
drop about I x R / 2 instead of I x R / 8, four times the figure of
section 4 and beyond the limit. A single unjoined end, which the
neighbouring straps partly cover through met4, was not analysed. The parent
must also hold the drop of its own grid, from its supply to these strap
ends, within the remainder given in section 4.

The feed points are listed below. Each is a square of the strap width on
the last 3.2 um of a strap, and the IR check of sign-off holds the supply
at these points and nowhere else.

=====  ======  ===============================  ==============================================
net    points  x (um)                           strap centres, y (um)
=====  ======  ===============================  ==============================================
VDD    50      10.12 to 13.32 and               51.68 + 54.4 k for k = 0 to 24
               5,490.12 to 5,493.32
VSS    51      10.12 to 13.32 and               24.48 + 54.4 k for k = 0 to 24
               5,490.12 to 5,493.32
VSS            23.12 to 26.32                   1,365.10 (short strap, west end only)
=====  ======  ===============================  ==============================================

``make ir-sources`` writes the points from the finished DEF into the
sign-off configuration, which the frozen and kit-update ECO designs share.
``make check-ir-sources``, part of ``make ci``, fails when the placed,
finished or ECO DEF gives other points, so that a grid change is caught
before sign-off.

4. IR drop
==========

The static drop was taken with the supply held only at the strap ends of
section 3.3, as the parent will feed the block. The specification's limit
is 3% of the 1.8-V supply, 54 mV, on each rail (Lismoren-L1P specification,
section 8.4). The parent's drop up to the strap ends adds to the block's
own, so the parent must keep its drop within the remainder given below.
The figures were taken by the IR check of sign-off run 18 (commit
d7f55aa), whose RTL carries the LAST_ERROR register, on the frozen layout
and on the kit-update ECO made from it. Both keep the grid of
section 3.2. They rest on the SRAMs' power views, so they are estimates.

=====  ==========  ========================  ========================================  ========================
rail   design      block's drop (estimate)   worst point                               left to the parent
                                                                                       (estimate)
=====  ==========  ========================  ========================================  ========================
VDD    frozen      22.3 mV, 1.24%            cell-store bank 7 macro,                  31.7 mV, 1.76%
                                             (2,612.11, 282.43) um
VDD    ECO         22.5 mV, 1.25%            as frozen                                 31.5 mV, 1.75%
VSS    frozen      22.8 mV, 1.27%            cell-store bank 3 macro,                  31.2 mV, 1.73%
                                             (2,612.11, 1,131.13) um
VSS    ECO         23.0 mV, 1.28%            as frozen                                 31.0 mV, 1.72%
=====  ==========  ========================  ========================================  ========================

The power at the workload of the frozen layout is 189.6 mW at the typical
corner, of which the SRAMs take 121.7 mW with the specification's 8 mW per
macro. This is 105 mA on each rail. The ECO draws 191.6 mW. All three figures
are estimates. The rest of this section describes the frozen layout.

Nearly all of the drop lies along the met5 straps. A strap is 5,483.20 um
of 3.2-um met5 at 0.0285 ohm per square, or 48.8 ohm from end to end, and
the 25 straps of a rail carry about 4.2 mA each. Fed from both ends with a
spread load, a strap drops about I x R / 8, which is 26 mV. The grid below
met5 adds about 1 mV. The drop along the middle straps, taken from the
segment currents of the IR check, is listed below against the distance
from the west edge of the die.

==========  ===================  ===================
x (um)      VDD, y = 704.48 um   VSS, y = 731.68 um
==========  ===================  ===================
11.72       0.0 mV               0.0 mV
1,000       12.9 mV              12.8 mV
2,000       20.8 mV              20.6 mV
2,500       21.4 mV              21.3 mV
3,000       20.6 mV              20.5 mV
4,000       15.7 mV              15.6 mV
5,491.72    0.0 mV               0.0 mV
==========  ===================  ===================

The deepest drop lies near x = 2.5 mm, at the east banks of the cell store
(banks 3 and 7), which sit near the middle of the block. The west ends carry
more current than the east ends, up to 8.9 mA against 1.4 to 1.7 mA,
because banks 0 and 4 lie next to the west edge and draw their current
through the straps that cross them.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods and the
clock trees of run 18 are listed below. The latency is the mean arrival of
the clock at the registers, from the clock pin. The port skew is the
largest distance of a port register's clock from that mean.

==========================  ======================  ======================
item                        ``clk``                 ``apb_clk``
==========================  ======================  ======================
pin                         north, x = 3,037.15 um  east, y = 660.62 um
period in ``func``          12.5 ns (80 MHz)        40 ns (25 MHz)
period in ``shift``         50 ns (20 MHz)          50 ns (20 MHz)
latency at ss, tt, ff       3.42, 1.92, 1.29 ns     1.26, 0.73, 0.49 ns
port skew at ss, tt, ff     0.22, 0.13, 0.10 ns     0.02, 0.02, 0.02 ns
port registers              396                     58
==========================  ======================  ======================

In run 18 the tree reaches 10,417 clock pins, with a skew of 0.34 ns at ss
and a clock-pin slew of at most 106 ps at tt. The port budgets of the
Lismoren-L1P interface, section 1, are set against the mean arrival inside
the block. They hold when the parent balances its tree so that the block's
registers are clocked together with the neighbours' registers, which means
that ``clk`` reaches the block's pin earlier by the latency above. The
Liberty models carry the latency in their port arcs, so a parent timed with
them sees any imbalance as lost slack.

5.2 Resets
----------

``rst_n`` resets the core in the ``clk`` domain, and ``apb_rst_n`` the APB
side of the bridge. Each is asserted asynchronously and released through a
two-stage reset synchronizer in its own domain, so the parent drives them
without synchronizing them. ``test_mode`` bypasses the synchronizers. Inside
the block the path from each reset pin is bounded by one core period,
12.5 ns.

Each reset acts alone, and the parent may assert either without the other.
The table below condenses the Lismoren-L1P specification, section 6.3, and
the Lismoren-L1P interface, section 8, which give the full behaviour.

==============================  ==================================  ==================================
item                            ``rst_n`` alone                     ``apb_rst_n`` alone
==============================  ==================================  ==================================
core                            registers cleared, cells, beats     registers kept, processing goes on
                                and words held inside discarded
``cell_ready``, ``hb_ready``    low                                 unaffected
``llr_valid``, ``plp_valid``    low                                 unaffected
``llr_abort``                   high, falls 16 to 32 ``clk``        unaffected
                                cycles after the release
APB transfers                   end with ``apb_pslverr`` and read   none taken, ``apb_pready`` low
                                data 0 while the APB side sees      until the bridge has seen ``ack``
                                the core in reset (at least two     low after the release
                                ``apb_clk`` cycles), normal from
                                6 ``apb_clk`` cycles after the
                                release
outstanding transfer            ends with ``apb_pslverr``, or       dropped, a write takes effect
                                normally if already answered,       once or not at all
                                never replayed
``apb_irq``                     falls within 4 ``apb_clk`` cycles   low, follows IRQ_STATUS again
                                                                    after the release
after the release               cells dropped until one with        held transfer ends normally
                                ``cell_frame_start``, hard-bit
                                words discarded until the first
                                beat with ``llr_first``
==============================  ==================================  ==================================

6. Scan
=======

Full scan uses eight chains, stitched after placement, and no chain mixes
clock domains. Chains 0 to 6 shift on ``clk`` and chain 7 on ``apb_clk``,
and no chain ends on the first stage of a synchronizer. The chains of run 18
are listed below.

=====  ===========  ==========  ===========================
chain  clock        flip-flops  ports
=====  ===========  ==========  ===========================
0      ``clk``      1,475       ``scan_in[0]``, ``scan_out[0]``
1      ``clk``      1,476       ``scan_in[1]``, ``scan_out[1]``
2      ``clk``      1,476       ``scan_in[2]``, ``scan_out[2]``
3      ``clk``      1,476       ``scan_in[3]``, ``scan_out[3]``
4      ``clk``      1,476       ``scan_in[4]``, ``scan_out[4]``
5      ``clk``      1,476       ``scan_in[5]``, ``scan_out[5]``
6      ``clk``      1,476       ``scan_in[6]``, ``scan_out[6]``
7      ``apb_clk``  66          ``scan_in[7]``, ``scan_out[7]``
total               10,397
=====  ===========  ==========  ===========================

In functional operation the parent ties ``scan_en`` and ``test_mode`` low.
For shift it drives both high, holds ``rst_n`` and ``apb_rst_n`` high, and
runs ``clk`` and ``apb_clk`` at 50 ns (20 MHz). ``scan_en`` is also the test
enable of every clock gate, so every flip-flop is clocked during shift. Each
scan port has an external budget of 20 ns in ``shift``, for inputs and
outputs alike, and the parent's path between its test controller and the
port must fit in it. The scan-shift check of run 18 shifted every chain of
the routed netlist in 4,620 cycles at 50 ns.

The ``shift`` mode leaves ``scan_en`` free with the same 20 ns budget, so the
block's sign-off times the enable's buffer tree, the shift path and the
capture path of every scan flip-flop at 50 ns. The parent's path to the
``scan_en`` pin must fit in that budget. Test patterns must capture the
``clk`` and ``apb_clk`` domains in separate cycles, because hold between the
domains is not checked in either mode.

The parent connects the eight chains to its own test controller, or joins
them into chains of the chip. No chain mixes clocks, so the block contains
no lockup latch. A parent that joins chain 7 to a ``clk`` chain puts a
lockup latch between them, because the two trees differ in latency by
2.16 ns at ss (3.42 against 1.26 ns, run 18) even when both clocks come
from one test clock.

7. Hand-off views
=================

``make views`` writes the hand-off views of the frozen routed block into
``build/handoff/`` (``make views-frozen``) and those of the ECO design into
``build/handoff/eco/`` (``make views-eco``). Each corner's SPEF and Liberty
model are written in a session of their own, because a session that loads
several corners gives the fast model the slow corner's clock-to-output and
would hide hold misses in the parent. The views are listed below. Run 18
wrote every view of the table.

==================================  ===========================================
file                                content
==================================  ===========================================
``lismoren_l1p.gds``                layout, SRAM macros included
``lismoren_l1p.lef``                abstract with outline, pins and supply
                                    pins, and an obstruction on every layer
                                    from li1 to met5 over the whole die
``lismoren_l1p.v``                  netlist
``lismoren_l1p_power.v``            netlist with supply connections
``lismoren_l1p_<mode>.sdc``         constraints of ``func`` and ``shift``,
                                    every port budget resolved against the
                                    tree's mean arrival
``lismoren_l1p_<corner>.spef``      parasitics of each corner
``lismoren_l1p_<corner>.lib``       timing model of each corner
``lismoren_l1p_pins_<edge>.csv``    pin order and coordinates of each edge
==================================  ===========================================

The three corners pair a cell library with the kit's extraction rules as
given below.

========  ================  ================
corner    cell library      extraction rules
========  ================  ================
slow      ss_100C_1v60      maximum
typical   tt_025C_1v80      nominal
fast      ff_n40C_1v95      minimum
========  ================  ================

The Liberty models are timed from the ``func`` constraints with propagated
clocks and each corner's own extracted wires. They keep the SRAMs' 10%
derate on cell delay, which stands in for the missing slow and fast views,
so every arc through a macro is an estimate. The models leave out three
items of the block's constraints, as listed below.

* The 5% on-chip-variation derates return to 1 in the models, so that the
  parent applies its own.
* The input drivers are left to the parent, which times them in its own
  netlist.
* The bounds of one core period (12.5 ns) between ``clk`` and ``apb_clk``
  are ``set_max_delay`` exceptions with ``-to`` points, which the models
  do not carry.

The crossings were signed off against those bounds in run 18, so the parent
treats ``clk`` and ``apb_clk`` as asynchronous. A parent that relates the
two clocks times these paths more tightly than the block's sign-off. The SDC
of each mode keeps the block's own drivers, loads and derates, so that the
block's netlist can be timed flat with its SPEF. The views of run 18 were
built but have not been read back by a parent design.

8. Kit-update ECO
=================

The kit update of the Lismoren-L1P specification, section 9, is applied to
the frozen design as an ECO. It bans the mux4 cells, the _1 drive of every
four-input AOI and OAI cell and the dlygate4sd and dlymetal6s2s delay cells,
and it raises the capacitance per unit length of met1 to met3 by 10%. The
ECO design keeps the frozen outline, every macro in its place, every pin
with its shape, layer and place in the order, and the port list.
Sections 1 to 3 and the ports, clocks, resets and scan ports of sections 5
and 6 therefore hold for both hand-offs. What stays and what differs is
listed below.

=============================  ==================================  ==================================
item                           frozen design                       ECO design
=============================  ==================================  ==================================
outline, macros                as in section 1                     unchanged
signal and supply pins         as in sections 2 and 3              unchanged
port list                      as in the Lismoren-L1P interface,   unchanged
                               section 1
standard cells                 as routed in run 18                 banned cells swapped and cells
                                                                   resized in place, with local
                                                                   legalization
routing                        as routed in run 18                 rerouted locally around the
                                                                   changed cells
extraction rules               the kit's                           the kit's, with the capacitance
                                                                   of met1 to met3 scaled by 1.10
hand-off views                 ``build/handoff/``                  ``build/handoff/eco/``, with the
                                                                   same file names
=============================  ==================================  ==================================

The parent therefore exchanges views only. The netlists, SPEF, Liberty
models and SDC of the ECO design replace those of the frozen design, and
their SPEF and Liberty are extracted and timed with the scaled rules. The
figures of sections 4 to 6 are those of the frozen design in run 18.

The main figures of both designs are compared in the following table,
from sign-off run 18 (commit d7f55aa). The ECO's figures are extracted with
the raised rules. Timing and power rest on the SRAMs' typical-only views and
are estimates.

=====================================  ==================  ==================
figure                                 frozen, run 18      ECO, run 18
=====================================  ==================  ==================
banned instances                       5,996               0
setup slack, ``func``, ss              +1.425 ns           +0.766 ns
hold slack, ff                         +0.096 ns           +0.108 ns
setup slack, ``shift``, ss             +17.175 ns          +16.757 ns
``clk`` latency at ss                  3.42 ns             3.54 ns
``clk`` skew at ss                     0.34 ns             0.35 ns
cell area                              794,447 um2         830,109 um2
utilization after routing              47.0%               47.4%
wire length                            4.22 m              4.25 m
power at the workload                  189.6 mW            191.6 mW
=====================================  ==================  ==================

A parent that has balanced its ``clk`` tree to the frozen block's latency
must take the ECO's 0.12 ns later arrival into account at the port
registers of sections 2 and 5.

9. Changes from release 1.1
===========================

The release after 1.1 is laid out again from RTL that holds LAST_ERROR and
the corrections of the Lismoren-L1P design review, section 3, on the frozen
outline, macro places, pins and power grid, and then taken through the same
kit-update ECO. A parent that holds release 1.1 keeps its floorplan and
supply connections and exchanges the views. The changes that a parent or its
software sees are listed below.

==================================  ============================================================
item                                change
==================================  ============================================================
L1-Basic mode 7                     69 cells, not 71 (Lismoren-L1P interface, section 2.1)
``bs_valid``                        applies to the frame whose first cell is accepted at least
                                    one cycle later, even while that cell waits behind an open
                                    frame (interface, section 2.1)
``cell_ready``                      also low for a frame start while a data cell of the
                                    previous frame has not passed the extractor (section 2.4)
L1-Detail parse                     L1D_plp_num_subslices as the count less one, hybrid TI
                                    blocks, mod and cod only for fec types 0 to 5, L1D_bsid
                                    from L1D_version 1 (interface, section 5.1, and map words)
spread L1-Detail                    the arrival order of ATSC A/322, with a span limit only for
                                    two codewords or more (interface, section 2.2)
L1-Detail mode 1                    segments of 2,352 bits, and a bit can be sent three times,
                                    with two adds on the LLR link (interface, section 3.2)
``llr_abort``                       at least 16 cycles, and longer until the decoder takes a
                                    beat that waited when it rose (interface, section 3.3)
IR drop                             taken with the supply fed at the strap ends only, which
                                    leaves the parent the remainder of section 4
scan chains                         lengths of the new netlist (section 6)
hand-off views                      ``build/handoff/`` and ``build/handoff/eco/`` as in
                                    release 1.0
==================================  ============================================================
