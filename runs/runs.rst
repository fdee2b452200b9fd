Runs
====

One row a run that decided something. Timing is at SS in func mode with 5%
derates, 10% on the typical-only SRAM views and the stated uncertainty.
Before the clock tree the clocks are ideal, so hold, overflow and DRC are
not yet measured (n/m). Routed figures are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``synthesis`` depth 16
     - synthesis, both levels
     - +15 slice, +5 top (estimate)
     - 0
     - n/m
     - n/m
     - n/m
     - slice 23,533 cells, top 25,307 cells
   * - ``synthesis`` depth 20
     - synthesis, slice
     - +3 (estimate)
     - 0
     - n/m
     - n/m
     - n/m
     - slice 24,949 cells
   * - ``placement`` first
     - detailed placement, both levels
     - +67.4 slice, +113.4 top
     - 0
     - n/m
     - n/m
     - n/m
     - slice 106.3 x 108.0 um core, top 599.4 x 299.7 um die
   * - ``placement`` depth 20
     - detailed placement, both levels
     - +88.2 slice, +114.8 top
     - 0
     - n/m
     - n/m
     - n/m
     - slice 12,131 um2 core, 50.8%; top 518.4 x 259.2 um die
   * - ``routing`` slice
     - GDS, whole sign-off
     - +59.5
     - 0
     - +8.2 (FF)
     - 0 over capacity
     - 0
     - 4,624 um2 cells, 114.48 x 110.16 um die
   * - ``routing`` top
     - GDS, whole sign-off
     - +5.3
     - 0
     - +7.3 (FF)
     - 1 track
     - 9,252 (grid vias)
     - 5,402 um2 cells, 134,369 um2 die
   * - ``second pass`` top
     - GDS, sign-off in parts
     - +22.2
     - 0
     - +10.8 (FF)
     - 0 router violations
     - 0 judged
     - 5,426 um2 cells, 25,209 synthesized
   * - ``make signoff`` clean
     - GDS, whole sign-off of both levels
     - +59.5 slice, +22.2 top
     - 0
     - +8.2 slice, +10.8 top (FF)
     - 0 router violations
     - 0 judged
     - both levels SIGNOFF PASS
   * - ``mutants``
     - mutation check of the slice RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 of 2 items, 3 survivors

   * - ``grid 2.16`` top, base
     - GDS, flat timing, sign-off IR, slack and electrical
     - +7.4 top, flat +10.4
     - 0
     - +7.8 (FF)
     - 6 tracks before repair
     - 0 router violations
     - IR 1.547% VDD, 1.444% VSS
   * - ``regions`` top, base
     - global route
     - +9.1
     - 0
     - n/m
     - 6,274 tracks first route
     - n/m
     - 466,452 um wire (middle 413,481 um)
   * - ``fill request skid`` base
     - GDS both levels, flat timing
     - flat +45.4
     - 0
     - flat +9.5 (FF)
     - 0
     - 0
     - slice 25,095 cells in the frozen outline
   * - ``fast clear`` first layout
     - GDS both levels, sign-off without bench
     - +50.3 slice, +68.2 top
     - 0
     - +10.5 slice, +8.2 top (FF)
     - 0
     - 0
     - slice 50.9%; 99 top pins off the base's, then frozen
   * - ``release`` ``make signoff``, base
     - GDS, whole sign-off of both levels
     - +55.5 slice, +47.5 top, flat +45.4
     - 0
     - +9.1 slice, +8.8 top, flat +9.5 (FF)
     - 0
     - 0 judged
     - both levels SIGNOFF PASS
   * - ``release`` ``make signoff``, fast clear
     - GDS, whole sign-off of both levels
     - +51.1 slice, +68.2 top, flat +45.5
     - 0
     - +10.3 slice, +8.2 top, flat +8.6 (FF)
     - 0
     - 0 judged
     - both levels SIGNOFF PASS (the top in a second run, its first RTL proof killed for memory)

   * - ``APB reset ECO`` on the released fast-clear top
     - GDS, whole sign-off in the release 1.1 run
     - +67.9 top, flat +45.5
     - 0
     - +8.2 top, flat +8.6 (FF)
     - 0
     - 0 judged
     - SIGNOFF PASS; 31 cells added, 6 removed, 63 nets rerouted
   * - ``release 1.1`` ``make signoff``, clean checkout of ``ef185d9``
     - GDS, whole sign-off of both levels of both revisions and the ECO
     - base +55.5 / +47.5, fast clear +51.1 / +68.2, ECO +67.9
     - 0
     - base +9.1 / +8.8, fast clear +10.3 / +8.2, ECO +8.2 (FF)
     - 0
     - 0 judged
     - five configurations SIGNOFF PASS, 38 of 38 steps, 223 minutes

   * - ``period study``: released fast-clear layouts at 0.888 ns as they
       are
     - timing only, both levels and flat
     - -66.5 slice, -46.9 top, flat -66.5
     - 4,330 endpoints flat
     - n/m
     - n/m
     - n/m
     - SRAM reads, same-line check and issue, miss bookkeeping and the
       controller inputs fail; client ports and level boundary pass
   * - ``speed grade 1125`` first build, released budgets
     - final, slice
     - +48.2 (flow)
     - 0
     - +10.7 (FF, flow)
     - 223 tracks (the released slice 23), routed clean
     - 0
     - 25,244 cells, 7.6% SLVT at placement
   * - ``speed grade 1125`` with the controller budgets moved, both levels
     - GDS, whole sign-off of both levels (bench items open)
     - +40.7 / +16.6, flat +6.4
     - 0
     - +9.4 / +7.4, flat +7.5 (FF)
     - 223 / 7 tracks, routed clean
     - 0 judged
     - both SIGNOFF OPEN: the locked bench fails ``flush_miss`` and
       ``clear_traffic`` at 0.888 ns, with gate-level runs, coverage and
       mutants that need it

   * - ``make signoff-1125``, clean checkout of ``6ee7ee8``
     - GDS, whole sign-off of the grade and its own checks
     - +40.7 / +16.6, flat +6.4
     - 0
     - +9.4 / +7.4, flat +7.5 (FF)
     - as the working build
     - 0 judged
     - 16 of 16 steps in 98 minutes; both SIGNOFF OPEN on the bench items;
       layouts byte for byte the working build's

   * - ``make signoff-base``, clean checkout of ``02b9b6f``
     - GDS, whole sign-off of both base levels and their own checks
     - +55.5 / +47.5, flat +45.4
     - 0
     - +9.1 / +8.8, flat +9.5 (FF)
     - as release 1.1
     - 0 judged
     - 14 of 14 steps in 158 minutes, both SIGNOFF PASS with the lock not
       compared (clone outside the working repository's folder); at
       ``6ee7ee8`` the top had failed ``levels`` and ``record`` with its
       slice signed off beside it
   * - ``make signoff-fastclear``, clean checkout of ``02b9b6f``, top at two
       threads
     - sign-off of the top, unfinished
     - n/m
     - n/m
     - n/m
     - n/m
     - 100 of 271 DRC windows
     - slice SIGNOFF PASS; the top's DRC deck ran two windows at a time and
       would have taken the part to about six hours: tops back to four
       threads
   * - ``make signoff-fastclear``, clean checkout of ``bc18211`` next to
       the working repository, top at four threads
     - GDS, whole sign-off of both fast-clear levels and their own checks
     - +51.1 / +68.2, flat +45.5
     - 0
     - +10.3 / +8.2, flat +8.6 (FF)
     - as release 1.1
     - 0 judged
     - 16 of 16 steps in 2 h 58 min, both SIGNOFF PASS with the lock
       compared; top 7,785 s
   * - ``make signoff-base``, clean checkout of ``bc18211`` next to the
       working repository
     - GDS, whole sign-off of both base levels and their own checks
     - +55.5 / +47.5, flat +45.4
     - 0
     - +9.1 / +8.8, flat +9.5 (FF)
     - as release 1.1
     - 0 judged
     - 14 of 14 steps in 2 h 29 min, both SIGNOFF PASS with the lock
       compared
   * - ``make signoff-eco``, clean checkout of ``bc18211`` next to the
       working repository, top at eight threads
     - the ECO to GDS, sign-off of the fast-clear slice and the ECO's top,
       own checks
     - +67.9, flat +45.5
     - 0
     - +8.2, flat +8.6 (FF)
     - as release 1.1
     - 0 judged
     - both SIGNOFF PASS, top 3,929 s at 60 GB with 13 GB of swap; 8 of 10
       steps: the top's floorplan and scan checks found no slice chain
       lengths (fixed at ``bed0daa``); tops to eight threads at ``67aae2a``
   * - ``make signoff-mend``, clean checkout of ``b3c5e0b`` next to the
       working repository, tops at eight threads
     - the register block mend on the three released tops to GDS, sign-off
       of both slices and the three mended tops, own checks
     - base +47.0, fast clear +68.0, ECO +66.5; flat +45.4 / +45.5 / +45.5
     - 0
     - +8.8 / +9.3 / +9.3, flat +9.5 (FF)
     - as released
     - 0 judged
     - 29 of 29 steps in 2 h 3 min, all five SIGNOFF PASS with the lock
       compared; 71, 110 and 106 cells added

Records: ``synthesis.rst``, ``placement.rst``, ``mutants.rst``,
``routing.rst``, ``second_pass.rst``, ``signoff_all.rst``,
``base_top_items.rst``, ``fastclear.rst``, ``release.rst``,
``clock_arrival.rst``, ``eco_apb_reset.rst``, ``memory.rst``,
``release11.rst``, ``grade1125_first_timing.rst``, ``grade1125.rst``,
``grade1125_bench.rst``, ``release12.rst``, ``mend_core_regs.rst``; sign-off
excerpts of the release run in ``ctc_slice_signoff.txt``,
``ctc_top_signoff.txt``, ``ctc_slice_fastclear_signoff.txt`` and
``ctc_top_fastclear_signoff.txt``, and of the ECO's sign-off in the release
1.1 run in ``ctc_top_eco_signoff.txt``, and of the grade's in
``ctc_slice_1125_signoff.txt`` and ``ctc_top_1125_signoff.txt``, and of the
mended tops' in ``ctc_top_base_regs_signoff.txt``,
``ctc_top_fastclear_regs_signoff.txt`` and ``ctc_top_eco_regs_signoff.txt``.
