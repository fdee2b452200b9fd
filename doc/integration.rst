Lauter-CTC integration notes
============================

Lauter-CTC is delivered as the hardened block ``ctc_top``, which contains
four hardened ``ctc_slice`` instances. The chip carries three ``ctc_top``
instances, one per memory partition. Each one sits in front of four 32-bit
GDDR7 controllers of the 384-bit bus, and its four client ports connect to
four L2 slices. Fields, opcodes, registers and reset behaviour are defined in
the interface specification. These notes cover what the chip must provide.

Placement
---------

``ctc_top`` has an L-shaped outline whose north-east notch is left for the
copy-engine tile. Its pins are placed by edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - connects to
   * - north, west of the notch
     - ``cl0_*`` to ``cl3_*``, ``cl0`` westmost
     - four L2 slices
   * - south
     - ``mc0_*`` to ``mc3_*`` in order from west to east, each under its
       slice
     - controllers 0 to 3 of the partition
   * - west
     - APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - chip APB, clock and reset tree, test controller
   * - east and notch edges
     - none
     - none

The block uses every metal layer up to M9 over its whole area (signals up to
M7, power on M8 and M9), so chip wiring passes around it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - ``clk``
     - 1.0 GHz in function, 100 MHz in scan shift
     - core clock, shared with the controllers' interface
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - none
     - core reset, active low, asynchronous at the pin
   * - ``presetn``
     - none
     - APB reset, active low, asynchronous at the pin

Both resets are synchronized inside the block, and both clocks must run while
their reset is low. At power-up we expect this order:

#. Supplies come up with ``rst_n`` and ``presetn`` low and ``scan_en`` and
   ``test_mode`` at 0.
#. ``clk`` and ``pclk`` start. The four controllers are held in reset with
   ``rst_n``.
#. ``rst_n`` stays low for at least 3 ``clk`` cycles and ``presetn`` for at
   least 3 ``pclk`` cycles (any length with the APB reset ECO). They can be
   released in either order, and the controllers leave reset with
   ``rst_n``.
#. The block clears its descriptor tables (256 ``clk`` cycles) and then sets
   ``STATUS.READY`` and opens the client ports.

The APB master must be reset with ``presetn``, so that ``psel`` and
``penable`` are 0 at every ``pclk`` edge at which it is low. A master that
holds an access across ``presetn`` has it taken again afterwards, in every
revision.

Either reset may also be applied alone later. What each one does alone is
given in the interface specification, section Reset and initialization.

The block has its own clock trees, so the chip delivers ``clk`` and ``pclk``
to the west-edge pins only. From ``clk`` the top's tree feeds its own
registers through a chain of delay buffers, and a separate trunk feeds the
four slices, each of which has its own tree from its ``clk`` pin. The table
gives the clock arrival in ps from the top's ``clk`` pin on the routed
layouts of release 1.0 (commit ``683253e``) with extracted wires. Every
figure is the mean of the early and late arrival, and clock gates are left
out of the registers.

.. list-table::
   :header-rows: 1

   * - sinks
     - base, SS
     - base, FF
     - fast clear, SS
     - fast clear, FF
   * - top registers on ``clk``, mean (min to max)
     - 424.9 (415.7 to 438.5)
     - 253.0 (245.7 to 269.7)
     - 423.8 (417.1 to 437.6)
     - 255.2 (248.1 to 265.6)
   * - descriptor SRAMs
     - 432.2 to 464.2
     - 257.3 to 284.4
     - 433.2 to 454.9
     - 261.1 to 274.2
   * - slice ``clk`` pins, slices 0 to 3
     - 254.5 to 256.2
     - 160.3 to 161.4
     - 252.7 to 253.7
     - 159.8 to 160.4
   * - insertion inside the slice from its ``clk`` pin, mean (min to max)
     - 160.2 (153.3 to 170.7)
     - 98.7 (92.4 to 107.8)
     - 160.2 (151.3 to 168.7)
     - 98.0 (89.9 to 107.2)
   * - slice registers, pin plus insertion, mean of each slice
     - 414.7 to 416.4
     - 259.0 to 260.1
     - 412.9 to 413.9
     - 257.8 to 258.4
   * - slice registers in flat timing, mean of each slice (all four, min
       to max)
     - 413.2 to 414.9 (406.3 to 425.4)
     - 258.1 to 259.2 (251.8 to 268.3)
     - 411.4 to 412.5 (402.5 to 421.0)
     - 256.9 to 257.5 (248.8 to 266.7)
   * - top registers less slice registers, flat (pin plus insertion)
     - +10.0 to +11.7 (+8.5 to +10.2)
     - -6.2 to -5.1 (-7.1 to -6.0)
     - +11.3 to +12.4 (+9.9 to +10.9)
     - -2.3 to -1.7 (-3.2 to -2.6)

The slice pins are read on the top's routed layout. The insertion inside
the slice is read on the slice's routed layout, with the slew that the
top's trunk gives at the pin (17.4 ps at SS, 10.4 ps at FF) and no driving
cell on the slice's ``clk`` port, and is added to the arrival at each pin.
Flat timing reads both routed netlists with the parasitics of both levels
and gives the arrival at each slice register directly. The two ways agree
within 1.5 ps. Note that ``make ctc_slice-clock_report`` gives about 20 ps
more inside the slice (180.7 ps at SS on the routed layout), because the
slice's constraints drive ``clk`` through a ``BUFx4_ASAP7_75t_R``, so its
figures must not be added to the pin arrival. ``make ctc_top-clock_report`` reads the clock
tree stage with estimated wires by default, which puts the top's registers
at 438.5 ps and the slices' registers at 447.1 to 447.8 ps (base, SS). The
routed trunk is about 31 ps faster than that estimate and the routed
register branch about 14 ps faster.

At SS the top's registers therefore see the clock 10 to 12 ps after the
slices' registers, and at FF 2 to 6 ps before them. Every register path
between the two levels keeps at least 103 ps of setup slack at SS and 44 ps
of hold slack at FF in flat timing, so the offset does not limit the block.
The paths, and what a closer balance would gain and cost, are given in the
run record Clock arrival between the levels.

The port budgets under Port timing count from a register near the mean
arrival at the top's registers (424.9 ps at SS and 253.0 ps at FF on the
base revision), so the chip's clock at the ``clk`` pin must be balanced
against the controllers' and the L2 slices' clocks by that insertion delay.
The APB ports are timed in the same way against ``pclk``.

APB accesses cross into the core clock through a four-phase request and
acknowledge handshake with two-flop synchronizers. An access therefore takes
several ``pclk`` cycles with ``pready`` low, and a fast-clear start waits a
few more core cycles for its check. Neither clock needs a fixed relation to
the other.

Software bring-up
-----------------

#. Poll ``STATUS`` until ``READY`` is 1. While the tables are being cleared
   an access completes with ``pslverr`` = 1 and reads 0, so a read with an
   error means "not ready yet".
#. Program the hash masks (``HASH_MASK_l_k``) while ``STATUS.IDLE`` is 1,
   which after reset means before any client sends traffic.
#. Write each descriptor as ``DESC_LO_e`` and then ``DESC_HI_e``. The high
   word's write stores the whole entry into all four tables, so the low word
   alone has no effect. Software folds the surface's base address into
   ``comptag_offset``, as the interface specification describes under
   Surface descriptors.
#. Before changing any hash mask later, stop client traffic, write
   ``CTRL.FLUSH`` and wait until ``STATUS.FLUSH_BUSY`` is 0 and
   ``STATUS.IDLE`` is 1. A new mask moves data lines to other channels, so
   no metadata may stay cached or in flight under the old one.

In the fast-clear revision software clears the compression state of a
range of data lines with the clear registers at 0x040 to 0x054 (interface
specification, section Fast clear):

#. Write ``CLEAR_SURFACE``, ``CLEAR_FIRST_LO``, ``CLEAR_FIRST_HI``,
   ``CLEAR_COUNT`` and ``CLEAR_CODE``.
#. Write 1 to ``CLEAR_START``. A start that is refused (code 0 or 8 to 15, a
   zero count, a range past the top of the address space, a surface that is
   not compressible, a clear or a flush busy) completes with ``pslverr`` = 1
   and does nothing.
#. Poll ``STATUS`` until ``CLEAR_BUSY`` is 0. Client requests sent after
   that read see the cleared code.

The cleared code is the register field ``CLEAR_CODE[3:0]``, which takes any
of the reserved states 1 to 7. The encoding awaits the driver architecture's
approval, so it is programmed by software and needs no change of the RTL
when it is fixed. A flush may be started once ``CLEAR_BUSY`` is 0, and it
writes the cleared lines back.

Descriptors may be rewritten during traffic, with the outcome the interface
specification gives under Order and meeting points. Writes must use
``pstrb`` = 4'b1111. ``STATUS.ERR_OPCODE`` and ``STATUS.ERR_NONCOMP`` are
sticky and cleared by writing 1.

Controller obligations
----------------------

Each controller has five obligations toward its slice.

* It never returns more command credits than the commands it has been sent
  (the slice starts with 16 after reset), and it takes every command sent,
  because the command port has no ready.
* It returns fill data in the order of its fill requests, one transfer for
  each request.
* It completes an accepted write-back ahead of any later fill request for
  the same address, and write-backs of one address in the order it
  accepts them.
* It accepts write-backs and returns command credits without waiting for
  the slice to take fill data, because the slice can hold
  ``mc_fill_ready`` at 0 until a write-back is accepted or credits return.
* It is reset with the core, because the slice restarts its credits and
  drops write-backs not yet accepted when ``rst_n`` is applied.

The two commands of a decompress arrive in consecutive command cycles.

Port timing
-----------

The block is timed with the following outside delays on every edge of
``clk`` (or ``pclk`` for APB). Minimum delays are 0. Every input is assumed
to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - clock
   * - ``clN_*``
     - 500 ps
     - ``clk``
   * - ``mcN_*``
     - 400 ps
     - ``clk``
   * - APB
     - 4 ns
     - ``pclk``
   * - every port in scan shift
     - 4 ns
     - ``clk`` or ``pclk`` at 100 MHz

Power and IR drop
-----------------

The block has one supply pair (``VDD``, ``VSS``) with its top straps on M8
and M9. We assume the chip grid joins our M9 at bump sites on a 50 um grid.
Inside the block, static IR drop is held to 2% of the supply from those sites
to the slices and 1% within each slice, so the block stays within 3% per
rail. The chip's own drop to the bump sites is not part of it. Each of the
28 SRAMs is taken at 2.5 mW (70 mW in all), and logic power comes from the
sustained workload's activity, so the IR figures are estimates.

On the sustained workload (four ports at full rate, all hits) the sign-off
command gives, at TT, from the release run (``runs/release.rst``):

.. list-table::
   :header-rows: 1

   * - revision
     - each slice
     - whole block, four slices included
     - static IR drop, VDD / VSS (top, slice)
   * - base
     - 37.1 mW
     - 184.4 mW
     - 1.54% / 1.44%, 0.59% / 0.56%
   * - fast clear
     - 37.5 mW
     - 187.4 mW
     - 1.56% / 1.45%, 0.59% / 0.56%

These figures rest on estimates in three places. The kit's SRAM views are
characterized at the typical corner only, so every path through an SRAM is
timed with a doubled derate, and its power is the 2.5 mW per SRAM that the
specification gives. The IR figures assume the bump sites named above. The
activity comes from a zero-delay simulation, so glitch power is left out.

Speed grade 1125
----------------

Speed grade 1125 is the fast-clear revision with the APB reset change,
built for a ``clk`` period of 0.888 ns. For the chip it changes the
following, and nothing else.

* Clock. ``clk`` runs at 1.125 GHz in ``func``; ``shift`` and ``pclk``
  stay at 10 ns, and the uncertainty stays 30 ps setup and 10 ps hold.
* Port timing. The outside delays in the table above are absolute and stay
  (500 ps on the client ports, 400 ps on the controller ports, 4 ns on
  APB), so the chip's logic and wires in front of and behind the block
  keep the same budget inside a shorter cycle. The crossings between
  ``pclk`` and ``clk`` and the resets are bounded at 0.888 ns.
* Views. Both levels have new netlists, layouts, Liberty views, SPEF and
  SDC; the grade's hand-off SDC gives a period of 888 ps and the port
  delays at that period. The slice's Liberty views come from the slice
  built with controller budgets of 500 ps in and 480 ps out, against
  450 ps as released, so a chip that uses the slice alone must give it
  those.
* Pins. No pin, pin shape, pin order, outline or slice place changes. The
  grade's abstract check compares the slice LEF pin for pin and the top's
  pins and slice places with the released fast-clear layouts.
* Power and IR. Each SRAM is taken at 2.81 mW. On the sustained workload
  at TT each slice takes 41.9 mW against 37.5 mW as released and the
  whole block 209.2 mW against 187.4 mW. Static IR drop is 0.66% on VDD and
  0.63% on VSS in the slice (0.59% and 0.56% as released) and 1.74% and
  1.62% at the top (1.56% and 1.45%), within the 1% and 2% shares.

Hand-off views
--------------

Each revision's views are written from its routed and signed-off layout
(``final.odb``, ``final.def`` and ``final.gds`` of each level) into
``handoff/`` of its build folder, which is ``build/`` for the base revision,
``build/fastclear/`` for the fast-clear revision and ``build/eco/`` for the
fast-clear revision with the APB reset ECO, and ``build/base_regs/``,
``build/fastclear_regs/`` and ``build/eco_regs/`` for the three with the
register block mend. ``make handoff`` writes all of them and the speed
grade's, ``make handoff-mend`` the three mended tops', and ``make
handoff-views VARIANT=base`` (or ``fastclear``, or ``eco`` with
``BUILD=build/eco``, or ``eco_regs`` with ``BUILD=build/eco_regs``) writes
one. The ECO's slice views are those of the
fast-clear revision. Neither target starts a flow stage, so both
levels must have been built to GDS first, and a missing layout stops the
run. In the paths below, ``LEVEL`` is ``ctc_slice`` or ``ctc_top``,
``MODE`` is ``func`` or ``shift`` and ``CORNER`` is SS, TT or FF.

.. list-table::
   :header-rows: 1

   * - view
     - ``make`` target
     - path under the build folder
   * - GDS, the top's with the slices merged
     - ``handoff``
     - ``handoff/LEVEL.gds``
   * - LEF abstract (outline, pins, blockages, ``VDD`` and ``VSS``)
     - ``handoff``
     - ``handoff/LEVEL.lef``
   * - Liberty at SS, TT and FF
     - ``handoff``
     - ``handoff/LEVEL_CORNER.lib``
   * - Verilog netlist without power connections
     - ``handoff``
     - ``handoff/LEVEL.v``
   * - Verilog netlist with power connections
     - ``handoff``
     - ``handoff/LEVEL_pg.v``
   * - SPEF
     - ``handoff``
     - ``handoff/LEVEL.spef``
   * - SDC for each mode and corner
     - ``handoff``
     - ``handoff/LEVEL_MODE_CORNER.sdc``
   * - checksums of the layouts the views are taken from
     - ``handoff``
     - ``handoff/inputs.sha256``
   * - slice pin table
     - ``pin-table``
     - this document, section Slice pins
   * - comparison of the two revisions' slice abstracts
     - ``abstract-check``
     - printed only

Notes on the views:

- The slice's LEF and Liberty views are the flow's own abstract, on which
  the top was built and timed. The top's LEF is written by the same
  command. Its
  blockages cover every layer it uses and follow the L-shaped outline, so
  chip wiring can cross the notch. The kit's technology LEF has no overlap
  layer, so the notch can't be given as a placement shape, and the chip
  must let the copy-engine tile overlap the top's bounding box there.
- Each Liberty view is written in a session that loads its own corner only,
  from the functional-mode SDC without the input driving cell, which the
  timing model would otherwise count into every arc. The top's view reads
  the slices as their own views of the same corner. The model keeps no
  exception that ends at a port, so the arcs to ``scan_out[15:0]``, which
  the functional SDC leaves untimed, stand in the top's view.
- ASAP7 has one set of extraction rules, which the flow and the sign-off
  command use at every corner, so each level has one SPEF. The top's SPEF
  holds the top's own nets, and each slice instance takes the slice's SPEF.
- The netlist without power connections leaves out tap, decap and filler
  cells. The one with power connections keeps every cell, for chip-level
  LVS.
- The SDC in the repository counts each port delay from the clock arrival at
  a register near the mean arrival, which the sign-off command's SDC
  procedure ``at_mean_arrival`` finds. The hand-off SDC adds that arrival into each delay as a plain
  value and sources nothing. Because the arrival depends on the corner,
  each mode has an SDC per corner, and a comment in it names the register
  and gives its early and late arrival. A ``-max`` input and a ``-min``
  output delay hold the late arrival, the other two the early one, as the
  timer takes them. The driving cell is named without its library. The
  writer keeps no comments, so the reason for each exception stands only in
  the repository's constraints.

We compared the port slacks of each level, mode and corner under the
repository's SDC and under the hand-off SDC on the base revision. Input
slacks are equal. Output slacks are lower under the hand-off SDC, by 4 to
8 ps at the slice and by up to 47 ps at the top, because a plain value
can't carry the clock reconvergence credit between the launching register
and the reference register. The hand-off SDC is therefore conservative at
the outputs, and every port still meets timing under it.

Both revisions are handed over with the same views.

.. list-table::
   :header-rows: 1

   * - revision
     - ``VERSION``
     - difference
   * - base
     - 1
     - no fast clear, registers 0x040 to 0x07C read 0
   * - fast clear
     - 2
     - fast-clear engine and its registers; 0.9% more cells in the slice
       and 14.7% more in the top's own logic
   * - fast clear with the APB reset ECO
     - 2
     - the fast-clear top with 31 cells added and 6 removed in the APB
       slave; ``presetn`` may be a pulse of any length, and an APB access
       takes up to two ``pclk`` cycles more

Each of the three tops is delivered with the register block mend, an ECO
of the core register block made on its routed layout. It changes no pin,
no slice, no outline and no cycle count that software can see. The
mended tops' layouts, sign-off configurations and hand-off views are in
``build/base_regs/``, ``build/fastclear_regs/`` and ``build/eco_regs/``,
on the slices of the top each one starts from, and ``make
mend-abstract-check-TOP`` compares their pins and slice places with that
top's.

.. list-table::
   :header-rows: 1

   * - mended top
     - cells added and removed
     - nets rerouted
   * - base
     - 71 added, 9 removed
     - 160
   * - fast clear
     - 110 added, 26 removed
     - 271
   * - fast clear with the APB reset ECO
     - 106 added, 26 removed
     - 266

The fast-clear revision keeps the slices' outlines, pins and positions and
the top's outline and pins, so the chip's floorplan and wiring are the same
for both. ``make abstract-check`` compares the two revisions' slice LEFs
(size, pins with their directions, layers and shapes, supply pins and
blockages) and the placements and orientations of the four slices in the
two tops' DEF. It fails on any difference and on a missing file, and
``make abstract-check-bad-input`` shows it failing on a copy of the slice
LEF with one pin moved, on a copy of the top's DEF with one slice moved and
on one with a top pin moved. It also compares every pin of the two tops.

The APB reset ECO changes no pin, no slice and no outline. Its top has the
fast-clear top's pins, slice placement and clock tree, with one register
added to the APB slave's clock branch, and the integration changes only by
the shorter ``presetn`` rule. ``make eco-abstract-check`` compares its pins
and slice placement with the released fast-clear top's.

``make handoff`` has written both revisions' views from the layouts of
commit ``683253e``, which are byte for byte those of the release run
(``runs/release.rst``). The abstract check passes between the two
revisions (558 slice pins, the four slice placements and 2,138 top pins
equal), and ``make abstract-check-bad-input`` fails on its three bad inputs
(a slice pin moved, a slice moved, a top pin moved). The slice pin table
below, written from either revision's LEF, is the same.

Test ports
----------

Every flop is on one of 17 scan chains. ``scan_in[N]`` and ``scan_out[N]``
are the ends of chain N. Chains 0 to 15 are in the ``clk`` domain and hold
1,948 to 1,953 flops each, and chain 16 is in the ``pclk`` domain and holds
85. Both clocks shift at 100 MHz, so one load takes about 20 us. Chain N
runs through slice N/4, whose scan input is held at 0 while ``scan_en`` is
0.

.. list-table::
   :header-rows: 1

   * - port
     - in scan
     - in function
   * - ``scan_en``
     - 1 while shifting, 0 to capture
     - 0
   * - ``test_mode``
     - 1 (reset synchronizers bypassed, so ``rst_n`` and ``presetn`` act
       directly)
     - 0
   * - ``scan_in[16:0]``
     - chain inputs
     - no function
   * - ``scan_out[16:0]``
     - chain outputs
     - no function

Slice pins
----------

Each ``ctc_slice`` has the pins below in both revisions. Positions are in
um from the slice's lower-left corner, at the centre of each pin shape, and
every slice is placed in ``ctc_top`` in orientation N.

.. BEGIN SLICE PIN TABLE

This table is generated from the slice's LEF by ``scripts/pin_table.py``, through
``make pin-table``.

========================  =========  =====  =====  ======  =======
pin                       direction  edge   layer  x (um)  y (um)
========================  =========  =====  =====  ======  =======
``scan_in[3]``            input      north  M5     17.868  110.118
``scan_in[2]``            input      north  M5     17.964  110.118
``scan_en``               input      north  M5     26.796  110.118
``rst_n``                 input      north  M5     39.180  110.118
``scan_out[0]``           output     north  M5     53.484  110.118
``scan_out[1]``           output     north  M5     53.772  110.118
``scan_out[2]``           output     north  M5     53.964  110.118
``scan_out[3]``           output     north  M5     54.060  110.118
``scan_in[1]``            input      north  M5     54.924  110.118
``scan_in[0]``            input      north  M5     55.020  110.118
``idle``                  output     north  M5     55.212  110.118
``clk``                   input      north  M5     57.228  110.118
``xb_data[13]``           input      north  M5     59.244  110.118
``xb_data[16]``           input      north  M5     59.340  110.118
``xb_data[17]``           input      north  M5     59.436  110.118
``xb_data[20]``           input      north  M5     59.532  110.118
``xb_data[21]``           input      north  M5     59.628  110.118
``xb_data[0]``            input      north  M5     59.724  110.118
``xb_data[22]``           input      north  M5     59.820  110.118
``xb_data[23]``           input      north  M5     59.916  110.118
``xb_data[27]``           input      north  M5     60.012  110.118
``xb_data[33]``           input      north  M5     60.108  110.118
``xb_data[39]``           input      north  M5     60.204  110.118
``xb_data[47]``           input      north  M5     60.300  110.118
``xb_data[57]``           input      north  M5     60.396  110.118
``xb_data[58]``           input      north  M5     60.492  110.118
``xb_data[60]``           input      north  M5     60.588  110.118
``xb_data[61]``           input      north  M5     60.684  110.118
``xb_data[45]``           input      north  M5     60.780  110.118
``xb_data[1]``            input      north  M5     60.876  110.118
``xb_data[65]``           input      north  M5     60.972  110.118
``xb_data[66]``           input      north  M5     61.068  110.118
``xb_data[67]``           input      north  M5     61.164  110.118
``xb_data[50]``           input      north  M5     61.260  110.118
``xb_data[68]``           input      north  M5     61.356  110.118
``xb_data[78]``           input      north  M5     61.452  110.118
``xb_data[7]``            input      north  M5     61.548  110.118
``xb_data[48]``           input      north  M5     61.644  110.118
``xb_data[37]``           input      north  M5     61.740  110.118
``xb_data[80]``           input      north  M5     61.836  110.118
``xb_data[87]``           input      north  M5     61.932  110.118
``xb_data[88]``           input      north  M5     62.028  110.118
``xb_data[89]``           input      north  M5     62.124  110.118
``xb_data[90]``           input      north  M5     62.220  110.118
``xb_data[49]``           input      north  M5     62.316  110.118
``xb_data[86]``           input      north  M5     62.412  110.118
``xb_data[91]``           input      north  M5     62.508  110.118
``xb_data[84]``           input      north  M5     62.604  110.118
``xb_data[75]``           input      north  M5     62.700  110.118
``xb_data[85]``           input      north  M5     62.796  110.118
``xb_data[92]``           input      north  M5     62.892  110.118
``xb_ready``              output     north  M5     62.988  110.118
``xb_valid``              input      north  M5     63.084  110.118
``xb_data[83]``           input      north  M5     63.372  110.118
``xb_data[51]``           input      north  M5     63.468  110.118
``xb_data[2]``            input      north  M5     63.564  110.118
``xb_data[82]``           input      north  M5     64.524  110.118
``xb_data[94]``           input      north  M5     64.620  110.118
``xb_data[55]``           input      north  M5     64.812  110.118
``xb_data[53]``           input      north  M5     64.908  110.118
``xb_data[30]``           input      north  M5     65.004  110.118
``xb_data[54]``           input      north  M5     65.100  110.118
``xb_data[81]``           input      north  M5     65.196  110.118
``xb_data[52]``           input      north  M5     65.484  110.118
``xb_data[95]``           input      north  M5     65.676  110.118
``xb_data[74]``           input      north  M5     65.868  110.118
``xb_data[93]``           input      north  M5     66.348  110.118
``xb_data[25]``           input      north  M5     66.444  110.118
``xb_data[96]``           input      north  M5     67.020  110.118
``xb_data[35]``           input      north  M5     67.308  110.118
``xb_data[121]``          input      north  M5     68.364  110.118
``xb_data[99]``           input      north  M5     68.460  110.118
``xb_data[6]``            input      north  M5     68.940  110.118
``xb_data[72]``           input      north  M5     69.132  110.118
``xb_data[100]``          input      north  M5     69.228  110.118
``xb_data[29]``           input      north  M5     69.516  110.118
``xb_data[43]``           input      north  M5     70.476  110.118
``xb_data[71]``           input      north  M5     71.052  110.118
``xb_data[97]``           input      north  M5     71.820  110.118
``xb_data[120]``          input      north  M5     72.300  110.118
``xb_data[12]``           input      north  M5     72.396  110.118
``xb_data[98]``           input      north  M5     73.260  110.118
``xb_data[41]``           input      north  M5     73.452  110.118
``xb_data[56]``           input      north  M5     73.548  110.118
``xb_data[5]``            input      north  M5     73.644  110.118
``xb_data[14]``           input      north  M5     74.220  110.118
``xb_data[118]``          input      north  M5     75.180  110.118
``xb_data[119]``          input      north  M5     75.276  110.118
``xb_data[15]``           input      north  M5     75.468  110.118
``xb_data[46]``           input      north  M5     75.948  110.118
``xb_data[63]``           input      north  M5     76.332  110.118
``xb_data[117]``          input      north  M5     76.620  110.118
``xb_data[8]``            input      north  M5     77.292  110.118
``xb_data[4]``            input      north  M5     78.060  110.118
``xb_data[70]``           input      north  M5     78.732  110.118
``xb_data[116]``          input      north  M5     79.212  110.118
``xb_data[59]``           input      north  M5     79.404  110.118
``xb_data[32]``           input      north  M5     79.884  110.118
``xb_data[18]``           input      north  M5     79.980  110.118
``xb_data[3]``            input      north  M5     80.844  110.118
``xb_data[113]``          input      north  M5     81.132  110.118
``xb_data[103]``          input      north  M5     81.324  110.118
``xb_data[104]``          input      north  M5     81.900  110.118
``xb_data[76]``           input      north  M5     82.380  110.118
``xb_data[114]``          input      north  M5     82.476  110.118
``xb_data[40]``           input      north  M5     83.340  110.118
``xb_data[11]``           input      north  M5     83.724  110.118
``xb_data[115]``          input      north  M5     84.108  110.118
``xb_data[112]``          input      north  M5     84.972  110.118
``xb_data[44]``           input      north  M5     85.548  110.118
``xb_data[111]``          input      north  M5     85.836  110.118
``xb_data[106]``          input      north  M5     86.892  110.118
``xb_data[105]``          input      north  M5     87.084  110.118
``xb_data[77]``           input      north  M5     87.180  110.118
``xb_data[19]``           input      north  M5     87.276  110.118
``xb_data[26]``           input      north  M5     87.756  110.118
``xb_data[36]``           input      north  M5     88.044  110.118
``xb_data[24]``           input      north  M5     88.236  110.118
``xb_data[108]``          input      north  M5     88.332  110.118
``xb_data[10]``           input      north  M5     88.428  110.118
``xb_data[62]``           input      north  M5     88.908  110.118
``xb_data[42]``           input      north  M5     89.100  110.118
``xb_data[73]``           input      north  M5     89.292  110.118
``xb_data[107]``          input      north  M5     89.388  110.118
``xb_data[9]``            input      north  M5     89.484  110.118
``xb_data[64]``           input      north  M5     89.580  110.118
``xb_data[110]``          input      north  M5     89.676  110.118
``xb_data[109]``          input      north  M5     89.772  110.118
``xb_data[38]``           input      north  M5     89.868  110.118
``xb_data[31]``           input      north  M5     89.964  110.118
``xb_data[28]``           input      north  M5     90.060  110.118
``xb_data[79]``           input      north  M5     90.156  110.118
``xb_data[34]``           input      north  M5     90.252  110.118
``xb_data[101]``          input      north  M5     90.348  110.118
``xb_data[102]``          input      north  M5     90.444  110.118
``xb_data[69]``           input      north  M5     90.540  110.118
``mc_cmd[7]``             output     south  M5     52.908  0.042
``mc_cmd[72]``            output     south  M5     53.004  0.042
``mc_cmd[27]``            output     south  M5     53.100  0.042
``mc_cmd[21]``            output     south  M5     53.196  0.042
``mc_cmd[69]``            output     south  M5     53.292  0.042
``mc_cmd[62]``            output     south  M5     53.388  0.042
``mc_cmd[33]``            output     south  M5     53.484  0.042
``mc_cmd[65]``            output     south  M5     53.580  0.042
``mc_cmd[23]``            output     south  M5     53.676  0.042
``mc_cmd[47]``            output     south  M5     53.772  0.042
``mc_cmd[17]``            output     south  M5     53.868  0.042
``mc_cmd[82]``            output     south  M5     53.964  0.042
``mc_cmd[16]``            output     south  M5     54.060  0.042
``mc_cmd[22]``            output     south  M5     54.156  0.042
``mc_cmd[39]``            output     south  M5     54.252  0.042
``mc_cmd[71]``            output     south  M5     54.348  0.042
``mc_cmd[61]``            output     south  M5     54.540  0.042
``mc_cmd[70]``            output     south  M5     55.116  0.042
``mc_cmd[20]``            output     south  M5     55.788  0.042
``mc_fill_req_addr[8]``   output     south  M5     56.556  0.042
``mc_cmd[0]``             output     south  M5     56.652  0.042
``mc_fill_req_addr[7]``   output     south  M5     56.844  0.042
``mc_cmd[13]``            output     south  M5     56.940  0.042
``mc_fill_req_addr[9]``   output     south  M5     57.324  0.042
``mc_fill_req_addr[1]``   output     south  M5     57.516  0.042
``mc_cmd[64]``            output     south  M5     57.900  0.042
``mc_wb_addr[10]``        output     south  M5     57.996  0.042
``mc_wb_addr[9]``         output     south  M5     58.092  0.042
``mc_wb_addr[8]``         output     south  M5     58.188  0.042
``mc_fill_req_addr[6]``   output     south  M5     58.284  0.042
``mc_wb_addr[6]``         output     south  M5     58.476  0.042
``mc_fill_req_addr[10]``  output     south  M5     58.572  0.042
``mc_wb_addr[7]``         output     south  M5     58.668  0.042
``mc_wb_addr[2]``         output     south  M5     58.764  0.042
``mc_wb_addr[5]``         output     south  M5     58.860  0.042
``mc_cmd[55]``            output     south  M5     58.956  0.042
``mc_cmd[54]``            output     south  M5     59.052  0.042
``mc_fill_req_addr[2]``   output     south  M5     59.148  0.042
``mc_wb_addr[1]``         output     south  M5     59.244  0.042
``mc_fill_req_addr[5]``   output     south  M5     59.436  0.042
``mc_cmd[45]``            output     south  M5     59.532  0.042
``mc_cmd[1]``             output     south  M5     59.628  0.042
``mc_wb_ready``           input      south  M5     59.820  0.042
``mc_wb_valid``           output     south  M5     59.916  0.042
``mc_wb_addr[11]``        output     south  M5     60.012  0.042
``mc_cmd_credit``         input      south  M5     60.108  0.042
``mc_cmd[50]``            output     south  M5     60.204  0.042
``mc_fill_req_addr[11]``  output     south  M5     60.300  0.042
``mc_fill_ready``         output     south  M5     60.492  0.042
``mc_fill_valid``         input      south  M5     60.588  0.042
``mc_cmd[48]``            output     south  M5     60.684  0.042
``mc_wb_addr[12]``        output     south  M5     60.876  0.042
``mc_wb_addr[3]``         output     south  M5     60.972  0.042
``mc_fill_req_addr[3]``   output     south  M5     61.068  0.042
``mc_fill_req_addr[12]``  output     south  M5     61.452  0.042
``mc_wb_addr[0]``         output     south  M5     61.836  0.042
``mc_fill_req_addr[0]``   output     south  M5     61.932  0.042
``mc_cmd_valid``          output     south  M5     62.028  0.042
``mc_cmd[37]``            output     south  M5     62.124  0.042
``mc_fill_data[0]``       input      south  M5     62.412  0.042
``mc_cmd[52]``            output     south  M5     62.508  0.042
``mc_fill_data[64]``      input      south  M5     62.604  0.042
``mc_fill_req_addr[4]``   output     south  M5     62.700  0.042
``mc_wb_addr[4]``         output     south  M5     62.796  0.042
``mc_cmd[79]``            output     south  M5     62.892  0.042
``mc_cmd[49]``            output     south  M5     62.988  0.042
``mc_fill_req_addr[14]``  output     south  M5     63.084  0.042
``mc_cmd[53]``            output     south  M5     63.180  0.042
``mc_cmd[59]``            output     south  M5     63.372  0.042
``mc_cmd[2]``             output     south  M5     63.660  0.042
``mc_fill_req_addr[13]``  output     south  M5     63.756  0.042
``mc_fill_data[12]``      input      south  M5     63.852  0.042
``mc_fill_data[76]``      input      south  M5     63.948  0.042
``mc_cmd[56]``            output     south  M5     64.332  0.042
``mc_fill_req_valid``     output     south  M5     64.428  0.042
``mc_fill_data[65]``      input      south  M5     64.524  0.042
``mc_cmd[51]``            output     south  M5     64.620  0.042
``mc_wb_addr[14]``        output     south  M5     64.716  0.042
``mc_fill_data[1]``       input      south  M5     64.812  0.042
``mc_wb_addr[13]``        output     south  M5     64.908  0.042
``mc_cmd[30]``            output     south  M5     65.004  0.042
``mc_cmd[57]``            output     south  M5     65.388  0.042
``mc_cmd[58]``            output     south  M5     65.484  0.042
``mc_fill_data[13]``      input      south  M5     65.676  0.042
``mc_fill_data[77]``      input      south  M5     65.772  0.042
``mc_fill_req_addr[15]``  output     south  M5     65.964  0.042
``mc_cmd[78]``            output     south  M5     66.252  0.042
``mc_fill_req_ready``     input      south  M5     66.444  0.042
``mc_wb_addr[15]``        output     south  M5     66.540  0.042
``mc_fill_data[79]``      input      south  M5     66.732  0.042
``mc_fill_data[15]``      input      south  M5     66.828  0.042
``mc_cmd[25]``            output     south  M5     67.020  0.042
``mc_fill_req_addr[16]``  output     south  M5     67.116  0.042
``mc_wb_addr[16]``        output     south  M5     67.404  0.042
``mc_fill_data[68]``      input      south  M5     67.596  0.042
``mc_fill_data[4]``       input      south  M5     67.692  0.042
``mc_cmd[35]``            output     south  M5     67.788  0.042
``mc_fill_req_addr[19]``  output     south  M5     68.172  0.042
``mc_wb_addr[19]``        output     south  M5     68.364  0.042
``mc_fill_data[69]``      input      south  M5     68.556  0.042
``mc_fill_data[5]``       input      south  M5     68.652  0.042
``mc_cmd[6]``             output     south  M5     68.844  0.042
``mc_wb_addr[20]``        output     south  M5     69.036  0.042
``mc_fill_req_addr[17]``  output     south  M5     69.132  0.042
``mc_fill_data[41]``      input      south  M5     69.228  0.042
``mc_fill_data[105]``     input      south  M5     69.324  0.042
``mc_wb_addr[17]``        output     south  M5     69.420  0.042
``mc_cmd[29]``            output     south  M5     69.516  0.042
``mc_wb_data[75]``        output     south  M5     69.612  0.042
``mc_wb_data[74]``        output     south  M5     69.708  0.042
``mc_fill_req_addr[29]``  output     south  M5     69.804  0.042
``mc_cmd[75]``            output     south  M5     69.900  0.042
``mc_fill_data[72]``      input      south  M5     69.996  0.042
``mc_fill_data[8]``       input      south  M5     70.092  0.042
``mc_cmd[76]``            output     south  M5     70.188  0.042
``mc_fill_data[43]``      input      south  M5     70.284  0.042
``mc_fill_data[107]``     input      south  M5     70.380  0.042
``mc_fill_req_addr[20]``  output     south  M5     70.476  0.042
``mc_wb_addr[18]``        output     south  M5     70.572  0.042
``mc_cmd[43]``            output     south  M5     70.668  0.042
``mc_wb_data[76]``        output     south  M5     70.764  0.042
``mc_wb_data[77]``        output     south  M5     70.860  0.042
``mc_wb_data[78]``        output     south  M5     70.956  0.042
``mc_wb_data[79]``        output     south  M5     71.052  0.042
``mc_wb_data[7]``         output     south  M5     71.148  0.042
``mc_wb_data[8]``         output     south  M5     71.244  0.042
``mc_wb_data[9]``         output     south  M5     71.340  0.042
``mc_fill_data[45]``      input      south  M5     71.436  0.042
``mc_fill_data[109]``     input      south  M5     71.532  0.042
``mc_fill_req_addr[18]``  output     south  M5     71.628  0.042
``mc_wb_data[73]``        output     south  M5     71.724  0.042
``mc_fill_data[44]``      input      south  M5     71.820  0.042
``mc_cmd[12]``            output     south  M5     71.916  0.042
``mc_fill_data[108]``     input      south  M5     72.012  0.042
``mc_wb_addr[29]``        output     south  M5     72.108  0.042
``mc_wb_data[72]``        output     south  M5     72.204  0.042
``mc_wb_data[71]``        output     south  M5     72.300  0.042
``mc_wb_data[70]``        output     south  M5     72.396  0.042
``mc_wb_data[64]``        output     south  M5     72.492  0.042
``mc_fill_data[6]``       input      south  M5     72.588  0.042
``mc_fill_data[70]``      input      south  M5     72.684  0.042
``mc_wb_data[45]``        output     south  M5     72.780  0.042
``mc_wb_data[15]``        output     south  M5     72.876  0.042
``mc_wb_addr[31]``        output     south  M5     72.972  0.042
``mc_wb_addr[30]``        output     south  M5     73.068  0.042
``mc_fill_req_addr[30]``  output     south  M5     73.164  0.042
``mc_fill_req_addr[31]``  output     south  M5     73.260  0.042
``mc_fill_data[40]``      input      south  M5     73.356  0.042
``mc_cmd[41]``            output     south  M5     73.452  0.042
``mc_fill_data[104]``     input      south  M5     73.548  0.042
``mc_cmd[5]``             output     south  M5     73.644  0.042
``mc_wb_data[14]``        output     south  M5     73.740  0.042
``mc_wb_data[13]``        output     south  M5     73.836  0.042
``mc_wb_data[12]``        output     south  M5     73.932  0.042
``mc_wb_data[43]``        output     south  M5     74.028  0.042
``mc_wb_data[109]``       output     south  M5     74.124  0.042
``mc_wb_addr[32]``        output     south  M5     74.220  0.042
``mc_fill_req_addr[32]``  output     south  M5     74.316  0.042
``mc_cmd[60]``            output     south  M5     74.412  0.042
``mc_fill_data[10]``      input      south  M5     74.508  0.042
``mc_wb_addr[35]``        output     south  M5     74.604  0.042
``mc_fill_data[74]``      input      south  M5     74.700  0.042
``mc_fill_data[67]``      input      south  M5     74.796  0.042
``mc_fill_req_addr[35]``  output     south  M5     74.892  0.042
``mc_fill_data[3]``       input      south  M5     74.988  0.042
``mc_cmd[14]``            output     south  M5     75.084  0.042
``mc_wb_data[41]``        output     south  M5     75.180  0.042
``mc_wb_data[0]``         output     south  M5     75.276  0.042
``mc_wb_data[105]``       output     south  M5     75.372  0.042
``mc_fill_data[9]``       input      south  M5     75.468  0.042
``mc_fill_data[78]``      input      south  M5     75.564  0.042
``mc_fill_data[127]``     input      south  M5     75.660  0.042
``mc_cmd[67]``            output     south  M5     75.756  0.042
``mc_fill_data[63]``      input      south  M5     75.852  0.042
``mc_fill_data[14]``      input      south  M5     75.948  0.042
``mc_cmd[8]``             output     south  M5     76.044  0.042
``mc_fill_data[73]``      input      south  M5     76.140  0.042
``mc_cmd[46]``            output     south  M5     76.236  0.042
``mc_wb_data[107]``       output     south  M5     76.332  0.042
``mc_wb_data[40]``        output     south  M5     76.428  0.042
``mc_wb_data[104]``       output     south  M5     76.524  0.042
``mc_wb_data[69]``        output     south  M5     76.620  0.042
``mc_wb_data[68]``        output     south  M5     76.716  0.042
``mc_wb_data[4]``         output     south  M5     76.812  0.042
``mc_wb_addr[33]``        output     south  M5     76.908  0.042
``mc_fill_req_addr[33]``  output     south  M5     77.004  0.042
``mc_wb_data[65]``        output     south  M5     77.100  0.042
``mc_wb_data[42]``        output     south  M5     77.196  0.042
``mc_wb_data[106]``       output     south  M5     77.292  0.042
``mc_wb_data[5]``         output     south  M5     77.388  0.042
``mc_wb_data[44]``        output     south  M5     77.484  0.042
``mc_wb_data[108]``       output     south  M5     77.580  0.042
``mc_fill_data[111]``     input      south  M5     77.676  0.042
``mc_fill_data[47]``      input      south  M5     77.772  0.042
``mc_fill_data[42]``      input      south  M5     77.868  0.042
``mc_fill_data[106]``     input      south  M5     77.964  0.042
``mc_cmd[4]``             output     south  M5     78.060  0.042
``mc_wb_data[1]``         output     south  M5     78.156  0.042
``mc_wb_addr[34]``        output     south  M5     78.252  0.042
``mc_cmd[15]``            output     south  M5     78.348  0.042
``mc_cmd[74]``            output     south  M5     78.444  0.042
``mc_fill_req_addr[34]``  output     south  M5     78.540  0.042
``mc_wb_data[6]``         output     south  M5     78.636  0.042
``mc_wb_data[67]``        output     south  M5     78.732  0.042
``mc_wb_data[66]``        output     south  M5     78.828  0.042
``mc_cmd[63]``            output     south  M5     78.924  0.042
``mc_fill_req_addr[23]``  output     south  M5     79.020  0.042
``mc_wb_data[47]``        output     south  M5     79.116  0.042
``mc_wb_data[111]``       output     south  M5     79.212  0.042
``mc_wb_data[46]``        output     south  M5     79.308  0.042
``mc_wb_data[3]``         output     south  M5     79.404  0.042
``mc_wb_data[38]``        output     south  M5     79.500  0.042
``mc_wb_data[2]``         output     south  M5     79.596  0.042
``mc_wb_data[11]``        output     south  M5     79.692  0.042
``mc_wb_data[110]``       output     south  M5     79.788  0.042
``mc_fill_data[46]``      input      south  M5     79.884  0.042
``mc_cmd[32]``            output     south  M5     79.980  0.042
``mc_fill_data[110]``     input      south  M5     80.076  0.042
``mc_cmd[18]``            output     south  M5     80.172  0.042
``mc_wb_addr[23]``        output     south  M5     80.268  0.042
``mc_wb_data[10]``        output     south  M5     80.364  0.042
``mc_fill_data[71]``      input      south  M5     80.460  0.042
``mc_fill_data[7]``       input      south  M5     80.556  0.042
``mc_wb_data[102]``       output     south  M5     80.652  0.042
``mc_wb_addr[28]``        output     south  M5     80.748  0.042
``mc_wb_addr[27]``        output     south  M5     80.844  0.042
``mc_cmd[3]``             output     south  M5     80.940  0.042
``mc_wb_addr[24]``        output     south  M5     81.036  0.042
``mc_fill_req_addr[24]``  output     south  M5     81.132  0.042
``mc_fill_data[66]``      input      south  M5     81.228  0.042
``mc_fill_data[2]``       input      south  M5     81.324  0.042
``mc_wb_addr[22]``        output     south  M5     81.420  0.042
``mc_wb_addr[21]``        output     south  M5     81.516  0.042
``mc_cmd[80]``            output     south  M5     81.612  0.042
``mc_wb_addr[26]``        output     south  M5     81.708  0.042
``mc_fill_data[62]``      input      south  M5     81.804  0.042
``mc_fill_data[126]``     input      south  M5     81.900  0.042
``mc_fill_data[101]``     input      south  M5     81.996  0.042
``mc_fill_data[102]``     input      south  M5     82.092  0.042
``mc_fill_data[38]``      input      south  M5     82.188  0.042
``mc_fill_data[37]``      input      south  M5     82.284  0.042
``mc_wb_addr[25]``        output     south  M5     82.380  0.042
``mc_fill_req_addr[28]``  output     south  M5     82.476  0.042
``mc_fill_req_addr[21]``  output     south  M5     82.572  0.042
``mc_cmd[11]``            output     south  M5     82.668  0.042
``mc_fill_data[75]``      input      south  M5     82.764  0.042
``mc_fill_data[11]``      input      south  M5     82.860  0.042
``mc_wb_data[126]``       output     south  M5     82.956  0.042
``mc_wb_data[62]``        output     south  M5     83.052  0.042
``mc_wb_data[101]``       output     south  M5     83.148  0.042
``mc_wb_data[37]``        output     south  M5     83.244  0.042
``mc_fill_req_addr[27]``  output     south  M5     83.340  0.042
``mc_wb_data[36]``        output     south  M5     83.436  0.042
``mc_wb_data[100]``       output     south  M5     83.532  0.042
``mc_fill_req_addr[22]``  output     south  M5     83.628  0.042
``mc_cmd[40]``            output     south  M5     83.724  0.042
``mc_wb_data[127]``       output     south  M5     83.820  0.042
``mc_wb_data[63]``        output     south  M5     83.916  0.042
``mc_fill_req_addr[25]``  output     south  M5     84.012  0.042
``mc_fill_req_addr[26]``  output     south  M5     84.108  0.042
``mc_fill_data[100]``     input      south  M5     84.204  0.042
``mc_wb_data[58]``        output     south  M5     84.300  0.042
``mc_wb_data[122]``       output     south  M5     84.396  0.042
``mc_fill_data[36]``      input      south  M5     84.492  0.042
``mc_cmd[44]``            output     south  M5     84.588  0.042
``mc_wb_data[103]``       output     south  M5     84.684  0.042
``mc_wb_data[39]``        output     south  M5     84.780  0.042
``mc_fill_data[122]``     input      south  M5     84.876  0.042
``mc_wb_data[123]``       output     south  M5     84.972  0.042
``mc_wb_data[59]``        output     south  M5     85.068  0.042
``mc_fill_data[123]``     input      south  M5     85.164  0.042
``mc_fill_data[58]``      input      south  M5     85.260  0.042
``mc_fill_data[59]``      input      south  M5     85.356  0.042
``mc_wb_data[61]``        output     south  M5     85.452  0.042
``mc_wb_data[125]``       output     south  M5     85.548  0.042
``mc_wb_data[96]``        output     south  M5     85.644  0.042
``mc_wb_data[97]``        output     south  M5     85.740  0.042
``mc_wb_data[121]``       output     south  M5     85.836  0.042
``mc_wb_data[57]``        output     south  M5     85.932  0.042
``mc_wb_data[32]``        output     south  M5     86.028  0.042
``mc_wb_data[33]``        output     south  M5     86.124  0.042
``mc_wb_data[60]``        output     south  M5     86.220  0.042
``mc_fill_data[125]``     input      south  M5     86.316  0.042
``mc_wb_data[124]``       output     south  M5     86.412  0.042
``mc_wb_data[99]``        output     south  M5     86.508  0.042
``mc_fill_data[121]``     input      south  M5     86.604  0.042
``mc_fill_data[61]``      input      south  M5     86.700  0.042
``mc_fill_data[86]``      input      south  M5     86.796  0.042
``mc_wb_data[120]``       output     south  M5     86.892  0.042
``mc_wb_data[34]``        output     south  M5     86.988  0.042
``mc_fill_data[57]``      input      south  M5     87.084  0.042
``mc_fill_data[22]``      input      south  M5     87.180  0.042
``mc_wb_data[21]``        output     south  M5     87.276  0.042
``mc_fill_data[96]``      input      south  M5     87.372  0.042
``mc_wb_data[22]``        output     south  M5     87.468  0.042
``mc_wb_data[35]``        output     south  M5     87.564  0.042
``mc_wb_data[56]``        output     south  M5     87.660  0.042
``mc_fill_data[32]``      input      south  M5     87.756  0.042
``mc_wb_data[115]``       output     south  M5     87.852  0.042
``mc_wb_data[19]``        output     south  M5     87.948  0.042
``mc_wb_data[25]``        output     south  M5     88.044  0.042
``mc_wb_data[51]``        output     south  M5     88.140  0.042
``mc_fill_data[124]``     input      south  M5     88.236  0.042
``mc_wb_data[18]``        output     south  M5     88.332  0.042
``mc_wb_data[119]``       output     south  M5     88.428  0.042
``mc_fill_data[60]``      input      south  M5     88.524  0.042
``mc_wb_data[26]``        output     south  M5     88.620  0.042
``mc_wb_data[29]``        output     south  M5     88.716  0.042
``mc_fill_data[115]``     input      south  M5     88.812  0.042
``mc_wb_data[55]``        output     south  M5     88.908  0.042
``mc_wb_data[82]``        output     south  M5     89.004  0.042
``mc_wb_data[31]``        output     south  M5     89.100  0.042
``mc_fill_data[51]``      input      south  M5     89.196  0.042
``mc_fill_data[85]``      input      south  M5     89.292  0.042
``mc_fill_data[99]``      input      south  M5     89.388  0.042
``mc_fill_data[21]``      input      south  M5     89.484  0.042
``mc_wb_data[116]``       output     south  M5     89.580  0.042
``mc_wb_data[28]``        output     south  M5     89.676  0.042
``mc_fill_data[35]``      input      south  M5     89.772  0.042
``mc_wb_data[118]``       output     south  M5     89.868  0.042
``mc_wb_data[16]``        output     south  M5     89.964  0.042
``mc_wb_data[20]``        output     south  M5     90.060  0.042
``mc_fill_data[97]``      input      south  M5     90.156  0.042
``mc_wb_data[30]``        output     south  M5     90.252  0.042
``mc_wb_data[23]``        output     south  M5     90.348  0.042
``mc_wb_data[117]``       output     south  M5     90.444  0.042
``mc_fill_data[82]``      input      south  M5     90.540  0.042
``mc_fill_data[33]``      input      south  M5     90.636  0.042
``mc_cmd[26]``            output     south  M5     90.732  0.042
``mc_wb_data[112]``       output     south  M5     90.828  0.042
``mc_wb_data[113]``       output     south  M5     90.924  0.042
``mc_wb_data[114]``       output     south  M5     91.020  0.042
``mc_fill_data[18]``      input      south  M5     91.116  0.042
``mc_fill_data[116]``     input      south  M5     91.212  0.042
``mc_wb_data[17]``        output     south  M5     91.308  0.042
``mc_fill_data[52]``      input      south  M5     91.404  0.042
``mc_fill_data[120]``     input      south  M5     91.500  0.042
``mc_cmd[73]``            output     south  M5     91.596  0.042
``mc_cmd[31]``            output     south  M5     91.692  0.042
``mc_fill_data[25]``      input      south  M5     91.788  0.042
``mc_cmd[83]``            output     south  M5     91.884  0.042
``mc_cmd[77]``            output     south  M5     91.980  0.042
``mc_cmd[9]``             output     south  M5     92.076  0.042
``mc_cmd[28]``            output     south  M5     92.172  0.042
``mc_cmd[19]``            output     south  M5     92.268  0.042
``mc_cmd[10]``            output     south  M5     92.364  0.042
``mc_cmd[24]``            output     south  M5     92.460  0.042
``mc_cmd[34]``            output     south  M5     92.556  0.042
``mc_cmd[36]``            output     south  M5     92.652  0.042
``mc_cmd[38]``            output     south  M5     92.748  0.042
``mc_cmd[42]``            output     south  M5     92.844  0.042
``mc_cmd[66]``            output     south  M5     92.940  0.042
``mc_cmd[68]``            output     south  M5     93.036  0.042
``mc_cmd[81]``            output     south  M5     93.132  0.042
``mc_fill_data[103]``     input      south  M5     93.228  0.042
``mc_fill_data[114]``     input      south  M5     93.324  0.042
``mc_fill_data[118]``     input      south  M5     93.420  0.042
``mc_fill_data[119]``     input      south  M5     93.516  0.042
``mc_fill_data[20]``      input      south  M5     93.612  0.042
``mc_fill_data[113]``     input      south  M5     93.708  0.042
``mc_fill_data[112]``     input      south  M5     93.804  0.042
``mc_fill_data[117]``     input      south  M5     93.900  0.042
``mc_fill_data[27]``      input      south  M5     93.996  0.042
``mc_fill_data[23]``      input      south  M5     94.092  0.042
``mc_fill_data[16]``      input      south  M5     94.188  0.042
``mc_fill_data[17]``      input      south  M5     94.284  0.042
``mc_fill_data[19]``      input      south  M5     94.380  0.042
``mc_fill_data[24]``      input      south  M5     94.476  0.042
``mc_fill_data[26]``      input      south  M5     94.572  0.042
``mc_fill_data[28]``      input      south  M5     94.668  0.042
``mc_fill_data[29]``      input      south  M5     94.764  0.042
``mc_fill_data[30]``      input      south  M5     94.860  0.042
``mc_fill_data[31]``      input      south  M5     94.956  0.042
``mc_fill_data[34]``      input      south  M5     95.052  0.042
``mc_fill_data[39]``      input      south  M5     95.148  0.042
``mc_fill_data[48]``      input      south  M5     95.244  0.042
``mc_fill_data[49]``      input      south  M5     95.340  0.042
``mc_fill_data[50]``      input      south  M5     95.436  0.042
``mc_fill_data[53]``      input      south  M5     95.532  0.042
``mc_fill_data[54]``      input      south  M5     95.628  0.042
``mc_fill_data[55]``      input      south  M5     95.724  0.042
``mc_fill_data[56]``      input      south  M5     95.820  0.042
``mc_fill_data[80]``      input      south  M5     95.916  0.042
``mc_fill_data[81]``      input      south  M5     96.012  0.042
``mc_fill_data[83]``      input      south  M5     96.108  0.042
``mc_fill_data[84]``      input      south  M5     96.204  0.042
``mc_fill_data[87]``      input      south  M5     96.300  0.042
``mc_fill_data[88]``      input      south  M5     96.396  0.042
``mc_fill_data[89]``      input      south  M5     96.492  0.042
``mc_fill_data[90]``      input      south  M5     96.588  0.042
``mc_fill_data[91]``      input      south  M5     96.684  0.042
``mc_fill_data[92]``      input      south  M5     96.780  0.042
``mc_fill_data[93]``      input      south  M5     96.876  0.042
``mc_fill_data[94]``      input      south  M5     96.972  0.042
``mc_fill_data[95]``      input      south  M5     97.068  0.042
``mc_fill_data[98]``      input      south  M5     97.164  0.042
``mc_wb_data[24]``        output     south  M5     97.260  0.042
``mc_wb_data[27]``        output     south  M5     97.356  0.042
``mc_wb_data[48]``        output     south  M5     97.452  0.042
``mc_wb_data[49]``        output     south  M5     97.548  0.042
``mc_wb_data[50]``        output     south  M5     97.644  0.042
``mc_wb_data[52]``        output     south  M5     97.740  0.042
``mc_wb_data[53]``        output     south  M5     97.836  0.042
``mc_wb_data[54]``        output     south  M5     97.932  0.042
``mc_wb_data[80]``        output     south  M5     98.028  0.042
``mc_wb_data[81]``        output     south  M5     98.124  0.042
``mc_wb_data[83]``        output     south  M5     98.220  0.042
``mc_wb_data[84]``        output     south  M5     98.316  0.042
``mc_wb_data[85]``        output     south  M5     98.412  0.042
``mc_wb_data[86]``        output     south  M5     98.508  0.042
``mc_wb_data[87]``        output     south  M5     98.604  0.042
``mc_wb_data[88]``        output     south  M5     98.700  0.042
``mc_wb_data[89]``        output     south  M5     98.796  0.042
``mc_wb_data[90]``        output     south  M5     98.892  0.042
``mc_wb_data[91]``        output     south  M5     98.988  0.042
``mc_wb_data[92]``        output     south  M5     99.084  0.042
``mc_wb_data[93]``        output     south  M5     99.180  0.042
``mc_wb_data[94]``        output     south  M5     99.276  0.042
``mc_wb_data[95]``        output     south  M5     99.372  0.042
``mc_wb_data[98]``        output     south  M5     99.468  0.042
========================  =========  =====  =====  ======  =======

``VDD`` has 20 horizontal M6 straps, 0.288 um wide, from x = 1.080 to 113.400 um, centred at y = 4.293 to 106.893 um on a 5.400 um pitch.

``VSS`` has 20 horizontal M6 straps, 0.288 um wide, from x = 1.080 to 113.400 um, centred at y = 1.593 to 104.193 um on a 5.400 um pitch.

.. END SLICE PIN TABLE
