Lauter-CTC protocol models
==========================

We check the slice's pending, miss, replay and ordering rules in two Murphi
models before the tag pipeline's RTL is written. rumur turns each model into
a C verifier that visits every reachable state. ``make model`` builds and
runs them outside CI and fails when a run reports an error, a stuck state, a
request that can never complete, a case that was never reached, or when it
cannot run. Logs and counterexample traces are written to ``build/model/``.

Both models hold both revisions. The constant ``FAST_CLEAR_REVISION`` adds
the clear command and the rules that come with it, and every run names its
revision. With the constant off a model is the base model, and its base runs
visit the same number of states as before the clear was added.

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
   * - clear (``xb_*``, fast-clear revision)
     - top to slice
     - none, as a request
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

A clear names a metadata line, a code and either every data line of it or
one data line. The one-line form stands for a partial clear, so it is sent
only at sizes with two data lines a metadata line. The top sends no clear
while a flush is busy. The slice treats a clear as a request that sends no
command:

* It parks behind every parked request of its metadata line, and every later
  request of that line parks behind it, whatever the data lines.
* A hit rewrites the nibbles of its range and sets the line dirty.
* A whole-line clear that misses takes a miss entry that sends no fill
  request. An install then takes the place of a fill: victim, write-back of
  a dirty victim, and the line placed clean with the code in every nibble.
  The clear is the oldest waiter and replays first, as a hit, and that
  replay sets the line dirty.
* A partial clear that misses is fetched and replays like a parked write.

An install can put a line back into the slice while the controller still
queues an older write-back of that line. The model then marks the queued copy
as superseded. The newer copy can only leave the slice after the queued one,
so memory ends right only if the controller writes one address in the order
in which it accepts the write-backs (see Counterexamples).

The base size is one set of two ways, three metadata lines of one data line
each, states 0 and one compressed format, two pending and two miss entries,
a command queue of two, ``CMD_CREDITS`` = 1, a controller fill queue of two,
and at most two requests outstanding at the top. The opcodes are read,
partial write and compressed write. The fast-clear revision at the base
size passes too, but it visits 15,212,436 states in 13 minutes, so the
clear runs that ``make model`` makes are smaller.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - metadata lines
     - ways
     - data lines a line
     - clears
   * - ``ctc_messages``
     - base
     - 3
     - 2
     - 1
     - none
   * - ``ctc_messages_clear``
     - fast clear
     - 2
     - 1
     - 1
     - whole line
   * - ``ctc_messages_clear_word``
     - fast clear
     - 1
     - 1
     - 2
     - whole line and one data line

Pipeline model
--------------

``model/ctc_pipeline.m`` is the slice cycle by cycle. One rule is one clock
cycle in which every stage works on the registered state. What the
controller offers in that cycle (a fill, ``mc_wb_ready``, a credit) is chosen
freely. The top loads X between two cycles.

* ``X`` holds one request, clear or flush.
* ``A`` arbitrates (victim read, install or fill, replay, flush walk, new
  request), reads the tag word and the valid and dirty flops and compares the
  request with every pending and miss entry.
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

In the fast-clear revision the pipeline follows the plan (section
Fast-clear revision, Slice):

* The same-line rule of the messages model applies in A, in the hazard check
  of L and in the choice of the replay. Replays of one metadata line are
  granted in arrival order.
* A partial clear that hits reads its word in T, merges the code in L and
  writes the word through the write buffer. A whole-line clear that hits
  reads nothing. T holds it while the write buffer holds a word or L writes
  one, A stalls behind it, and in L it writes the line into the empty buffer.
* The install is a source of A beside the fill, with the fill's set lock,
  victim choice, victim read and tag write. Installs and fills take turns
  when both wait. Both wait for an idle engine, no waiter left, an empty
  write-back buffer and no flush walk.
* A clear counts as one command slot in the room check and sends no
  command.

The model runs at five sizes, set by constants at its top. ``make model``
derives the others from the source's own, which is the base tables size.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - data lines a word
     - metadata lines
     - pending entries
     - requests outstanding
     - flush
     - credit and write-back timing
     - completion checked
   * - ``ctc_pipeline`` (tables)
     - base
     - 1
     - 3
     - 2
     - 3
     - yes
     - free
     - yes
   * - ``ctc_pipeline_word``
     - base
     - 2
     - 3
     - 2
     - 2
     - no
     - the next cycle
     - stuck states only
   * - ``ctc_pipeline_clear``
     - fast clear
     - 1
     - 3
     - 2
     - 2
     - yes
     - free
     - yes
   * - ``ctc_pipeline_clear_tables``
     - fast clear
     - 1
     - 3
     - 2
     - 3
     - yes
     - the next cycle
     - yes
   * - ``ctc_pipeline_clear_word``
     - fast clear
     - 2
     - 2
     - 3
     - 3
     - no
     - the next cycle
     - yes

Every size has one set of two ways, two miss entries, a command queue of two
and ``CMD_CREDITS`` = 1. The clear sizes offer whole-line clears, and the
clear word size partial clears as well, beside the three opcodes.

Checks
------

* Ownership: a metadata line is valid in at most one way and has one owner
  among the ways, the write-back buffer and the controller's write queue. A
  line has at most one miss entry and a missing line is not cached. A
  write-back that an install superseded does not count as an owner, and the
  model checks that a newer copy of its line is then in the slice, dirty or
  with its clear still to replay.
* Data: a reference memory holds each data line's state as the commands
  leave it. A read or decompress command must carry the reference state, and
  the owner of every line (a way with its write buffer word, the write-back
  buffer, the controller's queue or memory) must hold the reference state in
  every state, so a fill or write-back that loses a change fails where it
  happens. A clear writes the reference where it writes the line, and an
  install writes it at the tag write.
* Order: a scoreboard keeps each data line's requests in the order the slice
  took them from ``xb_*``. A whole-line clear stands in the order of every
  data line of its metadata line. A command, or the write of a clear, for a
  request that is not the oldest outstanding one on its data line fails.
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
   * - messages, fast clear
     - clear hitting, clear installing its line, install writing back a dirty
       victim, install while the controller holds a write-back of the line,
       install waiting for the write-back of its line, request parked behind
       a clear of another data line, clear parked behind a request of
       another data line, partial clear replayed on a fetched line
   * - pipeline
     - fill taking the lock with operations in T or L (DR1), request held in
       X by a full pending table (DR2), forwarding from the write buffer, two
       changes merged in one buffered word, decompress before a partial
       write, fill request waiting for the write-back of its line, dirty
       victim written back, flush writing back a dirty line, an operation in
       T parking behind a miss committed after its A, commands waiting for a
       credit
   * - pipeline, fast clear
     - install taking the lock with operations in T or L, install waiting
       for the write-back of its line, install writing back a dirty victim,
       whole-line clear held in T for the write buffer, install going ahead
       of a fill that the controller holds, fill going ahead of a waiting
       install, an operation in T parking behind a clear taken after its A,
       clear parked behind a request of another data line, request parked
       behind a clear of another data line, partial clear replayed on a
       fetched line, partial clear forwarded from the write buffer, a read, a
       clear and a write waiting on one fill (DR19)

A case that a size cannot reach counts as covered at that size: merging at
the tables sizes, the flush at the sizes without it, the waits for a
write-back where the controller takes it in the next cycle, victims, second
fills and the turns of installs and fills where every line fits in the set,
the clear cases at the base sizes, and the cases that need two data lines,
or three pending entries, where a size has fewer.

Results
-------

rumur 2025.02.02, verifiers compiled with ``cc -O2 -mcx16``, four threads,
on the 15-core build machine while other jobs kept a load of 8 to 11 on it.
The completion check runs on one thread after the search and takes most of
the time. Times are the lower and upper of three runs of ``make model``,
which took 14.4 to 16.7 minutes, compilation included. Before the clear was
added the three base runs took 129 s, 125 s and 21 s on the same machine,
with the same state counts. Every run stays under five minutes.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - search
     - total
     - result
   * - ``ctc_messages``
     - 4,159,546
     - 46 to 52 s
     - 197 to 211 s
     - no error, all cases reached
   * - ``ctc_messages_clear``
     - 540,162
     - 4 s
     - 18 s
     - no error, all cases reached
   * - ``ctc_messages_clear_word``
     - 153,340
     - 1 s
     - 4 s
     - no error, all cases reached
   * - ``ctc_pipeline`` (tables)
     - 1,783,318
     - 24 to 25 s
     - 177 to 184 s
     - no error, all cases reached
   * - ``ctc_pipeline_word``
     - 1,786,783
     - 35 to 37 s
     - 35 to 38 s
     - no error, all cases reached
   * - ``ctc_pipeline_clear``
     - 1,872,208
     - 26 to 30 s
     - 187 to 207 s
     - no error, all cases reached
   * - ``ctc_pipeline_clear_tables``
     - 1,326,400
     - 12 to 15 s
     - 88 to 102 s
     - no error, all cases reached
   * - ``ctc_pipeline_clear_word``
     - 2,296,793
     - 29 to 30 s
     - 155 to 156 s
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

The fast-clear revision keeps these and adds the following, beside what the
plan's section Fast-clear revision states.

12. The same-line compare matches when the older or the younger request is a
    clear, in A, in the hazard check of L and in the choice of the replay. A
    replay also waits for every older entry of its metadata line that has
    not been granted, which replaces rule 6 by arrival order per metadata
    line. An older entry that is in flight blocks it only when the two match.
    The plan says that the base RTL already replays in this order, while
    rule 6 allows more. The base runs keep rule 6, which includes the
    stricter order.
13. An install's miss entry sends no fill request and is skipped by the
    fill request order of rule 8. A controller fill answers the oldest miss
    entry that is not an install.
14. An install waits for the same conditions as a fill in rule 7. Because
    the write-back buffer is empty, an install never meets an older copy of
    its line there.
15. The install takes its code from the oldest pending entry of its line,
    which must be the whole-line clear. After reset an install goes ahead of
    a waiting fill.
16. The installed line is clean until its clear replays. The reference takes
    the code at the tag write and memory is stale from then on, so an
    eviction or flush of the clean line in between fails the data check. It
    never happens, because the clear is the first waiter.
17. T holds a whole-line clear that hits while the write buffer holds a word
    or L writes one in the same cycle.
18. A clear that hits points the pseudo-LRU away from its way, as a hit does.
19. The pipeline model's top starts a clear as soon as a flush walk has
    ended. The real top waits until ``FLUSH_BUSY`` falls, which is later, so
    the model covers more. The messages model waits for ``FLUSH_BUSY``.
20. The controller must write back one address in the order in which it
    accepts the write-backs, because of the superseded write-back above.
    The interface specification (section Controller ports, Write-backs) has
    to state it.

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

We also ran the fast-clear sizes with the same-line rule that the design
review rejected (DR19): a clear compared by its first nibble only, and
replays of different data lines in any order. Nibbles 0 and 1 stand for two
data lines of A, A is not cached and its memory holds state 0, and the code
is nonzero. The cycles count from the first request's cycle in A, and each
request passes A one cycle after it transfers on ``xb_*``.

* Pipeline model, the rejected rule (10 cycles): whole-line clear C1 of A,
  with the first nibble 1, misses and takes an install entry, and clear C2
  of A reaches A in cycle 3 and parks behind it. A is installed and C1 replays. A read of
  nibble 0 reaches A in cycle 8 while C2 waits for C1 to leave the table,
  matches neither clear and hits ahead of C2. With one code this is seen
  only by the scoreboard. Bench case ``clear_twice``: C1 with one code and
  C2 with another, then the read, which must carry C2's code.
* Messages model, the rejected rule (5 steps): a whole-line clear of A
  misses, a read of A.0 arrives, A is installed, and the read hits ahead of
  the parked clear. It reads the installed code, which is the right state,
  so only the scoreboard sees it. A partial write in place of the read is
  lost when the clear replays, which ``clear_park`` below covers.

We then weakened each half of the rule alone, with at most one clear
outstanding, so that the traces keep the shape of the review's case.

* Later requests compared by the first nibble alone (11 cycles): read A.1
  in cycle 1 misses, whole-line clear C (first nibble 1) reaches A in cycle
  4 and parks, the fill request goes out in cycle 4 and the fill transfers
  in cycle 5.
  The read's replay is granted in cycle 8 and C waits for it. A read of
  A.0 reaches A in cycle 9, matches nothing and issues with state 0 in cycle
  11, ahead of C. Bench case ``clear_park_late``: the read of A.0 must carry
  the code.
* The same with replays in any order and the three requests parked on one
  fill, as the review gives it (12 cycles, new requests held while waiters
  are left): read A.1 in cycle 1, clear C in cycle 2, read A.0 in cycle 5,
  fill in cycle 6. The replays go read A.1, read A.0, and C last, so the
  read of A.0 carries state 0. With a partial write to A.0 in its place the
  write is lost when C replays, and a later read of A.0 carries the code
  instead of 0. Bench case ``clear_park``: read A.1, whole-line clear of A
  and partial write of A.0 before the fill, then a read of A.0, which must
  carry 0 after the write and the code never.
* The clear's own check by its first nibble alone (11 cycles): read A.1 in
  cycle 1 misses, a second read of A.1 reaches A in cycle 4 and parks, the
  fill transfers in cycle 5, and the first read's replay is granted in cycle
  8. A whole-line clear (first nibble 0) reaches A in cycle 9, matches
  neither parked read and hits, so the second read replays after it with
  the code. Bench case ``clear_park_older``: the second read must carry 0.

Replays in any order with the full same-line compare pass every check at
the clear word size (2,297,477 states) and at the messages clear word size.
The compare alone keeps the order, and the model does not show that arrival
order across data lines is needed.

The fast-clear rules decided above have these alternatives, each of which
fails:

* The ownership check kept as in the base (messages model, 12 steps, one
  way and two lines): whole-line clears of B and of A both
  install, and B's clear replays and dirties it. A second clear of B misses
  while A's install has evicted B into the write-back buffer, the
  controller accepts B's write-back into its queue, and B is installed
  again before the controller has written the old copy. Two owners of B
  exist. This is the legal behaviour that needs rule 20. Bench case
  ``clear_wb_order``: clear B, evict it with four other lines of its set,
  hold the controller's write of B's write-back, clear B again, flush, and
  check that memory holds the second clear's state.
* Install without waiting for the write-back buffer (pipeline model, 29
  cycles): a compressed write dirties A, a flush walks and evicts A with
  ``mc_wb_ready`` held low, and a whole-line clear of A misses and installs
  A while A's old copy still waits in the write-back buffer. Two owners of A
  exist. The real top would hold this clear until ``FLUSH_BUSY`` falls
  (rule 19), but an eviction by a fill leaves A in the write-back buffer in
  the same way. Fix: rule 14. Bench case ``clear_after_evict``: evict a
  dirty A with ``mc_wb_ready`` low, send a whole-line clear of A, and
  release ``mc_wb_ready`` only afterwards. A must not be installed before
  its write-back transfers, and the write-back must carry the old state.
* A partial clear installed without a fetch (messages model, 14 steps):
  a partial clear of A.1 misses and installs A with 0 in nibble 0, a flush
  writes A back, and a partial clear of A.0 installs A again with 0 in
  nibble 1, which the first clear had set to the code. Fix: the plan's
  fetch for a partial miss (DR20). Bench case ``clear_partial_miss``: that
  sequence, then a read of A.1, which must carry the code.
* A clear hit that leaves the line clean (messages model, 7 steps): the
  clear of B installs B and replays, leaving it clean, and an install of A
  evicts B without a write-back. Memory keeps B's old state. Fix: the plan's
  dirty bit on every clear. Bench case ``clear_evict``: clear B, evict it,
  read B back through a fill, which must carry the code.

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
  metadata line are left out. So are reset and the ``idle`` output of the
  pipeline model.
* The messages model has at most two outstanding requests, and one data
  line per metadata line except in its clear word run. The pipeline model
  at the word size checks no completion, only stuck states.
* In the pipeline model the controller writes memory when it accepts a
  write-back.
* A metadata line is one word, so a whole-line clear writes one buffer word
  where the slice writes two into both entries. The claim that a
  word-changing request behind it still finds a buffer entry (DR22) and a
  partial clear of the second word (DR20) are not modelled, and the hold in
  T is checked only against the one word.
* The code shares the one nonzero state with the compressed format, so only
  the scoreboard tells a cleared nibble from a compressed one, and two
  clears with different codes are not modelled (see ``clear_twice``).
* The top's clear engine, the split by the hash, ``CLEAR_BUSY`` and a core
  reset during a clear are left out. Clears reach X as requests do.
* The messages clear runs have one way, and the messages clear word run has
  one metadata line, so it has no eviction. Two data lines with two
  metadata lines and one way passed 8.8 million states in eight minutes on
  one thread and were stopped. The pipeline clear word run has two ways and
  two lines, so it has no eviction, and it has no flush and no free timing.
  The clear runs with the flush and free timing have one data line a word.
* The completion check asks that every state can reach completion, not that
  every schedule does, so it does not bound how long an install or a fill
  waits for the other (DR24).
