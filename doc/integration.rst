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
   least 3 ``pclk`` cycles. They can be released in either order, and the
   controllers leave reset with ``rst_n``.
#. The block clears its descriptor tables (256 ``clk`` cycles) and then sets
   ``STATUS.READY`` and opens the client ports.

Either reset may also be applied alone later. What each one does alone is
given in the interface specification, section Reset and initialization.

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

Descriptors may be rewritten during traffic, with the outcome the interface
specification gives under Order and meeting points. Writes must use
``pstrb`` = 4'b1111. ``STATUS.ERR_OPCODE`` and ``STATUS.ERR_NONCOMP`` are
sticky and cleared by writing 1.

Controller obligations
----------------------

Each controller has four obligations toward its slice.

* It never returns more command credits than the commands it has been sent
  (the slice starts with 16 after reset), and it takes every command sent,
  because the command port has no ready.
* It returns fill data in the order of its fill requests, one transfer for
  each request.
* It completes an accepted write-back ahead of any later fill request for
  the same address.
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

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - ``ctc_slice``
     - ``ctc_top``
   * - GDS
     - yes
     - yes, with the slices merged
   * - LEF (outline, pins, blockages)
     - yes
     - yes
   * - Liberty, slow and fast corners
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes (top level, with the slices' SPEF)
   * - SDC for ``func`` and ``shift``
     - yes
     - yes

Both revisions are handed over with the same set of views, each signed off at
both levels.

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
     - fast-clear engine and its registers, about 8% more logic per level

The fast-clear revision keeps the slices' outlines, pins and positions and
the top's outline and pins, so the chip's floorplan and wiring are the same
for both.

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
