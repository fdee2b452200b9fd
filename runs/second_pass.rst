Second pass on the top
======================

The second pass took four changes through the top. Three came from the
first whole sign-off of the top, and one from a bench run written for the
second review of the plan (``doc/design_review.rst``, DR13 to DR16). The
slice's RTL did not change.

Crossbar credits
----------------

``+test=port_stream`` streams hits from one port to one slice, then from
each port to its own slice. It failed on the frozen RTL:

.. code-block:: text

   BENCH FAIL hit stream below 126.7 GB/s: slice 0 at 85.31 GB/s from port 0

Every port was accepted on exactly 1,333 of 2,000 cycles. A two-entry queue
returned its credit through a register, so a credit came back to the port
three cycles after the push that took it. The queue now returns the credit
from the arbiter's pop without a register, and the port's credit register
takes it. The loop is two cycles, and both figures of the run read 128.00
GB/s. The three other review runs (``set_race``, ``replay_room``,
``flush_miss``) passed before and after the change.

The credit wire now starts a few gates behind registers and crosses from
the middle of the die to each port. Synthesis gave 25,217 cells (25,299
before, 16 flops fewer), and the top's sign-off setup slack at SS was
+12.3 ps after routing, so the wire costs nothing visible.

Reset crossing
--------------

The crossing check found 521 paths from ``rst_n`` into the core flops and
the slices' ``rst_n`` pins in func mode. Synthesis had built the reset
synchronizer's test mux as an OA222 with the consensus term
``rst_n OR stages[1]``, which leaves ``rst_n`` in the cone with
``test_mode`` at 0. The mux is now an inverter and an AO22 from the kit,
instantiated in the wrapper. The crossing check passes with no entry beyond
the two-flop synchronizers.

Scan inputs of the slices
-------------------------

Stitching joins the end of the top's own part of each chain to a slice's
``scan_in`` pin, so the 16 pins differed from the RTL and from the
synthesized netlist, and the sign-off command's scan entry can list only
top ports. With those pins different, the random runs also left the ports'
``p3_target`` registers undecided. The RTL now ANDs each slice's
``scan_in`` with ``scan_en``, and stitching moves that gate's input from
the ``scan_in`` port to the chain. The slices then see 0 at these pins
outside shift in the RTL and in the layout alike.

.. list-table::
   :header-rows: 1

   * - check
     - first top sign-off
     - second pass
   * - crossings
     - 521 unlisted paths from ``rst_n``
     - pass
   * - equiv, macro inputs
     - 16 of 1,348 differ
     - pass, 6 of 6
   * - rtl, macro inputs and registers
     - 16 differ, 16 registers undecided
     - pass
   * - ``port_stream`` (bench)
     - 85.31 GB/s
     - 128.00 GB/s
   * - flat timing, func SS setup / FF hold
     - -9.6 / +7.4 ps
     - +29.2 / +8.9 ps

Flat timing
-----------

The flat run reads both routed netlists with the slices' own parasitics.
Its worst path at func SS runs from ``mc3_fill_req_ready`` into
``u_miss.mc_fill_req_addr`` of slice 3, as before. The first routed top put
two BUFx2 hold buffers and a port buffer on that input (about 67 ps). The
rebuilt top with the new grid has a port buffer and one BUFx3 (about 32 ps),
and the path meets by 29.2 ps. Hold is +8.9 ps at FF, and shift mode passes
at both corners. The margin rests on the top's hold repair at that input,
which no script holds to a bound.

Top power grid
--------------

The first grid joined M6 straight to M9. The grid generator leaves such a
stack out wherever an M8 strap runs over the M6 strap, and with M6 at a
5.4 um pitch and 1.6 um M8 straps at 10.8 um, every core VDD M6 strap lay
under M8 while the VSS straps lay in the gaps. The core got 41 VDD stacks
against 1,077 on VSS, so the top's own rows drew VDD through the cell
rails. The stacks' 1.6 um M7 landings broke the M7 width rule, and their
bar cuts, spread to 0.322 um by the 0.078 um cut pitch, stood 34 nm apart
against 45.

The grid now has M7 straps of its own and a connect for each layer pair
(``doc/plan.rst``, section Power grid and IR drop), and the sign-off
configuration gives the 44 bump sites of each rail as IR sources. A first
try with M7 at a 5.4 um pitch read 2.10% on VDD at slice 3. At 2.7 um:

.. list-table::
   :header-rows: 1

   * - figure
     - first top sign-off
     - second pass
   * - M6 to M7 vias, VDD / VSS
     - 881 / 2,001 (stacks)
     - 7,670 / 7,595
   * - M8 to M9 vias, VDD / VSS
     - 1,403 / 2,487
     - 3,857 / 3,949
   * - M7.W.2, V6.S.1-2-3 markers
     - 596, 8,656
     - 0, 0
   * - IR drop, VDD / VSS (limit 2%)
     - 395% / 1.1%
     - 1.56% / 1.58%

The worst drop sits at the slices' centres, where the solver draws each
slice's 37.3 mW. The deck's unjudged markers rose from 130,626 to 679,344,
mostly V7.M8.AUX.2 and V6.M7.AUX.2 at the many more grid vias; the sign-off
command counts them as stock markers. These grid figures come from a
drc and ir run on a second build of the same netlist, whose slices were the
signed-off ones; the whole runs are in ``runs/runs.rst``.
