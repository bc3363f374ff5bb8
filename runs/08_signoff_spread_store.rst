.. ===========================================================================
.. 08_signoff_spread_store.rst  Sign-off of the codeword-ordered cell store
.. ===========================================================================

Run 8: sign-off of the codeword-ordered cell store
==================================================

.. image:: route.png
   :width: 800
   :alt: Routed layout of lismoren_l1p in run 8, commit 74dac98

Commit 3b0b622 changed the RTL after the freeze for two cases of the second
review. L1-Detail of several codewords over several preamble symbols arrives
symbol by symbol, so the FIFO store mixed the codewords, and the
``workload`` run failed on that order (codeword 7, message memory
signature 1873806a against 09c560eb). The store now reads each codeword by
computed index with one cursor per preamble symbol, the sequencer rejects a
spread that would hang the store, and a new frame start while L1 cells are
due marks the open frame bad instead of waiting for ever.

``make signoff SIGNOFF_ARGS=--record`` ran on 74dac98 with 8 threads. The
scan-shift, reset and floorplan checks passed, and the sign-off gave
**SIGNOFF PASS** with 29 checks passed, the lock compared.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 1041 s
   PASS  slack        42 of 42 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  routing      6 of 6 items passed, 2149 s
   PASS  lvs          11 of 11 items passed, 3144 s
   PASS  drc          3 of 3 items passed, 5126 s
   SIGNOFF PASS lismoren_l1p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against run 7, the last sign-off of the previous RTL, are
listed below. ``runs/signoff.csv`` holds those of run 8.

=======================================  =====================  =====================
figure                                   run 7 (a944673)        run 8 (74dac98)
=======================================  =====================  =====================
synthesized cells                        57,624                 60,035
placed cells, cell area                  —                      75,241, 0.763 mm2
utilization after routing                —                      46.5%
setup slack, func, ss                    +0.595 ns              +0.472 ns
hold slack, ff / ss                      +0.125 / +0.399 ns     +0.106 / +0.370 ns
setup slack, shift, ss                   —                      +9.721 ns
clock latency, skew, slew at tt          —                      3.21 ns, 0.36 ns, 106 ps
power at the workload                    187.0 mW               188.0 mW (SRAM 121.7)
static IR drop, VSS                      0.08%                  0.08% (1.46 mV)
wire length                              3.95 m                 4.08 m
table cycles, extraction latency         67,717, 3              67,632, 3
testbench runs                           10                     12
mutants caught, all / control            27 of 30, 18 of 20     27 of 30, 19 of 20
DRC, LVS                                 clean                  clean
=======================================  =====================  =====================

The store's new read control added about 2,300 cells and took 0.12 ns of
setup slack. The worst path is now in the formatter's column map, not in
the store. Scan shift measured every chain at its traced length, seven
``clk`` chains of 1,475 or 1,476 flops and one ``apb_clk`` chain of 66.
``scan_en`` reaches its 10,397 loads through 56 levels of buffers, against
29 to 43 before, which the 50-ns shift period absorbs.

The continuous-integration run on a clean clone of 74dac98 passed in 16
minutes 47 seconds while it shared the machine with run 7.

What was not judged: the RTL match rests on 20,000 random cycles for 784 of
31,915 compare points, most of them in the BCH decoder's Chien search, the SRAM macros are black boxes in LVS and are
timed by their typical-only views with a 10% derate, the IR drop takes the
grid as fed at every block pin, and no project-specific fault is planted.
