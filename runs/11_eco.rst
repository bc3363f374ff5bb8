.. ===========================================================================
.. 11_eco.rst  Kit-update ECO on the frozen routed design
.. ===========================================================================

Run 11: kit-update ECO on the frozen routed design
==================================================

The kit update bans the mux4 cells, the _1 drive of every four-input AOI
and OAI cell, and the dlygate4sd and dlymetal6s2s delay cells, and it raises
the capacitance of met1 to met3 by 10%. Run 11 applies it by ``make eco``
to the finished database of run 10 (commit 5978d23), whose RTL, scripts and
layout stay as they are. The ECO ran with 4 threads on commit 8d3ff53, with
the kit files of ``make kit``, in about two minutes from the frozen database
to the merged GDS.

1. Banned cells
---------------

The frozen database holds 6,287 instances of banned cells, as the
following table from ``build/eco/banned_before.tsv`` gives. None is a
mux4, ``dlygate4sd1_1`` or ``dlymetal6s2s_1``. Each AOI and OAI cell took
the smallest allowed drive of its own family with the same Liberty
function, which is the _2 drive in every family. Both delay cells took
``dlymetal6s6s_1``, the allowed dly cell of the same function with the
longest delay in place at ff (0.21 ns against about 0.42 ns of
``dlygate4sd3_1`` on the first instance). Hold repair found no violation
after the swap and padded 13 ends that met narrowly.

=====================  =========  ==================  ===================
banned cell            instances  replacement         width, sites
=====================  =========  ==================  ===================
``o22ai_1``            3,813      ``o22ai_2``         5 to 10
``a22oi_1``            1,435      ``a22oi_2``         6 to 10
``o2bb2ai_1``          332        ``o2bb2ai_2``       7 to 12
``o211ai_1``           285        ``o211ai_2``        6 to 10
``a211oi_1``           136        ``a211oi_2``        6 to 10
``a31oi_1``            121        ``a31oi_2``         5 to 10
``a2bb2oi_1``          103        ``a2bb2oi_2``       7 to 12
``o31ai_1``            47         ``o31ai_2``         6 to 10
``dlygate4sd3_1``      13         ``dlymetal6s6s_1``  8 to 10
``dlygate4sd2_1``      2          ``dlymetal6s6s_1``  7 to 10
total                  6,287
=====================  =========  ==================  ===================

2. Placement and routing
------------------------

Filler cells and metal fill were taken out first. The replacements were
legalized with every other cell locked, so that only the replaced cells
moved. Of the 6,287, 3,756 moved, by 5.15 um on average and 24.30 um at
most. Repair under the raised capacitance, with global-route parasitics,
added 71 buffers for slew and capacitance and 13 for hold, and resized 77
other cells. Setup repair found no failing path. Antenna repair on the
global routes added 88 antenna loads. Thirteen unchanged cells were moved by
a few sites, to make room for the repair's cells or to take them off the
rails with the most supply drop.

.. code-block:: text

   ECO place: 3756 of 6287 changed cells moved, mean 5.15 um, worst 24.30 um (_100093_)
   ECO place: 19461 nets touched, 19461 wires cleared
   ECO repair: 52 of 187 changed cells moved, mean 2.37 um, worst 12.26 um (rebuffer7143)
   ECO repair: 380 nets touched, 101 wires cleared
   [INFO DRT-0199]   Number of violations = 3048.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The incremental global route left no gcell edge over its real track count.
It used 702 tracks of the reserves that the flow's layer adjustments keep
on 618 edges after the replacement, and 734 tracks on 656 edges before
detailed routing. The router started from the kept wires of the untouched
nets, took six iterations from 3,048 violations to none, and
``check_antennas`` found no violation. The changes
against the frozen layout are listed below.

=====================================  ==================  ==================
figure                                 run 10 (5978d23)    run 11 (ECO)
=====================================  ==================  ==================
banned instances                       6,287               0
cells without fill and taps            76,634              76,806
cells added, resized                   —                   172, 6,364
cell area without fill and taps        786,076 um2         823,950 um2
utilization                            46.9%               47.4%
metal fill shapes                      1,716,957           1,715,180
detailed-route violations              0                   0
=====================================  ==================  ==================

3. Timing
---------

``signoff run signoff/lismoren_l1p_eco.toml --only slack,electrical``
extracted every corner with the kit's raised rules and passed both checks,
42 of 42 slack items and 19 of 19 electrical items. The worst slacks by
mode and corner are given in the following table, in ns.

============  ============  ============  ============  ============
corner        setup, func   hold, func    setup, shift  hold, shift
============  ============  ============  ============  ============
ss_100C_1v60  +1.182        +0.564        +9.198        +0.564
tt_025C_1v80  +3.653        +0.259        +10.961       +0.259
ff_n40C_1v95  +4.505        +0.137        +11.595       +0.137
============  ============  ============  ============  ============

.. code-block:: text

   setup/func/ss_100C_1v60: 1.1821 ns (at least 0), u_cell_store.rows[1]$_DFFE_PP0P_/Q to u_cell_store.cursor[3][11]$_DFFE_PP0P_/D
   hold/func/ff_n40C_1v95: 0.13692 ns (at least 0), u_cell_store.g_bank[5].sram.rd_data[21]$_DFFE_PP0P_/Q to u_formatter.u_demapper.g_lane[11].square_q[10]$_DFF_P_/SCD
   slew/func/ss_100C_1v60: 0 pins over; worst u_cell_store.g_bank[5].sram.macro/addr1[1] 0.5868 ns (at most 0.75)

The ECO cost 0.135 ns of the 1.317 ns of setup slack at ss that run 10 left.
The worst path still runs from ``u_cell_store.rows[1]`` to a bit of
``u_cell_store.cursor[3]``. Hold at ff went from +0.135 ns to +0.137 ns.
The global-route estimate of the ECO gave +1.087 ns at ss, 0.095 ns under
the extracted figure.

4. Checks
---------

``make check-eco`` passed on the ECO's DEF, and the sign-off's comparison
with the frozen finished DEF (``--only frozen``) passed with ports, logic,
clock tree, pins, pin order and outline kept.

.. code-block:: text

   check_eco: pass, 636206 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   PASS  frozen       6 of 6 items passed, 306 s

The comparison counts 172 cells added, none removed, 6,364 resized, 4,998
moved and 21,216 nets rerouted.

The project's own checks passed on the ECO's netlist too. The scan shift
(``scripts/scan_shift.py`` with ``--netlist`` and ``--def`` of
``build/eco/``) measured every chain at its traced length, and the
equivalence checker, given ``build/eco/lismoren_l1p.v`` in place of the
placed netlist of ``make equivalence``, found the ECO's netlist equal to the
RTL with ``scan_en`` held at 0.

.. code-block:: text

   scan shift: PASS, 4620 cycles at 50 ns, simulation 4 s

The sign-off's LVS of the ECO's GDS (``--only drc,lvs``) passed with the
SRAMs as black boxes, as in run 10. Its DRC did not finish. The kernel's
out-of-memory killer ended a process of the run, at 13.7 GB, 50 minutes
into the rule deck, while other sign-off runs shared the machine, and the
run printed no DRC verdict.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2377 s

What was not judged: the sign-off's DRC of the ECO's GDS, and its
equivalence, placement, routing, antenna, power and IR drop checks. Only
the router's own check (no violation) and ``check_antennas`` stand for DRC
and antennas. The testbench was not run on the ECO's netlist, and no
hand-off views were built from it. The SRAM timing rests on
their typical-only views with a 10% derate, so those figures are estimates.
