.. ===========================================================================
.. 05_signoff.rst  First whole sign-off of the frozen design
.. ===========================================================================

Run 5: whole sign-off
=====================

``make signoff SIGNOFF_ARGS=--record`` was run once on commit c491469, with
8 threads. It rebuilt every stage from synthesis to GDS (4 minutes), ran the
scan-shift, reset and floorplan checks, and then the whole sign-off (90
minutes, of which DRC took 89 minutes on two threads).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 5372 s
   PASS  lvs          11 of 11 items passed, 3159 s
   PASS  rtl          7 of 7 items passed, 2658 s
         note: not a full proof: 753 of 31333 compare points rest on 20000
         random cycles (u_bch_decoder.root_count[1], ...)
   SIGNOFF PASS lismoren_l1p: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The main figures are listed below, and ``runs/signoff.csv`` holds them all.

=======================================  ==========================
figure                                   value
=======================================  ==========================
setup slack, func, ss / tt / ff          +0.588 / +3.532 / +4.401 ns
hold slack, both modes, ss / tt / ff     +0.540 / +0.236 / +0.107 ns
setup slack, shift, ss                   +9.599 ns
clock latency, skew, slew at tt          3.18 ns, 0.38 ns, 107 ps
port skew                                0.22 ns
power at the workload                    187.0 mW (SRAM 121.7 mW)
static IR drop                           0.08% (1.5 mV)
placed cells, cell area                  73,218, 0.743 mm2
utilization                              46.3%
wire length, vias                        4.10 m, 606,231
router violations, DRC markers           0, 0
mutants caught, all / control            90%, 90%
=======================================  ==========================

Scan shift measured every chain at its traced length (seven ``clk`` chains
of 1,447 or 1,448 flops and one ``apb_clk`` chain of 66), and the four-state
reset check saw no unknown output.

What was not judged: the RTL match rests on random cycles for 753 of 31,333
points in the BCH decoder's Chien search; the SRAM macros are black boxes in
LVS and are timed by their typical-only views with a 10% derate; the IR drop
takes the grid as fed at every block pin; no project-specific fault is
planted.
