.. ===========================================================================
.. 09_rebuild_new_machine.rst  Sign-off rebuilt from an empty build folder
.. ===========================================================================

Run 9: sign-off rebuilt from an empty build folder
==================================================

Run 9 repeated ``make signoff SIGNOFF_ARGS=--record`` with 8 threads on
commit 2c0ed9d, which holds the RTL, constraints and flow of run 8, on a
new machine with sign-off command 1.6d and an empty build folder. Every
stage was rebuilt in under three minutes, and the scan-shift, reset and
floorplan checks passed. The sign-off gave **SIGNOFF PASS** with 29 checks
passed, in 77 minutes, of which DRC took most.

.. code-block:: text

   synth: 17 s on 8 threads
   place: 29 s on 8 threads
   finish: 62 s on 8 threads
   scan shift: PASS, 4620 cycles at 50 ns, simulation 3 s
   reset check: 1000 clk cycles, 312 apb_clk cycles, 22 register reads, 0 unknown values
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  lvs          11 of 11 items passed, 2584 s
   PASS  drc          3 of 3 items passed, 4608 s
   SIGNOFF PASS lismoren_l1p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow repeats exactly at a fixed thread count, so every figure equals
run 8's, and ``runs/signoff.csv`` was rewritten unchanged. The figures that
the file does not hold are listed below.

=====================================  ==============================
figure                                 run 9 (2c0ed9d)
=====================================  ==============================
setup slack, func, ss                  +0.472 ns
hold slack, ff                         +0.106 ns
line coverage                          98.44%, 3,030 of 3,078
branch coverage                        98.17%, 1,611 of 1,641
mutants caught, all / control          27 of 30 (1 equivalent), 19 of 20
static IR drop, VDD / VSS              1.29 mV / 1.46 mV (0.08%)
clock-pin slew at tt                   105.6 ps
port register skew at ss, ``clk``      0.244 ns
utilization after routing              46.5%, 75,241 placed cells
scan chains, measured                  7 of 1,475 or 1,476, 1 of 66
=====================================  ==============================

``scan_en`` is held by case analysis in both sign-off modes, so no check
times it. With ``scan_en`` free and the extracted slow-corner parasitics,
its latest arrival at a scan enable is 10.48 ns through 30 buffers and
inverters of the repair's tree, inside the 50-ns shift period.

The survivors of the mutant check are the four listed in the testbench
notes, section 10. The SRAM timing and power figures rest on their
typical-only views and are estimates.
