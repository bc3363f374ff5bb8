.. ===========================================================================
.. 15_record.rst  Both designs signed off with the record renewed
.. ===========================================================================

Run 15: both designs from one ``make signoff --record``
=======================================================

Run 15 ran ``make signoff SIGNOFF_ARGS=--record`` on commit 343ae0b, in a
fresh clone whose build folder was empty, with 8 threads, in 181
minutes in all. It built the frozen design from the RTL to GDS, ran its own
checks and hand-off views and signed it off, then ran the kit update and
the ECO on that finished database, the ECO's own checks and views, and
signed the ECO design off. Both verdicts are **SIGNOFF PASS**, and each
sign-off wrote its main figures to ``runs/signoff.csv``.

The sign-off command refuses ``--record`` together with ``--release``, so
run 14 (``--release``) compared the figures with the record and run 15
writes them. Commit 343ae0b differs from run 14's commit ae0938c only in
documents, run records and a line of the Makefile's phony target list.

1. The frozen design
--------------------

The flow took about 4 minutes from the empty folder (synthesis 21 s,
floorplan 13 s, placement 42 s, tree 39 s, global route 36 s, detailed
route 23 s, finishing 83 s). The finished DEF equals run 14's byte for
byte. The project's own checks passed ahead of the sign-off:

.. code-block:: text

   bench in the simulator: 12 of 12 runs pass, PASS
   scan shift: PASS, 4620 cycles at 50 ns, simulation 6 s
   reset check: PASS in 1.0 s (simulator exit code 0)
   pins: north 43, south 147, east 84, west 18 held to the pin tables
   check_floorplan: pass

The sign-off passed in about 87 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 981 s
   PASS  corners      12 of 12 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1720 s
   PASS  rtl          7 of 7 items passed, 2659 s
   PASS  lvs          11 of 11 items passed, 2965 s
   PASS  drc          3 of 3 items passed, 5133 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 70 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lismoren_l1p: 30 passed; not applicable: frozen, rebuilt, levels, record

2. The ECO design
-----------------

The kit update listed the same 15 banned cells of 428, the ECO swapped the
same 6,287 banned instances, and its DEF equals run 14's byte for byte.
Its own checks passed:

.. code-block:: text

   check_eco: pass, 636206 instances, none of 15 banned cells, 10 macros, die and 294 pins as frozen
   check_floorplan: pass
   scan shift: PASS, 4620 cycles at 50 ns, simulation 2 s

The sign-off with the raised extraction rules passed in about 81 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 882 s
   PASS  corners      15 of 15 items passed, 916 s
   PASS  frozen       6 of 6 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1734 s
   PASS  rtl          7 of 7 items passed, 2617 s
   PASS  lvs          11 of 11 items passed, 2957 s
   PASS  drc          3 of 3 items passed, 4777 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 63 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lismoren_l1p_eco: 31 passed; not applicable: rebuilt, levels, record

Its largest process peaked at 18.5 GB of resident memory.

3. Figures
----------

Every figure of both reports equals run 14's, apart from the RTL
simulation's run time, and the figures written to ``runs/signoff.csv`` equal those
already committed, so the file is unchanged. The figures are those of the
table in run 14's record, and the layouts those of the pictures
``route.png`` (frozen) and ``eco_route.png`` (ECO) beside this record.
