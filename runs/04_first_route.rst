.. ===========================================================================
.. 04_first_route.rst  Clock tree, routing and GDS of the full design
.. ===========================================================================

Run 4: first route
==================

The placed design of run 3 was taken through the clock tree, global and
detailed routing, antenna repair, fill and GDS with 6 threads, with the flow
of commit c410925 (the outline was then still computed at each run and gave
the figures that c410925 freezes).

The stages and their worst slacks in ``func`` are listed below. The tree and
global-route rows use estimated parasitics, the route row the flow's own
extraction, and the sign-off row the sign-off command's extraction.

============  =======  ========  ========  ========  ========  ========  ========
stage         time     ss setup  ss hold   tt setup  tt hold   ff setup  ff hold
============  =======  ========  ========  ========  ========  ========  ========
clock tree    31 s     +0.730    +0.424    +3.207    +0.180    +4.089    +0.097
global route  17 s     +0.453    +0.440    +3.296    +0.200    +4.129    +0.111
route         21 s     +1.344    +0.277    +4.243    +0.119    +4.867    +0.045
sign-off      8 min    +0.588    +0.540    +3.532    +0.236    +4.401    +0.107
============  =======  ========  ========  ========  ========  ========  ========

The ``clk`` tree has 10,154 sinks, 1,171 buffers and 11 to 14 levels, with a
latency of 3.15 to 3.21 ns at ss and 53 ps of skew. The 20 SRAM clock pins
arrive within that window. Clock-pin slew at the typical corner is 76 ps
after routing (the limit is 150 ps).

Global routing reported 641 gcell edges over their adjusted capacity but
free physical tracks on every one, so the real overflow is 0. The load sits
east of the cell store, where the BCH decoder's XOR matrices are placed
(about 6,100 cells). The read channel and the mouths of the SRAM gaps carry
little. Detailed routing reached 0 violations in five passes. Antenna repair
after global routing left 531 violations to the router, which mended them
with jumpers and diodes.

The sign-off checks run on this layout passed: slack and electrical in both
modes at three corners, and placement, macros, grid, routing (0 router
violations) and antenna. The layout picture shows the logic packed around
the read channel and the BCH decoder, and the east third of the die nearly
empty but for the APB wiring and the PLP map.

The routed netlist is not yet proved equal to the RTL in CI, which proves
the placed one. DRC, LVS, power, IR drop, clocks and the logic checks were
left to the whole sign-off run (run 5).
