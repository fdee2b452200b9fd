Lauter-CTC verification
=======================

The block is verified at the top level by one self-checking testbench,
``tb/ctc_tb.sv``, which instantiates ``ctc_top`` once as ``dut`` and works
only through its ports. Every expected value comes from the reference model
``tb/ctc_ref_model.sv``, which we wrote from the interface specification and
not from the RTL. The bench runs in Verilator (``--binary --timing``), the way
the sign-off command runs it, and in the four-state simulator listed in
``tools/``.

Bench structure
---------------

``clk`` takes its period from ``+period_ns`` (1 ns when absent) and ``pclk``
runs at 10 ns with a phase that never lines up with ``clk``. The bench drives
its inputs on falling edges and samples the design on rising edges, so a
netlist with zero delays sees no races.

* Four client drivers, one per port, send requests from their own queues with
  a random gap after each transfer. Transaction IDs carry the port number in
  bits [23:22] and a scrambled sequence number below, so they never repeat
  and every bit toggles.
* A controller model per channel keeps the metadata memory, returns command
  credits after a random delay (one per cycle at most, never more than it
  was sent commands), stalls ``fill_req_ready`` and ``wb_ready`` at random,
  and answers fills in request order after a random delay. Fills can also
  be held and then let through one at a time. A fill returns
  the memory as it stood when the fill request was taken. Memory that was
  never written holds a fixed function of channel and line address, with
  states 0 and 8 to 15.
* One APB4 master process performs every access, with random ``pprot`` and
  the timeout of 400 ``pclk`` cycles.
* The monitor checks every rising edge and feeds the scoreboard.

A phase of a run ends when no request, command, fill, credit or predicted
write-back has been outstanding for 12 cycles. Inside sequences that send one
request at a time, the next request follows after 2 such cycles, because a lone
request has nothing left in flight once its commands and write-backs are out.

The bench uses its own random generator, seeded from the run name (and
``+seed=N`` when given), so a reseeded ``$urandom`` or a random start state
does not move the traffic. Every bench variable has an initial value, and no
output is judged before core reset has acted, so the bench can start the
design from random and all-ones states.

Reference model
---------------

The model is a package with one class. It holds the descriptor tables, the
staging register, the hash masks, the sticky error bits, the controllers'
memories and the architectural state of every data line touched. For each
request it gives the port's opcode handling, the channel, the metadata line
and nibble, and the commands the request must produce from the state its
data line holds when the slice reaches it, together with the new state and
whether the line changed. It predicts every register read and the
``pslverr`` of every access, and the port that a slice takes next when
several wait. It also keeps the tags, valid and dirty bits and
the pseudo-LRU bits of every slice, which the bench uses only where requests
of a set run one at a time and the replacement is therefore exact.

Scoreboard
----------

The scoreboard matches each command to its request by ``txn``. Commands are
checked in the order they appear at a channel, and the model updates a data
line's state at its command, so two ports on one line are checked against
whatever order the slice chose. The checks are made in every run:

* every command is for a request in flight, arrives on the request's
  channel, and has exactly the fields, opcode and state the model gives;
* no request to a data line gets its command before an earlier request of
  the same port to that line;
* a decompress is followed in the next cycle by its write, with the same
  ``addr``, ``surface`` and ``txn``;
* no command is sent without a credit, counting 16 after reset and a credit
  returned at an edge as usable from the next cycle;
* a fill request names a line that a request in flight needs, no line is
  requested twice before its fill returns, at most 8 fills are outstanding,
  and no line is requested while its write-back is offered, including the
  cycle in which the write-back transfers;
* a write-back is for a line the slice filled, its data equals the model's
  state in every nibble with no request in flight, and a line no request
  changed is never written back;
* fill requests and write-backs hold their valid and payload until taken;
* ``clN_ready`` never changes between clock edges, and all four rise in the
  same cycle, 258 or 259 cycles after ``rst_n`` is first sampled high;
* from the fourth edge of a core reset, ``clN_ready``, ``mc_cmd_valid``,
  ``mc_fill_req_valid``, ``mc_fill_ready`` and ``mc_wb_valid`` are 0;
* no valid, ready or payload of a valid transfer is unknown.

Every run ends with a flush, waits until ``STATUS.FLUSH_BUSY`` is 0 and
``STATUS.IDLE`` is 1, checks that the memory holds the model's state of every
data line touched, and then prints its counts of requests, commands, fills
and write-backs with the cycles it took. ``BENCH PASS`` follows as the last
line. A failed check prints ``BENCH FAIL`` with the reason, the run and the
cycle, and calls ``$fatal``. Each run has a watchdog on its cycle count.

``+test`` also takes a comma-separated list (``+test=flush,flush_miss``),
whose runs follow one another in one simulation. Before each run the bench
puts every variable back to its value at time zero, creates a new model and
reseeds its generator from the run's name. A later run also waits for the
next point at which ``clk`` and ``pclk`` stand in the phases they have at
time zero, so that its reset and every later access fall on the same edges
as in a simulation of its own. Each run then resets and initializes the
design as usual and prints its own lines and figures. ``BENCH PASS`` comes
once, after the last run, and the first failed check ends the simulation.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - run
     - what it does and checks
     - review finding
   * - ``workload``
     - Warms every metadata line of four tiled surfaces, one per port, then
       all four ports walk their surface line by line at full rate with
       reads, full writes, partial writes and compressed writes (a decompress
       in about one request of 200). Over a window of 2,000 cycles no fill is
       requested, each port moves at least 0.97 requests a cycle, and the
       slices must reach 126.7 GB/s.
     - DR3, DR4
   * - ``latency``
     - 96 single hits, one at a time, from every port to every slice, with
       every opcode class. Each must take exactly 9 cycles.
     - DR10
   * - ``misses``
     - Fill requests held back, then fills held back: the requests wait and
       ``STATUS.IDLE`` reads 0. A dirty victim held in the write-back port
       while its line is requested again. Credits held at zero: 16 commands,
       then exactly 3 more for 3 credits. Then misses and evictions on two
       sets with every controller port stalling at random.
     -
   * - ``tables``
     - Fills held back while twelve lines miss back to back and 48 more
       requests wait on them: exactly 8 fill requests. Two lines with 64
       waiters, so the pending entries run out. Fills let through one at a
       time, so that requests of one port to one data line wait in pending
       entries that were freed and reused out of arrival order. They must
       replay in port order. The command queue filled with decompress pairs
       and replays while credits are held. Nothing is lost. Then the directed
       cases 1, 5 and 6 of the protocol model counterexamples below. Last,
       every hash mask bit is set and each bit of ``addr[39:9]`` is sent
       alone from every port to a surface of every layout, so that each bit
       moves both channel bits, and the scoreboard checks every channel.
     - DR2
   * - ``evict``
     - Every set of every channel taken through one order of state-changing
       accesses (four fills, a hit and four misses), so that each set evicts
       ways 2, 1, 3 and 0 in turn. Then two sets filled and driven one
       request at a time through 40 random steps. Every victim and write-back
       is predicted. Then nine trials of a partial write to a clean
       compressed line racing a fill into its set, at offsets from 7 cycles
       before to 1 after the fill, each followed by eviction and refetch of
       the line. Then the directed cases 2, 3, 7 and 8 below.
     - DR1
   * - ``crossbar``
     - Slice 0 out of credits with port 1 stuck behind it; port 0 then sends
       one request to slice 0 and 48 to the others, which must all complete
       while slice 0 stays stalled. Then three ports, with random gaps and
       credit delays, on one data line and its neighbours in the same word
       and line, cold and warm. Last, all four ports read one data line of
       slice 0 with its credits held until every port has stalled for 30
       cycles, and the credits return 0 to 3 cycles later in four trials.
       Slice 0 must take the ports in strict round robin, stall included.
     - DR4, DR5
   * - ``opcodes``
     - Reserved, clear and flush codes from every port go on as reads and
       flush nothing. Compressed writes with partial masks, and reads, writes
       and compressed writes to surfaces that are not compressible. Sticky
       error bits set, held and cleared one at a time.
     - DR8
   * - ``registers``
     - Reset values, read back of every register kind, unmapped addresses,
       partial strobes, ``paddr[1:0]``, the descriptor staging register,
       read-only and reserved registers. Then random addresses on the
       descriptor entries just written, so every port's table is checked.
     -
   * - ``flush``
     - Writing 0 to ``CTRL`` starts nothing. A flush with write-backs held
       reads ``FLUSH_BUSY`` and not ``IDLE``; a second flush during it has no
       effect; lines changed after the walk stay cached, and every line
       flushed misses afterwards. A flush that reaches slice 0 behind a miss
       whose fill is held makes no write-back there and completes no request
       while the fill waits. Memory then holds every state and the lines miss
       again. The directed case 9 below. Then flushes in the middle of
       traffic.
     -
   * - ``core_reset``
     - Five core resets in mid-traffic, each during an APB read of a hash
       mask at a different phase, with credit pulses during reset and a
       request on every port in the first cycle after it. An APB write during
       initialization fails with no effect. An access started in a long reset
       completes only after it. After reset, exactly 16 commands go out on
       held credits.
     - DR6, DR7
   * - ``apb_reset``
     - Six APB resets in mid-traffic, each cutting a descriptor write at a
       different phase, followed by a read in the first ``pclk`` cycle after
       it. The entry holds the old or the new value, the same in all four
       tables. Then an APB reset while idle, and every register read back.
       Last, with ``test_mode`` at 1, a ``STATUS`` read is timed and then
       cut by ``presetn`` one and two ``pclk`` edges before it would
       complete, with ``psel`` and ``penable`` held. ``pready`` must be 0 at
       every later edge while ``presetn`` is low, and the next read must
       complete normally.
     - DR7
   * - ``random``
     - 2,000 requests from four ports on two sets of every channel, with
       more lines than ways, four nibbles in two words, random opcodes and
       surfaces, random stalls on every controller port, credits held at
       random, and a flush among them.
     -
   * - ``set_race``
     - Lines 0 to 3 of a set of channel 3 are cached clean, so way 0 is the
       victim of the fill of line 4. A compressed write to line 0, and in a
       second sweep a partial write to a compressed nibble of it, is queued
       while the held fill is let through 0 to 12 cycles later. Four more
       misses then evict the set, and memory must hold the written state.
       Then a flush is written while a compressed write to a clean line of
       set 0, the first set the walk reads, is queued from 24 cycles before
       to 2 cycles after the walk's first write-back, as timed in a trial
       without the write. A write that the walk did not write back must
       miss after it, and a read of the line must carry the written state.
       Each sweep must see the write on both sides of the fill and of the
       walk.
     - DR1, DR13
   * - ``replay_room``
     - Credits of channel 1 held, first with the 16 credits spent on hits
       and then with all 16 unspent. 32 reads of one missing line wait on
       its held fill (20 data lines, then 12 more behind earlier ones of the
       same port). The fill is let through and credits return 200 cycles
       later. No command goes out without a credit, the line is requested
       once, every request gets exactly its commands in port order, and
       ``STATUS.IDLE`` then reads 1. Then the same with 20 partial writes to
       compressed data lines, each a decompress pair, and 12 reads behind
       them.
     - DR2, DR14
   * - ``flush_miss``
     - A compressed write misses with its fill held and a flush is written.
       The fill is let through 0 to 400 cycles after the flush write starts,
       in 17 trials on all four channels. When ``FLUSH_BUSY`` first reads 0,
       ``IDLE`` must read 1 and the line must have been written back exactly
       once with the written state. A core reset then discards the cache,
       and a read of the line must still carry that state.
     - DR15
   * - ``port_stream``
     - Port 0 alone streams hits to 64 lines of slice 0 at one request a
       cycle, with reads, full writes and compressed writes and the four ways
       of a set taken in turn. Then each port streams to its own slice (port
       p to slice p + 1 mod 4) at once. Over a window of 1,000 cycles after
       300 of warm-up no fill is requested and every slice must reach
       126.7 GB/s.
     - DR3, DR4, DR16

The review findings are those of the design review. DR6 is covered here
only through runs from random start states.

The sign-off command takes at most twelve bench entries, so each of the four
newer runs shares an entry with an older run on the same subject:
``evict,set_race``, ``misses,replay_room``, ``flush,flush_miss`` and
``crossbar,port_stream``. The other eight runs have an entry each. In both
simulators every run of these four entries prints the same lines, figures
and cycle count as it does alone.

Protocol model counterexamples
------------------------------

Every counterexample of the protocol models (Lauter-CTC protocol models,
section Counterexamples) is a directed case of the bench. The slice has 20
pending and 8 miss entries where the model has two of each, so the tables are
filled with parked requests while a fill is held.

The timing cases are swept. The requests are queued on one port, and the held
fill, write-back or credit is let through a chosen number of cycles later
(the offset). With the present RTL a queued request reaches the slice's
stage A 7 cycles after it is queued, and a fill's tag read is granted 2
cycles after the fill is let through, so every window below contains the
collision.

.. list-table::
   :header-rows: 1
   :widths: 4 28 12 56

   * - case
     - counterexample
     - run
     - directed case
   * - 1
     - DR2, grant with the pending table full
     - ``tables``
     - 17 to 21 reads of line A park while its fill is held, then 24 reads
       of line B of the same set. The port must stall for 40 cycles with no
       command sent, and with 20 or more reads of A parked exactly one fill
       request goes out. All complete once the fill is let through.
   * - 2
     - DR1, fill rewrites the partner's dirty flop
     - ``evict``
     - Lines 0 to 3 of a set cached clean and line 0 read again, so line 2
       is the victim. The fill of line 4 is held and a compressed write to
       line 0 is queued, fill offsets 0 to 8. Lines 5 to 8 then evict the
       set, and a read of line 0 must miss and carry the written state.
   * - 3
     - Victim chosen in A
     - ``evict``
     - As case 2 without the second read, so line 0 is the clean victim and
       the write races its eviction. Offsets 0 to 8.
   * - 4
     - No hazard check
     - ``tables``
     - Already covered by the replay order part: seven reads of one uncached
       line go out back to back on port 0 while its fill is held, and
       exactly one fill request per line is counted. In every run the
       scoreboard fails a second fill request for a line whose fill is
       still open.
   * - 5
     - No hazard check on the data line
     - ``tables``
     - Read A misses with its fill held, then a second read and a
       compressed write to the same data line are queued back to back.
       Offsets -6 to 2. Port order and both states are checked.
   * - 6
     - Replay without a room check
     - ``tables``
     - Credits held, read B misses with its fill held, and 14 partial
       writes to compressed data lines follow. Eight pairs use the 16
       credits, four wait in the slice's command queue and two at its
       input. The fill is let through, and the two credits of one pair
       return 0 to 8 cycles later. Exactly 18 commands go out (17 when a
       pair is next) and at most one request completes until the credits
       are released.
   * - 7
     - No set lock
     - ``evict``
     - Lines 0 to 3 cached clean, so the fill of line 4 takes line 0's way.
       A read of line 0 at a nibble where the two lines differ is queued,
       fill offsets 0 to 8. The read must carry line 0's state.
   * - 8
     - Write buffer drains into the SRAM that T reads
     - ``evict``
     - A compressed write to a cached line, then 0 to 8 cycles later a read
       of the same data line, a compressed write and a read of its
       neighbour in the same word, and a second read of the first.
   * - 9
     - Fill request before the write-back is accepted
     - ``flush``
     - A dirty line in set 127 of channel 0 is flushed with its write-back
       held, and a read of it is queued behind the flush. The write-back is
       let through 0 to 8 cycles after it is offered. The read must miss
       exactly once, its fill request must come after the write-back
       transfer, and it must carry the state written back.

Of the messages model's own counterexamples, a command without a credit is
checked in every run, and a flush walk that starts before the misses are done
is the case of the ``flush`` run with a miss outstanding. Fill requests out
of miss order have no directed case.

Traced in the RTL, the sweeps reach these collisions:

* Cases 2 and 3. At offset 5 the fill is granted first and the write waits
  for the set lock. At offset 6 the write is granted first, and the fill is
  granted only after the write has left L, so the model's faulty
  interleaving is avoided by a stricter grant.
* Case 5. At offset -1 the second read is granted while the replay is in T
  and the compressed write in the next cycle, as in the model's trace.
* Case 6. The replay waits with the command queue full until the pair
  leaves, and is then granted ahead of the partial writes at the input.
* Case 7. At offsets 2 to 5 the read of line 0 waits during the fill, then
  misses and refetches the line.
* Case 8. At gap 0 the read is in T while the write is in L.
* Case 9. From offset 4 the fill request waits for the write-back and goes
  out 2 cycles after the transfer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured
     - limit
   * - ``slice_gbps``
     - ``workload``
     - 127.44
     - at least 126.7
   * - ``hit_latency_cycles``
     - ``latency``
     - 9
     - at most 11
   * - ``one_port_gbps``
     - ``port_stream``
     - 128.00
     - at least 126.7
   * - ``four_port_gbps``
     - ``port_stream``
     - 128.00
     - at least 126.7

``slice_gbps`` counts requests, not decompress commands, over the window at
each slice, takes the mean over the four slices and scales by 128 bytes a
cycle at 1.0 GHz. ``one_port_gbps`` is counted the same way at slice 0 with
port 0 alone, and ``four_port_gbps`` is the lowest of the four slices with
every port streaming to its own slice. The figures are those of the
sign-off bench runs of both levels with the windows given above.

The ``slice_gbps`` window was cut from 4,000 to 2,000 cycles after we checked
that the figure does not depend on it. With the run's own seed and with
``+seed=1`` and ``+seed=2`` it reads:

.. list-table::
   :header-rows: 1

   * - window (cycles)
     - own seed
     - seed 1
     - seed 2
   * - 4,000
     - 127.54
     - 127.53
     - 127.39
   * - 2,000
     - 127.58
     - 127.41
     - 127.57
   * - 1,000
     - 127.62
     - 127.52
     - 127.68

The spread comes from the random mix of decompress pairs and is the same at
every length, about 0.3 GB/s, well clear of the 126.7 limit. The sign-off
figure of 127.44 differs from the 127.58 above only because the shorter
quiet spells move the start of the workload. The two ``port_stream`` figures
read 128.00 with every seed at windows of 2,000, 1,000 and 500 cycles.

Running
-------

``make bench`` runs all sixteen runs in the four-state simulator, one
simulation each, with logs in ``build/bench/RUN.log`` (about 36 seconds on a
loaded machine). The sign-off command builds the bench in Verilator
(``--binary --timing``) and runs its twelve entries, which together simulate
170 us (about 170,000 ``clk`` cycles) where they simulated 196 us before the
windows and quiet spells were shortened. We measured the twelve entries in
two sign-off bench runs of the top level on a machine with a layout build
running (load 15 to 19 on 15 cores). They took 23.4 and 24.9 seconds of wall
time, or 17.5 and 18.7 seconds of CPU time, against 25.9 and 20.2 seconds for
the entries before the change in one such run at a lighter load (3 to 10).
Because the load differed, we also ran both versions back to back from our
own Verilator build with the same options, twice. The new entries took 0.85
and 0.87 of the time of the old ones, which matches the ratio of simulated
cycles. The slice level's bench run took 23.0 seconds. The longest entries
are ``evict,set_race`` at about 6.4 seconds and ``flush,flush_miss`` at 3.7
to 4.0.

.. list-table::
   :header-rows: 1

   * - entry
     - cycles before
     - cycles after
     - seconds before
     - seconds after (two runs)
   * - ``workload``
     - 9,564
     - 7,224
     - 1.21
     - 1.20, 1.46
   * - ``latency``
     - 5,814
     - 4,654
     - 1.13
     - 0.48, 0.50
   * - ``misses,replay_room``
     - 8,548
     - 8,268
     - 1.25
     - 0.86, 1.79
   * - ``tables``
     - 9,284
     - 8,614
     - 1.74
     - 1.24, 1.27
   * - ``evict,set_race``
     - 71,158
     - 53,688
     - 7.83
     - 6.39, 6.36
   * - ``crossbar,port_stream``
     - 13,168
     - 11,018
     - 1.46
     - 1.77, 1.95
   * - ``opcodes``
     - 3,534
     - 3,474
     - 0.88
     - 0.95, 0.65
   * - ``registers``
     - 15,274
     - 15,204
     - 2.05
     - 1.58, 2.02
   * - ``flush,flush_miss``
     - 30,618
     - 29,508
     - 3.63
     - 3.69, 3.98
   * - ``core_reset``
     - 15,144
     - 15,064
     - 2.00
     - 2.39, 2.42
   * - ``apb_reset``
     - 7,424
     - 7,344
     - 1.43
     - 1.50, 1.47
   * - ``random``
     - 5,694
     - 5,714
     - 1.28
     - 1.34, 1.02

The seconds are wall time as the simulator reports it in each run's log.
Most of the remaining time goes to phases whose length is set by the design
and not by waiting: the nine passes over every set in ``evict`` (about 12,600
cycles), the two sweeps of ``set_race``, and a core reset with its 258-cycle
initialization in each of the 17 trials of ``flush_miss``. The ``registers``,
``core_reset`` and ``apb_reset`` runs are paced by ``pclk``.

The last checks of the ``tables``, ``crossbar`` and ``apb_reset`` runs add
1,380, 650 and 330 cycles. Alone in Verilator on a loaded machine, their
entries took 1.85, 2.53 and 1.45 seconds (medians of seven runs) against
1.45, 2.87 and 1.50 seconds without them, so only the ``tables`` entry grew
by more than the spread between runs, by about 0.4 seconds.

Interpretations
---------------

Where the interface specification leaves a choice, the bench takes these
readings:

* The two commands of a decompress take two consecutive cycles, so a slice
  with one credit left may wait for a second before it starts the pair. A
  stall on held credits may therefore stop one command short when a pair is
  next, and the bench then requires that pair to be the next command.
* A write to a read-only register (``VERSION``, ``STATUS`` bits other than
  the error bits) completes with ``pslverr`` = 0 and no effect.
* The descriptor staging register is written before every high half, so the
  bench never depends on its value after a reset.
* With no other traffic, the ``STATUS`` read that first returns
  ``FLUSH_BUSY`` = 0 also returns ``IDLE`` = 1, because every slice has been
  idle after its walk and nothing else is in flight.

What is not checked
-------------------

* Values of payload outputs while their valid is 0, and ``prdata`` outside
  the completing cycle.
* ``scan_out`` and scan shift. ``scan_en`` stays 0, and ``test_mode`` is 1
  only around the test-mode check of the ``apb_reset`` run.
* A descriptor write to a surface in use, and a hash mask change during
  traffic (the specification leaves both open).
* The order between ports, beyond each port's own order, the consistency
  of states in the order the slice chose and the round robin with all four
  ports waiting in the ``crossbar`` run.
* The two-cycle synchronizer delay of ``presetn`` in functional operation.
  There the bench only requires that an interrupted access takes effect
  once or not at all.
* Exact replacement when requests to one set overlap with a fill; only the
  states are checked then.
* The fast-clear revision.

Open
----

* One mutant of the slice's draw survives, ``miss_used == '0`` stuck at 1
  in the flush's drain condition. Every outstanding miss has a request
  waiting in a pending entry, and the same condition requires the pending
  entries to be empty, so the term is redundant and no test at the ports
  can catch it. The ``flush`` run covers the case it guards. The slice's
  drain check (an assertion in ``ctc_slice``, section DRAIN CHECK) states the
  implication: an empty pending table with T, L and the fill lock idle
  implies ``miss_used == '0``. It is armed by the first reset and holds in
  all twelve entries in Verilator, over about 540,000 slice cycles in which
  the condition held. A copy of it without the pending table term fails in
  the ``latency`` run, so the check does fire. The mutant stays listed as
  equivalent.
* The crossbar queue's assertion fires before the first reset when the RTL
  starts from random or all-ones states, because it is guarded by the
  synchronized reset, which is itself unknown for two edges. Netlists carry
  no assertions, so gate-level runs are not affected.
* A mutant of the APB reset synchronizer with its last stage stuck high is
  not revealed at the ports by the ``apb_reset`` run.
* Three mutants of the top's own logic survived its draw (the slices are
  left to their own configuration): address bit 15 left out of port 1's
  channel hash, the crossbar's round-robin pointer of slice 0 moving in a
  cycle without a pop, and ``test_mode`` ignored by the APB reset
  synchronizer. The last checks of the ``tables``, ``crossbar`` and
  ``apb_reset`` runs were added for them, and each fails on a copy of the
  RTL with its mutation applied.
