make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of commit ``8a863be`` with an
empty ``build/``. It rebuilt both levels from the RTL to GDS, wrote the
slice's timing views one corner a session, ran the sign-off command on the
slice and then on the top, and then the project's own checks. The layouts
came out byte for byte equal to those of the working build, whose figures
had been recorded in ``runs/signoff.csv`` just before. The whole run took
63 minutes on 15 cores, 41 of them in the top's sign-off, most of that in
DRC (2,454 s).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slice to GDS, views, top to GDS
     - pass
   * - sign-off, ``ctc_slice``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
   * - sign-off, ``ctc_top``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
   * - floorplan check, slice
     - pass (utilization 50.8%, SLVT 2.8%)
   * - floorplan check, top
     - fail: longest chain 1,953 flops against about 1,600, the open item
       in ``signoff/pending``; the other 23 items pass (channels 9.94 um,
       slice 3 40.23 um below the notch, SLVT 2.0%)
   * - scan shift simulation
     - pass, 4 chains in the slice, 17 at the top
   * - clock reports
     - pass; top registers 441.4 to 467.5 ps at SS, slices' registers
       within 3.1 ps of the top's mean
   * - flat timing
     - pass; setup +29.2 ps (func SS), hold +8.9 ps (func FF)
   * - flat timing on a bad input
     - fails as it must
   * - reset simulation in four states
     - pass

The verdict lines:

.. code-block:: text

   SIGNOFF PASS ctc_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ctc_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   13 passed, 1 failed

Excerpts of both reports are in ``ctc_slice_signoff.txt`` and
``ctc_top_signoff.txt``. The DRC deck ran on 271 of the top's 1,352 windows
and 36 of the slice's 144, as the sign-off command samples them.

The bench then gained the checks that catch the top's three surviving
mutants (``runs/mutants.rst``). The same clone was fast-forwarded to commit
``c325b11`` and ``make signoff`` was run again. Every layout stage found its
inputs unchanged and was skipped, and both sign-off runs and the own checks
ran in full, with the same outcome: both levels SIGNOFF PASS, with no
surviving mutant at the top, and 13 of 14 own checks passing with the
chain length open.
