.. ===========================================================================
.. 18_corrections.rst  Corrected RTL laid out again and signed off
.. ===========================================================================

Run 18: the corrected design, laid out again and signed off
============================================================

Run 18 is the first layout of the RTL after the corrections of the
Lismoren-L1P design review, sections 3 and 4. ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran at commit d7f55aa and took
181 minutes. It built the frozen design from the RTL to GDS on the
frozen outline, macro places, pins and grid, ran the kit-update ECO on it,
and signed off both designs. Both verdicts are **SIGNOFF PASS**, and
``runs/signoff.csv`` holds their figures.

1. Cause
--------

The RTL of release 1.1 failed eleven cases, each run at the ports: four
L1-Detail fields parsed against ATSC A/322, L1-Basic mode 7 laid out with 71
cells, spread L1-Detail expected in the wrong order, L1-Detail mode 1
segmented at 1,592 bits, a stalled LLR beat withdrawn at an abort, a frame
cut in its first cells breaking the next one, a bootstrap after a frame's
first cell setting that frame's mode, and a frame's last data cells lost at
the next frame start behind a stalled output. The review of the corrected
plan then showed that a single spread codeword read in row order needs the
whole span and was rejected, and that the store freed places one step late.

2. Fix
------

The RTL was corrected unit by unit (parser, extract slot, cell input,
extractor, size unit, formatter, column map, beat builder, skid buffer,
cell store and sequencer), LAST_ERROR was folded into the register unit from
the release 1.1 patches, and the model, the cases and the testbench gained a
case for each fault that failed on the RTL before its correction. The
synthesis of commit d7f55aa has 59,303 cells and 10,397 registers, against
59,515 and 10,417 in release 1.1. The IR check feeds the supply only at the
west and east ends of the met5 straps, as the parent does.

Two layouts were checked with ``signoff run ... --only slack,electrical``
before the run, each about 12 minutes of flow and check. The first, at
commit 4c28a5b with the parser, store and cell input corrected but not yet
the formatter, gave +1.588 ns of setup and +0.120 ns of hold. The second,
at commit 6df72fa with every RTL correction, gave +1.425 ns and +0.096 ns,
the figures that run 18 then signed off, and the four-state bench and the
sign-off's bench, coverage and mutant checks passed on it. Both checks
passed, so the whole sign-off followed.

3. The frozen design
--------------------

The flow took about 4 minutes. The project's own checks passed ahead of
the sign-off:

.. code-block:: text

   bench in the simulator: 12 of 12 runs pass, PASS
   LAST_ERROR mutants: 230 of 230 caught, 0 survived, 0 could not run, PASS
   scan shift: PASS, 4620 cycles at 50 ns, simulation 4 s
   reset check: PASS in 0.4 s (simulator exit code 0)
   pins: north 43, south 147, east 84, west 18 held to the pin tables
   check_floorplan: pass

The sign-off passed in 87 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 644 s
   PASS  coverage     3 of 3 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 1423 s
   PASS  slack        42 of 42 items passed, 1594 s
   PASS  corners      12 of 12 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 2657 s
   PASS  rtl          7 of 7 items passed, 3061 s
   PASS  lvs          11 of 11 items passed, 3152 s
   PASS  drc          3 of 3 items passed, 5080 s
   PASS  faults       5 of 5 items passed, 98 s
   SIGNOFF PASS lismoren_l1p: 30 passed; not applicable: frozen, rebuilt, levels, record

4. The kit-update ECO
---------------------

The kit update listed the same 15 banned cells, and the ECO swapped the
5,996 banned instances of this layout. Its own checks passed:

.. code-block:: text

   ECO place: 3566 of 5996 changed cells moved, mean 4.93 um, worst 19.16 um (_067413_)
   ECO repair: 32 of 118 changed cells moved, mean 3.08 um, worst 13.72 um (_076377_)
   [INFO DRT-0199]   Number of violations = 0.
   check_eco: pass, 637463 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   pins: north 43, south 147, east 84, west 18 held to the pin tables
   check_floorplan: pass
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s

The sign-off with the raised extraction rules passed in 84 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1106 s
   PASS  slack        42 of 42 items passed, 1742 s
   PASS  corners      15 of 15 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 2275 s
   PASS  mutants      2 of 2 items passed, 2644 s
   PASS  rtl          7 of 7 items passed, 3159 s
   PASS  lvs          11 of 11 items passed, 3214 s
   PASS  drc          3 of 3 items passed, 4946 s
   PASS  faults       4 of 4 items passed, 76 s
   SIGNOFF PASS lismoren_l1p_eco: 31 passed; not applicable: rebuilt, levels, record

5. Figures
----------

The figures below are read from the sign-off reports of this run and of
run 17, the release run of release 1.1 (commit 419a850). Timing and power
rest on the SRAMs' typical-only views and are estimates.

=====================================  ==================  ==================  ==================  ==================
figure                                 frozen, run 17      ECO, run 17         frozen, run 18      ECO, run 18
=====================================  ==================  ==================  ==================  ==================
setup slack, ``func``, ss              +1.317 ns           +1.182 ns           +1.425 ns           +0.766 ns
hold slack, ff                         +0.135 ns           +0.137 ns           +0.096 ns           +0.108 ns
setup slack, ``shift``, ss             +17.749 ns          +17.204 ns          +17.175 ns          +16.757 ns
``clk`` latency and skew at ss         3.30, 0.40 ns       3.43, 0.45 ns       3.42, 0.34 ns       3.54, 0.35 ns
cell area                              786,204 um2         824,078 um2         794,447 um2         830,109 um2
utilization after routing              46.9%               47.4%               47.0%               47.4%
wire length                            4.17 m              4.21 m              4.22 m              4.25 m
power at the workload                  188.7 mW            190.8 mW            189.6 mW            191.6 mW
static IR drop, worst rail             0.08% (pin-fed)     0.08% (pin-fed)     1.27% (22.8 mV)     1.28% (23.0 mV)
synthesized cells, registers           60,035, 10,394      60,035, 10,394      59,303, 10,397      59,303, 10,397
line and branch coverage               98.44%, 98.17%      98.44%, 98.17%      98.67%, 98.55%      98.67%, 98.55%
mutants caught, all / control          27 of 30, 19 of 20  27 of 30, 19 of 20  26 of 30, 15 of 20  26 of 30, 15 of 20
banned instances                       6,287               0                   5,996               0
DRC, LVS                               clean               clean               clean               clean
=====================================  ==================  ==================  ==================  ==================

The ECO cost 0.659 ns of setup slack, against 0.135 ns on the layout of
run 17. Its repair step reported the slow corner's slack at +0.486 ns on
placement estimates before routing, and the routed design keeps +0.766 ns.
That cost is a little above the 0.625 ns reserve of the specification's
stage budget (section 9), which the frozen margin of +1.425 ns covers. The
static IR drop is taken in this run with the supply fed at the strap ends
only, so it is not comparable with run 17's pin-fed figure. Release 1.1's
own design (run 17's third column) is not built any more.

After this run the tests for two surviving mutants were added, frames
of ``large`` and ``spread`` renumbered, and the decoder stand-in held to
one waiting beat at an abort (it allowed two). The sign-off's bench, coverage and
mutant checks on that commit gave 98.80% and 98.61% coverage and caught 26
of 30 and 17 of 20 mutants, and CI passed on it in 18 minutes.

6. Not judged
-------------

The RTL match rests on random cycles for 747 of 31,924 compare points. The
SRAM macros are black boxes in DRC and LVS and are timed by their
typical-only views with a 10% derate, metal density was not checked by the
sign-off's DRC, and the IR analysis does not judge current density. Four
mutants of the frozen check's 30 survive, and five of 20 in control logic;
``tb/README.rst``, section 10, gives each survivor and the tests added
after this run. The A/322 readings of the specification, section 2, were
not checked against the standard's text.
