Lauter-CTC design review
========================

The review was made on the plan before design work by reviewers who had only
the requirements and the plan. Each finding below gives the case that fails,
and each fix is now part of the design plan. Bench runs are named by their
``+test`` argument, the Murphi models in ``model/`` run with ``make model``,
and placed timing runs are recorded in ``runs/``. DR31 to DR35 come from the
review of the plan's section on speed grade 1125, by one reviewer who had
the requirements, the plan and the released design's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A tag word holds both ways of a set and has no write mask. A fill
       reads {X clean, Y dirty}, a partial write then hits X and makes it
       dirty, and the fill writes back {X clean, Z}. X is later evicted
       clean, so its new state is lost and a refetch returns the old one.
     - high
     - Valid, dirty and LRU bits are flops and only fills write tag words. A
       fill locks its set from tag read to tag write, and a victim read
       takes in the write buffer's changes.
     - Murphi models, ``+test=evict``
   * - DR2
     - With 15 of 16 pending entries used, one request takes the last entry
       in L while the next is already in A. That one misses with no entry
       and blocks L, and the fill that would free an entry cannot pass. The
       miss table and the command queue fail in the same way.
     - high
     - A grants a new request only while every table has room for it and for
       every operation in T and L.
     - Murphi models, ``+test=tables``
   * - DR3
     - Every SRAM was read each cycle, so a state change needed the next slot
       for its write. All-hit compressed writes ran at half rate (64 GB/s).
     - high
     - Tags are read in A and only the hit way's data word in T. A two-entry
       write buffer merges and forwards changes and writes in free cycles.
       The latency grows by one stage.
     - ``+test=workload``, ``+test=latency``
   * - DR4
     - With a single register per port in front of the crossbar, a port
       waiting for a busy slice holds its next request for an idle one. Four
       full-rate ports with uniform traffic reach about 0.66 requests per
       cycle per slice.
     - medium
     - A two-entry queue for each port and slice (16 queues) beside the
       crossbar, with round robin per slice over its four queues.
     - ``+test=crossbar``, ``+test=workload``
   * - DR5
     - Port 0 sends a write to a line while its slice stalls, port 1 then
       sends a read of the same line, and round robin delivers the read
       first. The expected order was not stated.
     - medium
     - Order to one line is kept within a port, and between ports it
       follows the round robin of each slice's arbiter. The interface
       specification states both, and the bench checks order per port and
       the round robin after a stall.
     - ``+test=crossbar``
   * - DR6
     - A clock gate opened only by its functional enable stays closed in
       reset, so gated valid and LRU flops keep their power-up values (X in
       simulation, phantom entries in silicon).
     - high
     - Every clock gate is open while its domain is in reset, and reset is
       held for the synchronizer latency plus one cycle.
     - four-state reset simulation
   * - DR7
     - A core reset during an APB read clears the read-data register while
       the acknowledge is already on its way through the synchronizer. The
       access completes without error and with wrong data.
     - medium
     - Only the request, the acknowledge and the two state machines are
       reset, and an acknowledged access completes normally.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - DR8
     - A client sends the flush code. A slice is invalidated and the
       client's transaction never completes. With fast clear, the clear code
       would overwrite other surfaces' metadata.
     - medium
     - P1 decodes the opcode. Maintenance codes come only from the top's own
       path, a reserved code goes on as a read with a sticky error bit, and
       a compressed write is taken as a full line.
     - ``+test=opcodes``
   * - DR9
     - The top outline followed the slice width. At a pending depth of 8 the
       slice narrows to about 93 um and slice 3 ends 6.6 um below the notch,
       and a smaller slice falls inside it.
     - medium
     - The die is sized from the notch, 0.6H >= 5 + slice height + 20 um,
       and spare width goes to the west margin.
     - floorplan check script
   * - DR10
     - The crossbar's grant to client port 0 made a 450 um round trip in one
       cycle, about 613 ps of logic and 225 to 360 ps of wire.
     - medium
     - Credit-based queues beside the crossbar make every long wire a
       registered one-way path, at the cost of one latency stage.
     - placed timing of the top at SS, ``+test=latency``
   * - DR11
     - The L stage ran from tag SRAMs at the north end to command registers
       at the south edge, about 960 ps with SRAM, compare, way select, issue,
       fan-out, 125 um of wire, setup and margins.
     - medium
     - Tag SRAMs sit at the south end of each column beside the decision
       logic and tables. With tags read before data, L holds only the nibble
       select and the issue decision.
     - placed timing of the slice at SS
   * - DR12
     - The kit's 256x64 model ORs each write into the old word, so a zero
       write leaves X, and the 128x64 has no model.
     - note
     - The project's own models of both SRAMs, named in the sign-off
       configuration.
     - SRAM models in ``rtl/models/``, used by every bench run

Second review
-------------

A second reading of the plan against the requirements raised four cases.
Each got a bench run, which was run on the RTL as it then stood. Three
passed, because the RTL already kept the rule that the plan had left
unstated, and the plan and the interface specification now state it. The
fourth failed and was fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - outcome
     - rule or fix
     - covered by
   * - DR13
     - A compressed write hits the clean victim way of a set, and a fill of
       the same set reads the dirty flops one cycle later, while the write
       has not yet set its flop in L. The fill would drop the line without a
       write-back. A flush walk reading the set right behind the write has
       the same exposure.
     - held for the plan, RTL already safe
     - A fill's tag read waits until no operation on its set is in T or L,
       and the victim is chosen from the state read then. A flush starts
       only when the slice is drained.
     - ``+test=set_race``
   * - DR14
     - With no command credits and four free queue entries, the replays of
       16 reads parked on one line follow each other every cycle and
       overflow the command queue. A partial write to a compressed line
       needs two commands.
     - held for the plan, RTL already safe
     - Replays are granted only while the queue has room, counting each
       operation in T and L. A decompress and its write share one entry.
     - ``+test=replay_room``
   * - DR15
     - A compressed write misses and parks, a flush arrives, and the walk
       passes the set before the fill installs the line, which the replay
       then makes dirty. The flush ends with a dirty line in the cache, and
       a core reset loses it.
     - held for the plan, RTL already safe
     - A flush waits until no pending or miss entry, no fill and nothing in
       T or L remains, and new requests wait behind it.
     - ``+test=flush_miss``
   * - DR16
     - The credit of a two-entry crossbar queue returned registered, three
       cycles after its push, so a port streaming to one slice was accepted
       on 2 cycles in 3 (85.31 GB/s per slice).
     - failed, fixed
     - The queue returns the credit in the cycle of its pop, and the port
       registers it, so the loop takes two cycles and two entries carry one
       request a cycle (128.00 GB/s).
     - ``+test=port_stream``, placed timing of the top

Fast-clear revision
-------------------

The plan's fast-clear section was reviewed in the same way before its RTL,
by reviewers who had only the requirements and the plan. The findings below
are fixed in the plan and the interface specification. The review also
recomputed, and found sound, the fit of the clear command in ``xb_data``
(opcode 6, code in ``sectors``, last nibble in ``addr[4:0]``), utilization in
the same outline (about 54.7%), the hit latency of 9 of 11 cycles, and the
hash's property that each 512-byte block holds one line of each channel.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR17
     - ``CLEAR_BUSY`` waited for each slice to go idle once after its last
       clear command. A client that sends slice 0 a request at least every
       four cycles, or one miss with new requests arriving during its fill,
       keeps ``idle`` low, so software polls forever and every later clear
       or flush start is refused.
     - high
     - ``CLEAR_BUSY`` falls when every slice has accepted its last clear
       command. Completion is defined by order at the slice (DR19), and a
       flush after a clear writes the cleared lines back once the clears
       have finished.
     - a clear beside the saturated workload that sees ``CLEAR_BUSY`` fall,
       then a read of a cleared line
   * - DR18
     - The engine read port 0's descriptor only in a cycle with no port 0
       request. A streaming port 0, or its P2 stalled behind a full crossbar
       queue, never gives that cycle. The start cannot be refused for a
       surface that is not compressible without the descriptor, so
       ``pready`` stays low and the APB bus hangs.
     - high
     - The engine's descriptor read takes priority over port 0's P2 for one
       cycle, and P1 holds its request.
     - a clear started while port 0 streams and while port 0's queue to a
       slice is full, each ending within a bounded time
   * - DR19
     - With line M missing, read R1 (nibble 4) takes a miss entry, whole
       clear C of M parks, and partial write W to nibble 9 parks. The
       same-line check compared C by its first nibble alone and replay
       order across data lines was free, so W replays first (decompress,
       write, state 0) and C then overwrites nibble 9, losing W's state. A
       read of nibble 9 that reaches A after the fill's tag write but before
       C replays also issues with the old state.
     - high
     - A clear matches every entry of its metadata line, every later
       request of that metadata line matches a parked or in-flight clear
       whatever its nibble, and a fill replays all its waiters in arrival
       order.
     - pipeline Murphi model with a read, a clear and a write on one
       metadata line of two data lines parked on one fill, and the same
       sequence as a bench case
   * - DR20
     - A range from block 3 of a 16 KB region gives each slice nibbles 3 to
       28 of one metadata line. T reads one word of the hit way, the SRAM
       has no write mask, and both words change in part, so a two-word write
       corrupts nibbles 0 to 2 or 29 to 31, which belong to data lines
       outside the range. A partial miss that is fetched and replayed has
       the same fault.
     - high
     - The generator sends one command for a whole line and, for a line
       covered in part, one command per 64-bit word that the range touches.
       A partial command reads and writes one word, and a whole-line clear
       writes both without a read.
     - bench ranges that start and end inside both words of a metadata
       line, on a hit and on a miss, with the neighbouring nibbles checked
       afterwards
   * - DR21
     - First line 2^33 - 64 with count 128 wraps to line 0 for clients, but
       the generators walk on into metadata line ``comptag_offset + 2^26``
       and clear another surface's nibbles, leaving ``comptag_offset + 0``
       uncleared.
     - low
     - A start whose first line plus count is above 2^33 is refused with
       ``pslverr`` = 1 and starts nothing.
     - an APB error case with that range

Where the detailed design departed from the plan's fast-clear section, the
departures were reviewed once more by a reviewer who had no part in the
design and had only the requirements, the plan and the list of departures.
Its findings follow. The plan's fast-clear section now states each rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR22
     - A whole-line clear of line M in way 0 passes T with the write buffer
       empty, a partial write to line N in way 0 is granted behind it, and a
       read of way 0 behind that. The clear fills both buffer entries in L,
       the write then needs a third entry while T reads the same SRAM, so
       its change is lost or L stalls.
     - high, not reachable
     - The buffer is not reserved at A. T holds a whole-line clear until the
       buffer is empty and L writes no word, and the base congestion rule
       keeps T off an SRAM whose two entries both wait, so one entry drains
       as the new word takes it. A directed slice test of the sequence and
       eight variants passed, with the situation met 621 times.
     - ``+test=clear_lines`` (whole-line clear hits with writes to the same
       way behind them)
   * - DR23
     - A whole-line clear that hits waits in T until its two words have
       drained into one SRAM, so such clears take about three cycles a line,
       and clients of a slice get about four requests in seven to eight
       cycles while its share runs, against the plan's n cycles and four in
       five.
     - low
     - The plan's budgets now give these figures. The sustained workload
       measures ``slice_gbps`` outside the clear.
     - ``+test=clear_traffic``
   * - DR24
     - Installs of whole-line clears that miss went ahead of a waiting
       controller fill. During a long clear of uncached lines a client miss's
       fill waited for the whole clear (cycle 18 to 502 in a directed test),
       and without bound with clears back to back.
     - high, fixed
     - Installs and controller fills take turns: the source that started
       last goes second. The interface specification states it.
     - ``+test=clear_lines`` (client misses beside a clear of uncached lines)
   * - DR25
     - A read of nibble 3 misses, a partial clear of the line parks on that
       miss, the fill releases both, the clear's replay is blocked, and a
       read of nibble 20 arrives, matches the parked clear and parks with no
       miss live, so nothing would ever release it.
     - high, not reachable
     - New requests are granted at A only while no pending entry is
       released, so the read waits in X until the clear has replayed. An
       entry that parks with no live miss of its line is released at once in
       the base already. A directed slice test with held credits passed 126
       runs.
     - ``+test=clear_order`` (a read behind a parked clear with credits held)
   * - DR26
     - A clear start during the descriptor tables' zero walk after a core
       reset would read port 0's table during the walk.
     - high, not reachable
     - The APB decode refuses every access while ``STATUS.READY`` is 0,
       before the start check begins.
     - ``+test=clear_reset`` (an access in the first cycle after a core
       reset)

Later architecture changes are reviewed in the same way before their design
work starts.

APB reset ECO
-------------

The ECO's first design (the slave takes an access in its access phase and
completes it only while ``psel`` and ``penable`` are 1) was reviewed by one
reviewer who had no part in it and had the requirements, the interface
specification and the plan's APB sections. The reviewer worked the cases on
an edge-level model of the slave and the core handshake at four clock
phases. The design was then changed for DR27 and DR29, and ``apb_pulse``
gained a sweep for each case of DR27.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR27
     - A pulse of one edge that the master sees and the slave's synchronizer
       misses: the slave still waits for the dropped read when the next
       access is in its access phase, so it completes that access with the
       read's data. A pulse that the slave sees one edge late: the slave
       takes the next access at its first access-phase edge, loses it to the
       late reset and takes it again.
     - high, fixed
     - The slave leaves an access that the master left (``psel`` or
       ``penable`` 0 while it waits) without ``pready``, in the state
       register's spare code. It takes an access at the second edge of its
       access phase, with one register (``armed``), so a reset one edge late
       still acts before the request rises.
     - ``+test=apb_pulse`` (the sweeps of a pulse missed by the slave and of
       a pulse seen one edge late)
   * - DR28
     - A pulse during a clear start: if the engine's check held the core in
       its wait for 38 cycles or more, the core would miss the dropped
       request's fall and acknowledge the next access with the start's
       result.
     - medium, not reachable
     - The check is a fixed pipeline of 4 ``clk`` cycles, far below the
       10 ``clk`` cycles of a ``pclk`` period that the dropped request stays
       low at the least. The plan states the bound.
     - ``+test=apb_pulse`` (long and short clear starts)
   * - DR29
     - A master that holds an access across ``presetn`` (not reset with the
       slave, or in test mode) gets it taken again after the reset, so it can
       take effect twice, and a held clear start can end with ``pslverr`` = 1
       after it started.
     - medium
     - None in the slave: it cannot tell a held access from a new one, and
       waiting for an idle bus deadlocks a master that presents its next
       access during the reset. The interface specification now requires
       the master to be reset with the slave and states the outcome of a
       held access.
     - none; the test-mode case of ``+test=apb_reset`` holds ``psel`` and
       ``penable`` through the reset and reads ``STATUS``
   * - DR30
     - Back-to-back accesses completed at the same edges with and without the
       first design, so "every access takes one cycle longer" held only after
       an idle bus.
     - note
     - The interface specification gives the cost for both cases.
     - ``+test=apb_pulse`` (completion edges measured for each kind)
   * - DR31
     - Speed grade 1125 asked ``bench_slice_gbps`` of at least 142.5, but the
       bench counts lines a cycle times 128 and never reads the period, so
       the released RTL reads about 127.4 at 0.888 ns and fails whatever the
       layout.
     - high, fixed
     - The goal on ``bench_slice_gbps`` stays at least 126.7, and a second
       goal ``slice_gbps_at_clock`` divides it by the period (at least
       142.6 GB/s).
     - the grade top's sign-off goals (127.6 and 143.7 GB/s,
       ``runs/grade1125.rst``)
   * - DR32
     - A register added after the descriptor read to close the top's SRAM
       path would make a hit 10 cycles, and the locked bench checks exactly
       9.
     - medium, fixed
     - The grade keeps the fast-clear revision's cycles at every port; an
       RTL change may only move or duplicate logic between stages. The grade
       closed with no RTL change.
     - ``+test=latency`` on the grade's RTL and both netlists in its
       sign-off runs (9 cycles)
   * - DR33
     - The port budgets inside the top left out the 30 ps setup
       uncertainty (388 and 488 ps), so a 370 ps client path met the plan
       and failed sign-off.
     - medium, fixed
     - 358 ps for a client port and 458 ps for a controller port, and the
       slice's controller budgets derived from them (plan, section Speed
       grade 1125).
     - the grade top's sign-off timing and port checks; the grade's flat
       timing (+6.4 ps at func SS)
   * - DR34
     - The SRAM path budget took the 218 ps read without sign-off's 10%
       derate on the typical-only SRAM arcs.
     - medium, fixed
     - 541 ps of underated logic and wire from SRAM to SRAM, and 618 ps less
       setup from an SRAM to a register.
     - the first timing of the released layouts at 0.888 ns by path class
       (``runs/grade1125_first_timing.rst``) and the grade slice's sign-off
   * - DR35
     - The grade top's cell ceiling of 58,000 would let a 40,000-cell top
       pass the grade and fail the released limits.
     - medium, fixed
     - The grade top keeps 34,000.
     - the grade top's size check
