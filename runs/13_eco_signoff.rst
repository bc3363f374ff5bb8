.. ===========================================================================
.. 13_eco_signoff.rst  Release sign-off of the kit-update ECO
.. ===========================================================================

Run 13: release sign-off of the kit-update ECO
==============================================

.. image:: eco_route.png
   :width: 800
   :alt: Routed layout of the ECO design of lismoren_l1p

Run 13 signs off the ECO design of run 11 with its own configuration and
the release bars (``make signoff-eco SIGNOFF_ARGS=--release``), on commit
bcc982c. Its build folder is a copy of run 12's, so the ECO starts from the
frozen database that run 12 signed off. ``make eco`` ran there with 4
threads, and its DEF equals run 11's byte for byte.

The project's own checks of the ECO passed ahead of the sign-off, and the
ECO's hand-off views were built with the raised extraction rules:

.. code-block:: text

   check_eco: pass, 636206 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   check_floorplan: pass
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s

The sign-off gave **SIGNOFF PASS** with the release bars, in 85 minutes on
8 threads, with every corner extracted by the kit update's raised rules:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        42 of 42 items passed, 860 s
   PASS  frozen       6 of 6 items passed, 1011 s
   PASS  gatesim      24 of 24 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  rtl          7 of 7 items passed, 2688 s
   PASS  lvs          11 of 11 items passed, 3056 s
   PASS  drc          3 of 3 items passed, 4830 s
   PASS  faults       4 of 4 items passed, 55 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p_eco: 32 passed; not applicable: rebuilt, levels

The comparison with the frozen finished layout kept the ports, logic, clock
tree, pins, pin order and outline, and the four faults of the ECO's own
checks (a mux4 family missing from the kit script, a banned cell put back,
a moved macro and a broken scan link in the ECO's netlist) were caught. The
figures against the frozen design are listed below.

=====================================  ======================  ======================
figure                                 run 12, frozen          run 13, ECO
=====================================  ======================  ======================
banned instances                       6,287                   0
setup slack, ``func``, ss              +1.317 ns               +1.182 ns
hold slack, ff                         +0.135 ns               +0.137 ns
setup slack, ``shift``, ss             +17.749 ns              +17.204 ns
``clk`` latency and skew at ss         3.30 ns, 0.40 ns        3.43 ns, 0.45 ns
cell area                              786,204 um2             824,078 um2
utilization after routing              46.9%                   47.4%
wire length                            4.17 m                  4.21 m
power at the workload                  188.7 mW                190.8 mW
static IR drop, VSS                    1.46 mV (0.08%)         1.46 mV (0.08%)
line and branch coverage               98.44%, 98.17%          98.44%, 98.17%
mutants caught, all / control          27 of 30, 19 of 20      27 of 30, 19 of 20
DRC, LVS                               clean                   clean
=====================================  ======================  ======================

The raised capacitance of met1 to met3 took 0.135 ns of setup slack at ss
and 0.13 ns more latency on the ``clk`` tree, which runs on met3 and met4.
What was not judged: the RTL match rests on random cycles for the same
compare points as run 12, the SRAM macros are black boxes in LVS and are
timed by their typical-only views with a 10% derate, and the IR drop takes
the grid as fed at every block pin.
