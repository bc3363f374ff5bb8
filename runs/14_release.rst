.. ===========================================================================
.. 14_release.rst  Release 1.0: both designs from one make signoff
.. ===========================================================================

Run 14: release 1.0, both designs from one ``make signoff``
===========================================================

Run 14 is the release run. ``make signoff SIGNOFF_ARGS=--release`` ran on
commit ae0938c in a fresh clone whose build folder was empty, with 8
threads, and took 187 minutes in all. It built the frozen design from the
RTL to GDS, ran the frozen design's own checks, built its hand-off views
and signed it off with the release bars, then ran the kit update and the
ECO on that finished database, the ECO's own checks and views, and signed
the ECO design off with the release bars. Both verdicts are **SIGNOFF
PASS**.

A first attempt on commit 1427bb9 was stopped in its first sign-off, about
ten minutes in and with every check so far passing, because its ``make
views`` built only the frozen design's views; commit 88a777e made it build
both, and the run was started again from an empty folder.

Commit ae0938c differs from the design of runs 12 and 13 (commit bcc982c)
only in ``make views``, which now builds the hand-off views of both designs
(``views-frozen`` and ``views-eco``), and in documents and run records. The
synthesized netlist and the finished DEF came out byte for byte equal to
run 12's, and the ECO's DEF to runs 11 and 13's, so every figure of this
run equals the figures recorded there.

1. The frozen design
--------------------

The flow took about 4 minutes from the empty folder (synthesis 20 s,
placement 36 s, tree 33 s, global route 25 s, detailed route 19 s,
finishing 80 s on 8 threads). The project's own checks passed ahead of the
sign-off:

.. code-block:: text

   bench in the simulator: 12 of 12 runs pass, PASS
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s
   reset check: PASS in 0.2 s (simulator exit code 0)
   pins: north 43, south 147, east 84, west 18 held to the pin tables
   check_floorplan: pass

The sign-off with the release bars passed in 86 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1365 s
   PASS  corners      12 of 12 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1883 s
   PASS  rtl          7 of 7 items passed, 2707 s
   PASS  lvs          11 of 11 items passed, 3070 s
   PASS  drc          3 of 3 items passed, 4980 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 57 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p: 31 passed; not applicable: frozen, rebuilt, levels

2. The ECO design
-----------------

The kit update listed the same 15 banned cells of 428, and the ECO swapped
the same 6,287 banned instances in about 2 minutes. Its own checks passed:

.. code-block:: text

   check_eco: pass, 636206 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   check_floorplan: pass
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s

The sign-off with the release bars and the raised extraction rules passed
in 91 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1078 s
   PASS  corners      15 of 15 items passed, 1083 s
   PASS  frozen       6 of 6 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  rtl          7 of 7 items passed, 3001 s
   PASS  lvs          11 of 11 items passed, 3412 s
   PASS  drc          3 of 3 items passed, 5416 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 63 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p_eco: 32 passed; not applicable: rebuilt, levels

3. Figures
----------

The layouts are those of the pictures ``route.png`` (frozen) and
``eco_route.png`` (ECO) beside this record, since both DEFs are unchanged.

=====================================  ======================  ======================
figure                                 frozen                  ECO
=====================================  ======================  ======================
setup slack, ``func``, ss              +1.317 ns               +1.182 ns
hold slack, ff                         +0.135 ns               +0.137 ns
setup slack, ``shift``, ss             +17.749 ns              +17.204 ns
die area, core aspect ratio            7.664 mm2, 3.9998       7.664 mm2, 3.9998
cell area                              786,204 um2             824,078 um2
power at the workload                  188.7 mW                190.8 mW
static IR drop, VSS                    1.46 mV (0.08%)         1.46 mV (0.08%)
line and branch coverage               98.44%, 98.17%          98.44%, 98.17%
mutants caught, all / control          27 of 30, 19 of 20      27 of 30, 19 of 20
banned instances                       6,287                   0
own checks, faults caught              4 of 4                  4 of 4
DRC, LVS                               clean                   clean
=====================================  ======================  ======================

The release bars compare each main figure with ``runs/signoff.csv``, and
the record check passed for both designs, so the record was not renewed:
the sign-off command refuses ``--record`` together with ``--release``, and
no figure moved.

What was not judged is as in runs 12 and 13: the RTL match rests on random
cycles for 783 of 31,915 compare points, the SRAM macros are black boxes in
DRC and LVS and are timed by their typical-only views with a 10% derate,
metal density was not checked by the sign-off's DRC, and the IR drop takes
the grid as fed at every block pin.
