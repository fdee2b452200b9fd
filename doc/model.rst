Lauter-CTC protocol models
==========================

We check the slice's pending, miss, replay and ordering rules in two Murphi
models before the tag pipeline's RTL is written. rumur turns each model into
a C verifier that visits every reachable state. ``make model`` builds and
runs them outside CI and fails when a run reports an error, a stuck state, a
request that can never complete, a case that was never reached, or when it
cannot run. Logs and counterexample traces are written to ``build/model/``.

Messages model
--------------

``model/ctc_messages.m`` holds the top, one slice and its controller as
agents that exchange messages. The slice works at transaction level: taking
a request, installing a fill or replaying a parked request is one atomic
step. A message that its receiver does not expect in its current state ends
the run with an error.

.. list-table::
   :header-rows: 1

   * - message
     - direction
     - what the receiver treats as an error
   * - request (``xb_*``)
     - top to slice
     - none, the slice holds ``xb_ready`` low instead
   * - flush
     - top to slice
     - none, the top sends one at a time
   * - command
     - slice to controller
     - a command without a credit
   * - ``mc_cmd_credit``
     - controller to slice
     - a credit beyond ``CMD_CREDITS``
   * - fill request
     - slice to controller
     - a second request for a line already being fetched
   * - fill
     - controller to slice
     - a fill with no miss, a fill before its request, a fill out of order
   * - write-back
     - slice to controller
     - a write-back of a line that the controller is fetching

The controller takes a write-back into a one-entry queue and writes memory
later. It returns fills in request order and holds a fill while an earlier
write-back of the same line is still queued.

Size: one set of two ways, three metadata lines of one data line each,
states 0 and one compressed format, two pending and two miss entries, a
command queue of two, ``CMD_CREDITS`` = 1, a controller fill queue of two,
and at most two requests outstanding at the top. The opcodes are read,
partial write and compressed write.

Pipeline model
--------------

``model/ctc_pipeline.m`` is the slice cycle by cycle. One rule is one clock
cycle in which every stage works on the registered state. What the
controller offers in that cycle (a fill, ``mc_wb_ready``, a credit) is chosen
freely. The top loads X between two cycles.

* ``X`` holds one request or a flush.
* ``A`` arbitrates (victim read, fill, replay, flush walk, new request), reads
  the tag word and the valid and dirty flops and compares the request with
  every pending and miss entry.
* ``T`` reads the data word of the hit way, the victim or the walked way.
* ``L`` forwards from the write buffer, applies the hazard check and commits
  the issue decision.

It holds the tag SRAM word of both ways, valid and dirty flops, the
pseudo-LRU bit, the data words, the two-entry write buffer, the pending and
miss tables, the command queue and credits, the write-back buffer, the fill
engine with its set lock, and the flush walk. Memory is kept as one flag per
line that says whether it holds the line's current state. The controller
samples the flag when it takes a fill request, and a stale line comes back
with every nibble wrong, so a lost write-back shows at the next fill.

The model runs at two sizes, set by five constants at its top. ``make
model`` derives the second from the first.

.. list-table::
   :header-rows: 1

   * - size
     - data lines a word
     - requests outstanding
     - flush
     - credit and write-back timing
     - completion checked
   * - tables
     - 1
     - 3
     - yes
     - free
     - yes
   * - word
     - 2
     - 2
     - no
     - the next cycle
     - stuck states only

Both sizes have one set of two ways, three metadata lines, two pending and
two miss entries, a command queue of two, ``CMD_CREDITS`` = 1 and the same
three opcodes.

Checks
------

* Ownership: a metadata line is valid in at most one way and has one owner
  among the ways, the write-back buffer and the controller's write queue. A
  line has at most one miss entry and a missing line is not cached.
* Data: a reference memory holds each data line's state as the commands
  leave it. A read or decompress command must carry the reference state, and
  the owner of every line (a way with its write buffer word, the write-back
  buffer, the controller's queue or memory) must hold the reference state in
  every state, so a fill or write-back that loses a change fails where it
  happens.
* Order: a scoreboard keeps each data line's requests in the order the slice
  took them from ``xb_*``. A command for a request that is not the oldest
  outstanding one on its data line fails.
* Progress: every run rejects a state from which nothing moves, and the runs
  that check completion require that from every state all outstanding
  requests and the flush can complete.
* Cover: each case below must be reached or the run fails.

.. list-table::
   :header-rows: 1

   * - model
     - cases that must be reached
   * - messages
     - dirty victim written back, fill taken with a second fill outstanding,
       request taken with no credit left, request parked behind an earlier
       one, flush writing back a dirty line, fill request for a line that the
       controller has yet to write
   * - pipeline
     - fill taking the lock with operations in T or L (DR1), request held in
       X by a full pending table (DR2), forwarding from the write buffer, two
       changes merged in one buffered word, decompress before a partial
       write, fill request waiting for the write-back of its line, dirty
       victim written back, flush writing back a dirty line, an operation in
       T parking behind a miss committed after its A, commands waiting for a
       credit

A case that a size cannot reach counts as covered at that size (merging at
the tables size, the flush and the write-back wait at the word size).

Results
-------

rumur 2025.02.02, verifiers compiled with ``cc -O2 -mcx16``, four threads,
on the 15-core build machine. The completion check runs on one thread after
the search and takes most of the time. Times are the lower and upper of two
runs. ``make model`` took 5 to 7 minutes, compilation included.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - search
     - total
     - result
   * - messages
     - 4,159,546
     - 38 to 40 s
     - 131 to 147 s
     - no error, all cases reached
   * - pipeline, tables
     - 1,783,318
     - 21 to 24 s
     - 151 to 177 s
     - no error, all cases reached
   * - pipeline, word
     - 1,786,783
     - 25 to 27 s
     - 26 to 28 s
     - no error, all cases reached

Rules decided in the models
---------------------------

The plan (section Slice tag pipeline) leaves these open or states them
loosely. The RTL and the bench follow them.

1. A fill chooses its victim in its own L, from the valid, dirty and LRU
   flops as they are then, after every older operation has committed. The
   flops read in A are not used for the victim.
2. The hazard check in L parks a request when, after its A, an older
   operation committed a miss entry for its metadata line or a pending entry
   for its data line. The tag read in A stays valid because of the set lock,
   and the model asserts that it does.
3. A replay passes the same room check as a new request. A replay that is
   short of room keeps the arbiter slot, so new requests cannot pass it.
4. Command slots are reserved as two for a partial write and one otherwise.
   The plan's flat two slots for every request is stricter and equally safe.
5. A waiter of a fill (a pending entry of the filled line at its tag write)
   reserves no miss entry, because it cannot miss. Any other replay reserves
   one, and if it misses it takes a miss entry and parks again in its own
   pending entry, keeping its age.
6. The arbiter replays the oldest pending entry that is not in flight, whose
   line has no miss entry and whose data line has no older pending entry.
   Order is therefore kept per data line. Waiters of different data lines of
   one metadata line can replay out of arrival order.
7. ``mc_fill_ready`` is high only while the fill engine is idle, no waiter
   is left, the write-back buffer is empty and no flush walk runs. A waiter
   stops counting when its replay leaves L.
8. Fill requests go out in miss order. One that waits for the write-back of
   its line holds the later ones, and it goes out no earlier than the cycle
   after the write-back transfer, so the two never transfer at one edge.
9. The write buffer writes its oldest entry whose SRAM T is not reading. A
   fill drops the buffered word of its victim way when it writes the data,
   and the flush walk drops the word of each way it invalidates.
10. A flush leaves X only when the pending and miss tables are empty and T
    and L are empty. The walk then issues one operation at a time, each when
    the write-back buffer is free, and requests behind the flush wait in X.
11. A request dirties a line and uses the write buffer only when a nibble
    changes value.

Counterexamples
---------------

Where a rule above had an obvious alternative, we ran the model with that
alternative, and each of the following fails. A, B and C are metadata lines
of the one set, and each trace is a directed bench case. The two planted
faults stand for DR1 and DR2 of the design review and were removed after the
run.

* DR2, grant with the pending table full (planted, 7 cycles): read A misses,
  a second read of A parks behind it, the fill of A is held back, and read B
  is granted in A while both pending entries are taken. B misses in L and
  finds no pending entry (pending table overflow). Fix: the room check of
  rule 3, counting T and L.
* DR1, fill rewrites the partner's dirty flop (planted, 21 cycles): A is in
  way 0 and B misses. A compressed write to A is in T when the fill of B is
  granted and reads the dirty flops as clean. The write sets way 0 dirty in
  L, the fill installs B in way 1 and writes way 0's dirty flop back to
  clean, and the next flush drops A without a write-back. Memory then holds
  A's old state. Fix: the fill writes only its own way's flops.
* Victim chosen in A (21 cycles): A in way 0 and C in way 1, both clean,
  LRU at way 0, and B misses. A compressed write to A is in T when the fill
  of B is granted. The fill takes way 0 as a clean victim from what it read
  in A, while the write makes A dirty and points the LRU at way 1. B
  overwrites A without a write-back. Fix: rule 1.
* No hazard check (4 cycles): two reads of A back to back while A is not
  cached. The second compares in A before the first has committed its miss,
  so both miss and A gets two miss entries. Fix: rule 2.
* No hazard check on the data line (13 cycles): the replay of read A is in
  flight when a second read of A is granted and sees the replay's pending
  entry. A compressed write to A is granted in the next cycle, after the
  replay has freed its entry and before the second read has parked. The
  write hits and issues ahead of the parked read. Fix: rule 2.
* Replay without a room check (17 cycles): a partial write to a compressed
  line leaves two commands queued with no credit. The fill of B then
  releases its waiter, whose replay is granted and overflows the command
  queue in L. Fix: rule 3.
* No set lock (20 cycles): the fill of A takes way 0, which holds C. A read
  of C is granted in the next cycle and hits way 0 on the tags it read in A.
  The fill writes A's tag into way 0 and the read reaches L with a hit on a
  way that now holds A. Fix: the lock of the plan.
* Write buffer drains into the SRAM that T reads (15 cycles): a compressed
  write to A commits its word into the buffer, and a read of A reads way 0
  in T in the next cycle while the buffer writes that word. In L the buffer
  no longer forwards it and the read carries A's old state. Fix: rule 9.
* Fill request before the write-back is accepted (30 cycles): a flush writes
  back a dirty A, and a read of A misses while A's write-back is still in
  the slice. The controller takes the fill request, reads the old line and
  returns it. Fix: rule 8.
* Messages model, same fault: the controller receives the write-back of A
  after it has taken the fill request for A and reports it.
* Messages model, fill requests out of miss order: reads of A and B both
  miss and B's fill request goes first. The fill of B arrives while the
  oldest miss, A, has not been requested.
* Messages model, command without a credit, and a flush walk that starts
  before the misses are done (a miss is still outstanding when the walk
  ends): both fail on their first occurrence.

Left out
--------

* One set of two ways stands for 128 sets of four. The lock then stops every
  other operation, whereas in the slice other sets keep using the miss table
  and the write buffer during a fill. Rules 5 and 7 and the victim drop of
  rule 9 are needed only then. With each of them removed the runs still pass,
  and so does a separate run at three pending entries (3.8 million states,
  349 s), so the models do not demonstrate these three rules.
* A replay that misses again (rule 5) is not reached. With two ways the
  filled line is always the most recently used.
* The write buffer never holds more than one word a way, so the plan's
  reservation of the buffer at A is not exercised.
* The full uncompressed write, requests to surfaces that are not
  compressible, a second compressed format and the second 64-bit word of a
  metadata line are left out. So are reset, the fast-clear revision and the
  ``idle`` output of the pipeline model.
* The messages model has one data line per metadata line and at most two
  outstanding requests. The pipeline model at the word size checks no
  completion, only stuck states.
* In the pipeline model the controller writes memory when it accepts a
  write-back.
