.. ===========================================================================
.. 07_signoff_llr_abort_fix.rst  Whole sign-off of the llr_abort fix
.. ===========================================================================

Run 7: sign-off of the llr_abort fix
====================================

Run 6 had left the DRC of commit a518f59 unfinished. Run 7 repeated
``make signoff SIGNOFF_ARGS=--record`` with 8 threads on a944673, which
holds the RTL of a518f59 and only records after it, in a separate checkout
with its own build folder. It rebuilt every stage, passed the scan-shift,
reset and floorplan checks, and the sign-off gave **SIGNOFF PASS** with 28
checks passed. The lock check was not applicable because that checkout had
no locked limits beside it. The limits themselves are part of the
configuration and were applied.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 61 s
   PASS  slack        42 of 42 items passed, 841 s
   PASS  routing      6 of 6 items passed, 1828 s
   PASS  rtl          7 of 7 items passed, 2428 s
   PASS  lvs          11 of 11 items passed, 2713 s
   PASS  drc          3 of 3 items passed, 4902 s
   SIGNOFF PASS lismoren_l1p: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures against run 5 are listed below.

=================  ============  ============
figure             run 5         run 7
=================  ============  ============
setup, func, ss    +0.588 ns     +0.595 ns
hold, ff           +0.107 ns     +0.125 ns
synthesized cells  57,694        57,624
wire length        4.099 m       3.953 m
power              187.0 mW      187.0 mW
IR drop, VSS       0.08 %        0.08 % (1.46 mV)
DRC, LVS           clean         clean
=================  ============  ============

The sign-off took 82 minutes, DRC 36 of them. Its ``runs/signoff.csv`` was
not kept, because run 8 signs off the later RTL.
