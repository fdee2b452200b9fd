Placement of both levels
========================

Both levels were placed with scan flops swapped in, chains stitched by
location after a first global placement, clock gates, 5% derates (10% on the
SRAMs) and the stated uncertainty, with ideal clocks.

First run
---------

With ``PENDING_DEPTH`` at 16 the slice closed at +67.4 ps (worst path
``u_pending.valid[4]`` to the tag SRAM address, 16 cells) and the top at
+113.4 ps. The top die came out 599.4 x 299.7 um, because the width rule
required slices 0 to 2 and a 40 um west margin to lie west of 2W/3. The plan
asks only that slice 3 lie under the notch, east of 2W/3.

Fix
---

The die width now follows the slice row and its margins (12 um west, 5 um
east), slice 3 sits at the east margin, and the west pins stand above the
slice row, beside the APB and reset logic. The slice was rebuilt at depth 20.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - depth 20, narrow die
   * - slice worst slack
     - +67.4 ps
     - +88.2 ps
   * - slice utilization (cells over core less SRAMs)
     - 50.6%
     - 50.8%
   * - top worst slack
     - +113.4 ps
     - +114.8 ps
   * - top die
     - 599.4 x 299.7 um
     - 518.4 x 259.2 um
   * - slice 3 below the notch
     - 64.5 um
     - 40.2 um
   * - longest top scan chain
     - 1,810 flops
     - 1,954 flops

The slice's worst paths now start at ``mc_fill_req_ready`` (+88.2 ps, the
450 ps port budget) and at ``u_pending.valid`` into the arbiter's T register
(+91.4 ps, 14 cells). The top's worst are the controller ports (+114.8 ps)
and the hash from ``p2_request`` to ``p3_target`` (+137.8 ps, 11 cells).

Open
----

The floorplan check fails one item at the top: its chains are 447 of its own
flops plus a slice chain of 1,507, 1,954 in all, against about 1,600. With
the chain order of the plan (17 chains, the top's flops then one slice chain
each) the 29,341 flops average 1,726 a chain, so the target cannot be met
without changing the chain plan. It stands in ``signoff/pending``.
