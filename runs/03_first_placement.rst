.. ===========================================================================
.. 03_first_placement.rst  First placement of the full design
.. ===========================================================================

Run 3: first placement
======================

The design was synthesized, floorplanned and placed with 8 threads at
commit edec779 (``make place``).

====================================  ==========================
figure                                value
====================================  ==========================
synthesized cells                     57,704 (10,200 registers)
core                                  5,483 x 1,371 um (4.0 : 1)
die                                   5,503.4 x 1,392.6 um
utilization at the floorplan          45.0%
utilization after placement           46.2%
placed standard cells                 73,382, and taps
worst setup slack, ss, ideal clocks   +0.878 ns
total negative slack                  0
worst hold slack, ff                  +0.16 ns
scan chains                           7 of 1,447 to 1,448 flops
                                      (clk), 1 of 66 (apb_clk)
time: synthesis, floorplan, place     31 s, 25 s, 77 s
====================================  ==========================

The nearest setup endpoints are the formatter's column address registers
(+0.88 ns) and the demapper lanes' squarer registers (+0.96 to +1.04 ns).
An earlier build of the same flow had a ten-stage ripple of full adders in
the formatter's puncturing arithmetic as its worst path. The placer keeps
about 15,000 buffers from its timing-driven pass, which cost 12% of cell
area for about 0.06 ns of slack.

The placed netlist is proved equal to the RTL, and the floorplan check
(outline, macro orientation, channels, pin sides, scan chains, routing
layers) passes. The clock tree and routing were not run in this record.
