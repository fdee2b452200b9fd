Speed grade 1125: first build and sign-off
==========================================

Speed grade 1125 was built with ``make GRADE=1125 ctc_top-gds`` from the
released RTL with the APB reset patch applied to a copy, at a ``clk``
period of 888 ps, through the same stage scripts and settings as the
released revisions: the frozen slice floorplan, the base top's floorplan
with its pins, scan swap and stitching, power grid, placement, the
designed clock trees, routing, the ECO stage and GDS. Nothing in the flow
was changed for the grade except the period and the slice's port budgets.

The released layouts had missed 888 ps by 66.5 ps in the slice and by
46.9 ps at the top (``runs/grade1125_first_timing.rst``). Synthesis at the
new period, with the released budgets, gave the slice 25,244 cells
against the released 25,322 and 7.6% SLVT at placement against 5.6%, and
that alone closed the slice (+48.2 ps in the flow's own final timing). The
controller ports had 67 ps to spare in that slice, so the budgets moved
50 ps in and 30 ps out to the top (``doc/plan.rst``, section Speed grade
1125), and both levels were built again with them: 25,476 cells and 8.3%
SLVT in the slice.

.. list-table:: Setup and hold by stage (ps, SS setup and FF hold as the flow reports them; routed rows from the sign-off command)
   :header-rows: 1

   * - stage
     - slice setup
     - slice hold
     - top setup
     - top hold
   * - synthesis (estimate, ideal clocks)
     - -28.0 (first build, released budgets)
     - n/m
     - -22.9
     - n/m
   * - placement (ideal clocks)
     - +63.9
     - n/m
     - +78.6
     - n/m
   * - clock tree
     - +18.3
     - +5.3
     - +2.8
     - +5.7
   * - global route
     - +20.3
     - +6.1
     - +15.7
     - +6.9
   * - final, flow's extraction
     - +36.4
     - +9.5
     - +13.7
     - +7.5
   * - sign-off command
     - +40.7
     - +9.4
     - +16.6
     - +7.4

Flat timing across both levels (``make GRADE=1125 flat-timing``): func SS
setup +6.4 ps, func FF hold +7.5 ps, shift SS +200.5 ps, shift FF hold
+7.5 ps. The worst flat path is ``mcN_fill_valid`` into
``u_fill.state[1]`` of each slice, a controller input through the top's
port buffer into the slice, which the moved budget now shares.

Global routing of the slice ended with an overflow of 223 tracks on 205
gcell edges, against 23 for the released slice, with 4,733 um2 of cells
against the released 4,688 um2 after repair; detailed routing finished
with no violation and the sign-off DRC passed. The top's overflow was 7
tracks.

Sign-off of the grade
---------------------

Both grade configurations were run whole with ``--record`` on this
commit's layouts. Every check that does not depend on the bench passes:
timing at every corner and mode, the frozen outline, pins, pin order and
(top) slice places against the released fast-clear layouts, equivalence
with the synthesized netlist and the RTL, structure, crossings, grid,
routing, power, IR, DRC and LVS. The bench fails ``flush_miss`` and
``clear_traffic`` at 0.888 ns (``runs/grade1125_bench.rst``), and with them
the gate-level runs of those entries; coverage and mutants do not run,
because they need every bench entry to pass. These items stand in
``signoff/pending``, so both runs end SIGNOFF OPEN (in the working runs
the top's ``levels`` check read an earlier slice run that had ended FAIL
before these items were listed; in the clean run below it reads the slice's
OPEN run and is open too). The frozen check found no change of ports,
pins, pin order, outline or slice places against the released top, and all
four goals pass (``bench_slice_gbps`` 127.6, ``slice_gbps_at_clock``
143.69, hit latency 9, die area). The excerpts ``ctc_slice_1125_signoff.txt`` and
``ctc_top_1125_signoff.txt`` are those of the clean run below.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup / hold slack (ns)
     - 0.0407 / 0.0094
     - 0.0166 / 0.0074
   * - static IR drop, VDD / VSS (SRAMs at 2.81 mW)
     - 0.657% / 0.630% (at most 1%)
     - 1.737% / 1.620% (at most 2%)
   * - power on the sustained workload at TT
     - 41.86 mW
     - 209.16 mW with the four slices
   * - cells
     - 25,465 (SLVT 8.3% and utilization 52.2% at placement)
     - 29,637 of its own (ceiling 34,000; SLVT 4.4% at placement)
   * - ``bench_slice_gbps``, ``slice_gbps_at_clock``
     - 127.6, 143.7 GB/s
     - 127.6, 143.7 GB/s

Own checks on the grade (``make GRADE=1125 ...``): floorplan checks of both
levels pass (slice 13 of 13, top 24 of 24: channels 9.94 um, slice 3
40.23 um below the notch), scan shift through all 4 slice chains and all
17 top chains passes (1,526 to 1,529 flops in the slice, 2,003 to 2,017 on
top chains 0 to 15, 86 on chain 16), the four-state reset check passes,
the clock reports were written, and the abstract check against the
released fast-clear slice's LEF and top's DEF passes (558 slice pins, 4
slice places and 2,138 top pins equal).

Attempts
--------

One attempt was needed: synthesis at the new period in the shared flow,
then the budgets moved once. No SLVT limit, placement change, useful skew
or RTL change was called for, and the 25% SLVT share was not approached.
The smallest margins are the flat controller inputs (+6.4 ps) and hold at
the top (+7.4 ps at FF).

From a clean checkout
---------------------

``make signoff-1125`` was run in a fresh clone of commit ``6ee7ee8``
with an empty build folder and ``scripts/memory_sample.py`` beside it, with
``make ci`` (33 of 33 passed, about 26 minutes) beside its first half. All
16 steps passed in 98 minutes: it built the base slice and the base top's
floorplan, the released fast-clear layouts and the grade, ran both grade
sign-offs (slice 995 s at six threads, top 4,130 s at four) and the
grade's own checks. Both sign-offs ended SIGNOFF OPEN on the bench items
alone, with the figures of the working runs (record 18 of 18 and 20 of 20
within 2%). The grade's netlists, DEFs and slice Liberty came out byte for
byte those of the working build above.

The grade top's own processes reached 46 GB at four threads (the
``mutants`` check's RTL read 21.8 GB, the command's process 16 to 19 GB,
``routing`` 7.6 GB, ``ir`` 2.7 GB), with 5.8 GB of swap, while nothing else
ran. The parts of ``make signoff`` now run it at two threads, like the
fast-clear tops (``runs/memory.rst``).

In the same clone ``make gds`` and ``make eco-gds`` then rebuilt the base
revision and the ECO. With the constraints now taking the period as a
variable, every released layout came out as in the release 1.1 run:
netlists and DEFs byte for byte, and each GDS equal record for record except
for the dates in its library and cell headers (compared by a short script
outside the repository).
