.. ===========================================================================
.. 10_signoff_setup_margin.rst  Sign-off with a setup margin in repair
.. ===========================================================================

Run 10: sign-off with a setup margin in the repair
==================================================

.. image:: route.png
   :width: 800
   :alt: Routed layout of lismoren_l1p in run 10, commit 5978d23

Run 8 left +0.472 ns of setup slack at ss, short of the 0.625 ns (5% of the
period) that the specification keeps for the kit-update ECO. Its worst paths
end in the formatter's column map and the demapper's squares, each behind a
ripple of ``fa_1`` carries at about 0.91 ns each. The repair after the clock
tree stopped at zero slack, so it left those cells at their smallest size.
``SETUP_SLACK_MARGIN = 0.7`` now makes it repair every path to 0.7 ns.

A trial layout with 4 threads, timed with the project's stage timing, gave
the figures below against the run 8 layout timed by the same script. The
stage timing uses the flow's single extraction rule set, so its figures lie
near but not on sign-off's.

==============================  ================  ================
stage timing, func              run 8 layout      margin 0.7 ns
==============================  ================  ================
setup at ss, global route       +0.473 ns         +1.277 ns
setup at ss, extracted          +0.432 ns         +1.240 ns
hold at ff, extracted           +0.104 ns         +0.141 ns
detailed-route violations       0                 0
==============================  ================  ================

A continuous-integration run on a clean clone with this setting failed the
floorplan check: ``scan_en reaches 10384 of 10397 scan enables``. The repair
had driven 13 scan enables from ``bufbuf_8`` cells, which the check did not
follow through, although the scan-shift check did. Commit e7f126d gave the
floorplan check the same buffer and inverter cells, the same placement then
passed with all 10,397 enables reached through 38 levels, and CI passed on
5978d23 in 1,007 s.

``make signoff SIGNOFF_ARGS=--record`` then ran on commit 5978d23 with 8
threads. It rebuilt every stage (four minutes), passed the twelve
testbench runs in the simulator, the scan shift of the routed netlist
(4,620 cycles), the reset and floorplan checks, and built the hand-off
views. The sign-off gave **SIGNOFF PASS** with 29 checks passed.

.. code-block:: text

   bench in the simulator: 12 of 12 runs pass, PASS
   scan shift: PASS, 4620 cycles at 50 ns, simulation 5 s
   check_floorplan: pass
   PASS  slack        42 of 42 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  lvs          11 of 11 items passed, 2941 s
   PASS  drc          3 of 3 items passed, 4923 s
   SIGNOFF PASS lismoren_l1p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off figures against run 9, which is run 8's design rebuilt, are
listed below. ``runs/signoff.csv`` holds those of run 10.

=====================================  ======================  ======================
figure                                 run 9 (2c0ed9d)         run 10 (5978d23)
=====================================  ======================  ======================
setup slack, func, ss                  +0.472 ns               +1.317 ns
hold slack, ff                         +0.106 ns               +0.135 ns
setup slack, shift, ss                 +9.721 ns               +9.266 ns
placed cells                           75,241                  76,685
cell area                              762,888 um2             786,204 um2
utilization after routing              46.5%                   46.9%
wire length                            4.08 m                  4.17 m
power at the workload                  188.0 mW                188.7 mW
static IR drop, VSS                    1.46 mV (0.08%)         1.46 mV (0.08%)
clock latency and skew at ss           3.21 ns, 0.36 ns        3.30 ns, 0.40 ns
clock-pin slew at tt                   106 ps                  109 ps
line and branch coverage               98.44%, 98.17%          98.44%, 98.17%
mutants caught, all / control          27 of 30, 19 of 20      27 of 30, 19 of 20
DRC, LVS                               clean                   clean
=====================================  ======================  ======================

The worst setup path at ss now runs from ``u_cell_store.rows[1]`` to
``u_cell_store.cursor[3][12]``. The repair cost 3.1% of cell area, 1,444
cells, and 2.4% of wire length. With ``scan_en`` free and the run's
slow-corner parasitics, the latest arrival at a scan enable is 8.76 ns
through 22 buffers and inverters.

What was not judged: the RTL match rests on 20,000 random cycles for 784 of
31,915 compare points, the SRAM macros are black boxes in LVS and are timed
by their typical-only views with a 10% derate, the IR drop takes the grid
as fed at every block pin, and no project-specific fault is planted. The
hand-off views were built but not read back by a parent.
