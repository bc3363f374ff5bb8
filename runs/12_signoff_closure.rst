.. ===========================================================================
.. 12_signoff_closure.rst  Release sign-off of the frozen design
.. ===========================================================================

Run 12: release sign-off of the frozen design
=============================================

Run 12 signs off the frozen design after the closure changes below, with
the release bars (``make signoff-frozen SIGNOFF_ARGS=--release``), on commit
c9529c7 in a checkout whose build folder was empty when its first attempt
began.

1. Changes since run 10
-----------------------

The changes are listed in the following table. None of them touches the
RTL or the flow's settings, and the floorplan, placed and finished DEFs
came out byte for byte equal to run 10's.

==========================================  ===============================================
change                                      cover in this run
==========================================  ===============================================
outline goals of the specification in the   goals, die area 7.664 mm2, core aspect ratio
limits                                      3.9998
``scan_en`` free in ``shift`` with the      slack, sdc, constrained and exceptions in
west-edge budget of 20 ns, both clocks      ``shift``
timed together for setup there
a fault planted in each own check           faults, 4 of 4 caught
pin order read from a table per edge        floorplan check and ``make views``
SRAM sizes and site width from the          floorplan DEF unchanged
database in the macro placement
==========================================  ===============================================

2. Scan enable in shift
-----------------------

A first trial kept the crossing bounds of ``func`` in ``shift`` and gave
``scan_en`` an input delay against each clock. The delay against one clock
then reached the other clock's chains as a crossing, under the 12.5 ns
bound, and every scan enable failed setup by up to 20.3 ns at ss:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -20.293 ns (at least 0), scan_en to u_apb_bridge.hold_write$_DFFE_PP_/SCE; 10397 of 34893 endpoints miss

False paths for the delay against the other clock cleared the slack but
left those paths without a bound, which the sign-off's ``constrained``
check failed. In ``shift`` the tester drives both clock pins from one scan
clock, so the two clocks are now timed together for setup at 50 ns, and
hold between them stays unchecked as in ``func``. The worst ``shift``
setup path is now the enable itself, from ``scan_en`` against ``clk`` to
``u_apb_bridge.hold_write``, with +17.749 ns at ss.

3. Attempts
-----------

The run took three attempts. The first, at commit 07b443e, asked for
``--record`` and ``--release`` together, which the sign-off command
refuses (``CI and releases compare figures with the record; write it in a
run of your own``). The record was then renewed by a run of the timing
checks alone, which changed three figures:

=======================  ===========  ===========
figure                   run 10       renewed
=======================  ===========  ===========
exceptions               16           13
excepted endpoints       242          10,583
timed endpoints          53,733       64,130
=======================  ===========  ===========

The second attempt, at 0a0e08b, was ended by the kernel's out-of-memory
killer after 45 minutes, while two other sign-off runs of the ECO shared
the machine. Every check that had finished by then passed. The third
attempt ran alone.

4. Result
---------

The third attempt gave **SIGNOFF PASS** with the release bars, in 83
minutes on 8 threads. Every stage was found up to date from the second
attempt, so the run began with the project's own checks, which all passed:

.. code-block:: text

   bench in the simulator: 12 of 12 runs pass, PASS
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s
   reset check: 1000 clk cycles, 312 apb_clk cycles, 22 register reads, 0 unknown values
   check_floorplan: pass
   PASS  slack        42 of 42 items passed, 878 s
   PASS  drc          3 of 3 items passed, 4702 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 71 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p: 31 passed; not applicable: frozen, rebuilt, levels

Its figures against run 10 are listed below. The layout is the same, so
only the figures of ``shift`` and of the new checks moved.

=====================================  ======================  ======================
figure                                 run 10 (5978d23)        run 12 (c9529c7)
=====================================  ======================  ======================
setup slack, ``func``, ss              +1.317 ns               +1.317 ns
hold slack, ff                         +0.135 ns               +0.135 ns
setup slack, ``shift``, ss             +9.266 ns               +17.749 ns
die area, core aspect ratio            not judged              7.664 mm2, 3.9998
own checks planted with faults         none                    4 of 4 caught
cell area                              786,204 um2             786,204 um2
power at the workload                  188.7 mW                188.7 mW
static IR drop, VSS                    1.46 mV (0.08%)         1.46 mV (0.08%)
line and branch coverage               98.44%, 98.17%          98.44%, 98.17%
mutants caught, all / control          27 of 30, 19 of 20      27 of 30, 19 of 20
DRC, LVS                               clean                   clean
=====================================  ======================  ======================

Before run 12 the worst ``shift`` setup path was bounded by the crossing
limit of 12.5 ns. What was not judged: the RTL match rests on 20,000
random cycles for 783 of 31,915 compare points, the SRAM macros are black
boxes in LVS and are timed by their typical-only views with a 10% derate,
and the IR drop takes the grid as fed at every block pin.
