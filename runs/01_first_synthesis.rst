.. ===========================================================================
.. 01_first_synthesis.rst  First synthesis and the choice of LANES
.. ===========================================================================

Run 1: first synthesis
======================

The integrated RTL of commit e0a205e was synthesized at the ss_100C_1v60
corner for 12.5 ns, with registers kept by name and polarity and the SRAMs'
run-time views read last. ``LANES`` was 16.

=================================  ==============
figure                             value
=================================  ==============
cells                              58,360
registers                          10,195
area with macros                   3.243 mm2
standard-cell area                 about 0.585 mm2
=================================  ==============

The plan estimated 38,000 cells for the whole block. The formatter and the
demapper alone take about 38,000, of which the demapper's 16 lanes of
squarers and minimum trees are about 18,000. ``LANES`` can only be raised
from 16 (8 misses the deadline), so 16 is the setting nearest to the
estimate and stays. The specification's ceiling is 76,000 cells.

The synthesis estimate showed a worst slack of -9.06 ns before any
buffering. The path ends on a net with 48 loads that synthesis leaves to the
layout, and its estimate with layout buffering met the clock with 0.24 ns to
spare. Run 3 confirms this after placement.
