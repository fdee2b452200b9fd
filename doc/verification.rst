Lauter-CTC verification
=======================

The block is verified at the top level by one self-checking testbench,
``tb/ctc_tb.sv``, which instantiates ``ctc_top`` once as ``dut`` and works
only through its ports. Every expected value comes from the reference model
``tb/ctc_ref_model.sv``, which we wrote from the interface specification and
not from the RTL. The bench runs in Verilator (``--binary --timing``), the way
the sign-off command runs it, and in the four-state simulator listed in
``tools/``.

Both revisions run the same bench. It imports the revision package
``ctc_variant_pkg`` and takes ``FAST_CLEAR`` and ``VERSION`` from it. Where
``FAST_CLEAR`` is 1 the clear runs check the clear engine. Where it is 0 they
check the base behaviour of the clear registers instead, in about 1,800
cycles each. Every other run is the same in both revisions.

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

Each run writes the hash masks and descriptors of the surfaces it sends to
and no others. Only ``workload``, ``latency``, ``tables``, ``registers``,
``apb_reset`` and ``port_stream`` write all of them. A request to a surface
whose descriptor or hash masks have not been written stops the run, so a
run cannot send to a surface that the model and the design both leave at
zero without noticing.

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

In the fast-clear revision the model also holds the clear registers and
applies the start checks of the interface specification (section Fast
clear, Start) to predict each start's ``pslverr``. It takes ``CLEAR_BUSY``
and ``FLUSH_BUSY`` as busy from an accepted start or flush until a
``STATUS`` read shows them at 0. An accepted start is split as the top must
split it. For each slice the model finds the first and last 512-byte block
whose line of that channel lies in the range, using the hash masks and the
descriptor as they stood at the start. It then walks the metadata lines from
the one to the other and gives one command for a whole line, or one for each
64-bit word that the share covers in part, word 0 first. The bench uses these
commands to decide which fill requests and write-backs the clear may cause,
and to predict victims where the replacement is exact. A clear hit then
counts for the pseudo-LRU like a hit. A whole-line miss installs the line
dirty, as a fill, without a fill request. A partial miss is fetched and
leaves the line dirty once the fill arrives.

The model does not know when a slice applies a clear, so a started clear
stays pending. While it is pending, a request to a data line in the range may
be ordered before or after it at the slice. The model keeps, for each such
data line that traffic touches, the states it may hold with and without the
clear applied, and each observed command keeps only those it agrees with.
The bench marks a request as older when the slice has shown that it took it
first, and as later when it was transferred after a ``STATUS`` read had
returned ``CLEAR_BUSY`` = 0. A later request is compared with the code alone.
When the last request that was in flight at that read completes, the clear
settles. Every data line of the range then holds the code, or the state a
later request left, and a data line that two orders still leave open keeps
both states until a read or write-back decides it.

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

In the fast-clear revision the scoreboard adds these checks:

* a fill request names a line that a request in flight needs or that a
  partial clear command covers, so a whole-line clear never fetches its line;
* a line that a clear covers may be written back without a fill or a
  changed state. In the write-back, each 64-bit word holds the word as it
  stands, with a pending clear applied to all of its nibbles or to none, or
  whole a copy from before a clear of that word whose cleared word has not
  been written back yet. A line cleared twice with a write-back held in
  between may therefore leave as either earlier copy;
* after the flush that ends a run, memory holds the cleared state, so the
  copy from before a clear can only be written back ahead of the cleared one;
* a command for a request marked older carries the state from before the
  clear, and one for a later request the code or what the requests after the
  clear left.

We saw these checks fail on copies of the bench with one rule of the model
changed, run against the fast-clear RTL. With each slice's share one block
too long, a read of the next data line failed on its state. A clear hit that
leaves the pseudo-LRU alone, and a clear install that does, each made a
write-back fail as out of turn. With every request in flight taken as older
than the clear, a read that carried the code failed. With the rule of DR21
left out, the bench stopped because it would have expected the start to be
taken.

The checks of the newer clear cases failed in the same way, each on a copy
of the bench with one change, against the fast-clear RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - change
     - run
     - failure
   * - fill wait limit of 2 cycles in place of 22
     - ``clear_lines``
     - a fill taken 3 cycles after it was offered
   * - the DR22 clear started 300 cycles late
     - ``clear_lines``
     - the requests did not meet the clear at slice 0
   * - the reads of the DR22 line taken as older than the clear
     - ``clear_lines``
     - a read carried the code where the old state was due
   * - R1 of the DR25 rounds taken as later than the clear
     - ``clear_order``
     - R1 carried the old state where the code was due
   * - the flush behind a clear written after no clear
     - ``clear_errors``
     - a line written back without the code
   * - the reads of ``clear_twice`` checked against the first code
     - ``clear_order``
     - a read carried code 5
   * - the parked reads of ``clear_park_older`` taken as later
     - ``clear_order``
     - a read carried the old state
   * - ``clear_wb_order`` expecting the first code in memory
     - ``clear_lines``
     - memory held the second code
   * - ``clear_partial_miss`` expecting 4 fill requests
     - ``clear_lines``
     - 8 fill requests
   * - the model forgetting the clear of ``clear_evict``
     - ``clear_lines``
     - the eviction wrote back the cleared word
   * - ``crossbar`` without the ``S_WIDE`` surface written
     - ``crossbar``
     - the surface check stopped the run at cycle 838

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
       read-only and reserved registers. ``VERSION`` must read the value of
       the revision package. The clear window is written with all ones and
       with patterns, partial strobes and ``CLEAR_START`` writes. In the
       fast-clear revision it reads back its fields, and a start with a zero
       count fails. In the base it reads 0 and every write has
       ``pslverr`` = 0. Then random addresses on the descriptor entries just
       written, so every port's table is checked.
     -
   * - ``flush``
     - Writing 0 to ``CTRL`` starts nothing. A flush with write-backs held
       reads ``FLUSH_BUSY`` and not ``IDLE``; a second flush during it has no
       effect; lines changed after the walk stay cached, and every line
       flushed misses afterwards. Then one line in each of the 128 sets of
       every channel, every other one made dirty, is flushed, and a read of
       each must miss, 128 fill requests a channel. A flush that reaches
       slice 0 behind a miss whose fill is held makes no write-back there and
       completes no request while the fill waits. Memory then holds every state and the lines miss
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
   * - ``clear_lines``
     - Lines 0 to 3 of a set are cached dirty on every channel. A whole-line
       clear of line 0 hits, with no fill, write-back or command, and as a
       hit for the pseudo-LRU it makes line 2 the victim of the next miss. A
       whole-line clear of line 5 misses. It installs the line without a fill
       request and writes back the dirty victim, and as a fill it makes line
       3 the victim of the next miss. Every victim is predicted. Next, a
       whole-line clear and a clear of word 0 of a line whose write-back is
       held in the port. The whole line is never fetched, the partial one
       only after the write-back. A flush then queues the cleared line behind
       the waiting copy, and memory must end with the cleared line. A partial
       clear parked on a held fill must keep ``IDLE`` at 0 after
       ``CLEAR_BUSY`` has fallen. Then the model cases ``clear_wb_order``,
       ``clear_partial_miss`` and ``clear_evict`` (section Protocol model
       counterexamples). Next, 14 ranges, cached and dirty or not
       cached. They are nibbles 3 to 28 (both words in part), ranges that end
       inside a 512-byte block, nibbles 3 to 12 and 18 to 29 (one word each),
       two lines inside one block, a single line, ranges across a metadata
       line boundary, a whole line between two partial ones, and three random
       ranges. Each line that a partial command missed must be fetched once.
       Every nibble of the lines and of the next line is read back on all
       four channels. Then a whole-line clear that hits on every channel,
       with partial clears of the lines before and after it. The cleared line
       and both neighbours sit in way 0 with two lines of other sets, and
       lines 1 to 3 of its set fill the other ways. All four ports stream
       while the clear starts. Port 0 sends partial and compressed writes to
       the other lines of way 0 and port 1 reads them, so a write and a read
       of way 0 follow the clear at once in the round robin. Ports 2 and 3
       write and read the other ways of the set. Port 1 also reads one
       data line of the cleared line, which must show the old state before
       the clear and the code after it on every slice. Nothing is fetched or
       written back, and every nibble of the seven lines is read back. Last,
       a clear of 48 uncached lines installs them at every slice while each
       port keeps one read that misses in flight to its own slice, with fills
       returned after 1 or 2 cycles. Every fill must be taken within 22
       cycles of being offered (section Interpretations), at least three per
       slice while ``CLEAR_BUSY`` is 1, and the clear must end while the
       reads go on. One nibble of every cleared line is read back. Last,
       every layout gets random hash masks, with those of layouts 2 and 3
       the complements of 0 and 1, and two ranges over two to five blocks
       that start in complementary random blocks, so that each mask bit
       meets a set address bit in the first block of some range. Each range starts
       at line 1 or 3 of its block and ends at line 0 or 2, where a wrong
       hash bit in the split moves a line into or out of a slice's share.
       Every data line from the block before the range to the block after
       it is read back on every channel.
     - DR20, DR22, DR24
   * - ``clear_order``
     - A read misses with its fill held, and a whole-line clear of its
       metadata line parks behind it. Once ``CLEAR_BUSY`` has fallen, a
       partial write to another data line, a read behind it and reads of two
       more data lines are queued. The fill is let through -4 to 8 cycles
       after them, and three more trials clear word 0 only. The read keeps the
       old state, the write decompresses with the code, and nothing is
       answered before the fill. Next, four requests of a cached line wait for
       credits, with their commands decided, when a clear of the line starts.
       They keep their states, and reads after ``CLEAR_BUSY`` falls see the
       code. Then, with one slice stalled and all four ports reading one data
       line of it, the clear must be taken in its turn after port 3: the last
       read with the old state comes from port 3 and the first with the code
       from port 0, and the ports must follow the round robin throughout.
       This runs twice on slice 0 and once on each other slice. Last, three
       ports send random requests to four data lines of one metadata line on
       every channel while a clear starts, cached and not cached. Requests sent before ``CLEAR_BUSY`` reads 0 may see either
       side and must see both, and later ones see the code. Then the model
       cases ``clear_twice`` and ``clear_park_older``. Last, six rounds on
       two channels each. A read R1 of nibble 3 misses with every credit
       spent and held, a clear of word 0 of its line parks on the miss, and
       hits fill the command queue until the ports stall. The fill is let
       through, a read N follows 0, 2, 5, 10, 20 or 40 cycles later from
       another port, the credits return two cycles after N, and a read of
       nibble 5 follows N. N reads nibble 20 in three rounds and nibble 5 in
       the other three. Every request must complete within 3,000 cycles. R1
       carries the old state, N the old state of nibble 20 or the code of
       nibble 5, and the last read the code.
     - DR19, DR25
   * - ``clear_start``
     - The start access is timed alone at three phases of the clocks, beside
       port 0 streaming hits to slice 0 at one request a cycle, and with
       port 0's queue to slice 0 full behind held credits. In the last case a
       start for a surface without compression is refused before an accepted
       one. Each start must complete within one ``pclk`` period of the start
       alone, and ``CLEAR_BUSY`` must fall while the stream still runs.
     - DR18
   * - ``clear_errors``
     - Each of these starts must end with ``pslverr`` = 1 and no effect:
       codes 0 and 8 to 15, a zero count, the range of DR21 (first line
       2^33 - 64, 128 lines), a range one line past the top through a carry
       out of bit 31, and surfaces without compression, entry 0 among them.
       The same holds for a start with a partial strobe, and a ``CLEAR_START``
       write with bit 0 clear must have ``pslverr`` = 0 and no effect. No
       effect means that ``CLEAR_BUSY`` reads 0, no fill, write-back or
       command follows, and the cached lines of the range keep their states.
       The last 64 lines of the address space, and then its last line alone,
       are cleared. Slice 2 is then blocked by eight held misses and a ninth
       line behind them, so a clear stays busy. During it a flush and a
       second start are refused and do nothing, and new register values and
       a moved descriptor must not change the running clear. Then a start
       while a flush waits for held write-backs is refused. Last, a flush is
       written as soon as ``STATUS`` returns ``CLEAR_BUSY`` = 0, twice. First
       behind a clear of lines cached dirty, of a line it installs and of
       both words of a line it fetches, whose fills are held. Nothing may be
       written back until the fills return 60 cycles after the flush. Then
       behind clears of 10 uncached lines a slice, more than its miss
       entries. Each slice takes the flush behind its last clear command, so
       every line that the clear wrote must be written back exactly once,
       after the flush, with the code in its range and the model's state
       elsewhere.
     - DR21
   * - ``clear_reset``
     - A core reset while a clear waits for a blocked slice, with a request
       on every port and a clear register write in the first cycle after it.
       The write is refused during initialization. ``CLEAR_BUSY`` and the
       clear registers then read 0, memory holds only what was written back,
       and a new clear works. An APB reset during a clear, with a ``STATUS``
       read in the first ``pclk`` cycle after it: ``CLEAR_BUSY`` reads 1, the
       registers keep their values, and the clear then completes. Last,
       ``presetn`` cuts the start access 1 and 2 ``pclk`` edges in, with
       slice 1 blocked. The ``STATUS`` read after the reset shows whether the
       clear started, and the lines must agree with it.
     -
   * - ``clear_traffic``
     - A clear of 16,384 data lines of port 0's surface (4,096 a slice) runs
       alone on uncached lines, then again on the same lines, now cached.
       The saturated traffic follows, four ports with 2,800 requests each,
       and ``slice_gbps`` must reach 126.7 over 1,000 cycles before any
       clear. Beside the traffic a clear of 16,384 uncached lines runs, then
       the cached lines are cleared again. Each clear must end while every
       port has traffic queued, and no request of the traffic may miss. At
       least one hit must be sent and answered while ``CLEAR_BUSY`` is 1.
       ``STATUS`` is polled back to back from the completing edge of the
       ``CLEAR_START`` write, one read every 60 cycles, so the busy figure
       (the completion of the first read returning 0) lies up to 105 cycles
       after the fall. Latency and hits per slice come from requests sent
       after that edge and answered before the last read of ``CLEAR_BUSY`` =
       1 began. A read of a cleared line at the head of port 1's queue must
       carry the code. The figures are not held to a bound.
     - DR17

The review findings are those of the design review. DR6 is covered here
only through runs from random start states.

The sign-off command takes at most twelve bench entries, so the newer runs
share entries with older runs on the same subject or with short ones:
``latency,clear_lines``, ``misses,replay_room``, ``tables,clear_order``,
``evict,set_race``, ``crossbar,port_stream,clear_start``,
``opcodes,clear_errors``, ``flush,flush_miss``, ``apb_reset,clear_reset`` and
``random,clear_traffic``. ``workload``, ``registers`` and ``core_reset`` have
an entry each. Every run of a shared entry prints the same lines, figures and
cycle count as it does alone. ``clear_traffic`` prints its figures under
names of their own (``clear_slice_gbps``, ``clear_hit_latency_max_cycles``
and the like), so ``slice_gbps`` and ``hit_latency_cycles`` still come from
``workload`` and ``latency`` alone. The clear runs are named so that no entry
but the first matches ``workload``.

The APB reset ECO's run
-----------------------

``apb_pulse`` belongs to the APB reset ECO and stands in its patch
(``eco/apb_reset.patch``), which adds it to a copy of the bench. The released
revisions require ``presetn`` low for at least 3 ``pclk`` cycles and fail the
run. The ECO's sign-off configuration runs it in the entry
``apb_reset,clear_reset,apb_pulse``, and ``make eco-bench`` and ``make
eco-bench-released`` run it on the patched and on the released RTL.

Access A is driven on the bus by hand and B, a read of ``HASH_MASK_2_1``,
follows it. A is a descriptor read, a hash mask write, a clear start of 256
lines with slice 1 blocked so that the clear stays busy, or a clear start of
40 lines (the base revision runs the read and the write). The master is
reset with the slave, so it drops the access in flight and presents the
next one in the first cycle after the pulse. An access that completes must
return its own data and ``pslverr``, and a cut write must leave the old or
the new mask. A clear start has taken effect when ``CLEAR_BUSY`` reads 1 or
a read of its first data line carries the code, and this must agree with
the ``pslverr`` it returned. The cleared lines are read back on all four
channels. Faults are collected, and the run fails after the sweeps with the
first of them. The sweeps are:

* ``presetn`` low at one or two ``pclk`` edges, at every edge from two or
  three before A's setup edge to the one after its completing edge;
* a pulse between two ``pclk`` edges that the slave's synchronizer never
  samples, while the master treats it as a reset at the next edge;
* a pulse that the master sees at edge k and the slave's synchronizer at
  edge k+1.

The register block mend's runs
------------------------------

``reset_acked`` and ``flush_idle`` belong to the register block mend and
stand in its patch (``eco/core_regs.patch``), which adds them to a copy of
the bench, after the APB reset patch for the ECO's top. The mended tops'
sign-off configurations run them in the entries ``core_reset,reset_acked``
and ``flush,flush_miss,flush_idle``. ``make mend-bench-TOP`` runs them on
the patched RTL and ``make mend-bench-released-TOP`` on the RTL that the
released top was built from, where both must fail (``TOP`` is ``base``,
``fastclear`` or ``eco``). Both use the ports alone, because the same bench
runs on the netlists.

* ``reset_acked`` times five accesses once without a reset at the same
  ``clk`` phase: reads of ``VERSION``, of a hash mask and of a descriptor
  low word, and writes of a hash mask and of a descriptor high word. The
  acknowledge is at the APB side's synchronizer output from the ``pclk``
  edge two cycles before the completing edge. Each trial then repeats an
  access with ``rst_n`` falling 0.25 to 9.85 ns after that edge, in steps
  of 0.4 ns over the five kinds, and low for 3 to 9 cycles, with
  ``presetn`` high. Every access must complete with ``pslverr`` = 0, and
  every read with its value from before the reset; the run waits for
  ``READY`` after each of its 224 trials. On the fast-clear tops it then
  times a clear start and resets it every 2 ns from ``psel`` rising until
  its acknowledge reaches the APB side (12 more trials, 22 on the ECO's
  top), with the clear registers at their reset values. The core holds a
  clear start in a state of its own while the engine checks it, and these
  starts may be refused, but each must complete and leave ``CLEAR_BUSY``
  at 0.
* ``flush_idle`` makes 0 to 3 dirty lines in the last sets of one slice,
  writes ``CTRL.FLUSH`` with no client traffic, and reads ``STATUS`` back to
  back until ``FLUSH_BUSY`` is 0. The reads start 1 to N ``pclk`` cycles
  after the write, N being one read's length in ``pclk`` cycles, and the
  write-backs are held 4 to 13 cycles, so the end of the flush walk falls
  in every ``clk`` cycle of a read for each dirty count from 1 to 3. Every
  read must complete without ``pslverr`` and with ``READY``, never show
  ``IDLE`` with ``FLUSH_BUSY``, and the read that shows ``FLUSH_BUSY`` and
  ``CLEAR_BUSY`` at 0 must show ``IDLE`` (155 flushes, 217 on the ECO's
  top).

On the released RTL of all three tops ``reset_acked`` fails 29 of its
trials, all among the first 224, and ``flush_idle`` 3 of its flushes, each
with the first fault in its message. With the patch both pass. A copy of
the patched RTL whose core reset never resets the handshake state and
``acknowledge`` fails ``reset_acked`` on both fast-clear tops, where a
clear start reset in its checking state never completes.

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

The models' fast-clear counterexamples each name a bench case. They are
directed cases of the fast-clear revision, in the runs below. Three of them
were already cases of the clear runs. We have not traced in the RTL which
offsets of these sweeps reach each collision.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - bench case
     - counterexample
     - run
     - directed case
   * - ``clear_twice``
     - the rejected rule of DR19 in the pipeline model: a read passes a
       second clear of its line parked behind the first
     - ``clear_order``
     - On channel 1 a dirty victim is held in the write-back port, so the
       install of line A by a whole-line clear with code 3 has to wait (rule
       14 of the models). A second clear of A with code 5 starts once
       ``CLEAR_BUSY`` has fallen. Reads of four data lines of A follow, the
       write-back is let through 40 cycles later, and every read must carry
       code 5.
   * - ``clear_park``
     - replays in any order: a read, a whole-line clear and a partial write
       of another data line parked on one fill
     - ``clear_order``
     - The DR19 sweep (section Runs). At the larger offsets the partial
       write to another data line parks on the fill behind the clear, and it
       must decompress with the code.
   * - ``clear_park_late``
     - a later request compared with the clear by its first nibble alone
     - ``clear_order``
     - The same sweep. The reads of two more data lines behind the write
       must carry the code at every offset.
   * - ``clear_park_older``
     - the clear's own check by its first nibble alone: it passes a parked
       read of its line while the first read replays
     - ``clear_order``
     - Two reads of nibble 1 of line A park on its held fill on every
       channel, and a whole-line clear of A starts. Each channel lets its
       fill through at its own offset from the start access, 4 to 34 cycles
       in steps of 2 over four trials. Both reads must carry the old state
       and a read after them the code.
   * - ``clear_wb_order``
     - a line installed again while the controller still holds its older
       write-back
     - ``clear_lines``
     - A whole-line clear installs B on every channel. On channel 2 four
       more lines of its set evict it with the write-back held in the port,
       a second clear of B with another code installs it again, and a flush
       follows. The write-back is let through 40 cycles later, and memory
       must end with the second code.
   * - ``clear_after_evict``
     - an install that does not wait for the write-back of its line
     - ``clear_lines``
     - The whole-line case of ``clear_behind_writeback`` (section Runs). The
       dirty line's write-back is held in the port when its clear starts and
       is let through after the flush. Its payload may not change while it
       waits, so it leaves with the old state, and memory must end with the
       cleared line.
   * - ``clear_partial_miss``
     - a partial clear that installs its line without a fetch
     - ``clear_lines``
     - A clear of nibbles 20 to 27 of an uncached line, a flush, and a clear
       of nibbles 2 to 9 of the same line. Each must fetch it, 8 fill
       requests over the four channels, and every nibble is read back.
   * - ``clear_evict``
     - a clear that leaves its line clean
     - ``clear_lines``
     - Line B is cached clean on channels 0 and 1 and not cached on 2 and 3.
       A whole-line clear hits or installs it, four more lines of its set
       evict it, and a read of B must then miss on every channel and carry
       the code.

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

``clear_traffic`` prints the same rate, over its window before the clear, as
a plain line. It read 127.94 in the fast-clear revision.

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

``make bench`` runs all 22 runs in the four-state simulator, one simulation
each, with logs in ``build/bench/RUN.log``. ``make VARIANT=fastclear bench``
does the same for the fast-clear revision, in its own build folder. With the
present bench the base passed 22 of 22 runs in 25 seconds and the fast-clear
revision 22 of 22 in 31 seconds, at a load of about 7. The sign-off command builds the bench in Verilator
(``--binary --timing``) and runs its twelve entries.
``make GRADE=1125 bench`` runs the patched bench at 0.888 ns with
``apb_pulse`` as a 23rd run (21 pass; section Open), and ``make
bench-sweep`` runs chosen entries (``SWEEP_RUNS``) over ``clk`` periods of
0.880 to 1.120 ns, four simulations at a time, and lists the periods at
which a run fails; it is a probe outside CI.

We measured the entries of both revisions in two sign-off bench runs of the
top level, made back to back at a load of 5 to 7 on 15 cores, the base
first. The fast-clear run of ``apb_reset,clear_reset`` failed then (section
Open). After the bench's fix it takes 14 us and 1.07 seconds, and the
sign-off command's total simulation time of the twelve entries was 19.4
seconds for the fast-clear revision and 16.2 for the base, at a load of
about 6. The checks added for the mutants' survivors (every set in
``flush``, high ranges in ``clear_lines``, the round robin at every slice in
``clear_order``) add 8,610 cycles to the fast-clear entries and 2,680 to the
base's. With them the fast-clear entries took 25.1 seconds of CPU time and
the base's 16.2 at a load of 10 to 12, and ``make bench`` passed 22 of 22
runs in 21.5 seconds (base) and 29.0 (fast clear). The table below is from
before these checks.

.. list-table::
   :header-rows: 1

   * - entry
     - base cycles
     - base seconds
     - fast-clear cycles
     - fast-clear seconds
   * - ``workload``
     - 7,224
     - 0.86
     - 7,224
     - 1.09
   * - ``latency,clear_lines``
     - 6,428
     - 0.67
     - 25,508
     - 2.70
   * - ``misses,replay_room``
     - 6,338
     - 0.71
     - 6,338
     - 0.57
   * - ``tables,clear_order``
     - 10,398
     - 1.28
     - 20,938
     - 2.09
   * - ``evict,set_race``
     - 51,748
     - 5.67
     - 51,748
     - 4.33
   * - ``crossbar,port_stream,clear_start``
     - 11,842
     - 1.36
     - 15,852
     - 1.72
   * - ``opcodes,clear_errors``
     - 4,298
     - 0.44
     - 12,878
     - 1.35
   * - ``registers``
     - 16,914
     - 1.82
     - 16,914
     - 1.50
   * - ``flush,flush_miss``
     - 27,328
     - 3.04
     - 27,328
     - 2.86
   * - ``core_reset``
     - 9,544
     - 1.08
     - 9,544
     - 1.12
   * - ``apb_reset,clear_reset``
     - 9,128
     - 0.93
     - 13,728
     - 1.07 (after the fix)
   * - ``random,clear_traffic``
     - 7,018
     - 0.71
     - 10,578
     - 1.03
   * - total
     - 168,208
     - 18.58
     - 218,578
     - 21.41 with the fixed entry

The seconds are wall time as the simulator reports it in each run's log. The
base entries took 18.27 seconds of CPU time and the eleven fast-clear entries
18.72. At the rate of the fast-clear run the twelfth entry adds about 1.4
seconds, for about 21.7 seconds in all.

The CPU time of a cycle varies between measurements on this machine. The
base entries took 82 microseconds a cycle in the runs recorded before these
cases and 109 in these, so we compare benches by their cycles. Against
the bench before the newest fast-clear cases, the base entries simulate
13,970 cycles fewer and the fast-clear entries 2,770 fewer. Ten base runs
now write only the surfaces they use (section Bench structure), which saves
about 14,000 cycles in each revision, most of it in ``core_reset`` with its
six configurations. The fast-clear cases of DR22, DR24 and DR25, the flush
behind a clear, and five cases of the models' counterexamples add about
11,200. Where such a case sends traffic before its start, it writes the
clear registers during that traffic. The ten runs draw their random traffic
differently from before, because the APB master takes random ``pprot``
values from the run's generator. The figures are unchanged, because ``workload``, ``latency`` and
``port_stream`` still write every surface.

Earlier the same day, at a load of 11 to 16, the eleven fast-clear
entries of a bench that simulated 215,370 cycles took 37.1 seconds of wall
time and 24.0 of CPU time. At that rate the present fast-clear entries come
to about 37.6 seconds, under the sign-off command's limit of 40 seconds but
not under the 32 seconds that we aim for under load (section Open). The slice
level's bench runs the same entries. We did not run it with this bench.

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
* A request transferred 60 cycles or more before a clear starts has been
  taken by its slice, provided the slice's tables and command queue have room.
  Such a request is older than the clear. Only the four requests waiting for
  credits in ``clear_order`` rely on this. A read whose miss has already
  requested its line is older on the specification's own terms.
* A slice without credits need not take a clear command. The clear sends no
  command, but the specification does not say whether the rule for a full
  command queue counts it, so ``clear_order`` returns the credits before it
  waits for ``CLEAR_BUSY``.
* A slice whose eight miss entries all wait for held fills, with a request
  for a ninth line behind them, takes at most one more transfer on ``xb_*``
  into its input register. A clear with two or more commands for that slice
  therefore stays busy. ``clear_errors`` and ``clear_reset`` hold a clear
  busy in this way.
* A write-back of a line that a clear covers may carry the line from before
  the clear, as the waiting write-back of the meeting-point table does.
  Memory must hold the cleared line after the next flush.
* A waiting fill lets at most one install go ahead of it, but the
  specification gives no cycle count for an install. We take an install as
  one pass of a line through the slice, which a hit makes together with the
  port and the crossbar within the latency limit of 11 cycles. The install
  ahead may itself have waited for an earlier fill, so we allow two such
  passes, and a fill must be taken within 22 cycles of being offered. The fills
  of the DR24 case waited at most 4 cycles. A fill that waited for a whole
  clear of 48 lines would wait far longer, and the design review reports a
  wait of 484 cycles before DR24 was fixed.
* In DR22 the write behind the clear goes to another line of the cleared
  line's way, which shares its data SRAM and so lies in another set. The
  bench writes such lines and also the other ways of the cleared line's set.
* A start cut by ``presetn``: the next access completes only after the
  interrupted handshake has finished, and an accepted start keeps
  ``CLEAR_BUSY`` at 1 until every slice has taken its share. So when the
  first ``STATUS`` read after the reset returns ``CLEAR_BUSY`` = 0 while a
  slice of the clear is blocked, the start had no effect.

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
* In the released bench, ``presetn`` pulses shorter than the specified 3
  ``pclk`` cycles. ``apb_pulse`` sweeps them in the ECO's bench only
  (section The APB reset ECO's run), and a master that holds an access
  across ``presetn`` is not swept (review DR29).
* Exact replacement when requests to one set overlap with a fill; only the
  states are checked then.
* A bound on the clear rate and on the hit latency during a clear.
  ``clear_traffic`` measures both and prints them as figures, and the
  specification gives no bound for them. A clear whose
  installs evict dirty victims is not measured.
* The order in which the top interleaves clear commands for different
  slices. The specification leaves it free.
* The round robin with the clear source beyond the case of all four ports
  and the clear waiting on one slice, which ``clear_order`` checks at every
  slice. The base's four-port round robin is checked at slice 0 only
  (``crossbar``).

Open
----

Release 1.0's sign-off runs ran every entry at every level in gate-level
simulation, on the synthesized and the routed netlist from three random
starts and from all ones, and drew mutants and measured coverage at both
levels of both revisions. All passed.

* The fast-clear entries take 20 to 28 seconds of simulation time in
  Verilator at loads of 5 to 10, under the sign-off command's limit of 40.
  The ECO's entries, with ``apb_pulse``, took 30.7 seconds in its sign-off
  run of the release 1.1 run, which leaves less margin, and speed grade
  1125's took 28.5 seconds in its clean run of ``make signoff-1125``.
* The DR19 sweep lets the fill through -4 to 8 cycles after the requests.
  We have not traced which of these offsets reach the collision in the
  slice, because the specification gives no timing for a clear's replay.
* The protocol models' notes were being extended while these cases were
  written. Their fast-clear counterexamples as they then stood are directed
  cases (section Protocol model counterexamples). A counterexample added
  later has none yet.
* In ``clear_twice`` the held write-back keeps the install of the first
  clear waiting only under rule 14 of the models. The specification does not
  require it and the ports do not show it, so an RTL that installs at once
  passes the case without meeting the collision.
* In the DR25 rounds the full command queue is seen only as the stall of the
  port that sends the hits. The specification gives no queue depth, so the
  rounds send 40 hits and wait until the port has stalled for 20 cycles.
* The ``clear_park_older`` sweep lets the fills through 4 to 34 cycles after
  the start access begins. In the DR22 case the reads of the cleared line
  show that the slices take the clear command 20 to 35 cycles after the
  start access begins, which ends after about 60. We have not traced which
  offsets reach the collision.
* One mutant of the slice's draw survives, ``miss_used == '0`` stuck at 1
  in the flush's drain condition. Every outstanding miss has a request
  waiting in a pending entry, and the same condition requires the pending
  entries to be empty, so the term is redundant and no test at the ports
  can catch it. The ``flush`` run covers the case it guards. The slice's
  drain check (an assertion in ``ctc_slice``, section DRAIN CHECK) states the
  implication: an empty pending table with T, L and the fill lock idle
  implies ``miss_used == '0``. It is armed by the first reset and held in
  all twelve entries in Verilator with the bench as it then stood, over
  about 540,000 slice cycles in which
  the condition held. A copy of it without the pending table term fails in
  the ``latency`` run, so the check does fire. The mutant stays listed as
  equivalent.
* The crossbar queue's assertion fires before the first reset when the RTL
  starts from random or all-ones states, because it is guarded by the
  synchronized reset, which is itself unknown for two edges. Netlists carry
  no assertions, so gate-level runs are not affected.
* A mutant of the APB reset synchronizer with its last stage stuck high is
  not revealed at the ports by the ``apb_reset`` run.
* One mutant of the fast-clear top is equivalent, and we list it as such. It
  is the start check
  inverted as the load condition of the range's last line in the clear
  engine (``ctc_clear.sv``, line 57). The register then loads in every cycle
  but the check, so after the check it holds the value of the cycle before.
  The check is a single cycle, the decode of the ``CLEAR_START`` write, and
  the engine reads the register only until it decides the start, while that
  access is still open. APB carries one access at a time, so the last write
  to ``CLEAR_FIRST`` or ``CLEAR_COUNT`` was decoded several cycles before the
  start, and no register write can reach the core until the start
  completes. Both versions therefore hold the same value whenever it is
  read, and no test at the ports can tell them apart. The sign-off
  command's equivalence proof of its survivors had not finished within its
  time limit.
* Speed grade 1125 is built from the RTL without the register block mend.
  Its ``STATUS.IDLE`` is registered one ``clk`` cycle after the term it
  shares with ``FLUSH_BUSY`` and ``CLEAR_BUSY``, which it reads directly, so
  a ``STATUS`` read decoded in the cycle after the last slice leaves its
  flush walk returns ``FLUSH_BUSY`` = 0 and ``IDLE`` = 0. ``flush_miss``
  fails on it at 0.888 ns, where the ``pclk`` edges land a poll in that
  cycle (``runs/grade1125_bench.rst``).
* ``reset_acked`` fails on the released RTL only where the reset is short
  and falls early: its 29 faults have offset and low time together under
  about 6.5 ns, so the trials with ``rst_n`` low for 7 to 9 cycles check the
  mend alone. A reset one ``pclk`` cycle earlier, with the acknowledge in
  the APB side's first synchronizer stage, is outside the run's window. A
  trial copy of the run with offsets of -9.75 to -0.15 ns failed 825 of
  875 trials on the released base RTL and passed all of them with the
  mend, but it was not kept.
* On the base top the same copy, which never resets the handshake state
  and ``acknowledge``, passes ``reset_acked``, the whole bench and the reset
  check. Every handshake state of the base leads back to ``CORE_IDLE``
  within a few cycles without a reset, so we know of no port behaviour that
  tells it apart from the mend.
* The mend leaves an access in ``CORE_ACK`` through a core reset while the
  synchronized request is 1. At power-up the handshake can start in that
  state, and it then leaves only once ``presetn`` has dropped ``request``,
  so it relies on both resets being applied at power-up, as the integration
  notes ask. A trial that forced this start state showed it leave when
  ``presetn`` had acted, but no kept run starts from it, since the bench
  may not reach inside the design.
* ``flush_idle`` runs no clear, so no run tells a registered
  ``CLEAR_BUSY`` from one read directly. We know of no read that could,
  because when the clear engine's busy term falls the crossbar still holds
  the last clear commands and ``IDLE`` is 0 in that read anyway.
* ``flush_idle`` meets the released fault window once for each dirty count
  from 1 to 3, so 3 of its flushes fail there; a flush of no dirty line
  always ends at the same ``clk`` phase and cannot meet it. The sweep moves
  the end of the walk by holding write-backs, so a change that lengthened
  the walk's tail beyond about 4 cycles would leave some phases unswept.
* ``clear_traffic`` gives each port 2,800 requests to keep the workload up
  until ``CLEAR_BUSY`` falls. On speed grade 1125, whose APB accesses take
  up to two ``pclk`` cycles more (the ECO) and whose ``pclk`` cycle holds
  more ``clk`` cycles, port 0 runs dry first at 40 of the 121 periods of
  the sweep, 0.888 ns among them. The clear's own length in cycles is the
  released one.
* With these cases the mutation checks gave the results below, on the draws
  of the sign-off command's default seed. The fast-clear top's draw was
  made again with the bench of the clear figures (a sign-off run of the
  release 1.0 layout with that bench, stopped during its DRC check) and
  gave the same result.

.. list-table::
   :header-rows: 1

   * - level and revision
     - all
     - control logic
     - left
   * - top, fast clear
     - 29 of 30, 1 more proved equivalent
     - 20 of 20
     - the range's last line, equivalent
   * - slice, fast clear
     - 30 of 30, 1 more set aside
     - 19 of 20
     - ``miss_used``, equivalent
   * - slice, base
     - 30 of 30, 1 more set aside
     - 19 of 20
     - ``miss_used``, equivalent
