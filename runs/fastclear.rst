Fast-clear revision
===================

The fast-clear revision was built from the same flow as the base, with
``VARIANT=fastclear`` selecting its revision package and its build folder
``build/fastclear``. These are the runs that decided something on the way
to its sign-off. The whole sign-off of both revisions is recorded in
``runs/release.rst``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - base cells
     - fast-clear cells
     - worst slack before repair
   * - ``ctc_slice``, first clear RTL
     - 24,949
     - 25,245
     - -76.0 ps on the set-state dirty bits (base -31.5 ps)
   * - ``ctc_slice``, installs taking turns with fills
     - 24,949
     - 24,784
     - -30.4 ps, same path class
   * - ``ctc_slice``, with the fill request skid buffer in both revisions
     - 25,095
     - 25,328
     - met after repair
   * - ``ctc_top``
     - 25,217
     - 28,915
     - +38.8 ps (``u_regs.result_data``, the read mux with the clear registers)

The first slice RTL put the fill's returned line behind an accept signal
that fed the enables of 128 line flops. Loading the line in every idle
cycle in the fast-clear revision, as the address already was, brought the
worst pre-repair path back to the base's class. Both base netlists were
compared byte for byte with the signed-off ones after each change that
stood behind the revision package, and were identical.

Slice layout in the frozen outline
----------------------------------

The base floorplan sizes the core from the cell area and places pins with
the pin placer, whose result follows the netlist. The fast-clear slice
takes die, rows, SRAM places and pins from the frozen floorplan instead
(``flow/ctc_slice_floorplan.def``). On the base netlist that mode gave a
floorplan DEF byte-identical to the base's, and every stage through
placement identical too.

The first fast-clear slice reached GDS with flow slack of +42.4 ps setup and
+11.4 ps hold, 50.9% utilization at placement (at most 57% for this
revision, the plan's 55% and its tolerance) and 3.5% SLVT. Its sign-off
checks other than the bench passed, at +50.3 ps setup, +10.5 ps hold and
37.4 mW on the sustained workload. The abstract check found its LEF equal
to the base's, pin for pin.

Top pins
--------

The first fast-clear top reached GDS with the slices in their places, but
the abstract check, once it compared the top's pins too, found 99 of the
128 west-edge pins (APB, clocks, resets, scan) in other places than the
base's, because the pin placer had placed them for the new netlist:

.. code-block:: text

   top pin scan_in[9] ('INPUT', 'PLACED', '42', '137964', ...) against ('INPUT', 'PLACED', '42', '138348', ...)
   top pin test_mode ('INPUT', 'PLACED', '42', '199212', ...) against ('INPUT', 'PLACED', '42', '200556', ...)
   abstract check: FAIL, 99 differences

The top's floorplan now takes those pins from the base's top floorplan DEF
for a later revision, and the check reads ``PASS, 558 slice pins, 4
ctc_slice placements and 2138 top pins equal``. A copy of the base's DEF
with ``psel`` moved by 0.432 um fails it.

A clear cut by an APB reset
---------------------------

The bench's ``clear_reset`` run first failed on the fast-clear RTL: an APB
reset cut a 128-line start while slice 1 was held by eight misses with a
ninth behind them, and the first ``STATUS`` read after the reset returned
``CLEAR_BUSY`` = 0 while the clear's effect showed later. The trace showed
the start taking effect four core cycles after its decode and every slice
taking its one clear command, slice 1 into its input register, so
``CLEAR_BUSY`` had rightly fallen about 45 cycles before the read could
reach the core. The bench had taken a blocked slice to take nothing on
``xb_*``. With 256 lines (two commands for each slice) the run passes in
both simulators, and the RTL was not changed.

First sign-off of the top
-------------------------

The sign-off command's checks other than the bench, coverage, mutants, gate
runs, power, IR and DRC ran on the fast-clear top before the whole run, at
commit ``3e70eee``: every one passed, with +68.2 ps setup and +8.2 ps hold,
28,907 cells of its own and 6,064 um2 of cell area in the same 134,370 um2
box. The goals check failed only because that run measured no bench
figure.

Not run here
------------

The fast-clear revision's hand-off views are written by ``make handoff``
after the release run. No gate-level run of the clear cases beyond the
sign-off command's own was made.
