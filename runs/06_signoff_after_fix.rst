.. ===========================================================================
.. 06_signoff_after_fix.rst  Sign-off of the llr_abort fix, unfinished
.. ===========================================================================

Run 6: sign-off after the llr_abort fix
=======================================

Commit a518f59 changes one line of the sequencer: a frame that fails at its
first cell now starts the 16-cycle ``llr_abort`` like every other bad frame.
The extended ``errors`` run had failed on frames 17 and 23 without it.
``make signoff SIGNOFF_ARGS=--record`` was started on a518f59 with 8
threads. It rebuilt every stage (9 minutes, sharing the machine with a CI
run), passed the scan-shift, reset and floorplan checks, and then the
sign-off checks below before the run was stopped. DRC, which took
89 minutes in run 5, had not finished, so this run gave no verdict and wrote
no figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 75 s
   PASS  gatesim      20 of 20 items passed, 880 s
   PASS  slack        42 of 42 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1221 s
   PASS  routing      6 of 6 items passed, 1868 s
   PASS  rtl          7 of 7 items passed, 2810 s
   PASS  lvs          11 of 11 items passed, 3174 s

Every check but DRC and the project checks that follow it (goals, record)
passed: lock, design, size, bench, coverage, structure, equiv, crossings,
antenna, placement, grid, gatesim, parasitics, electrical, power, slack,
corners, macros, mutants, exceptions, constrained, clocks, sdc, ir,
routing, rtl and lvs.

The worst slacks of the sign-off timing are listed below, against run 5.

=================  ============  ============
figure             run 5         run 6
=================  ============  ============
setup, func, ss    +0.588 ns     +0.595 ns
setup, shift, ss   +9.599 ns     +9.426 ns
hold, ff           +0.107 ns     +0.125 ns
hold, ss           +0.540 ns     +0.399 ns
=================  ============  ============

The continuous-integration run on a clean clone of a518f59 (with the
extended ``errors`` run) passed in 21 minutes 50 seconds, slower than the
13 minutes 36 seconds of edec779 because it shared the machine with this
run. DRC of a518f59 remains to be run.
