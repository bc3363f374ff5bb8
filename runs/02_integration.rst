.. ===========================================================================
.. 02_integration.rst  Integration and the first mutant run
.. ===========================================================================

Run 2: integration
==================

With every unit in place under ``lismoren_l1p``, all ten testbench runs
passed in the simulator at the first integration (commit e0a205e) but one:
``errors`` read CRC_ERRORS as 2 where the model expects 1. The sequencer
counted a failed CRC of a frame that had already failed on an uncorrectable
codeword. It now counts a CRC error only when the frame fails on its CRC.

The first mutant run then stopped before drawing any mutant, because the
unmutated design, read by the elaboration that mutants and synthesis checks
use, failed the ``modes`` run:

.. code-block:: text

   BENCH ERROR 53494000 decoder: codeword 0: message memory signature
   0bb2f822, expected 8a76d08c

A formatter of that elaboration, simulated beside the source one on the
same cells, put LLRs only in lane 0 of each beat. The beat builder wrote a
lane with a part-select whose offset came from the lane number
(``open_data[e][6*place_lane[e] +: 6]``). It now loops over the eight lanes
with constant offsets (commit fc15e69), and both readings agree cycle for
cycle.

=========================  ===========  ===========
check                      before       after
=========================  ===========  ===========
testbench runs passing     9 of 10      10 of 10
mutant check               error        pass
mutants caught (all)       —            26 of 30
mutants caught (control)   —            15 of 20
=========================  ===========  ===========

Four of the nine survivors then got sharper tests and are caught (27 of 30
and 18 of 20). The five left are explained in ``tb/README.rst``.
