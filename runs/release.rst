Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` was run with ``RECORD=1`` in a fresh clone of commit
``683253e`` with an empty ``build/``. It built both revisions from the RTL
to GDS, one after the other, wrote each slice's timing views one corner a
session, ran the sign-off command on the two slices side by side and then
on the two tops one at a time, and ran the project's own checks of each
revision beside the other revision's top. ``RECORD=1`` wrote every
configuration's figures into ``runs/signoff.csv``, because this release
moved the base's layouts (the fill request's skid buffer, the top's grid)
and added the fast-clear configurations. The record check is therefore not
applicable in this run, and later runs compare with these figures. The
layouts came out byte for byte equal to those of the working build. The
whole run took 103 minutes on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - base
     - fast clear
   * - slice to GDS, views, top to GDS
     - pass (93, 14 and 127 s)
     - pass (92, 14 and 152 s)
   * - sign-off, ``ctc_slice``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
   * - sign-off, ``ctc_top``
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - SIGNOFF FAIL with 28 checks passed, the ``rtl`` check's proof killed
       for memory (see below); SIGNOFF PASS, 29 checks passed, 5 not
       applicable, in a second run in the same clone and build
   * - floorplan check, slice
     - pass (utilization 50.9% against 51 +- 2, SLVT 2.3%, chains 1,516)
     - pass (utilization 51.6% against at most 57, SLVT 5.6%, chains 1,526
       to 1,529)
   * - floorplan check, top
     - pass (channels 9.94 um, SLVT 1.6%, chains 0 to 15 of 1,958 to 1,962
       flops)
     - pass (channels 9.94 um, SLVT 2.9%, chains 0 to 15 of 2,003 to 2,017
       flops)
   * - scan shift simulation
     - pass, 4 chains in the slice, 17 at the top
     - pass, 4 chains in the slice, 17 at the top
   * - clock reports
     - pass
     - pass
   * - flat timing, func SS setup and func FF hold
     - pass, +45.4 ps and +9.5 ps
     - pass, +45.5 ps and +8.6 ps
   * - reset simulation in four states
     - pass
     - pass
   * - flat timing on a bad input
     - fails as it must
     -
   * - abstract check between the revisions, and its three bad inputs
     - pass (558 slice pins, four slice placements and 2,138 top pins equal); each of the three bad inputs fails
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base slice
     - base top
     - fast-clear slice
     - fast-clear top
   * - setup slack (ns)
     - 0.0555
     - 0.0475
     - 0.0511
     - 0.0682
   * - hold slack (ns)
     - 0.0091
     - 0.0088
     - 0.0103
     - 0.0082
   * - synthesized cells
     - 25,089
     - 25,209
     - 25,322
     - 28,907
   * - cell area (um2)
     - 4,611.9
     - 5,356.1
     - 4,687.5
     - 6,063.8
   * - die area (um2, goal 12,612 and 134,370)
     - 12,611
     - 134,369
     - 12,611
     - 134,369
   * - power on the workload (mW, TT)
     - 37.11
     - 184.42
     - 37.48
     - 187.36
   * - static IR drop, VDD / VSS
     - 0.586% / 0.562%
     - 1.538% / 1.436%
     - 0.586% / 0.561%
     - 1.556% / 1.451%
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - ``slice_gbps``, ``hit_latency_cycles``
     - 127.44, 9
     - 127.44, 9
     - 127.44, 9
     - 127.44, 9

The base slice's survivor in the control draw is the drain condition's
redundant term, listed as equivalent in ``signoff/pending``. The fast-clear top's draw left two survivors of the
release commit's bench, the clear split's hash mask bit and slice 3's
round-robin pointer, which the checks added after the run catch (29 of 30
with one proved equivalent, and 20 of 20, in a mutation run at
``8dbb4c3``), and the ``range_last`` mutant, which is equivalent
(``signoff/pending``).

Excerpts of the four sign-off logs are in ``ctc_slice_signoff.txt``,
``ctc_top_signoff.txt``, ``ctc_slice_fastclear_signoff.txt`` and
``ctc_top_fastclear_signoff.txt``, and the routed pictures of both
revisions in ``ctc_top_routed.png``, ``ctc_top_routed_fastclear.png``,
``ctc_slice_routed.png`` and ``ctc_slice_routed_fastclear.png``.

The fast-clear top's RTL proof
------------------------------

In the release run the fast-clear top's ``rtl`` check stopped with no
output from the RTL reader:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 727 s
           error run: read_slang: yosys exited with -9: no output; ...

The kernel log shows the reader killed for memory (about 20 GB of resident
memory), because a CI run's mutant proofs of the same design shared the
machine at that time. Every other check of that run passed, DRC included.
We ran the fast-clear top's sign-off again in the same clone and build,
first at twelve threads alone, where the RTL reader and the equivalence
proof met and the reader was killed again, and then at four threads with a
32 GB swap file added to the machine. That run gave SIGNOFF PASS with 29
checks passed in 74 minutes (``PASS rtl 6 of 6 items passed, 1552 s``,
``PASS drc 3 of 3 items passed, 4387 s``), and its figures equal the
release run's. ``make signoff`` now runs the tops at four threads.

After the run
-------------

Commits after ``683253e`` add bench checks for the mutation survivors of the
fast-clear draw (every set after a flush, clear ranges under random masks,
the round robin at every slice), which CI ran with the sign-off command's
bench, coverage and mutant checks on both revisions; they change no RTL,
constraint or flow setting, so the layouts and the figures above stand.
``make handoff`` in the release clone wrote both revisions' views from its
layouts in 2.5 minutes.
