Lauter-CTC design plan
======================

Lauter-CTC is the address hash and compression-tag cache of one GPU memory
partition. Four L2 client ports send requests into it. Each request gets its
surface descriptor, a metadata line address and a channel from a programmable
XOR hash, and then crosses a 4x4 crossbar to the slice that serves that
channel. A slice caches metadata lines (4-bit compression state for 32 data
lines each) and sends one or two commands per request to its GDDR7
controller. We implement it in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). What is seen at the ports and registers is defined in the
interface specification, and this plan refers to it by section.

Block and levels
----------------

The block has two levels. ``ctc_slice`` is hardened once and placed four
times in ``ctc_top`` as ``u_slice0`` to ``u_slice3``, where slice N serves
channel N and sits above controller N's ports. Everything else is the top's
own logic.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - cells (first estimate)
     - SRAMs
     - signal layers
   * - ``ctc_slice``
     - tag pipeline, pending and miss tables, command queue, write buffer,
       write-back buffer, flush walk
     - about 25,000
     - 2 tag, 4 data
     - M1 to M5
   * - ``ctc_top``
     - four client pipelines with their descriptor tables, hash, crossbar,
       APB slave and registers, reset synchronizers, scan ports
     - about 17,000 of its own
     - 4 descriptor
     - M1 to M7

M8 and M9 carry only the top's power grid. A chip carries three ``ctc_top``
instances, as described in the integration notes.

Clocks, modes and resets
------------------------

There are two clock domains. The core domain (``clk``) holds the slices and
all of the top except the APB slave, which is the only logic on ``pclk``.
The two clocks are asynchronous in both modes.

.. list-table::
   :header-rows: 1

   * - signal
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - setup uncertainty 30 ps, hold 10 ps in both modes
   * - ``pclk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``
   * - ``scan_en``
     - 0
     - 1
     - set by case analysis
   * - ``test_mode``
     - 0
     - 1
     - set by case analysis, bypasses both reset synchronizers
   * - ``rst_n``
     - core reset
     - from the pin
     - asynchronous at the top pin, two flops on ``clk``, synchronous
       everywhere after that
   * - ``presetn``
     - APB reset
     - from the pin
     - asynchronous at the top pin, two flops on ``pclk``

The slices receive the top's synchronized core reset on their ``rst_n`` pin
and treat it as a synchronous input. Every flop in the block is reset
synchronously (or not at all), because the kit's scan flops have no
asynchronous reset. Timing is signed off in both modes at the slow and fast
corners with 5% OCV.

Units and pipeline
------------------

Each client port has a three-stage pipeline at the top. The crossbar adds
two stages and the slice four.

* ``P1`` is the input skid buffer at the client pins. The opcode is decoded
  here, as the interface specification gives under Client ports.
* ``P2`` reads the port's copy of the descriptor table at index
  ``surface``. A hold register keeps the read word while the port stalls,
  because the SRAM output is not held when it is not enabled.
* ``P3`` forms the metadata line and the channel in parallel and registers
  both. It keeps one credit counter for each of its four crossbar queues, so
  no ready signal travels back from the crossbar.
* ``P4`` is a two-entry queue for each pair of port and slice (16 queues),
  placed beside the crossbar. A port blocked on one slice keeps sending to
  the others. The queue returns a credit in the cycle of its pop, and the
  wire back to the port ends in the port's credit register. A credit is
  then used again two cycles after the request that took it, so two
  entries carry one request a cycle from one port to one slice. With the
  return registered at the queue as well, the loop would take three
  cycles and two credits would carry only two requests in three.
* ``P5`` is one round-robin arbiter per slice over its four queues, the 4:1
  payload mux and a skid register that drives ``xb_*``.
* ``X`` is the slice's input skid register.
* ``A`` is the arbiter of the tag pipeline. The winner reads both tag SRAMs
  and the valid and dirty flops, and its metadata line is compared with every
  pending and miss entry.
* ``T`` compares the tags, finds the hit way and reads one word from that
  way's data SRAM.
* ``L`` selects the nibble (with forwarding from the write buffer), checks
  hazards against operations still in flight and makes the issue decision.
  The result is registered straight into the command output register (or the
  command queue when credits are short), a pending entry or a miss entry.

A hit with no contention passes nine registers between the client pins and
the controller pins. The cycle count is defined in the interface
specification, section Cache behaviour.

.. list-table:: Hit latency budget
   :header-rows: 1

   * - cycle
     - stage
     - level
     - work
   * - 1
     - P1
     - top
     - skid register, opcode decode
   * - 2
     - P2
     - top
     - descriptor SRAM read
   * - 3
     - P3
     - top
     - metadata add, channel hash, queue credits
   * - 4
     - P4
     - top
     - crossbar queue
   * - 5
     - P5
     - top
     - round robin, 4:1 mux, skid register to ``xb_*``
   * - 6
     - X
     - slice
     - input skid register
   * - 7
     - A
     - slice
     - arbitration, tag read, same-line compare
   * - 8
     - T
     - slice
     - tag compare, data word read
   * - 9
     - L
     - slice
     - nibble select, hazard check, issue into the command register
   * - 10, 11
     - none
     - none
     - reserve against the limit of 11

Two stages of the original reserve were spent on the crossbar queues (finding
DR10 of the design review) and on reading tags before data (DR3). Every skid
buffer on this path passes a request through its output register without
using its spare entry, so a skid costs no cycle unless the stage behind it
stalls.

Address, metadata and hash
--------------------------

We take the data line address ``L = addr[39:7]``. The hash forms channel bit
k as the parity of ``L`` under mask ``M[k]``, and the hardware forces bit k
of ``M[k]`` to 1 and bit 1-k to 0. Writing ``g0`` and ``g1`` for the
parities of ``addr[39:9]`` under the upper mask bits, this gives::

   c[0] = addr[7] XOR g0(addr[39:9])
   c[1] = addr[8] XOR g1(addr[39:9])

Given the channel and ``addr[39:9]``, both ``g`` values are known, so
``addr[7] = c[0] XOR g0`` and ``addr[8] = c[1] XOR g1``. The map from
``addr[39:7]`` to the pair (channel, ``addr[39:9]``) therefore has an
inverse, and within one channel the 31-bit index ``addr[39:9]`` names
one data line. The same equations show that the four lines of an aligned
512-byte block always go to four different channels, whatever the masks. The
upper mask bits only decide how larger strides, such as tile rows, are
spread.

A 16-byte metadata line holds 32 nibbles, so 32 consecutive channel-local
indices share one metadata line. The line is ``addr[39:14]`` (the index over
32) plus the surface's offset, and the nibble is ``addr[13:9]`` (the index
modulo 32). A surface whose data starts at byte address ``B`` and whose
metadata starts at line ``Mb`` would need ``Mb + addr[39:14] - B[39:14]``.
Software stores ``comptag_offset = (Mb - B[39:14]) mod 2^36`` instead. Because
P3 adds modulo 2^36, the stored offset gives the same sum even when it wraps
below zero, so one add of a 26-bit value into 36 bits is enough and no
subtractor is needed. The upper ten bits of that add are an incrementer,
which is short next to the hash running beside it (a five-level XOR tree over
up to 32 inputs).

Memories
--------

The block has 28 single-port SRAMs from the kit, with sizes taken from the
kit's LEF views.

.. list-table::
   :header-rows: 1

   * - array
     - macro
     - count
     - words x bits
     - size (um)
     - contents
   * - descriptor table
     - ``fakeram_256x64``
     - 4 at the top
     - 256 x 64
     - 16.72 x 42.0
     - one entry per surface, one copy per client port
   * - tag
     - ``fakeram7_128x64``
     - 2 per slice
     - 128 x 64
     - 16.72 x 21.6
     - tags of ways 2t and 2t+1 in SRAM t, one word per set
   * - data
     - ``fakeram_256x64``
     - 4 per slice
     - 256 x 64
     - 16.72 x 42.0
     - way w in SRAM w, two words per line

One ``fakeram_256x64`` is 702.2 um2 and one ``fakeram7_128x64`` is
361.2 um2, which gives 3,531 um2 of SRAM per slice and 2,809 um2 at the top.
A slice holds 128 sets of 4 ways of 16-byte lines (8 KB of metadata), which
covers 16,384 data lines or 2 MB of its channel. The set is ``mline[6:0]``
and the tag is ``mline[35:7]`` (29 bits).

.. list-table:: Tag word (tag SRAM t, address = set)
   :header-rows: 1

   * - bits
     - contents
   * - [28:0]
     - tag of way 2t
   * - [31:29]
     - 0
   * - [60:32]
     - tag of way 2t+1
   * - [63:61]
     - 0

A data word is addressed by ``{set, half}``, where ``half`` is ``nibble[4]``.
Word 0 holds nibbles 0 to 15 (line bits [63:0]) and word 1 holds nibbles 16
to 31. The valid bits (512), the dirty bits (512) and the tree pseudo-LRU (3
bits a set, 384) are flops.

.. list-table:: Readers and writers
   :header-rows: 1

   * - array
     - written by
     - read by
   * - descriptor table
     - the zero walk after core reset, ``DESC_HI_e`` writes (all four copies
       in one cycle)
     - P2 of its port, register reads (port 0's copy)
   * - tag
     - fills only
     - A, by each operation
   * - data
     - fills (two words), the write buffer
     - T (one word of the hit way), victim reads and the flush walk (two
       words)

The SRAMs have no write mask, so a tag write replaces both ways of a set. A
fill therefore writes back the partner way's tag exactly as it read it in A.
Keeping valid, dirty and LRU state in flops means that no other operation
ever needs to write a tag word (finding DR1).

Slice tag pipeline
------------------

The arbiter in A serves, from the highest priority down: the fill in progress
(its tag read, victim reads, data and tag writes), replays, the flush walk,
and the new request in X. One operation enters the pipeline per cycle. The
ordering seen at the ports is defined in the interface specification,
section Cache behaviour. The rules below are how the slice keeps it.

* Tables are reserved at the arbiter. A new request is granted only if the
  pending table, the miss table and the command queue still have room for it
  and for each operation in T and L that may need an entry. A request counts
  as one pending entry, one miss entry and one command queue entry until L
  has decided. A decompress and the write behind it share one queue entry,
  which sends both halves in consecutive cycles once two credits are
  available. A replay is granted only while the command queue has room in
  the same way, because replays of one fill can follow each other every
  cycle. A full table therefore stalls X or the replays, never L (DR2).
* A request that misses takes a miss entry (one per metadata line, 8 in all)
  and parks in a pending entry. A request whose data line already has a
  parked request, or whose metadata line is being filled, parks behind it.
  Parked requests of one data line replay in arrival order, and a replay
  hits because its line cannot be evicted before its waiters have replayed.
* A state change sets the line's dirty flop in L and puts the changed 64-bit
  word into the two-entry write buffer. The buffer merges later changes to
  the same word, forwards the merged word to later reads in L, and writes an
  entry into its SRAM in a cycle when T does not read that SRAM. The buffer
  is reserved at A like the tables, so a request that may change a word
  waits in X while the buffer is full. T then leaves the SRAM free and the
  buffer drains, which costs cycles only when one way takes every access.
* A fill locks its set from its tag read to its tag write, and A grants no
  other operation on that set meanwhile. The tag read itself waits until no
  operation on the set is in T or L, because a write in L sets its dirty
  flop only as it issues. The victim is the lowest invalid way, or else the
  way that the pseudo-LRU names, chosen from the state read then.
* A dirty victim is read (two words, with the write buffer's changes merged
  in) into the write-back buffer before the fill writes its two data words
  and the tag word. A write buffer entry of the victim's line is dropped once
  it is merged, because it would otherwise land on the line that replaces
  the victim. The fill then replays its waiters, and ``mc_fill_ready`` stays
  low until they have passed A.
* A fill request for a line whose write-back has not yet been accepted waits
  until it is.
* A flush waits until the requests accepted before it have finished (no
  pending or miss entry, nothing in T or L, no fill in progress), stops
  accepting, walks
  the sets and writes back each dirty line through the victim read path,
  clears all valid flops and then accepts again.

``PENDING_DEPTH`` is planned at 16 entries. The slice is synthesized first
at 16, and the depth is then set to the value from 8 to 24 that brings the
slice's cell count nearest the estimate of 25,000 cells, counting each
pending entry at its measured size. The outline limit derived under
Floorplan (about 4,200 um2 of cells) bounds that choice.
Peak throughput does not depend on the depth, and miss tolerance grows with
it.

Reset and initialization
------------------------

Core reset clears the control flops of the top and the slices. The slices'
valid flops clear in reset. No SRAM word that has not been written reaches
a decision in a slice, because a hit is formed as valid AND tag match and a
data word is used only for a valid line. After reset the top writes zeros
into all 256 entries of the four descriptor tables (256 cycles), then sets
``STATUS.READY`` and opens the client ports. Hash
masks and the sticky error bits return to 0. The slices ignore
``mc_cmd_credit`` while in reset and restart at 16 credits. The outcome of
each reset alone is given in the interface specification, section Reset and
initialization.

An APB reset returns the APB state machine and its request flop to idle and
touches no core state. The core reset must stay low for at least three
``clk`` cycles (two synchronizer stages and one edge with the clock gates
open), and the APB reset for three ``pclk`` cycles.

APB crossing
------------

Every APB access crosses to the core over a four-phase handshake. The APB
side captures the word address, the direction, the write data and whether
the strobe is full in holding registers, and raises ``request``. The core
sees it through a two-flop synchronizer, performs the access, places the
read data and error flag in holding registers on its side and raises
``acknowledge``. The APB side sees that through a second synchronizer,
completes the transfer and drops ``request``, and the core then drops
``acknowledge``. The holding registers are stable whenever the other
side samples them, so they cross without synchronizers, and a maximum delay
of 1.0 ns bounds those paths.

Only ``request``, ``acknowledge`` and the two state machines are reset. The
holding registers and the synchronizer stages are not. A reset on one side
must not change a word that the other side may be sampling under a handshake
already in flight (DR7), and the holding registers are not read before they
are loaded. A new access starts only after the previous acknowledge has
fallen, also after an APB reset.

Clock gating
------------

Register banks that share one write enable (pending and miss entries, queue
entries, hash masks, the core's copies of the APB holding registers) are
clocked through the ``ctc_clock_gate`` wrapper around the kit's ``ICGx1``
cell. The wrapper ORs the enable with the domain's reset, so a gate in front
of reset flops is open in reset and the synchronous reset reaches the flops
behind it (DR6). Its ``SE`` input is ``scan_en``, so the gates are open
while shifting.

Scan
----

Every flop is on a scan chain. A slice has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top has 17.

* Top chain N (0 to 15) passes through a share of the top's ``clk`` flops
  and then through slice N/4, chain N%4, whose ``scan_out`` drives the
  top's ``scan_out[N]``.
* Top chain 16 holds the ``pclk`` flops.

Chain lengths follow from this order and are not a target of their own. The
rule is balance: a slice's four chains lie within 1% of each other, and top
chains 0 to 15 within 5% of their mean. A slice chain holds a quarter of the
slice's flops (1,506 or 1,507 in the base), and a top chain adds about a
sixteenth of the top's ``clk`` flops, about 1,950 in all, so one load takes
about 20 us at the 100 MHz shift rate. The stitching balances both shares,
and the floorplan check holds each level to its rule. The figure of about
1,600 flops that this plan gave before synthesis was an estimate from a
smaller slice and is withdrawn. Each synchronizer's first stage is stitched straight into its
second stage, so no chain ends on a first stage. A ``scan_out`` pin there
would be a second load on a node that can go metastable.

Floorplan
---------

Slice
~~~~~

Utilization is the standard-cell area over the core area less the macro
area, and it is 51% at freeze on the base netlist. The first estimate is
about 4,000 um2 of cells (25,000 cells at about 0.16 um2 each).

* Cells need 4,000 / 0.51 = 7,843 um2, and with 3,531 um2 of SRAM the core is
  about 11,374 um2.
* A column of two data SRAMs and one tag SRAM is 42.0 + 42.0 + 21.6 =
  105.6 um tall. With about 3 um of rows above and below, the core is 112 um
  tall.
* The width is 11,374 / 112 = 101.6 um, rounded to 102 um. The core is then
  11,424 um2, of which 7,893 um2 is outside the SRAMs, and 4,000 um2 of cells
  fill 50.7% of it.
* Between the two columns 102 - 2 x 16.72 = 68.6 um of width is left for the
  logic.
* The fast-clear revision adds about 8% of logic. In the same outline that
  gives 4,320 / 7,893 = 54.7%, which is the expected 55%.

The west column holds data SRAMs 0 and 1 and tag SRAM 0, and the east column
holds data SRAMs 2 and 3 and tag SRAM 1, so each tag SRAM sits in the column
of the two ways it describes. The kit's SRAMs have their signal pins on their
west edge, so the west column is placed MY and the east column R0, and both
face the logic between them. Data SRAMs fill the north part of each column
and the tag SRAMs sit at the south end, next to the decision logic, the
pending and miss tables and the command queue along the south edge. This
keeps the L stage short (DR11).

.. list-table:: Slice pins
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``xb_valid``, ``xb_ready``, ``xb_data[121:0]``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``idle``
   * - south
     - all ``mc_`` ports
   * - west, east
     - none

The pin list and positions are fixed from the first layout and are shared by
both revisions.

Top
~~~

The top's outline is an L. Its bounding box is W x H with W = 2H, and the
north-east notch (x above 2W/3, y above 0.6H) holds the copy-engine tile.
The slices sit in a row 5 um above the south edge, in channel order, with
slice 3 under the notch. The die is sized from the notch (DR9). Slice 3 must
end at least 20 um below the notch to leave a route to its north pins, so
0.6H >= 5 + 112 + 20 = 137 um.

.. list-table:: Top outline with a 102 x 112 um slice
   :header-rows: 1

   * - item
     - value (um)
     - derivation
   * - H
     - 228.5
     - 137 / 0.6 = 228.3, rounded up
   * - W
     - 457
     - 2H
   * - notch
     - 152.3 x 91.4, from x = 304.7 and y = 137.1
     - W/3 wide from 2W/3, 0.4H tall from 0.6H
   * - slice row
     - x = 14 to 452, y = 5 to 117
     - 4 x 102 + 3 x 10 = 438 wide, 5 east margin
   * - slice west edges
     - 14, 126, 238, 350
     - channels of 10
   * - clearance under the notch
     - 20.1
     - 137.1 - 117
   * - west margin
     - 14
     - 457 - 438 - 5
   * - die area
     - about 90,500 um2
     - 457 x 228.5 less the notch

Slice 3's west edge (350 um) is well east of the notch's west edge (304.7
um). The 20 um corridor under the notch holds over 700 horizontal tracks on
M4 and M6 for slice 3's north pins. Channels are planned at 10 um against a
limit of 12 um and carry only routing and the top's supply straps.

The notch sets W as long as the slice row fits, that is while 4w + 35 um
plus a west margin of a few microns stays within 457 um. That holds for a
slice width w up to 105 um, which at 51% is a slice of about
0.51 x (105 x 112 - 3,531) = 4,200 um2 of cells. A wider slice widens the die
to fit the row, and H follows as W/2, which only adds clearance. The slice
height is set by the SRAM column, not by the pending depth, so the depth
moves only the slice width and the west margin. The outline joins the limits
at RTL freeze.

The first placed layout follows that rule. At ``PENDING_DEPTH`` 20 the
slice's cells take 4,176 um2, its core is 112.3 x 108.0 um and its die
114.5 x 110.2 um. The row of four with 10 um channels and margins of 12 um
west and 5 um east needs 504.9 um, more than the notch's 450.5 um, so the
row sets the die: W = 518.4 um and H = 259.2 um (H a multiple of 8.1 um, so
that 2W/3 falls on a site and 0.6H on a row). Slice 3 then lies from
x = 398.9 um, east of 2W/3 = 345.6 um, and 40.2 um below the notch. These
are the figures of the placement run in ``runs/placement.rst``, before the
outline is frozen.

The slices' pins lie on M5 tracks of their own, which meet the top's tracks
only where a slice's origin is a multiple of the M5 pitch, so each origin is
placed on a multiple of 0.432 um (the M5 pitch and the site width together).
Rounding toward the east keeps each channel at most 10 um, because the tap
halo leaves slivers of rows in a wider one. The slices start at x = 25.488,
149.904, 274.32 and 398.736 um, with channels of 9.94 um.

The floorplan places the SRAMs, the slices and the pins, and the placer the
rest of the top's logic.

* Each client port's descriptor SRAM stands under its pins on the north
  edge, west of the notch, one in each 86 um stretch with ``cl0`` at the
  west.
* The four ports' P1 to P3 and the crossbar queues, arbiters and output
  registers form one cluster in the middle of the free area, above slice 1
  (x from about 150 to 250 um). Every wire between a port and the crossbar
  and between the crossbar and a slice starts at a register, except the
  credit return, which starts at the arbiter's pop (a few gates behind
  registers) and ends in the port's credit register.
* The reset synchronizers sit by the west edge, and the APB slave and the
  registers between that edge and the cluster.
* Port buffers for the ``mcN_`` pins stand in the 5 um strip under each
  slice.

We leave each port's P1 to P3 in the middle rather than under its pins. A
port's widest connections are its 122-bit request into four queues, one in
each slice's group, and the credit returns from the four arbiters, and all of
them lead to the cluster. Under the pins these become the long wires, while
the middle stretches the client inputs and the SRAM's 72 signals instead,
which have slack to spare. We placed the top both ways on the same netlist
and grid. For the second, each port's registers were held by a region of
76 x 60 um around its SRAM under the north edge, with 10 um channels between
the regions.

.. list-table:: Client ports placed in the middle and under their pins
   :header-rows: 1

   * - figure
     - middle
     - under the pins
   * - worst slack after placement
     - +101.9 ps
     - +79.2 ps
   * - WNS / TNS at global route, a slice's controller input
     - +23.9 / 0 ps
     - +9.1 / 0 ps
   * - worst path of the top's own logic at global route
     - +36.6 ps, SRAM to P3
     - +36.2 ps, client input to P1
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
   * - port 0's pins to its P1
     - 108 um
     - 29 um

Both meet timing at global route, and the top's own worst paths differ by
less than 1 ps. The worst path of each run is a slice's controller input,
whose slack follows the hold buffers at that pin rather than the placement.
The middle takes 11% less wire, a seventh of the first-route overflow and a
third fewer repair buffers, so the flow keeps it and sets no region.

About 2,800 um2 of SRAM and 2,700 um2 of cells (17,000 at the slice's
average) fill only a small part of the 44,800 um2 outside the slices,
because the outline is set by the notch rather than by the area.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - pins
   * - north, west of the notch
     - ``cl0_*`` to ``cl3_*``, ``cl0`` westmost
   * - south
     - ``mcN_*`` under slice N
   * - west
     - APB, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
   * - east and notch edges
     - none

Port budgets
------------

The specification gives the top's ports outside delays of 500 ps for the
client ports, 400 ps for the controller ports and 4 ns for APB. The client
ports and APB end in the top's logic next to their pins (P1 and the APB
slave), which leaves the top 470 ps and 5.97 ns for them. The
slice's budgets follow from what the top's logic and wires take in front of
and behind each slice pin. Each slice keeps the rest of the 1,000 ps cycle
less 30 ps of setup uncertainty.

.. list-table:: Slice port budgets in ``func``
   :header-rows: 1

   * - slice ports
     - outside the slice
     - taken by
     - left in the slice
   * - ``xb_valid``, ``xb_data``
     - 300 ps
     - P5 register clock to output 70 ps, up to 220 um of buffered wire
       160 ps, margin 70 ps
     - 670 ps
   * - ``xb_ready``, ``idle``
     - 500 ps
     - the same wire back and the top's logic behind it
     - 470 ps
   * - ``mc_`` inputs
     - 450 ps
     - the controller's 400 ps, port buffer and strip wire 50 ps
     - 520 ps
   * - ``mc_`` outputs
     - 450 ps
     - as for the inputs
     - 520 ps
   * - ``rst_n``
     - 400 ps
     - the route from the reset synchronizer on the west edge, up to 450 um
     - 570 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - as for the top's scan ports
     - 470 ps

In ``shift`` each slice port takes the top's 4 ns, which leaves 5.97 ns of
the 10 ns period. The slice is planned with a register behind each input
and in front of each output, except for ``rst_n`` and ``scan_en``. The
slice constraints carry these figures. The SRAMs' timing views are
characterized at the typical corner only, so their arcs carry twice the
cells' derate (10%) and paths through the SRAMs are estimates.

Power grid and IR drop
----------------------

The slice's grid:

* M1 and M2 rails along the cell rows.
* M5 straps across the whole core, also over the SRAMs, where they join the
  SRAMs' M4 power pins.
* M6 straps across the M5 straps. These are the slice's power pins.

The top's grid:

* M1 and M2 rails and M5 and M6 straps in the top's own rows, outside the
  slices.
* M7 straps (0.544 um, the widest that M7's width rule allows, at a
  2.16 um pitch) and M8 and M9 straps (1.6 um at 5.4 um) over the whole
  die.
* Each pair of neighbouring layers from M6 up has a connect of its own. The
  grid generator leaves a direct M6 to M9 stack out wherever an M8 strap
  runs over the M6 strap, and the stacks' bar cuts break the V6 spacing, so
  M6 joins M7 with a cut pitch of 0.078 um and M8 joins M9 at 0.114 um.
* The slices' M6 pins join the M7 straps through a macro grid with a halo,
  which keeps the channels' straps clear of the slices' M6 obstruction.
  The dense M7 pitch is there for this drop, which carries each slice's
  37 mW (pitches of 5.4, 2.7 and 2.16 um gave 2.1%, 1.56% and 1.55% on
  VDD).
* The slices' M6 pins end 1.08 um inside each slice edge. A strap that only
  grazes such an end gets no via, as at a 2.7 um pitch with a 2.7 um offset,
  where one strap overlapped the ends of slice 2's 20 VDD pins by 2 nm. The
  power grid script takes the M7 offset that keeps every strap edge
  furthest from the pin ends of all four slices (0.108 um at an offset of
  0.164 um) and stops if no offset keeps 0.1 um. A 2.592 um pitch, six
  placement steps, would give every slice the same straps and 0.216 um, but
  read 1.70% on VDD.

The limit of 3% static IR drop per rail is shared between the levels because
the drops add. The slice takes 1% from its M6 pins to its cells, and the top
takes 2% from the bumps to the slices' M6 pins and to its cells. For the
top's analysis the chip grid is taken to join M9 at bump sites on a 50 um
grid from (25, 25) um, outside the notch, and those points are the voltage
sources, each on its rail's nearest M9 strap (44 a rail, listed in the
top's sign-off configuration). Each SRAM is taken at
2.5 mW (15 mW per slice, 10 mW at the top, 70 mW in the block), and the
logic's power comes from the activity of the sustained workload. The SRAM
power is an assumption, so the IR figures are estimates.


Fast-clear revision
-------------------

The fast-clear revision is a rebuild of both levels from changed RTL in the
base's slice outline, slice placement and pin lists, with no new pin. What
it does at the ports and registers is given in the interface specification,
section Fast clear. Both revisions are built, signed off and handed over.

Selection
~~~~~~~~~

The RTL reads one package, ``ctc_variant_pkg``, that holds the revision's
parameters (``FAST_CLEAR`` and the ``VERSION`` value). It comes from
``rtl/variant/ctc_variant_base.sv`` or ``rtl/variant/ctc_variant_fastclear.sv``,
chosen by make's ``VARIANT`` and by the sign-off configuration's ``variant``
(``designs/LEVEL-VARIANT.json``). Every clear unit stands behind a generate
branch on ``FAST_CLEAR``, so the base netlist is the one that was signed off.

Clear engine at the top
~~~~~~~~~~~~~~~~~~~~~~~

* The clear registers stand in the core domain beside the hash masks and
  reset with the core. A write of 1 to ``CLEAR_START`` that reaches the core
  starts a check, and the APB acknowledge waits for its result.
* The check reads the surface's descriptor from port 0's table. The engine's
  read takes port 0's P2 slot for one cycle and P1 holds its request for that
  cycle, so neither a streaming port 0 nor one stalled on a full crossbar
  queue can hold off the start (DR18). The check also compares the code,
  the count, the end of the range (DR21) and the busy flags.
* The start access is held until the setup has finished, and the APB side
  carries one access at a time, so the clear registers and hash masks cannot
  change while the setup reads them in place. The setup latches only its
  results (each slice's share, the first and the next-to-last metadata line,
  the code and the surface), and the descriptor word when it is read, since
  the SRAM output is not held. Later writes to the registers, the tables or
  the masks do not reach a running clear.
* The setup takes one step a cycle: the end of the range as one carry chain
  (its bit 33 is the range check), the descriptor read, its capture, the two
  block hashes with the first metadata line and the refusal flag, and then
  the load of the generators with the acknowledge, 4 core cycles after the
  decode. Every check, the busy flags included, is made after the descriptor
  read, so a refused start also takes port 0's slot for one cycle. A start
  during reset or initialization never gets that far, because the APB
  decode refuses every access while ``STATUS.READY`` is 0 (DR26).
* The split needs only the hash of the first and the last 512-byte block.
  With ``B = L[32:2]`` the channel of line ``L`` is ``L[1:0] XOR h(B)``, with
  ``h(B)[k]`` the parity of ``B`` and bits [30:0] of mask ``M[k]``, so slice
  s owns the line ``{B, s XOR h(B)}`` of block B. Its share starts at the
  first block, or the next one when its line there lies below
  ``CLEAR_FIRST``, and ends at the last block, or the one before when its
  line there lies above the last line of the range. The two hashes and the
  four shares are computed in a few cycles after the start.
* Block ``B`` is nibble ``B[4:0]`` of metadata line ``comptag_offset +
  B[30:5]``, so a share is a run of nibbles over consecutive metadata lines.
  One generator per slice walks its run, one command a cycle: a whole line
  for every fully covered metadata line, and at the ends one command per
  64-bit word that the run touches (DR20).
* Each generator is a fifth source of its slice's round-robin arbiter in P5,
  after port 3, so neither clients nor the clear can starve the other. The
  flush is still injected ahead of all of them.
* ``CLEAR_BUSY`` is a register, 1 from the start until each generator's last
  command has transferred on ``xb_*`` (DR17), and it falls one cycle after
  that transfer. A generator counts its commands between its pop and the
  transfer, which it recognizes by opcode 6 at the output register, since P1
  turns a client's opcode 6 into a read.
* After a core reset the clear source counts as passed last, so port 0 comes
  first, as in the base. A flush start while it is 1, and a clear
  start while a flush or a clear is busy, are refused with ``pslverr``, so a
  flush and a clear never run together. A flush started after a clear goes
  into every slice behind the clear's last command, and the slice starts a
  flush only when drained, so the cleared lines are written back.

Slice
~~~~~

A clear command enters the tag pipeline as a request with a nibble range.
It passes X, A, T and L like a client request and uses the same pending
entries, miss entries and room checks, so every base rule holds for it.

* Same-line check. A clear matches every pending and miss entry of its
  metadata line, and a later request matches a parked or in-flight clear of
  its metadata line whatever its nibble (DR19). Each pending entry carries
  a clear bit for this, one more term in the compare that the base already
  makes in A.
* Replay. The requests parked on one fill replay in arrival order, whatever
  their data line, so a clear parked between a read and a write of other
  nibbles replays between them. The base already replays the oldest
  released entry of the whole pending table, and new requests are granted
  only while no entry is released, so this needed no change.
* Hit. A clear of part of a line reads the one word that it changes in T,
  as a request does, and writes the merged word through the write buffer. A
  whole-line clear writes both words without a read: T holds it until the
  write buffer is empty and L writes no word, and the buffer then takes the
  two words into both of its entries. The base congestion rule keeps T off a
  busy SRAM, so a word-changing request behind the clear still finds an
  entry (DR22). The line is set dirty whether or not a nibble changed.
* Miss of a whole line. The clear takes a miss entry that sends no fill
  request, and parks in a pending entry like any miss. The fill engine takes
  that entry as a fill whose data is the code in every nibble (an install),
  with the fill's set lock, victim choice, dirty victim read into the
  write-back buffer, tag write (the partner way's tag rewritten as read) and
  replay of its waiters. The clear is the oldest waiter of its own entry, so
  it replays first and sets the line dirty as a hit. The line is therefore
  installed clean and turns dirty before any eviction or flush can read its
  set, because the set stays locked until the replays have passed A. This
  saves a dirty input on every set's flops (about 770 cells and most of the
  slack of that path). The arbiter serves the install as the fill source,
  with the base's priorities and room checks.
* The install writes the code into both data words, and the clear's replay
  writes the same words again through the write buffer a few cycles later.
  The first write stays. The install is the fill path with the code as its
  data, and a fill leaves the SRAM words of a valid way equal to its line
  at the tag write. The victim read, the flush walk and the write buffer's
  merge rely on that, and a replay that is held for command queue room
  (DR14) can leave the line valid for many cycles before its own write.
  Leaving the write out would save the 128-bit select of the fill data and
  two SRAM writes a line, and would need the line marked as not yet written
  until the replay, so we do not list it for the next rebuild.
* Installs and controller fills take turns. When both wait, the one that
  started last goes second, so a controller fill waits for at most one
  install and an install for at most one fill (DR24).
* Miss of part of a line. The clear is a miss like a write: the line is
  fetched and the clear replays on it as a parked request.
* A clear sends no controller command. It still counts in the room check
  of the command queue at A, like a request, which costs a cycle only when
  the queue is nearly full.

Budgets with clears running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hit latency. No stage is added, so a hit with no contention still takes 9
  of the 11 cycles. A clear command can be passed ahead of a request at P5
  once per round of the arbiter, and a request to a metadata line that a
  clear holds waits for the clear.
* Clear rate. A slice takes a partial clear a cycle while they hit. A
  whole-line clear that hits waits in T until its two words have drained
  into one SRAM, about three cycles a line (DR23). A whole-line clear that
  misses goes through the fill path, a few cycles a line, and a dirty victim
  adds its write-back. A clear of n whole metadata lines per slice therefore
  takes about 3n cycles on cached lines.
* Client throughput. With all five sources busy the round robin gives the
  clients four slots in five, and each whole-line clear that hits costs its
  slice about two more cycles, so the clients of a slice get about four
  requests in seven to eight cycles while its share runs (DR23). The
  sustained workload measures ``slice_gbps`` outside the clear, and the
  clear beside it must end with ``CLEAR_BUSY`` falling.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The plan allowed about 8% more logic at each level, which in the slice's
frozen outline (7,893 um2 of free core) would have given 54.7%. Synthesis
gave less at the slice and more at the top:

.. list-table::
   :header-rows: 1

   * - level
     - base cells
     - fast-clear cells
     - change
   * - ``ctc_slice``
     - 25,095
     - 25,328
     - +0.9%
   * - ``ctc_top`` (own logic)
     - 25,217
     - 28,915
     - +14.7% (cell area +7.8%)

The slice's clear logic is small because it reuses the request path. Its
first synthesis gave 25,245 cells against the base's 24,949 and a later one
24,784, so a change of a few hundred cells moves with synthesis noise. The
figures above include the fill request's skid buffer in both revisions. The top gains four
generators with their own 36-bit line registers (144 flops), the setup and
the clear registers. The fast-clear slice places at 50.9% in the frozen
outline. The floorplan check holds a later revision to at most 57% (the
expected 55% and its tolerance), and the base to 51% +- 2, since the base
sized the outline. The outline, the slice placement and the pins are held
equal to the base's by the abstract check, which compares the two revisions'
slice LEF and the slices' placement in the two top DEFs.

RTL freeze
----------

The RTL is frozen at commit ``62bbe13``, with ``PENDING_DEPTH`` at 20. The
outlines that go with it are:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - measure
   * - ``ctc_slice``
     - die 114.48 x 110.16 um, core 112.32 x 108.00 um
     - 50.8% of the core less the SRAMs at placement (the floorplan check,
       target 51%)
   * - ``ctc_top``
     - box 518.4 x 259.2 um, notch from (345.6, 155.52) um, 134,369 um2
     - slice row, margins and notch rule as above

From the freeze on, a change of the RTL needs a reason from a report, a
review or a failing test, written in its commit. The slice's outline, rows,
SRAM places and pins are frozen in ``flow/ctc_slice_floorplan.def``, which
``scripts/freeze_floorplan.py`` wrote from the base's floorplan at commit
``3463f2e``, and every revision's slice floorplan reads it. Before that file
the floorplan sized the core from the cell area, so a later change of the
netlist could have moved the outline and the pins. The fast-clear revision
is built in the same slice outline and pins.

Four changes have been made to the base revision since the freeze, three
at the top and one in the slice. None moved an outline or a pin. The
fast-clear revision's RTL stands behind the revision package and leaves the
base netlists as they were (section Fast-clear revision).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``f136288``
     - the reset synchronizer's test mux from kit cells
     - the top's crossing check: synthesis kept ``rst_n`` in the functional
       reset cone (521 paths)
   * - ``8aa85be``
     - crossbar credits returned in the cycle of the pop
     - ``+test=port_stream``: 85.31 GB/s per slice from one port
   * - ``bc7e0d3``
     - the slices' ``scan_in`` gated by ``scan_en``
     - the top's equivalence and RTL checks: 16 macro inputs rewired by
       stitching
   * - ``4ef570b``
     - the slice's fill request leaves through a skid buffer, and its line
       is chosen from the miss entries alone, so ``mc_fill_req_ready``
       reaches only the buffer's own registers
     - flat timing (``runs/base_top_items.rst``): the pin passed ten cells
       to ``u_miss.mc_fill_req_addr`` and the fill order queue, so the
       top's hold buffer on it decided the flat setup margin (+29.2 ps,
       +10.4 ps after a rebuild, +45.4 ps with the skid buffer)

APB reset ECO
-------------

The fast-clear revision's top is changed after release 1.0 by a functional
ECO, so that ``presetn`` may be a pulse of any length. Without it the rule
is 3 ``pclk`` cycles. The base revision keeps the rule and its release 1.0
layout.

Cause. ``presetn`` reaches the APB slave through its two-flop synchronizer,
two edges after the master has seen it. The master is reset with the slave
and may present its next access in the first cycle after a pulse of one
edge. The slave then either completes that access with the result of the
access that the reset dropped, or takes it, loses it to the delayed reset
and takes it again. The bench run ``apb_pulse`` shows both at the ports on
the released RTL (interface specification, section APB reset).

Change. The slave takes an access only at the second edge of its access
phase (``psel`` and ``penable`` both 1 at two edges in a row) and completes
it only while ``psel`` and ``penable`` are both 1. With a pulse of L edges
from edge k, the slave is reset at edges k+2 to k+L+1, and the master's next
access is first in its access phase at edge k+L+1, so it could be taken at
k+L+2 at the earliest. The slave therefore never takes an access before a
pending reset has acted, with one edge to spare for a synchronizer that sees
the pulse one edge later than the master (review DR27). An access that the
master leaves while the slave waits for the core moves the slave to a fourth
state, which finishes the handshake without ``pready``. That also covers a
pulse that the master sees and the slave's synchronizer does not (DR27). The
change is in ``ctc_apb`` alone, with ``penable`` wired to it from the port.
The fourth state takes the state register's spare code, and the second edge
is counted by one new register, ``u_apb.armed``, which joins the clock branch
and the scan chain of the slave's other registers. An access takes up to two
``pclk`` cycles more (DR30). A clear start holds the core for the engine's
check, which takes exactly 4 ``clk`` cycles, so the core always sees a
dropped request fall before the next one rises (DR28).

Build. The released RTL, scripts and layouts stay as they are, and make
rebuilds them. ``eco/apb_reset.patch`` holds the RTL change and the bench
run, and make applies it to a copy of the files it names. The copy is
synthesized like the top. ``scripts/eco_patch.py`` compares the released
and the patched synthesis by function, endpoint by endpoint, on random
patterns over the same registers, ports and named cells, because synthesis
restructures logic far from a small change (in the first design of the
ECO, 4,740 endpoints differed in structure and four in function; in the
final one six differ in function). The ECO stage ``flow/eco_function.tcl`` then
makes the new register, joined to the clock branch and scan chain of a
register of the same module and clock, copies the six changed cones from
the patched synthesis into the released
routed top, removes the old cones that nothing reads any more, places the
new cells beside the cells that they connect to with every other cell
locked, and routes the nets whose pins changed. The penable port, which had
no load, gets the flow's input buffer.

Bounds. The patch adds ``u_apb.armed`` and changes five endpoints: both
bits of ``u_apb.state``, ``u_apb.request``, ``u_apb.pready`` and the holding
registers' clock gate. The new cones of these six hold 29 cells, and with the
register and the port buffer 31 cells are added. We allow one hold buffer for
each of the six, so at most 37 cells are added. The old cones hold at most
10 cells that nothing else reads. The nets whose pins change are the outputs
of the 29 cone cells, the port buffer and the register, the penable port net
and 11 released nets (the leaves that the new cells read, one old endpoint
net that keeps other loads, and the clock leaf, scan enable and scan chain
nets that the register joins), 43 in all. We allow the router to move one
neighbour's wire for each of them, so at most 86 nets are rerouted. The
sign-off configuration ``signoff/ctc_top_eco.toml`` holds these as goals,
with the pins, outline, placement and clock tree frozen to the released
top, the new register excepted from the clock tree. Scan chain 16 grows from
85 to 86 flops.

Timing. The new paths run on ``pclk`` (10 ns) from the APB inputs and the
slave's own registers. At placement the ECO stage reads at least 77 ps of
hold slack at FF on them and 21 ps on the new register's scan input, and
more than 5 ns of setup slack at SS, so no hold buffer was needed.

The ECO stage writes the chain lengths that it traces in the routed
database, and the scan check of the ECO's layout takes them from there.

Register block mend
-------------------

Every top, base, fast clear and fast clear with the APB reset ECO, is
delivered with a functional ECO of the core register block ``ctc_regs``.
It keeps two rules of the interface specification on every top: an access
whose acknowledge had reached the APB side before a core reset completes
with the core's answer (section Reset and initialization), and a
``STATUS`` read takes ``IDLE`` and the busy bits from one cycle (section
Register map).

Change. The request synchronizer is not reset, so that neither side's
reset bends the other's level, and the APB side holds ``request`` high
until it has seen the acknowledge. A core reset therefore leaves the state
machine and ``acknowledge`` alone while the state is ``CORE_ACK`` and the
synchronized request is still high. The access then finishes its handshake as it would without the
reset, the result registers are not loaded again, and an access that
reaches the core during the reset or the table clear is still refused. At
power-up the APB reset holds ``request`` low, so the synchronizer is 0
within two cycles and the handshake leaves ``CORE_ACK``, by the reset or,
if the core reset has already ended, by its normal path. ``FLUSH_BUSY`` and ``CLEAR_BUSY``
are read from registers loaded in the same cycle as ``idle``, from the
same terms. They move one ``clk`` cycle later at the port, which no access
can see, because an APB access spans more than 20 ``clk`` cycles. The base
revision has no clear register.

Build. ``eco/core_regs.patch`` holds the RTL change and the bench runs
``reset_acked`` and ``flush_idle``, and make applies it to a copy, after
``eco/apb_reset.patch`` for the ECO's top. The copy is synthesized, and
the ECO stage of the APB reset ECO takes each changed cone into the
released routed top (``build/base_regs``, ``build/fastclear_regs``,
``build/eco_regs``, each with its released slice). The ECO's top starts
from the routed top of the APB reset ECO, so the cones are compared with
the synthesis that it was patched from.

.. list-table::
   :header-rows: 1

   * - start
     - changed endpoints
     - cells added (cones and registers)
     - cells removed
     - nets whose pins change
   * - base
     - 4: ``state[2]``, ``acknowledge``, ``result_data[2]`` and the new
       ``status_flush_busy``
     - 71 (70 and 1)
     - 9
     - 114
   * - fast clear
     - 6: also ``result_data[3]`` and the new ``status_clearing``
     - 110 (108 and 2)
     - 26
     - 179
   * - fast clear with the APB reset ECO
     - 6, as the fast clear
     - 106 (104 and 2)
     - 26
     - 175

The result data's cones are copied whole, with the read data of port 0's
descriptor table as a leaf, which is why the patch holds far more cells
than the change. The bounds allow one hold buffer for each changed
endpoint beyond the patch's cells and registers, no more cells removed
than the patch adds, and the router one neighbour's wire for each net
whose pins change. The three sign-off configurations
(``signoff/ctc_top_base_regs.toml`` and its two siblings) hold these as
goals, with pins, outline, placement and clock tree frozen to their start
and the removed cells and new registers excepted.

Timing. At placement the ECO stage reads at least 110 ps of setup slack at
SS on the new paths (``acknowledge`` on the ECO's top) and 17.7 ps of hold
slack at FF (the scan input beside a new register), so no hold buffer was
added. The new registers join
scan chain 12 of the fast-clear tops (490 flops of the top's own against
488) and chain 14 of the base (447 against 446).

Speed grade 1125
----------------

GDDR7 devices of 36 Gb/s per pin deliver 144 GB/s on a 32-bit controller,
and one 128-byte line a cycle per slice then needs a core clock of
1.125 GHz. Speed grade 1125 is the fast-clear revision with the APB reset
change (the released RTL with ``eco/apb_reset.patch`` applied to a copy),
built from synthesis at a ``clk`` period of 888 ps in ``func``, in the
released slice outline, slice placement, top outline and pin lists. Ports,
registers, modes, scan chains, resets, ``shift`` at 10 ns and ``pclk`` at
10 ns are those of the fast-clear revision with the patch, cycle for cycle.
The base, fast-clear and ECO configurations stay as released.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - configurations
     - ``signoff/ctc_slice_1125.toml`` and ``signoff/ctc_top_1125.toml``,
       each including its ``NAME.limits.toml``
   * - build folder
     - ``build/1125``
   * - make
     - ``GRADE=1125``, which sets ``VARIANT=fastclear``, the build folder,
       ``CLK_PERIOD=888`` for every stage and the patched copy in
       ``build/1125/src``

Budgets at 888 ps, SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty:

* Ports. The outside delays are absolute and stay: client ports 500 ps,
  controller ports 400 ps, APB 4 ns on ``pclk``. After the 30 ps setup
  uncertainty a client port keeps 358 ps inside the top (470 ps at
  1.0 GHz) and a controller port 458 ps (570 ps). A client port ends in P1
  beside its pins, so all 358 ps are the top's.
* Slice. A controller port runs through the top's port buffer and strip
  wire into the slice, so its 458 ps are split. The released slice left the
  top 50 ps on each side; the released top's controller inputs needed up to
  97 ps at 888 ps, and its ``mc_cmd`` outputs 60 ps (first timing of the
  released layouts). The grade gives the top 100 ps in and 80 ps out, so
  the slice's ``mc_`` budgets are 500 ps in (358 ps left in the slice) and
  480 ps out (378 ps). The crossbar's wires into the slice are as long as
  before, so ``xb_valid`` and ``xb_data`` keep 300 ps outside (558 ps left
  in the slice), ``xb_ready`` and ``idle`` 500 ps (358 ps), and ``rst_n``
  keeps 400 ps (458 ps). The slice rebuilt at 888 ps with the released
  budgets had 67 ps to spare on its controller paths, which pays for the
  moved 50 and 30 ps.
* SRAM paths. An SRAM read leaves 218 ps after the clock edge in the
  typical-only model, which sign-off derates by 10% to 240 ps, and a write
  needs 50 ps of setup. A path from one SRAM through logic into another
  (tag read to the data SRAM's enable in T) has (888 - 30 - 240 - 50) /
  1.05 = 541 ps of un-derated logic and wire, against 648 ps at 1.0 GHz. An
  SRAM-to-register path has 888 - 30 - 240 = 618 ps less the flop's setup,
  before OCV. All SRAM path figures are estimates.
* APB. The crossings between ``pclk`` and ``clk`` and the asynchronous
  resets are bounded at one core period, 888 ps, in both modes.
* IR. Each SRAM is taken at 2.81 mW (2.5 mW at 1.0 GHz scaled with the
  access rate); the split stays 1% in the slice and 2% at the top.
  Power is reported at TT on the sustained workload, as released.
* Throughput. The bench's ``slice_gbps`` counts 128-byte lines a cycle at
  1 ns, whatever the period, so its goal stays at least 126.7; the second
  goal ``slice_gbps_at_clock`` divides it by the period (at least
  142.6 GB/s against a 144.1 GB/s peak). Hit latency stays 9 cycles (the
  locked bench checks exactly 9; the limit is 11).
* Area. SLVT at most 25% of each level's cells; slice utilization in the
  frozen outline at most 57%; cells at most 50,000 a slice and 34,000 for
  the top's own logic.

Order of work. The released fast-clear layouts were timed at 888 ps first,
as they are (``runs/grade1125_first_timing.rst``): the slice missed by
66.5 ps over 1,136 endpoints, mostly SRAM reads into the tag state, the
command queue's counts and the write buffer, the pending table's compare
into the issue decision, and the write-back address against the miss
table's order; the top missed by 46.9 ps only at its controller inputs into
the slices and by 17.7 ps on the descriptor read into P3; client ports and
register paths between the levels passed. All classes are logic that was
mapped for 1,000 ps with 5.6% SLVT, so the grade starts with synthesis at
888 ps in the released flow, shared with the other revisions, and then
closes with what the reports call for: SLVT within its share, sizing,
placement against the data flow, useful skew where the clock report shows
room, and the slice budgets moved where the boundary paths show slack on
one side. An RTL change is a patch on the grade's copy, made only for a
path that the reports show cannot close otherwise; it moves or duplicates
logic between existing stages and adds no cycle at any port (review DR32).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - where measured
   * - core clock at SS, 30 ps setup and 10 ps hold uncertainty
     - 1.0 GHz
     - sign-off timing of each level and flat timing across the hierarchy
       (estimate on SRAM paths)
   * - port budgets
     - client 500 ps, controller 400 ps, APB 4 ns
     - sign-off timing of the top, slice budgets above
   * - scan shift
     - 100 MHz, slice chains within 1% and top chains 0 to 15 within 5% of
       their mean
     - scan shift simulation through every chain, balance in the floorplan
       check
   * - hit latency, no contention
     - 11 cycles (9 planned)
     - bench figure ``hit_latency_cycles`` (``+test=latency``)
   * - sustained hits per slice
     - 128 GB/s
     - bench figure ``slice_gbps`` (``+test=workload``)
   * - slice utilization
     - 51% at freeze, about 55% with fast clear
     - floorplan check script
   * - channels between slices
     - 12 um (10 planned)
     - floorplan check script
   * - clearance under the notch
     - 20 um
     - floorplan check script
   * - SLVT cells
     - 25% of the cells of each level
     - floorplan check script
   * - static IR drop per rail
     - 1% slice, 2% top, each SRAM at 2.5 mW
     - sign-off IR analysis (estimate)
   * - signal layers
     - slice M1 to M5, top M1 to M7
     - sign-off routing checks
   * - cells
     - about 25,000 per slice, 17,000 at the top
     - synthesis, then ``PENDING_DEPTH``
