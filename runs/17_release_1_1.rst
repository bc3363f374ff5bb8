.. ===========================================================================
.. 17_release_1_1.rst  Release 1.1: three designs from one make signoff
.. ===========================================================================

Run 17: release 1.1, three designs from one ``make signoff``
============================================================

Run 17 is the release run of release 1.1. ``make signoff
SIGNOFF_ARGS=--release`` ran on commit 419a850 in a fresh clone whose build
folder was empty, with 8 threads, and took 261 minutes in all. It built
the frozen design from the RTL to GDS and signed it off, ran the kit update
and the kit-update ECO on that finished database and signed the ECO design
off, and then built release 1.1 from the kit-update ECO's routed database
(the patched sources, their synthesis and the LAST_ERROR ECO) and signed it
off. Each design also went through its own checks and hand-off views ahead
of its sign-off. All three verdicts, with the release bars, are **SIGNOFF
PASS**.

A first attempt on commit f2de8a2 ended when its machine was shut down
while the kit-update ECO was in sign-off; every check up to then had
passed, the frozen design's among them. The run was started again from an
empty folder in a new clone.

Commit 419a850 is the design of run 16 (commit f22cb31) after a tidy-up of
the Makefile and the ECO script that ``make eco2`` showed to rebuild the
same DEF and netlist byte for byte, and after commits that add the wire
report ``make wire-delta-eco2`` and documents only. The build folders of
runs 15 and 16 were lost with their machine, so this run's files could not
be compared with theirs byte for byte. Every figure that
``runs/signoff.csv`` records came out equal to the recorded value for all
three designs, the release 1.1 ECO's list of frozen-table exceptions equals
the committed one (``make check-eco2``), and ``wire_delta.py`` gives the same
net-by-net breakdown of release 1.1's wire as run 16's record. Section 5
lists the SHA-256 sums of this run's netlists and DEFs, so that a later run
can be compared with it.

1. The frozen design
--------------------

The flow took about 5 minutes from the empty folder (synthesis 27 s,
floorplan 20 s, placement 55 s, tree 41 s, global route 28 s, detailed
route 21 s, finishing 88 s on 8 threads). The project's own checks passed
ahead of the sign-off:

.. code-block:: text

   bench in the simulator: 12 of 12 runs pass, PASS
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s
   reset check: PASS in 0.3 s (simulator exit code 0)
   pins: north 43, south 147, east 84, west 18 held to the pin tables
   check_floorplan: pass

The sign-off with the release bars passed in about 77 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 939 s
   PASS  corners      12 of 12 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1656 s
   PASS  rtl          7 of 7 items passed, 2546 s
   PASS  lvs          11 of 11 items passed, 2817 s
   PASS  drc          3 of 3 items passed, 4515 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 58 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p: 31 passed; not applicable: frozen, rebuilt, levels

2. The kit-update ECO
---------------------

The kit update listed the same 15 banned cells of 428, and the ECO swapped
the same 6,287 banned instances. Its own checks passed:

.. code-block:: text

   check_eco: pass, 636206 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   check_floorplan: pass
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s

The sign-off with the release bars and the raised extraction rules passed
in about 80 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 841 s
   PASS  corners      15 of 15 items passed, 858 s
   PASS  frozen       6 of 6 items passed, 944 s
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  rtl          7 of 7 items passed, 2564 s
   PASS  lvs          11 of 11 items passed, 2854 s
   PASS  drc          3 of 3 items passed, 4731 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 56 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p_eco: 32 passed; not applicable: rebuilt, levels

3. Release 1.1
--------------

The patches applied to a copy of the sources, the patched RTL synthesized
in 21 s to 59,525 cells, and the cones of the 23 new and 33 changed
registers came to 580 cells, as in run 16. The stage gave the same counts:

.. code-block:: text

   ECO2 place: 603 cells added, 23 of them flip-flops
   ECO2 place: 580 dead cells swept
   ECO2 place: 100 sky130_fd_sc_hd__a22oi_1 -> sky130_fd_sc_hd__a22oi_2
   ECO2 place: chain lengths 1478, 1478, 1479, 1479, 1479, 1479, 1479
   ECO2 repair: slow setup 0.878 hold 0.532
   [INFO DRT-0199]   Number of violations = 0.

Its own checks, the patched testbench and the mutants of the new logic
passed ahead of the sign-off, and its pin tables equal release 1.0's:

.. code-block:: text

   check_eco: pass, 637064 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   pins: north 43, south 147, east 84, west 18 held to the pin tables
   check_floorplan: pass
   scan shift: PASS, 4629 cycles at 50 ns, simulation 3 s
   bench in the simulator: 12 of 12 runs pass, PASS
   LAST_ERROR mutants: 230 of 230 caught, 0 survived, 0 could not run, PASS

The sign-off with the release bars and the scaled extraction rules passed
in about 81 minutes. It judged 32 checks, one more than run 16, since the
record check, which had nothing to judge under ``--record``, compares each
main figure with ``runs/signoff.csv`` under ``--release``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 759 s
   PASS  corners      15 of 15 items passed, 763 s
   PASS  frozen       7 of 7 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  rtl          7 of 7 items passed, 2615 s
   PASS  lvs          11 of 11 items passed, 2859 s
   PASS  drc          3 of 3 items passed, 4758 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 87 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lismoren_l1p_eco2: 32 passed; not applicable: rebuilt, levels

4. Figures
----------

The layouts are those of the pictures ``route.png`` (frozen),
``eco_route.png`` (kit-update ECO) and ``eco2_route.png`` (release 1.1)
beside the earlier records, since every figure repeats. The figures below
are read from the sign-off reports of this run.

=====================================  ==================  ==================  ==================
figure                                 frozen              kit-update ECO      release 1.1
=====================================  ==================  ==================  ==================
setup slack, ``func``, ss              +1.317 ns           +1.182 ns           +1.182 ns
hold slack, ff                         +0.135 ns           +0.137 ns           +0.137 ns
setup slack, ``shift``, ss             +17.749 ns          +17.204 ns          +17.166 ns
``clk`` latency and skew at ss         3.30, 0.40 ns       3.43, 0.45 ns       3.44, 0.45 ns
cell area                              786,204 um2         824,078 um2         827,634 um2
utilization after routing              46.9%               47.4%               47.4%
wire length                            4.17 m              4.21 m              4.31 m
power at the workload                  188.7 mW            190.8 mW            191.0 mW
static IR drop                         0.08% (1.46 mV)     0.08% (1.46 mV)     0.08% (1.46 mV)
synthesized cells, registers           60,035, 10,394      60,035, 10,394      59,515, 10,417
line and branch coverage               98.44%, 98.17%      98.44%, 98.17%      98.38%, 98.12%
mutants caught, all / control          27 of 30, 19 of 20  27 of 30, 19 of 20  27 of 30, 19 of 20
cells added, removed                   —                   172, 0              1,091, 580
cells swapped or resized, moved        —                   6,287, 3,756        0, 0
nets rerouted                          —                   —                   2,501
banned instances                       6,287               0                   0
own checks, faults caught              4 of 4              4 of 4              5 of 5
DRC, LVS                               clean               clean               clean
=====================================  ==================  ==================  ==================

The kit-update ECO's swaps and moves are from its own log lines
(``ECO place: 6287 banned instances``, ``3756 of 6287 changed cells
moved``); the other counts are from the sign-off reports. Timing and power
rest on the SRAMs' typical-only views and are estimates. The record check
passed for all three designs, so the record was not renewed: the sign-off
command refuses ``--record`` together with ``--release``, and no figure
moved.

What was not judged is as in runs 14 and 16: the RTL match rests on random
cycles for 783 of 31,915 compare points (777 of 31,984 in release 1.1), the
SRAM macros are black boxes in DRC and LVS and are timed by their
typical-only views with a 10% derate, metal density was not checked by the
sign-off's DRC, and the IR drop takes the grid as fed at every block pin.

5. Files of this run
--------------------

SHA-256 sums of the netlists and DEFs that this run built, for comparison
with a later build of the same commit:

.. code-block:: text

   8a7a53a6deba1978d165bfc7f282591b684fad653d45e8b64a283f495c4434fc  build/synth/lismoren_l1p.v
   3b43dd4742893c8e04877520a654af65131d903b8c48d82535fb02df89702712  build/finish/lismoren_l1p.def
   a09aa83b499c4e77281dd5cc13affea14ef3ca3e2e87ccd389bedb413ece52f4  build/finish/lismoren_l1p.v
   c42e3834542cbac31164a3318180d2e3d5d09a577ec2c0fd19076813a90d170c  build/eco/lismoren_l1p.def
   a35eb74337b6ae5c7e255dbed510d7e6becd1d50b9b8fd4b5341bd932254eac4  build/eco/lismoren_l1p.v
   4f6dde4c76078409f2c0b78b8a8d32a48a225dafc08a3baf3b24a40a2c4b107a  build/eco2/synth/lismoren_l1p.v
   a571cf0052bbe4d5b9030ae155c2e0812d436a478a37f66c756a3e9bf17548e6  build/eco2/lismoren_l1p.def
   1b031e3665f88a4b4bfc20bccebe856d4e37bdaf5e1de10ac793f49d48d20f4a  build/eco2/lismoren_l1p.v
