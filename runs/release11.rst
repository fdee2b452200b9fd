Release 1.1: make signoff from a clean checkout
===============================================

``make signoff`` was run in a fresh clone of commit ``ef185d9`` with an
empty ``build/``, on the 15-core machine with its 47 GB of memory and a
32 GB swap file, and with ``scripts/memory_sample.py`` beside it. It built
both revisions from the RTL to GDS and the APB reset ECO from the
fast-clear top, signed off the two slices side by side and then the ECO's
top, the base top and the fast-clear top one at a time, and ran the own
checks after them. The base and fast-clear layouts came out byte for byte
equal to those of release 1.0 (commit ``683253e``), and the ECO's layout
equal to the one of the working build. The configurations that had figures
in ``runs/signoff.csv`` were compared with them, and the ECO's were
recorded. The whole run took 223 minutes on 15 cores, and all 38 steps passed.

.. list-table::
   :header-rows: 1

   * - step
     - base
     - fast clear
     - APB reset ECO
   * - slice to GDS, views, top to GDS
     - pass (110, 20 and 145 s)
     - pass (103, 22 and 174 s)
     - pass (93 s, from the patched RTL's synthesis)
   * - sign-off, ``ctc_slice``
     - SIGNOFF PASS, 29 checks passed, record 18 of 18 figures within 2%,
       in 1,054 s
     - SIGNOFF PASS, 29 checks passed, record 31 of 31, in 1,076 s
     - (the fast-clear slice)
   * - sign-off, ``ctc_top``
     - SIGNOFF PASS, 30 checks passed, record 19 of 19, in 3,360 s
     - SIGNOFF PASS, 30 checks passed, record 31 of 31, in 4,074 s
     - SIGNOFF PASS, 30 checks passed (figures recorded), in 4,134 s
   * - floorplan, scan shift, clock report, flat timing and reset checks
     - pass (flat func SS setup +45.4 ps, func FF hold +9.5 ps)
     - pass (+45.5 ps, +8.6 ps)
     - pass (+45.5 ps, +8.6 ps; chain 16 of 86 flops)
   * - the ECO's abstract check against the released fast-clear top, and
       ``apb_pulse`` on the patched and released RTL
     -
     -
     - pass; pass; fails on the released RTL as it must (28 faults in 124
       cases)
   * - flat timing on a bad input, abstract check between the revisions and
       its three bad inputs
     - pass, each bad input failing as it must
     -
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
     - ECO top
   * - setup slack (ns)
     - 0.0555
     - 0.0475
     - 0.0511
     - 0.0682
     - 0.0679
   * - hold slack (ns)
     - 0.0091
     - 0.0088
     - 0.0103
     - 0.0082
     - 0.0082
   * - static IR drop, VDD / VSS
     - 0.586% / 0.562%
     - 1.538% / 1.436%
     - 0.586% / 0.561%
     - 1.556% / 1.451%
     - 1.556% / 1.451%
   * - power on the workload (mW, TT)
     - 37.11
     - 184.42
     - 37.48
     - 187.36
     - 187.28
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20
     - 29 of 30 and 1 proved equivalent / 20 of 20
     - 29 of 30 and 1 proved equivalent / 20 of 20
   * - bench simulation time in Verilator (s)
     - 17.0
     -
     - 19.8
     -
     - 30.7

Against the README of release 1.0, every layout figure is the same, as the
layouts are. The base slice's control draw now catches 19 of 20 mutants
against 18, with the bench's clear figures, and the fast-clear top's draw
catches 29 of 30 with one proved equivalent, as the checks added after the
release 1.0 run gave. The one survivor of each fast-clear top's draw is the
equivalent mutant of the clear engine (``signoff/pending``). The ECO's top
has 2 cells more than the released fast-clear top in synthesis (28,909),
31 added and 6 removed in the layout, 0.2 ps less setup slack and 0.08 mW
less power.

Memory
------

The sampler's peaks were 18.7 GB for the two slices' sign-offs side by
side, 50.6 GB with 4.0 GB of swap for the ECO's top, 18.8 GB for the base
top and 51.0 GB with 3.9 GB of swap for the fast-clear top
(``runs/memory.rst``).

After the run
-------------

The ECO's check on the released RTL (``make eco-bench-released``) passed in
the run because ``apb_pulse`` failed, and its log shows the bench's own
verdict. It was made stricter after the run, so that it passes only on that
verdict. Excerpts of the ECO's sign-off log are in
``ctc_top_eco_signoff.txt``. The base and fast-clear sign-off logs repeat
those of release 1.0 but for the record check, which compared each figure
with ``runs/signoff.csv`` here.
