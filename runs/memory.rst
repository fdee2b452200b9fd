Memory of make signoff
======================

A clean ``make signoff`` of release 1.0's files passed on a 15-core machine
with 47 GB of memory only because the machine had a swap file: memory use
reached 47.9 GB with 3.3 GB of swap during the fast-clear top's sign-off.
Without swap that run is killed, as the release run's first attempt was.

Measurement
-----------

We ran the fast-clear top's sign-off at four threads on the release 1.0
layout with ``scripts/memory_sample.py`` beside it, which adds up the
resident memory of each check's processes every 3 seconds. Other work
shared the machine during the run (an ECO layout run and bench simulations
of at most four threads), so the machine's total below includes them. The
checks' own figures do not.

.. list-table::
   :header-rows: 1

   * - check
     - running (s from start)
     - peak resident memory
   * - ``rtl`` (the RTL read and proof)
     - 342 to 868
     - 21.0 GB
   * - ``mutants`` (the survivor's equivalence proof)
     - 366 to 2,652
     - 19.9 GB
   * - the sign-off command's own process
     - all through
     - 3 GB at first, 19.5 GB during the DRC deck
   * - ``routing``
     - 12 to 2,108, in bursts
     - 7.7 GB
   * - ``timing``, ``ir``, ``grid``
     - in parts
     - 4.6, 3.2 and 3.0 GB
   * - ``drc`` (deck windows)
     - 402 to the end
     - 1.7 GB

At 665 s the checks held 43.2 GB (``rtl`` 19.9, ``mutants`` 13.6,
``routing`` 6.1, the command's process 3.1, ``timing`` 0.4), and the
machine was at 47.2 GB with 6.3 GB of swap. From about 750 s to 1,100 s the
command's own process (up to 18.7 GB) and the mutants' proof (19 GB) held
about 40 GB together.

The release 1.1 run
-------------------

The release 1.1 run (``runs/release11.rst``) ran each top's sign-off with
nothing beside it, and the sampler ran beside the whole of it.

.. list-table::
   :header-rows: 1

   * - part of the run
     - machine at its peak, with swap
     - the largest checks then
   * - the two slices' sign-offs side by side
     - 18.7 GB
     - routing 5.3 GB, the command's processes 5.6 GB
   * - the ECO's top
     - 46.6 GB and 4.0 GB of swap
     - ``mutants`` 21.4 GB, the command's own process 19.3 GB; ``rtl``
       reached 21.7 GB earlier
   * - the base top
     - 18.8 GB
     - routing 8.5 GB; ``rtl`` and ``mutants`` stayed under 2 GB
   * - the fast-clear top
     - 47.1 GB and 3.9 GB of swap
     - the command's own process 18.3 GB, ``mutants`` 18.1 GB, ``routing``
       7.7 GB

Cause and fix
-------------

The peak belongs to the fast-clear tops, the released one and the ECO's.
Their RTL proof (about 22 GB) and their mutants' survivor proof (about 21
GB) are each ten times the base top's, and the sign-off command's own
process holds up to 20 GB while the later checks run. At four threads the
proofs run beside each other and beside that process. The survivor is the
equivalent mutant of the clear engine (``signoff/pending``), whose proof
runs to its time limit, so the base top, whose mutants are all caught, has
no such proof. ``make signoff`` also ran the other revision's own checks
beside each top's sign-off. Those take a few minutes at the start of the
run, before the proofs begin, so they were not the cause, but any other run
on the machine adds to the peak.

``make signoff`` now runs each top's sign-off with nothing beside it and the
own checks after all sign-offs. That is not enough on its own: the ECO's
top still reached 50.6 GB and the fast-clear top 51.0 GB, about 4 GB of
each in swap. So ``make signoff`` needs a
machine with more than 47 GB, or a swap file of at least 8 GB beside the 47
GB, and the README says so. Two threads for the fast-clear tops would keep
the two proofs apart only if the command never runs them together, which we
have not measured, and would stretch the DRC deck, which already runs for
more than an hour at four threads.

Two threads
-----------

The fast-clear top's sign-off was run again at two threads
(``signoff run signoff/ctc_top.toml -D variant=fastclear -D
build=build/fastclear -j 2``) on the release 1.1 layout, with
``scripts/memory_sample.py`` every 3 seconds. The machine was not left to
it: the grade's builds, two partial and two whole sign-off runs of the
grade and bench sweeps of four simulations ran beside it, so the machine's
total and its swap below include them, and the run's time is longer than
the check alone would take. The checks' own figures do not include them.

.. list-table::
   :header-rows: 1

   * - check
     - running (s from start)
     - peak resident memory
   * - ``rtl``
     - 736 to 1,393
     - 21.0 GB
   * - ``mutants`` (the survivor's equivalence proof)
     - 445 to 2,313
     - 20.1 GB
   * - the sign-off command's own process
     - all through
     - 4.6 GB at first, 19.7 GB from about 1,800 s to the DRC deck's end
   * - ``routing``
     - in bursts
     - 7.7 GB

At two threads the command still runs the RTL proof and the survivor's
proof together: the run's own processes held 41.4 GB at 982 s (``mutants``
19.7, ``rtl`` 17.1, the command 4.6), their peak. After the proofs, the
command's process (19.7 GB) and ``routing`` stayed under 27 GB. So two
threads keep the run about 10 GB under four threads' 51 GB, and under the
47 GB of the machine with about 5 GB to spare. The machine itself reached
47.2 GB and 7.3 GB of swap during the proofs only because of the other
runs beside it.

The run took 9,153 s against 4,074 s at four threads in the release 1.1
run, most of it in the DRC deck (to 9,077 s) and the mutants' bench runs
(to 7,079 s), on a machine with up to three other sign-off runs. We have
not measured two threads on an idle machine. It ended with two failures
that come from running outside ``build/signoff``: ``levels`` found no
run of the slice's own for this GDS, and with no slice power the top's
``power_mw`` read 37.43 mW against the recorded 187.36 mW.

``make signoff`` now runs in parts (``make signoff-base``,
``signoff-fastclear``, ``signoff-eco``, ``signoff-1125``), each of which a
release runs from a clean checkout of one commit, and the fast-clear and
ECO tops run at two threads with nothing beside them. Each of those parts
holds one fast-clear top, so it fits in 47 GB without swap on the figures
above, at the cost of a longer run that has not been measured alone.

The grade's top at four threads
-------------------------------

In the clean run of ``make signoff-1125`` (``runs/grade1125.rst``), with
nothing else on the machine, the grade top's sign-off at four threads held
46 GB of its own at its peak: its ``mutants`` check reads the RTL into a
21.8 GB process before it finds that the bench does not pass, beside the
command's own process (16 to 19 GB), ``routing`` (7.6 GB) and ``ir``
(2.7 GB). The machine used 5.8 GB of swap. Its top now runs at two threads
like the fast-clear tops; that setting has not been measured on it.

Two threads in a part run
-------------------------

In the first part runs of ``02b9b6f`` (``runs/release12.rst``), ``make
signoff-fastclear`` ran its top at two threads, with ``make
signoff-base`` beside it from its 48th minute to its end. The top's
sign-off began 2,166 s into the part. With ``scripts/memory_sample.py``
every 3 seconds, counted from the part's start:

.. list-table::
   :header-rows: 1

   * - check of the fast-clear top
     - running (s from the part's start)
     - peak resident memory
   * - ``rtl``
     - 3,229 to 3,990
     - 21.1 GB
   * - ``mutants`` (the survivor's proof and the mutants' bench runs)
     - 3,229 to 9,944
     - 19.9 GB
   * - the sign-off command's own process
     - all through
     - 19.9 GB
   * - ``routing``
     - 2,178 to 8,590, in bursts
     - 7.7 GB

The top's own processes peaked at 40.7 GB at 3,865 s (``mutants`` 19.9,
``rtl`` 19.2), as in the first two-thread run, and the machine, with the
base part's sign-offs beside it, at 47.1 GB and up to 4.3 GB of swap.

Two threads are too slow for a part. The DRC deck runs the top's 271
windows two at a time. Its windows took a median of 103 s (the base top's
at four threads, beside it, 69 s, 24,384 s in all), and the first two,
started beside the proofs, 1,376 and 2,148 s. After 2 hours 43 minutes of
the deck, at 14:43 UTC, 100 of the 271 windows had ended, so the deck
alone would run about five hours at two threads and the fast-clear part
about six on this machine, against the five hours that a part may take.
On this machine the base top took 7,115 s at four threads (3,360 s in the
release 1.1 run) and the fast-clear slice 1,481 s at six (1,076 s), so it
is slower than the release 1.1 machine by about a half to a factor of two.
The run was stopped by hand at 14:45 UTC, with 103 windows done.

``make signoff`` therefore runs the fast-clear, ECO and grade tops at four
threads again, each with nothing beside it. That needs swap: 51 GB at the
peak for the fast-clear tops (release 1.1 run) and 46 GB of the grade top's
own with 5.8 GB of swap, so the README asks for a swap file of at least
8 GB beside 47 GB of memory. Three threads were not measured.

Four and eight threads in the part runs of bc18211
---------------------------------------------------

In the part runs of commit ``bc18211`` (``runs/release12.rst``), with
``scripts/memory_sample.py`` every 3 seconds, ``make signoff-fastclear``
ran its top at four threads with the base part beside it, and ``make
signoff-eco`` ran its top at eight (``FASTCLEAR_TOP_JOBS=8`` in the
environment) with nothing else on the machine. Seconds are counted from
each part's start.

.. list-table::
   :header-rows: 1

   * - check
     - fast-clear top, four threads (from 2,817 s)
     - ECO's top, eight threads (from 2,338 s)
   * - ``rtl``
     - 3,291 to 4,022 s, 21.1 GB
     - 2,608 to 3,411 s, 21.0 GB
   * - ``mutants``
     - 4,186 to 7,201 s, 20.1 GB
     - 2,757 to 4,894 s, 19.6 GB
   * - ``routing``
     - 2,839 to 6,770 s, in bursts, 7.7 GB
     - 2,356 to 4,697 s, in bursts, 7.5 GB
   * - DRC deck (271 windows)
     - 3,769 to 10,510 s
     - 3,623 to 6,165 s
   * - the top's sign-off
     - 7,785 s
     - 3,929 s
   * - the machine at its peak
     - 46.3 GB and 4.5 GB of swap, with the base part's slice beside it
     - 47.2 GB and 13.0 GB of swap, alone

At four threads the two proofs did not overlap in this run: the top's own
checks peaked at 27.1 GB, and the machine's peak came with ``mutants``
(19.9 GB) and the command's own process (19.4 GB) beside the base slice's
sign-off. At eight they overlapped from 2,757 to 3,411 s, and the top's own
checks reached 41.8 GB at 3,408 s (``mutants`` 18.1, ``rtl`` 15.8,
``routing`` 6.8 GB) with the command's process at 3.8 GB; swap stayed above
5 GB from 2,999 to 3,923 s and the run passed every check. Whether the
proofs overlap depends on when the command starts them, so the four-thread
figure of the release 1.1 run (51 GB) stands as that setting's peak.

At eight threads the DRC deck ran eight windows at a time and ended in 42
minutes against 112 at four, and the top's sign-off took half as long.
``make signoff`` now runs the fast-clear, ECO and grade tops at eight
threads, each with nothing beside it during its proofs, and the README asks
for a swap file of at least 16 GB beside 47 GB of memory. Three and six
threads were not measured.

The base top's sign-off was then run once more at eight threads in the
base part's clone of ``bc18211`` (``signoff run signoff/ctc_top.toml -D
variant=base -D build=build -j 8`` with its own output folder), with
``make ci`` beside it for its first 33 minutes: SIGNOFF PASS (30 passed,
lock and record 19 of 19 among them) in 3,334 s, against 6,487 s at four
threads in the base part, and the machine peaked at 37.9 GB with no swap.
The sampler did not split that run's memory by check, since its folder lay
outside ``build/signoff``. ``make signoff`` runs the base top at eight
threads too since then.
