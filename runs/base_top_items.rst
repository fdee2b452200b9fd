Open layout items of the base top
=================================

The base revision passed sign-off at both levels with three open layout
items at the top: missing grid vias at slice 2, a flat setup margin that
follows the hold repair at the ``mcN_fill_req_ready`` inputs, and client
ports placed away from their pins. We rebuilt the top from synthesis to GDS
in a build of our own, on the base slice copied unchanged from the base
build, and ran the trials below. Timing is at SS in func mode unless a
corner is named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reached
   * - base
     - none, the base build of this machine
     - GDS, flat timing, sign-off IR, slack and electrical
   * - grid 2.592
     - M7 at 2.592 um, offset from the slices' pin ends
     - GDS, flat timing, sign-off IR
   * - grid 2.16
     - M7 at 2.16 um, offset from the slices' pin ends (the flow now)
     - GDS, flat timing, sign-off IR, slack and electrical
   * - regions
     - grid 2.592, each port's registers in a region under its pins
     - global route
   * - hold budget 15 and 25
     - grid 2.592, the slice's controller inputs held 15 or 25 ps early
       (slice constraints edited in a scratch copy, both levels rebuilt)
     - GDS, flat timing
   * - SLVT delay
     - grid 2.592, the clock balance's delay buffer in SLVT
     - GDS, flat timing

M7 straps against the slice pins
--------------------------------

The slices' M6 supply pins run from 1.08 um to 113.40 um inside each slice.
The M7 straps had a 2.7 um pitch and a 2.7 um offset, and the slices stand
124.416 um apart, which is 46.08 pitches, so each slice saw the straps
0.216 um further along than its western neighbour. At slice 2 the east edge
of a VDD strap fell 2 nm over the west ends of all 20 VDD pins, and the grid
generator left those vias out:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M6 and M7 at (275.4000, 9.2800) - (275.4020, 9.5660) on VDD

The power grid script now reads the M6 pin ends of every slice and takes
the M7 offset that keeps each strap edge furthest from all of them, and it
stops when the best offset keeps less than 0.1 um. Fed the old 2.7 um pitch,
it stops:

.. code-block:: text

   power grid: no M7 offset at a 2.7 um pitch keeps 0.1 um from the slices' M6 pin ends (best 0.081 um)

We tried two pitches. At 2.592 um (six placement steps) every slice sees the
same straps, with 0.216 um of clearance, but VDD read 1.70%. At 2.16 um the
slices see different phases, the best offset keeps 0.108 um from every end,
and both rails improve, so the flow takes 2.16 um:

.. code-block:: text

   power grid: M7 offset 0.164 um, strap edges at least 0.108 um from 8 slice pin ends

M8 and M9 are unchanged, so the bump sources in the sign-off configuration
stay where they were.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - grid 2.592
     - grid 2.16
   * - PDN-0110 warnings
     - 20
     - 0
     - 0
   * - closest strap edge to a pin end
     - 0.002 um
     - 0.216 um
     - 0.108 um
   * - M6 to M7 vias, VDD / VSS
     - 7,670 / 7,595
     - 8,084 / 7,962
     - 9,684 / 9,575
   * - M7 to M8 vias, VDD / VSS
     - 7,714 / 7,888
     - 8,080 / 8,260
     - 9,713 / 9,914
   * - IR drop, VDD / VSS (limit 2%)
     - 1.564% / 1.581%
     - 1.705% / 1.539%
     - 1.547% / 1.444%
   * - worst place, VDD / VSS
     - slice 1 / slice 3
     - slice 3 / slice 3
     - slice 1 / slice 3
   * - global route overflow after repair
     - 1 track
     - 3 tracks
     - 6 tracks
   * - router violations after the ECO
     - 0
     - 0
     - 0

The IR figures are the sign-off command's ir check alone. Run from the
repository as it stands, with ``-D build=`` or with ``build`` linked to our
build, that check read the slices at 0 W and still passed (0.77% on VDD,
at an SRAM), because the slice RTL has changed since the slice's report was
made (commit ``a0d8871``) and the top found no report on the same RTL. We
ran it from a copy of that commit with ``build`` linked to our build, and
each slice then drew its 37.3 mW. The base figures come from the same run
on the base build, and match the recorded 1.565% and 1.581%.

Flat setup at the fill request inputs
-------------------------------------

The worst flat path runs from ``mc3_fill_req_ready`` into
``u_miss.mc_fill_req_addr[5]`` of slice 3. Inside the slice the pin passes
ten cells (about 400 ps) before that register. ``request_free =
~mc_fill_req_valid | mc_fill_req_ready`` selects which miss entry loads the
36-bit address, so the ready fans out over the whole address mux (cells
with fanouts of 23 and 17 on the path). The same pin reaches
``mc_fill_req_valid`` through five cells (57 ps at FF), which sets its
hold. The design plan asks for a register behind each slice input, and
this input passes ten cells before its last one.

At FF the top's hold repair sees about 4 ps of hold slack at the pin with
no buffer in front of it (at the clock tree stage of the base, against a
margin of 5 ps), so about 1 ps decides whether a hold buffer goes in, and
the cell it picks decides the rest. The base ended with a BUFx3_SL of
16 ps, and our rebuilds with a BUFx4_R of 34 ps. Flat, func SS, base and
grid 2.16:

.. code-block:: text

        1    1.7   11.1   16.2  892.7 ^ hold6364/Y (BUFx3_ASAP7_75t_SL)
                                 29.2   slack (MET)

        1    1.8   17.1   33.7  912.8 ^ hold6645/Y (BUFx4_ASAP7_75t_R)
                                 10.4   slack (MET)

Both margins at this pin are set by the clock, not by the port buffer. The
port delays count from the mean clock of the top's registers. The repair
pads at the clock tree stage, where the tree's estimate had these 10 ps
before the slices' registers at FF. Routed, they are 5 ps after them at FF,
and flat the pin would hold by about 12 ps without the buffer. At SS the
routed top's registers are 26 ps after the slices' (3 ps in the estimate),
and every slice input pays that on setup, with about 24 ps more derate on
the top's longer clock paths than within the slice. The slice's 450 ps
input budget leaves the top 50 ps for the port buffer and the strip wire,
which take 18 ps, and nothing for the skew or the derate. The slice alone
meets this path by 57.2 ps at SS and holds the pin by 20.0 ps at FF.

.. list-table:: Flat timing, setup / hold (ps)
   :header-rows: 1

   * - run
     - func SS
     - func FF
     - shift SS
     - shift FF
     - in front of slice 3's pin
   * - base
     - +29.2 / +26.3
     - +277.2 / +8.9
     - +238.5 / +26.3
     - +579.9 / +8.9
     - port and hold buffer, 32 ps
   * - grid 2.592
     - +12.8 / +23.1
     - +270.1 / +7.8
     - +295.7 / +23.1
     - +600.6 / +7.8
     - hold and port buffer, 51 ps
   * - grid 2.16
     - +10.4 / +23.8
     - +269.4 / +8.0
     - +293.8 / +23.8
     - +598.0 / +8.0
     - port and hold buffer, 49 ps
   * - hold budget 15
     - +35.5 / +25.8
     - +270.7 / +9.7
     - +251.7 / +25.8
     - +573.7 / +9.7
     - port buffer, and a 22 ps hold buffer behind the slice's input buffer
   * - hold budget 25
     - +33.2 / +17.6
     - +274.1 / +7.9
     - +244.0 / +17.6
     - +573.8 / +7.9
     - port buffer, and a 39 ps hold buffer behind the slice's input buffer
   * - SLVT delay
     - +46.0 / +20.9
     - +281.5 / +0.2
     - +275.7 / +20.9
     - +590.3 / +0.2
     - port buffer, 16 ps

None of these trials removes the dependence. With the hold budget in the
slice, the top puts no hold buffer on the pin (the 512 ``mc_fill_data``
buffers drop to 390 or none), but the slice's own repair pads the same node
behind its input buffer, and at 25 ps the worst path moves to
``mc_fill_valid`` into ``u_fill.line``, behind five hold buffers. The SLVT
delay cells scale more like the slice trunk between corners and move the
top's registers 19 ps later at FF (the tree's estimate), which frees the
pin, but the flat run then holds the client inputs into P1 by only 0.2 ps.
The top's own sign-off slack (slack and electrical checks) is +7.4 ps setup
and +7.8 ps hold on grid 2.16, against +22.2 ps and +10.8 ps on the base
build.

The cause is in the slice RTL. In ``ctc_slice_miss`` the line to send can
be chosen from ``candidate`` and the entries alone, and ``request_free``
then only enables the load of the 36-bit address register, or the fill
request can leave through a skid register as ``xb_*`` enters. Either puts
the pin a few gates from a register, and a hold buffer in front of it then
costs nothing that matters. The clock balance at both corners after routing
would recover the skew on every slice port; it belongs to the clock tree
script and was not tried.

We made the RTL change with this record as its reason, in two steps, and
rebuilt both levels each time (``make flat-timing`` on the main build):

.. list-table:: Flat timing after the RTL change, setup / hold (ps)
   :header-rows: 1

   * - slice RTL
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - line chosen from the entries, ``request_free`` as the load enable
     - +6.0 / +24.8
     - +263.1 / +7.4
     - +280.9 / +24.8
     - +589.0 / +7.4
   * - fill request through a skid buffer (commit ``4ef570b``)
     - +45.4 / +27.6
     - +267.6 / +9.5
     - +245.0 / +27.6
     - +572.7 / +9.5

The first step moved the worst path only to ``u_miss.order_tail``, since
the pin still chose the fill order queue's push through ``request_free``:

.. code-block:: text

     1    0.8   15.4    1.6  873.7 v mc3_fill_req_ready (in)
     1    4.0   28.9   40.0  954.5 v hold6986/Y (BUFx2_ASAP7_75t_R)
     5    6.0   42.8   55.4 1050.0 v u_slice3/_40050_/Y (OR2x2_ASAP7_75t_R)
     ...
     1    0.7   20.2   51.5 1339.2 v u_slice3/_41287_/Y (OA211x2_ASAP7_75t_R)
                                  6.0   slack (MET)

With the skid buffer the pin drives only the buffer's valid, spare and data
enables, the worst flat path is ``u_fill.mc_fill_ready`` inside slices 0
and 1 (+45.4 ps), and the hold buffer at the pin no longer matters. The
skid buffer adds 146 cells to the slice. Its larger cell area would have
widened the core, which the floorplan sized from the cell area, by five
sites, so the slice's outline, rows, SRAM places and pins were frozen in
``flow/ctc_slice_floorplan.def`` from the base floorplan before the change.

Client ports
------------

Each port's registers (426 cells found as ``u_portN.*``) were held by a
region of 76 x 60 um around its SRAM under the north edge, with 10 um
channels between regions for repair buffers and the clock tree. The
regions were made after the scan swap, which recreates every flop. The
registers hugged the side of each region nearest the crossbar, which stayed
in the middle.

.. list-table::
   :header-rows: 1

   * - figure
     - middle (grid 2.592)
     - under the pins
   * - worst slack after placement
     - +101.9 ps
     - +79.2 ps
   * - WNS / TNS at global route
     - +23.9 / 0 ps
     - +9.1 / 0 ps
   * - worst path of the top's own logic at global route
     - +36.6 ps
     - +36.2 ps
   * - wire length at global route
     - 413,481 um
     - 466,452 um
   * - overflow of the first routes
     - 931 tracks
     - 6,274 tracks
   * - buffers added by repair at global route
     - 4,410
     - 6,640
   * - P3 to its farthest queue
     - 32 to 59 um
     - 38 to 168 um
   * - arbiter to the port's credit register
     - 99 to 105 um
     - 96 to 197 um

The WNS of both runs is a slice's ``mc_fill_req_ready`` input and follows
its hold buffer. The middle is kept, and the design plan's Floorplan
section says why. The regions are not in the flow, and their run stopped at
global route.

Not run
-------

No whole sign-off ran at either level. At the top we ran only the ir check
(five times, two of them with the slices at 0 W) and the slack and
electrical checks (on grid 2.16 and on the base build). The
grid change went through the router with no violation, but DRC, LVS and
the deck's stock markers were not run on it. The slice was not rebuilt in
our build, and the hold budget trials rebuilt it only in a scratch copy.
The floorplan, scan and clock checks of the project were not rerun.
