Release 1.2: make signoff by part from clean checkouts
=======================================================

Release 1.2 is recorded from runs of the parts of ``make signoff``
(``make signoff-base``, ``signoff-fastclear``, ``signoff-eco`` and
``signoff-1125``), each in a fresh clone of one commit with an empty
``build/``, on a 15-core machine with 47 GB of memory and a 32 GB swap
file, with ``scripts/memory_sample.py`` beside each run. This file records
every such run, the ones that failed included. Release 1.2 is not marked
until every part has run at one commit.

The first attempt, at 6ee7ee8
-----------------------------

``make signoff-base`` in a fresh clone of commit ``6ee7ee8`` built the
base revision to GDS in 330 s and passed 13 of its 14 steps in 83
minutes: ``ctc_slice-base`` SIGNOFF PASS (28 checks, record 18 of 18 within
2%, 1,696 s) and every own check passed, but ``ctc_top-base`` ended SIGNOFF
FAIL on two checks:

- ``levels``: "no run of its own has judged this GDS" for ``ctc_slice``;
- ``record``: ``power_mw`` 35.967 against the recorded 184.42.

At that commit the base part ran the slice's sign-off beside the top's. The
top's power check ran at 947 s, before the slice's run had ended at 1,696
s, so the top's power left out the four slices' 148 mW. The top's
``levels`` check reported at the run's end, after the slice's run had
passed, that no run of the slice's own had judged the GDS; we did not find
out which state of the slice's run it had read. With the slice signed off
first, as at ``02b9b6f`` below, both checks pass. The ECO part had the
same fault in another form: from a clean checkout it signed off no
fast-clear slice at all before the ECO's top, as the two-thread
measurement outside ``build/signoff`` had shown (``runs/memory.rst``). The
release 1.1 run had signed off both slices before any top, so it did not
show this.

Commit ``02b9b6f`` signs off each part's slice before its top, and the ECO
part signs off the fast-clear slice first (once a part, so that
``signoff-released`` runs it once). The fast-clear part at ``6ee7ee8``,
started beside the base part's top, was stopped 29 minutes into its top's
sign-off so that every part runs at the new commit. ``6ee7ee8``'s clean run
of ``signoff-1125`` (``runs/grade1125.rst``) is not part of the release for
the same reason.

The runs at 02b9b6f
-------------------

Both runs below were made in fresh clones of ``02b9b6f`` under
``/var/cache``, outside the project's folder. There the sign-off command
found no locked copy to compare with, and reported its ``lock`` check not
applicable in every run. ``signoff run CONFIG --only lock`` from a clone
of the same commit next to the working repository passed the lock (3 of 3
items) for the base and fast-clear slice and top, but the part runs
themselves did not compare it, so they are not release runs. The release's
part runs are to be made from clones next to the working repository,
where the command finds the locked copy.

``make signoff-base`` (fresh clone, empty build, 12:02 to 14:40 UTC, 158
minutes, with the fast-clear part beside it from start to end): 14 of 14
steps passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slice to GDS, slice views, top to GDS
     - pass (184, 29 and 232 s)
   * - sign-off, ``ctc_slice-base`` (six threads)
     - SIGNOFF PASS, 28 passed, lock not applicable; record 18 of 18 within
       2%; 1,828 s
   * - sign-off, ``ctc_top-base`` (four threads, after the slice)
     - SIGNOFF PASS, 29 passed (``levels`` among them), lock not
       applicable; record 19 of 19; 7,115 s, with the fast-clear top's
       DRC deck beside its own
   * - own checks: floorplans, scan shift, clock reports, flat timing,
       four-state reset, flat timing on a bad input
     - pass; flat func SS setup +45.4 ps, func FF hold +9.5 ps

Its figures are those of release 1.1: slice setup +55.5 ps, hold +9.1 ps,
37.11 mW; top setup +47.5 ps, hold +8.8 ps, 184.42 mW with the slices,
25,209 cells of its own; hit latency 9 cycles and 127.44 GB/s. Its
netlists, DEFs and Liberty views are byte for byte those that the
``6ee7ee8`` attempt built on this machine (GDS apart from its header dates,
not compared further). The comparison of ``6ee7ee8``'s layouts with release
1.1's files was made on the earlier machine (``runs/grade1125.rst``).

``make signoff-fastclear`` (fresh clone, empty build, from 11:14 UTC): the
base layout, the fast-clear slice and top to GDS and the fast-clear slice's
sign-off passed (339, 114, 23, 209 and 1,481 s; the slice SIGNOFF PASS, 28
passed, lock not applicable). Its top's sign-off, at two threads, passed
24 checks by 7,662 s (``rtl``, ``equiv``, ``lvs``, ``slack``, ``corners``,
``ir``, ``bench``, ``coverage``, ``gatesim`` among them), and its ``mutants``
check, whose processes the sampler last saw at about 9,950 s into the
part, had not reported. Its DRC deck had ended 100 of the top's 271
windows at 14:43 UTC, after 2 hours 43 minutes, and 103 when the run was
stopped by hand at 14:45, unfinished. Two threads would have taken the part to
about six hours, so ``make signoff`` runs these tops at four threads again
(``runs/memory.rst``).

Still to run for the release: every part, the ECO part and the grade's
part included, from clones next to the working repository of one commit
that runs the heavy tops at four threads (``b88b401`` or later).
