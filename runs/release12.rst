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

The runs at bc18211
-------------------

Three parts were run in fresh clones of commit ``bc18211`` next to the
working repository, each with an empty ``build/`` and the sampler beside
it. There the sign-off command found the locked copy: ``lock`` passed in
each of the five sign-offs (3 of 3 items at the slices and the two
revisions' tops, 2 of 2 at the ECO's top).

.. list-table::
   :header-rows: 1

   * - part (UTC)
     - steps
     - sign-offs
     - own checks
   * - ``make signoff-fastclear``, 15:59 to 18:57 (2 h 58 min), the base
       part beside it from 16:49
     - 16 of 16 passed: base layout 445 s, slice to GDS 190 s, slice views
       34 s, top to GDS 276 s
     - ``ctc_slice-fastclear`` SIGNOFF PASS (29 passed, record 31 of 31),
       1,872 s at six threads; ``ctc_top-fastclear`` SIGNOFF PASS (30
       passed, ``levels`` among them, record 32 of 32), 7,785 s at four
     - pass; flat func SS setup +45.5 ps, func FF hold +8.6 ps; abstract
       check and its bad input pass
   * - ``make signoff-base``, 16:49 to 19:19 (2 h 29 min)
     - 14 of 14 passed: slice to GDS 288 s, views 29 s, top to GDS 244 s
     - ``ctc_slice-base`` SIGNOFF PASS (29 passed, record 18 of 18), 1,847
       s at six threads; ``ctc_top-base`` SIGNOFF PASS (30 passed, record 19
       of 19), 6,487 s at four
     - pass; flat func SS setup +45.4 ps, func FF hold +9.5 ps; flat timing
       on a bad input fails as it should
   * - ``make signoff-eco`` with ``FASTCLEAR_TOP_JOBS=8``, 18:49 to 20:35
       (1 h 46 min), alone from 19:19
     - 8 of 10: the ECO to GDS 747 s
     - ``ctc_slice-fastclear`` SIGNOFF PASS (29 passed, record 31 of 31),
       1,591 s at six threads; ``ctc_top-eco`` SIGNOFF PASS (31 passed,
       ``frozen`` 7 of 7, ``levels``, record 32 of 32), 3,929 s at eight
     - flat timing (+45.5 / +8.6 ps), four-state reset, abstract check and
       both bench runs pass; **the top's floorplan and scan checks fail**

The figures are those of release 1.1 in every configuration: slices +55.5
and +51.1 ps setup, +9.1 and +10.3 ps hold, 37.11 and 37.48 mW; tops +47.5,
+68.2 and +67.9 ps setup, +8.8, +8.2 and +8.2 ps hold, 184.42, 187.36 and
187.28 mW with the slices; hit latency 9 cycles, 127.44 GB/s (127.46 for
the ECO), and the ECO's clear 880 cycles.

The two failures of the ECO part have one cause: "check_floorplan: cannot
read the slice's chains in build/eco/ctc_slice/check_chains.txt", and the
scan check's "cannot open" on the same file. The top's floorplan and scan
checks read the slice's chain lengths, which the slice's own floorplan
check writes. In the whole ``make signoff`` of release 1.1 the fast-clear
part's own checks had written it before the ECO's ran; the ECO part alone
runs no check of that slice. Commit ``bed0daa`` makes
``eco-floorplan-check`` and ``eco-scan-check`` run the fast-clear slice's
floorplan check first. With that change in the same clone, both passed:
the slice 13 of 13, the ECO's top 24 of 24, and the scan shift through all
17 chains (2,003 to 2,017 flops, chain 16 86).

So ``bc18211`` is not release 1.2 either. The ECO's top at eight threads
took half the time of the fast-clear top at four and passed every check,
with 13 GB of swap at its peak (``runs/memory.rst``), so ``67aae2a`` runs
the fast-clear, ECO and grade tops at eight threads. Still to run for the
release: all four parts again from clones of one commit of ``67aae2a`` or
later, next to the working repository.
