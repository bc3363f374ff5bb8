.. ===========================================================================
.. 16_last_error_eco.rst  Release 1.1 ECO built and signed off
.. ===========================================================================

Run 16: the LAST_ERROR ECO, built and signed off
================================================

.. image:: eco2_detail.png
   :width: 800
   :alt: Register unit of release 1.1 with the cells that the ECO added

Run 16 built the release 1.1 design and signed it off with
``make signoff-eco2 SIGNOFF_ARGS=--record`` on commit f22cb31, with 8
threads. Its build folder already held a frozen design and kit-update ECO
whose finished and ECO DEFs equal run 15's byte for byte, and so run 14's,
so ``make eco2`` started from the routed database that run 14 signed off. The verdict is **SIGNOFF PASS**, and the sign-off wrote the release
1.1 design's figures to ``runs/signoff.csv``. The picture shows the
register unit, with the cells that the ECO added highlighted, over the
footprint of the swept cones; the new flip-flops are the block at its west
end. It is drawn by ``make build/eco2/detail.png`` (``eco/eco2_picture.tcl``),
and the whole layout, ``eco2_route.png``, by ``make build/eco2/picture.png``.

1. The ECO stage
----------------

The patched RTL synthesized in 22 s to 59,525 cells and 10,417 registers,
23 more than release 1.0. The netlist differs from the frozen one far from
the change as well, which is why only the cones are taken from it. The
cones of the 23 new registers and of the 33 changed ones (``reg_rdata`` and
``reg_error``) came to 580 cells, fed by 528 nets of the database. The
stage then ran in about 3 minutes:

.. code-block:: text

   ECO2 place: 603 cells added, 23 of them flip-flops
   ECO2 place: 580 dead cells swept
   ECO2 place: 100 sky130_fd_sc_hd__a22oi_1 -> sky130_fd_sc_hd__a22oi_2
   ECO2 place: 52 pins moved to nearer copies of their nets
   ECO2 place: chain lengths 1478, 1478, 1479, 1479, 1479, 1479, 1479
   ECO2 place: 1273 nets touched, 670 wires cleared
   [INFO RSZ-0038] Inserted 457 buffers in 437 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO2 repair: round 1, 8 slew and capacitance violations
   ECO2 repair: slow setup 0.878 hold 0.532
   [INFO DRT-0199]   Number of violations = 0.

The copied cones held 115 banned cells (100 ``a22oi_1``, 6 ``o22ai_1``,
4 ``o2bb2ai_1``, 2 ``a2bb2oi_1``, 2 ``a31oi_1`` and 1 ``o31ai_1``), each
replaced by the _2 drive of its family. The new flip-flops joined three
ungated leaves of the ``clk`` tree (14, 6 and 3 sinks) and the chains in
front of their nearest flip-flops, up to 285 um away in the bands of the
far chains. Detailed routing of the touched nets ended clean after five
passes.

Several attempts shaped the stage before this run. A first placement put each
new cell at the centre of its pins, packed the cones into a blob, and
detailed routing stalled at 50 to 70 violations in its middle; each new
cell now takes the nearest place left by a swept cell and keeps a free site
beside it. Repair shifted three start cells by about a micron to make room
for buffers, which the frozen check refused; start cells are now locked
and marked do-not-touch through repair. The first sign-off found two new
buffers given their own outputs as inputs by the search for nearby copies
of a net, 70 nets without full parasitics because the new flip-flops'
names were not escaped as the start names are, and two new gates over the
slew limit; each is fixed at its cause in the script.

Two earlier attempts of this run were stopped once the sign-off had shown
their fault. At b8a7219 the structure check found the two self-driven
buffers:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 124 s
           fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (eco2__060548_), (eco2__060549_)

At 4ac2c75 the parasitics and slew checks failed, on the unescaped names
and the two weak gates:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 1066 s
           fail ss_100C_1v60: 70 of 79719 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_227_clk, clknet_leaf_230_clk, clknet_leaf_248_clk, eco2__009577_, eco2__009578_ and 65 more
   FAIL  electrical   17 of 19 items passed, 1066 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst eco2__086904_/C1 0.9216 ns (at most 0.75), eco2__086903_/X 0.9215 ns (at most 0.75)

Before the record run at f22cb31, a sign-off of the structure, frozen,
parasitics and electrical checks alone passed on its layout.

2. Own checks
-------------

The project's own checks passed ahead of the sign-off:

.. code-block:: text

   check_eco: pass, 637064 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   check_floorplan: pass
   scan shift: PASS, 4629 cycles at 50 ns, simulation 3 s
   bench in the simulator: 12 of 12 runs pass, PASS
   LAST_ERROR mutants: 230 of 230 caught, 0 survived, 0 could not run, PASS

The pin tables of release 1.1's views equal those written from the
kit-update ECO's DEF, header comments aside.

3. Sign-off
-----------

The sign-off took 85 minutes, with every corner extracted by the kit
update's raised rules:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  slack        42 of 42 items passed, 887 s
   PASS  frozen       7 of 7 items passed, 947 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 1682 s
   PASS  rtl          7 of 7 items passed, 2695 s
   PASS  lvs          11 of 11 items passed, 3020 s
   PASS  drc          3 of 3 items passed, 4983 s
   PASS  faults       5 of 5 items passed, 72 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lismoren_l1p_eco2: 31 passed; not applicable: rebuilt, levels, record

The comparison with the kit-update ECO's routed layout kept the ports,
placement, clock tree, pins, pin order and outline, with the 23 new
flip-flops and the 580 swept cells as its only exceptions. Its figures
are listed below.

=====================  ==========
figure                 run 16
=====================  ==========
cells added            1,091
cells removed          580
cells resized          0
cells moved            0
nets rerouted          2,501
=====================  ==========

Of the cells added, 603 are the copied cones and the new flip-flops, and the
rest are the buffers of repair and one antenna diode. No start cell was
resized or moved. The router rerouted 2,501 nets, against the 1,273 whose
pins the place step changed and those that repair touched, so some nets
that no step cleared were routed again too (DR-22). The wire grew by
0.10 m (2.4%), spread over met1 to met4.

After the run, ``make wire-delta-eco2`` (commit 5f22392) broke the growth
down net by net on the DEFs that ``make eco2`` rebuilt byte for byte at
7fdde13. Its table, in um of routed DEF wire:

.. code-block:: text

   class           nets       old um       new um    delta um
   same           78308      4084115      4084115          +0
   rerouted         140        32876        32932         +56
   reconnected      690        66349        70930       +4581
   added           1090            0       125076     +125076
   removed          580        28130            0      -28130
   all            80808      4211470      4313053     +101583

Nets that kept their pins barely changed (+56 um over 140 nets). The growth
is the new logic's own wire: the 1,090 new nets average 115 um against 48
um for the 580 nets that were swept with the old cones, and the 690 nets
whose pins changed grew by 6.9%. The place step puts each new cell at the
centre of its pins and then on the nearest free slot of a swept cell,
taking the cells in list order, so the later cells of a cone can land far
from their centres. Repair then found 306 slew and 56 capacitance
violations and inserted 475 buffers for them over its rounds (and 11 for
hold), and the nets of those buffers are among the new ones. How much of
the extra length each of the two causes gives was not measured.

The main figures against the kit-update ECO of run 14 are listed below.

=====================================  ======================  ======================
figure                                 run 14, kit-update ECO  run 16, release 1.1
=====================================  ======================  ======================
banned instances                       0                       0
registers                              10,394                  10,417
setup slack, ``func``, ss              +1.182 ns               +1.182 ns
hold slack, ff                         +0.137 ns               +0.137 ns
setup slack, ``shift``, ss             +17.204 ns              +17.166 ns
``clk`` latency and skew at ss         3.43 ns, 0.45 ns        3.44 ns, 0.45 ns
cell area                              824,078 um2             827,634 um2
utilization after routing              47.4%                   47.4%
wire length                            4.21 m                  4.31 m
power at the workload                  190.8 mW                191.0 mW
static IR drop, VSS                    1.46 mV (0.08%)         1.46 mV (0.08%)
line and branch coverage               98.44%, 98.17%          98.38%, 98.12%
mutants caught, all / control          27 of 30, 19 of 20      27 of 30, 19 of 20
DRC, LVS                               clean                   clean
=====================================  ======================  ======================

What was not judged: the SRAM macros are black boxes in DRC and LVS and are
timed by their typical-only views with a 10% derate, the DRC does not check
metal density, the IR drop takes the grid as fed at every block pin, and
the RTL match rests on random cycles for the compare points that the
sign-off lists. This run is not the release run of release 1.1: that needs
one ``make signoff --release`` of all three designs from an empty build
folder, with this run's record committed.
