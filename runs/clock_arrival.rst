Clock arrival between the levels
================================

The top's clock tree feeds its own registers through a chain of
``BUFx4_ASAP7_75t_L`` delay buffers and the four slices through a trunk of
``BUFx12f_ASAP7_75t_L`` repeaters to each slice's ``clk`` pin, behind which
the slice has its own tree. The clock tree script adds delay buffers at the
root of the register branch until the two sides lie within half a buffer of
each other, on estimated wires, taking the slices' insertion from their
timing view. Two documents disagreed on the result. The open list of the
README (section Closed and open) had the top's registers 26 ps after the
slices' at SS, and the clock table of the integration notes (section Clocks
and resets) had them 9 ps before.

We measured both revisions of release 1.0 (commit ``683253e``) on copies of
the released routed layouts in a build folder of our own, in func mode at
SS and FF:

- ``scripts/clock_report.tcl`` with ``CLOCK_STAGE=final`` (the recipe of
  ``make ctc_top-clock_report``), which extracts the top's wires, for the
  top's registers and SRAMs.
- ``scripts/slice_clock.tcl`` at ``LEVEL=ctc_top`` for the arrival and slew
  at each slice pin, and at ``LEVEL=ctc_slice`` for the insertion inside
  the slice, one corner a session (``CORNER``). The slice's port gets the
  slew measured at the pins and no driving cell.
- ``scripts/flat_clock.tcl``, which reads both routed netlists and both
  levels' parasitics as ``scripts/flat_timing.tcl`` does and reports the
  arrival at every register and the worst paths by direction. ``make
  flat-clock`` runs it at func SS and FF (``BUILD=build/fastclear`` for the
  fast-clear revision). Both scripts take the design from
  ``scripts/flat_design.tcl``.

The flat figures reproduce the release's flat timing (setup +45.4 ps base,
hold +9.5 ps base and +8.6 ps fast clear).

Arrivals
--------

Every figure is in ps from the top's ``clk`` pin and is the mean of the
early and late arrival. Clock gates and SRAMs are left out of the
registers.

.. list-table::
   :header-rows: 1

   * - sinks
     - base, SS
     - base, FF
     - fast clear, SS
     - fast clear, FF
   * - top registers, mean (min to max)
     - 424.9 (415.7 to 438.5)
     - 253.0 (245.7 to 269.7)
     - 423.8 (417.1 to 437.6)
     - 255.2 (248.1 to 265.6)
   * - slice ``clk`` pins, slices 0 to 3
     - 254.6, 254.5, 256.2, 255.3
     - 160.4, 160.3, 161.4, 160.7
     - 252.8, 252.7, 253.7, 253.5
     - 159.9, 159.8, 160.4, 160.2
   * - insertion inside the slice, mean (min to max)
     - 160.2 (153.3 to 170.7)
     - 98.7 (92.4 to 107.8)
     - 160.2 (151.3 to 168.7)
     - 98.0 (89.9 to 107.2)
   * - slice registers, pin plus insertion, slices 0 to 3
     - 414.8, 414.7, 416.4, 415.5
     - 259.1, 259.0, 260.1, 259.4
     - 413.0, 412.9, 413.9, 413.7
     - 257.9, 257.8, 258.4, 258.2
   * - slice registers, flat, slices 0 to 3
     - 413.3, 413.2, 414.9, 414.0
     - 258.2, 258.1, 259.2, 258.5
     - 411.6, 411.4, 412.5, 412.3
     - 257.1, 256.9, 257.5, 257.4
   * - top less slices, flat (pin plus insertion)
     - +10.0 to +11.7 (+8.5 to +10.2)
     - -6.2 to -5.1 (-7.1 to -6.0)
     - +11.3 to +12.4 (+9.9 to +10.9)
     - -2.3 to -1.7 (-3.2 to -2.6)

Pin plus insertion runs 0.8 to 1.5 ps later than flat timing, which sees
the real wire and buffer behind each pin rather than the pin capacitance of
the slice's view. The clock report's own slice rows, which add the view's
midpoint between its shortest and longest tree path (160.8 ps at SS and
98.6 ps at FF on the base), fall within 0.6 ps of the pin plus insertion
row. The slice's own clock report must not be used for the insertion. Its
constraints drive ``clk`` through a ``BUFx4_ASAP7_75t_R``, which puts the
routed slice's registers at 180.7 ps (SS) instead of 160.2 ps.

The former clock table is the clock tree stage, read on estimated wires,
and the release's ``cts.odb`` gives exactly its figures. Routing made the
trunk faster than the register branch:

.. list-table:: Top registers less slice registers, mean offset (ps)
   :header-rows: 1

   * - layout
     - base, SS
     - base, FF
     - fast clear, SS
     - fast clear, FF
   * - clock tree stage, estimated wires
     - -9.3 to -8.6
     - -18.6 to -18.0
     - -3.7 to -3.1
     - -10.6 to -10.0
   * - routed, flat timing
     - +10.0 to +11.7
     - -6.2 to -5.1
     - +11.3 to +12.4
     - -2.3 to -1.7

From the estimate to the routed layout, the base's slice pins move from
about 286.6 ps to 255.2 ps at SS and the top's registers from 438.5 ps to
424.9 ps. We could not reproduce the 26 ps of the README. It comes from
the run record Open layout items of the base top (section Flat setup at the
fill request inputs), whose layouts were built before the slice's fill
request skid buffer, not from the released layouts.

Paths that cross the levels
---------------------------

At SS the top's registers are late, so a path from a top register into a
slice loses the offset on setup and a path from a slice into the top gains
it. At FF the sign turns, so a path into a slice loses about 2 to 6 ps of
hold. The worst flat paths of each direction, between registers on
``clk``:

.. list-table::
   :header-rows: 1

   * - direction, check
     - base
     - fast clear
   * - top to slice, setup at SS
     - +103.5, ``u_core_reset.stages[1]`` to ``u_slice3/u_miss.order_tail[1]``
     - +170.3, ``u_crossbar.g_slice[3].u_output.u_output.out_valid`` to
       ``u_slice3/idle``
   * - slice to top, setup at SS
     - +150.1, ``u_slice1/xb_ready`` to
       ``u_crossbar.g_slice[1].u_output.u_output.out_data[40]``
     - +145.3, ``u_slice1/xb_ready`` to
       ``u_crossbar.g_slice[1].u_output.u_output.out_data[106]``
   * - top to slice, hold at FF
     - +44.5, ``u_crossbar.g_slice[1].u_output.u_output.out_data[59]`` to
       ``u_slice1/u_input.out_data[59]``
     - +49.2, ``u_crossbar.g_slice[1].u_output.u_output.out_data[59]`` to
       ``u_slice1/u_input.spare_data[59]``
   * - slice to top, hold at FF
     - +73.8, ``u_slice1/xb_ready`` to
       ``u_crossbar.g_slice[1].u_output.transfer_delayed``
     - +82.0, ``u_slice1/xb_ready`` to
       ``u_crossbar.g_slice[1].u_output.u_output.out_data[81]``

Base, flat, func SS and FF (launch and capture clock, with the 5% derates):

.. code-block:: text

   Startpoint: u_core_reset.stages[1]$_DFF_P_
   Endpoint: u_slice3/u_miss.order_tail[1]$_SDFFE_PP0P_
                         469.3  469.3   clock network delay (propagated)
                         381.1 1381.1   clock network delay (propagated)
                                103.5   slack (MET)

   Startpoint: u_slice1/xb_ready$_SDFF_PP0_
   Endpoint: u_crossbar.g_slice[1].u_output.u_output.out_data[40]$_DFFE_PP_
                         440.8  440.8   clock network delay (propagated)
                         393.9 1393.9   clock network delay (propagated)
                                150.1   slack (MET)

   Startpoint: u_crossbar.g_slice[1].u_output.u_output.out_data[59]$_DFFE_PP_
   Endpoint: u_slice1/u_input.out_data[59]$_DFFE_PP_
                         235.1  235.1   clock network delay (propagated)
                         272.3  272.3   clock network delay (propagated)
                                 44.5   slack (MET)

None of these paths is near the block's limits. The flat limits lie inside
a level or at a port: setup +45.4 ps from ``mc1_fill_valid`` into
``u_slice1/u_fill.mc_fill_ready`` (base) and +45.5 ps from a data SRAM of
slice 3 (fast clear), hold +9.5 ps at a scan input in the slices (base)
and +8.6 ps at ``u_regs.write_data[16]`` in the top (fast clear).

The port paths see the offset through their reference register. In flat
timing the port delays count from a slice register near the mean of all
registers (``u_slice1/u_miss.g_entry[6].mline_q[29]`` at 416.4 ps on the
base at SS), so the top's own inputs and outputs pay it there. Timed alone,
the top counts them from one of its own registers
(``u_port0.u_input.out_data[56]`` at SS), so the inputs into the slices pay it
instead. There the worst setup is +41.9 ps at ``u_slice1/mc_fill_valid``
(base, SS) and the worst hold into a slice +13.7 ps at
``u_slice2/mc_fill_valid`` (base, FF).

Balancing the tree
------------------

Balancing at SS means taking 11.0 ps (base) or 11.9 ps (fast clear) out of
the top's register branch, or adding as much ahead of the slice trunk. The
delay buffers of the branch are 24.2 ps at SS and 14.0 ps at FF on the
routed layout (eight in the base, nine in the fast clear), so FF would move
by 0.58 of the SS step, 6.4 ps or 6.9 ps. Taking every path to move by the
change of the mean offset gives:

.. list-table:: Slack now and balanced at SS, base / fast clear (ps)
   :header-rows: 1

   * - path
     - now
     - balanced
   * - flat, top to slice, setup at SS
     - +103.5 / +170.3
     - +114.5 / +182.2
   * - flat, slice to top, setup at SS
     - +150.1 / +145.3
     - +139.1 / +133.4
   * - flat, top to slice, hold at FF
     - +44.5 / +49.2
     - +38.1 / +42.3
   * - flat, slice to top, hold at FF
     - +73.8 / +82.0
     - +80.2 / +88.9
   * - flat, inputs to top registers, setup at SS
     - +82.4 / +114.6
     - +71.4 / +102.7
   * - flat, top registers to outputs, hold at FF (``cl2_ready``)
     - +20.9 / +15.7
     - +14.5 / +8.8
   * - top alone, inputs to the slices' pins, setup at SS
     - +41.9 / +65.1
     - +52.9 / +77.0
   * - top alone, inputs to the slices' pins, hold at FF
     - +13.7 / +25.9
     - +7.3 / +19.0

The flat limits stay where they are, since none of their paths crosses
the levels or depends on the offset. The gain is about 11 ps of setup at
the slices' controller inputs in the top's own timing. It costs about 6 ps
of hold at the same inputs at FF, where the base would keep 7.3 ps against
the flow's 5 ps hold margin, and in flat timing it costs the top's outputs
as much hold (+8.8 ps on the fast clear, about its present flat limit).

The tree can't do it in whole delay buffers. The released offsets are
within half a buffer (12.1 ps at SS), which is where the clock tree script
stops, and one buffer fewer on the base gives -13.2 ps at SS and -19.5 ps
at FF. It would take a step of about 11 ps at SS, for example a smaller
last delay cell chosen on extracted wires after routing, since the estimate
misses the routed offset by 15 to 20 ps. The corners also scale
differently (the top's registers at FF sit at 0.595 of their SS arrival
and the slices' at 0.625), so a branch balanced at SS is about 12 ps early
at FF. The best split would leave about 7.5 ps at both corners on the base
and 5.6 ps on the fast clear, which gains 3.5 ps and 6.2 ps at SS and gives
up 2.0 ps and 3.6 ps at FF. The
earlier SLVT delay trial in the run record Open layout items of the base
top moved the top's registers later at FF and lost the flat hold at the
client inputs, which is the same trade from the other side.

We leave the tree as it is. Nothing was rebuilt, TT and the shift mode
were not measured, and the estimate treats every register of a level as
moving together.
