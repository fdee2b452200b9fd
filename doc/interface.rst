Lauter-CTC interface specification
==================================

Lauter-CTC takes metadata requests from four L2 client ports, looks up each
request's surface descriptor, forms the compression-tag (metadata) address,
hashes the request to one of four controller channels and delivers it to the
slice that owns that channel. Each slice caches metadata lines and sends one
command per request (two for a partial write to a compressed line) to its
controller. This document gives what is seen at the ports and registers of
``ctc_top`` and ``ctc_slice``. All ports are synchronous to ``clk`` except the
APB ports, which are synchronous to ``pclk``. Bit 0 is the least significant
bit of every field.

The block is delivered in two revisions with the same ports. The fast-clear
revision adds a clear engine that writes a cleared compression state into
the metadata of a range of data lines (section Fast clear). Where this
document gives no revision, the text holds for both. The fast-clear
revision's top is also delivered with the APB reset ECO, a change of the APB
slave alone that lets ``presetn`` be a pulse of any length (sections APB port
and APB reset). It keeps ``VERSION`` at 2, and where the text names the
fast-clear revision it holds with and without the ECO unless it says
otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz (1.125 GHz in speed grade 1125); every port but
       APB is sampled on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin; must stay low for at
       least 3 ``clk`` cycles
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin; must stay low for at
       least 3 ``pclk`` cycles, except with the APB reset ECO, where any
       length is allowed
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode; both must be 0 in functional operation
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - scan chains; ``scan_out`` carries no function

Client ports
------------

Each client port N (0 to 3) is a valid/ready port. A request transfers on a
rising edge of ``clk`` at which ``clN_valid`` and ``clN_ready`` are both 1.
``clN_req`` must stay stable while ``clN_valid`` is 1 and ``clN_ready`` is 0.
A request withdrawn (``clN_valid`` lowered) before it transfers has no effect.
``clN_ready`` does not depend combinationally on ``clN_valid``.

.. list-table:: Client request ``clN_req[79:0]``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [39:0]
     - ``addr``
     - byte address of the 128-byte data line; bits [6:0] are carried but not used
   * - [47:40]
     - ``surface``
     - surface ID, selects the descriptor
   * - [51:48]
     - ``sectors``
     - mask of the 32-byte sectors written or read
   * - [55:52]
     - ``opcode``
     - see the table of request opcodes
   * - [79:56]
     - ``txn``
     - transaction ID, any value and not necessarily unique, returned
       unchanged in the command

.. list-table:: Request opcodes
   :header-rows: 1

   * - code
     - name
     - handling at the port
   * - 0
     - read
     - as is
   * - 1
     - write
     - as is; uncompressed data, any sector mask
   * - 2 to 5
     - reserved
     - forwarded as a read (opcode 0, other fields unchanged); sets ``STATUS.ERR_OPCODE``
   * - 6
     - clear
     - maintenance code, never accepted from a client: handled as a reserved code
   * - 7
     - flush
     - maintenance code, never accepted from a client: handled as a reserved code
   * - 8 to 15
     - compressed write
     - full line in the compression format given by the code; ``sectors`` is
       taken as 4'b1111 whatever the port carries

``clN_ready`` is 0 while the core is in reset and during descriptor
initialization after it (see Reset and initialization).

Address arithmetic
------------------

For a request with address ``addr`` and descriptor ``D`` (the entry at index
``surface``):

* The line address is ``L = addr[39:7]`` (33 bits).
* The channel is ``c = {c[1], c[0]}`` with ``c[k] = XOR over i of (L[i] AND M[k][i])``,
  where ``M[k]`` is the hash mask of layout ``D.layout`` for channel bit k, with
  bit k of ``M[k]`` forced to 1 and bit 1-k forced to 0. So ``c[0]`` always
  contains ``addr[7]`` and never ``addr[8]``, and ``c[1]`` the reverse. The
  request goes to slice c.
* The metadata line is ``mline = (D.comptag_offset + addr[39:14]) mod 2^36``, a
  16-byte line address in the channel's memory.
* The nibble is ``nibble = addr[13:9]``: the data line's 4-bit state is bits
  ``[4*nibble+3 : 4*nibble]`` of the 128-bit metadata line.

Within one channel, ``addr[39:9]`` identifies the data line uniquely (the
channel and ``addr[39:9]`` give back ``addr[8:7]``). Two requests are to the
same data line at a slice when their ``mline`` and ``nibble`` are equal.

Surface descriptors
-------------------

Each port holds its own copy of the 256-entry descriptor table; APB writes go
to all four copies in the same cycle.

.. list-table:: Descriptor entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [35:0]
     - ``comptag_offset``
     - metadata line of the surface's first line, less ``addr[39:14]`` of
       the surface base (software folds the base in)
   * - [37:36]
     - ``layout``
     - selects one of four pairs of hash masks
   * - [38]
     - ``compressible``
     - 1 when the surface keeps compression state
   * - [63:39]
     - reserved
     - stored and read back, no effect

A request to a surface whose ``compressible`` bit is 0 is not looked up. The
slice sends it as a read or write with state 0 (a compressed write to such a
surface is sent as a write of all four sectors with state 0, and sets
``STATUS.ERR_NONCOMP``). It still keeps its place in the order of its data line.

Slice request
-------------

The top delivers requests to slice c on ``xb_valid``, ``xb_ready`` and
``xb_data[121:0]``, a valid/ready port like the client ports.

.. list-table:: ``xb_data[121:0]``
   :header-rows: 1

   * - bits
     - field
   * - [79:0]
     - the client request after the port's opcode handling
   * - [115:80]
     - ``mline``
   * - [120:116]
     - ``nibble``
   * - [121]
     - ``compressible`` from the descriptor

A flush (opcode 7) and, in the fast-clear revision, a clear (opcode 6) come
only from the top's own path. For a flush only the opcode is defined. A clear
command carries a nibble range of one metadata line:

.. list-table:: Clear command on ``xb_data`` (fast-clear revision)
   :header-rows: 1

   * - bits
     - field
     - value
   * - [4:0]
     - ``last``
     - last nibble of the range
   * - [39:5]
     - 
     - 0
   * - [47:40]
     - ``surface``
     - the clear's surface (not used by the slice)
   * - [51:48]
     - ``code``
     - cleared code, 1 to 7
   * - [55:52]
     - ``opcode``
     - 6
   * - [79:56]
     - ``txn``
     - 0
   * - [115:80]
     - ``mline``
     - the metadata line
   * - [120:116]
     - ``first``
     - first nibble of the range
   * - [121]
     - ``compressible``
     - 1

The top sends only ranges with ``first`` <= ``last`` that either cover the
whole line (0 to 31) or lie inside one 64-bit word of it (nibbles 0 to 15 or
16 to 31). The slice's behaviour for other ranges is not defined.

When requests of several client ports wait for the same slice, the top
passes them to it in round-robin order over ports 0 to 3, starting with the
port after the one it passed last. The order moves only when a client
request is passed on. Cycles in which the slice takes nothing, or a flush
goes in, leave it unchanged. In the fast-clear revision the slice's clear
commands are a fifth source of this order, after port 3: the order runs over
ports 0 to 3 and the clear source, starting after the source passed last, and
moves when a client request or a clear command is passed on.

Controller ports
----------------

Each slice has its own controller port (``mcN_`` at the top, ``mc_`` at the
slice).

Commands
~~~~~~~~

A command is sent in each cycle in which ``mc_cmd_valid`` is 1; there is no
ready. The slice holds ``CMD_CREDITS`` = 16 credits after reset, spends one for
each command and gains one for each cycle in which ``mc_cmd_credit`` is 1. It
never sends a command without a credit. A credit returned at a clock edge
can be spent from the next cycle. The controller must not return more
credits than it was sent commands. ``mc_cmd_credit`` is ignored while the slice
is in reset.

.. list-table:: Command ``mc_cmd[83:0]``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [39:0]
     - ``addr``
     - the request's address
   * - [47:40]
     - ``surface``
     - the request's surface
   * - [51:48]
     - ``sectors``
     - the request's sector mask (4'b1111 for decompress and compressed write)
   * - [55:52]
     - ``opcode``
     - 0 read, 1 write, 2 compressed write, 3 decompress
   * - [59:56]
     - ``state``
     - compression state the controller applies
   * - [83:60]
     - ``txn``
     - the request's transaction ID

Compression states: 0 is uncompressed, 8 to 15 are compressed formats and 1 to
7 are reserved. In the fast-clear revision the code that software programs
into ``CLEAR_CODE`` (1 to 7) is the cleared state. The slice treats every
nonzero state as compressed, the cleared code included, so a read of a
cleared data line is sent with the cleared code as its state and a partial
write to it is sent as a decompress with that state, then the write.

.. list-table:: Commands for a request to a compressible surface
   :header-rows: 1

   * - request
     - state s of the data line
     - commands, in order
     - new state
   * - read
     - any
     - read with state s
     - s
   * - write, sectors 4'b1111
     - 0
     - write with state 0
     - 0
   * - write, sectors 4'b1111
     - nonzero
     - write with state 0
     - 0
   * - write, other sectors
     - 0
     - write with state 0
     - 0
   * - write, other sectors
     - nonzero
     - decompress with state s, then write with state 0
     - 0
   * - compressed write, code f
     - any
     - compressed write with state f
     - f

The two commands of a decompress go out in consecutive command slots of that
slice with nothing between them, and carry the same ``addr``, ``surface`` and
``txn``. A line becomes dirty when one of its nibbles changes value; a request
that writes the value a nibble already holds does not make the line dirty.

Fills
~~~~~

A miss requests the metadata line on ``mc_fill_req_valid``, ``mc_fill_req_ready``
and ``mc_fill_req_addr[35:0]`` (the ``mline``), a valid/ready port. The
controller returns the 128-bit line on ``mc_fill_valid``, ``mc_fill_ready`` and
``mc_fill_data[127:0]``, one transfer a fill request, in the order of the fill
requests. The slice may hold ``mc_fill_ready`` at 0 for many cycles while it
installs a fill and replays the requests that waited for it, and while the
fill's dirty victim waits for the write-back port or its replays wait for
command credits. On this port and
on the write-back port the slice, once it raises valid, holds valid and the
payload until the transfer.

Write-backs
~~~~~~~~~~~

A dirty line that is evicted or flushed goes out on ``mc_wb_valid``,
``mc_wb_ready``, ``mc_wb_addr[35:0]`` and ``mc_wb_data[127:0]``, a valid/ready
port. Clean lines are never written back. The controller must complete an
accepted write-back ahead of any fill request for the same address that it
accepts later, and must complete write-backs of one address in the order in
which it accepts them. In the fast-clear revision a line can be written
back twice while the first write-back still waits in the controller (a
whole-line clear installs it again without a fill), so only that order
leaves the later copy in memory. A fill request for a line whose write-back is waiting goes out
no earlier than the cycle after that write-back transfers.

Slice status
~~~~~~~~~~~~

``idle`` (slice port, read through ``STATUS.IDLE`` at the top) is 1 when the
slice holds no request, miss, write-back, command or flush work. It is 0 from
the cycle after the slice accepts a request on ``xb_*`` until that work is done.

Cache behaviour
---------------

Normal operation
~~~~~~~~~~~~~~~~

Each slice caches metadata lines in 128 sets of 4 ways, indexed by
``mline[6:0]``. A request that hits is answered from the cache with its
commands; the hit latency from the client port transfer to the command is 9
cycles when nothing contends (the ``clk`` edge at which ``mcN_cmd_valid`` is
first sampled 1 is the ninth after the edge at which the request transferred
at the client port).

A request that misses allocates one of 8 miss entries (one per metadata line),
which sends one fill request. The request, and every later request whose line
has a miss outstanding, waits in one of the slice's pending entries. When the
fill returns, the line is placed in the set's lowest-numbered invalid way, or
else in the way that the tree pseudo-LRU names (bit 0 chooses the pair {0, 1}
when 0 and {2, 3} when 1; bit 1 chooses way 0 or 1, bit 2 way 2 or 3; each hit
or fill points the bits away from the way it used). A dirty victim is written
back. The victim is chosen, and its dirty state read, only after every request
accepted earlier in the same set has made its change, so a line that such a
request has just made dirty is never dropped. The waiting requests of that line then replay before the next fill is
accepted, those of one data line in arrival order. Requests of different data
lines may replay in any order.

Order and meeting points
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one data line from one client port
     - commands in port order; the second sees the state the first left
   * - two requests to one data line from two client ports
     - the slice takes them in the round-robin order of section Slice
       request; the commands follow the order in which the slice accepted
       them on ``xb_*``, and each sees the state that the one before it in
       that order left
   * - two data lines of one metadata line (or word)
     - independent; each state change is kept, so a read of either returns the
       last state written to it
   * - a request to a line whose fill is outstanding
     - waits for the fill, then replays in arrival order
   * - a request to a line whose write-back is not yet accepted
     - misses; its fill request waits until the write-back is accepted
   * - a request while the pending or miss entries are full
     - the slice stops accepting on ``xb_*`` until entries free; nothing is
       dropped
   * - credits at zero
     - commands wait in the slice; the slice stops accepting on ``xb_*`` once
       its command queue cannot take every request in flight; nothing is dropped
   * - APB write of a descriptor during traffic
     - a request transferred at a client port after the APB write has
       completed uses the new entry; one transferred before may use either
   * - APB write of a hash mask during traffic
     - not allowed: software changes masks only while ``STATUS.IDLE`` is 1;
       otherwise the routing of requests in flight, and with it the metadata,
       is undefined
   * - clear command and a request to one metadata line, at the slice
     - (fast-clear revision) in the order the slice accepted them on
       ``xb_*``, whatever the nibbles: an older request sends its commands
       with the state before the clear, a later one waits and sees the code
   * - clear command for a line whose fill is outstanding
     - (fast-clear revision) waits for the fill and replays in arrival order
       with the requests waiting for it
   * - clear command for a line whose write-back is not yet accepted
     - (fast-clear revision) misses; a whole-line clear installs the line
       without a fill request, and its own later write-back goes out after
       the waiting one; a partial clear's fill request waits until the
       write-back is accepted
   * - client request to a line being cleared, at the client port
     - (fast-clear revision) the old state or the code, as section Fast
       clear says
   * - descriptor write during a clear
     - (fast-clear revision) the clear keeps the descriptor it read at the
       start
   * - clear start while a clear or a flush is busy, or flush while a clear
       is busy
     - (fast-clear revision) ``pslverr`` = 1 and no effect
   * - flush during traffic
     - each slice takes the flush between two requests; which requests come
       before it is free; every line dirty when its walk starts is written
       back, and requests taken after it are handled after the walk (they
       miss)
   * - a second flush while one is busy
     - no effect

Flush
~~~~~

Writing 1 to ``CTRL.FLUSH`` sends a flush command to each slice. A slice
completes the requests it accepted before the flush (misses and their
replays included), stops accepting, writes
back every dirty line, invalidates every line and then accepts requests again.
``STATUS.FLUSH_BUSY`` is 1 from the write until every slice has finished its
walk and has been idle once after it.

Fast clear
----------

This section holds for the fast-clear revision only.

Software clears the compression state of a range of data lines of one
surface: it writes the surface, the first data line, the number of data
lines and the cleared code into the clear registers, then writes 1 to
``CLEAR_START``. Every data line ``L`` (``addr[39:7]``) from ``CLEAR_FIRST``
to ``CLEAR_FIRST + CLEAR_COUNT - 1`` then has its state set to
``CLEAR_CODE``, at the slice, metadata line and nibble that the address
arithmetic gives for ``L`` with the surface's descriptor. No other state
changes, and the clear sends no command to any controller.

Start
~~~~~

The core checks the start against the clear registers and the surface's
descriptor, which it reads from port 0's table. That read takes port 0's
descriptor read slot for one cycle, so port 0's request at P1 waits one
cycle, whatever the port is doing. The start access completes with
``pslverr`` = 1 and starts nothing when:

* ``CLEAR_CODE`` is 0 or 8 to 15;
* ``CLEAR_COUNT`` is 0;
* ``CLEAR_FIRST + CLEAR_COUNT`` is above 2^33, so the range would run past
  the top of the address space;
* the surface's descriptor has ``compressible`` = 0;
* ``STATUS.CLEAR_BUSY`` or ``STATUS.FLUSH_BUSY`` is 1;
* the core is in reset or initializing (as for every access).

Otherwise the access completes with ``pslverr`` = 0 and ``STATUS.CLEAR_BUSY``
is 1 from then on. The clear takes the register values and the descriptor as
they were at the start, so writes to the clear registers or the descriptor
table during a clear do not change it.

Commands to the slices
~~~~~~~~~~~~~~~~~~~~~~

Each 512-byte block (``addr[39:9]``) holds one data line of each channel, so
slice s owns one data line in every block of the range, except that it may
have none in the first and the last block. Its share is therefore a run of
consecutive nibbles over consecutive metadata lines. The top sends each
slice its share as clear commands, walking the metadata lines in increasing
``L``:

* a metadata line whose 32 nibbles are all in the share gets one command
  with ``first`` = 0 and ``last`` = 31;
* a metadata line that is only partly in the share gets one command for each
  64-bit word that the share touches, the word of nibbles 0 to 15 first, each
  with the share's nibbles in that word.

A slice whose share is empty gets no command. ``STATUS.CLEAR_BUSY`` falls when
every slice has accepted the last clear command of its share on ``xb_*``. It
does not wait for the slices to finish the clears, since the order at the
slice defines what later requests see.

At the slice
~~~~~~~~~~~~

A clear command sets every nibble from ``first`` to ``last`` of its metadata
line to the code and leaves the line dirty, whether or not a nibble changed.
It sends no command on ``mc_cmd``. It is ordered against every request to its
metadata line, whatever the nibble: requests that the slice accepted on
``xb_*`` before the clear send their commands with the states from before
it, and requests accepted after it wait until it has written the line and
see the code in its range.

* A clear of a cached line rewrites the nibbles in the way that holds it.
* A clear of the whole line (0 to 31) that misses takes a miss entry and
  installs the line without a fill request, every nibble at the code. The
  way is chosen as for a fill, a dirty victim is written back, and the line
  is installed dirty.
* A clear of part of a line that misses is handled as a miss: the line is
  requested on ``mc_fill_req_*`` and the clear is applied when it arrives.
* For the pseudo-LRU a clear counts as a hit, or as a fill when it installs
  the line.
* Installs and fills from the controller take turns: while both wait, a fill
  waits for at most one install and an install for at most one fill, so a
  long clear of uncached lines cannot hold ``mc_fill_ready`` at 0 for its
  whole length.
* Requests waiting for a fill (clears included) replay in arrival order,
  whatever their data line.

A clear takes pending and miss entries like a request, so the slice may stop
accepting on ``xb_*`` while they are full. ``idle`` is 0 while the slice holds
a clear.

Client traffic during a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top does not hold client requests during a clear. A request to a data
line in the range that reaches its slice before the clear command for its
metadata line sees the old state, and one that reaches it after sees the
code. Every request transferred at a client port after a read of ``STATUS``
has returned ``CLEAR_BUSY`` = 0 sees the code. Software that needs a defined
result waits for that read.

APB port
--------

The APB4 slave has ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,
``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]`` (ignored), ``pready``,
``prdata[31:0]`` and ``pslverr``. Accesses are 32 bits wide at word addresses
(``paddr[1:0]`` ignored). Every access crosses to the core clock, so ``pready``
stays 0 for several ``pclk`` cycles. An access completes with ``pslverr`` = 1
and no effect when:

* the address is not in the register map;
* a write has ``pstrb`` other than 4'b1111, whatever the address (read-only
  and reserved registers included);
* the core is in reset or initializing its descriptor tables when the access
  reaches it (``STATUS.READY`` = 0);
* (fast-clear revision) a write of 1 to ``CLEAR_START`` that section Fast
  clear refuses, or a write of 1 to ``CTRL.FLUSH`` while
  ``STATUS.CLEAR_BUSY`` is 1.

A read that completes with ``pslverr`` = 1 returns 0.

The slave takes an access from the first ``pclk`` edge at which ``psel`` is 1
(the setup phase) and completes it with ``pready`` = 1 once the core has
answered. With the APB reset ECO it takes an access only at the second edge
of its access phase (``psel`` and ``penable`` both 1 at two edges in a row),
and it completes an access only at an edge where ``psel`` and ``penable``
are both 1. An access
that the master leaves before that edge (``psel`` or ``penable`` 0 at any
edge while the slave waits for the core) ends without ``pready``. It has
taken effect if the core had already received it, and otherwise it has not.
The slave takes the next access once the core has finished with the one that
was left. An access takes up to two ``pclk`` cycles longer than without the
ECO.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - W, reads 0
     - 0
     - bit 0 ``FLUSH``: writing 1 starts a flush of every slice
   * - 0x004
     - ``STATUS``
     - R, W1C
     - see bits
     - bit 0 ``IDLE`` (R): no request, fill, write-back, flush or clear
       anywhere in the block; bit 1 ``READY`` (R): descriptor tables
       initialized; bit 2 ``FLUSH_BUSY`` (R); bit 3 ``CLEAR_BUSY`` (R,
       fast-clear revision, 0 in the base); bit 8 ``ERR_OPCODE`` (W1C,
       sticky): a client sent
       a reserved, flush or clear opcode; bit 9 ``ERR_NONCOMP`` (W1C, sticky):
       a compressed write to a surface that is not compressible. An error
       bit is set as its request passes the port's opcode decode
       (``ERR_OPCODE``) or descriptor read (``ERR_NONCOMP``), which can be
       many cycles after the client transfer while the port stalls.
   * - 0x008
     - ``VERSION``
     - R
     - 0x00000001
     - 1 in the base revision, 2 in the fast-clear revision
   * - 0x040 to 0x07C
     - fast-clear registers
     - R, W
     - 0
     - base revision: read 0, and writes have no effect (``pslverr`` = 0);
       fast-clear revision: the table below
   * - 0x100 + 8l + 4k
     - ``HASH_MASK_l_k``
     - R, W
     - 0
     - bits [30:0]: bits [32:2] of mask ``M[k]`` of layout l (l = 0 to 3,
       k = 0 or 1); bit i applies to ``addr[i+9]``; bit 31 reads 0
   * - 0x800 + 8e
     - ``DESC_LO_e``
     - R, W
     - 0
     - descriptor e bits [31:0]; a write is held in a staging register
   * - 0x804 + 8e
     - ``DESC_HI_e``
     - R, W
     - 0
     - descriptor e bits [63:32]; a write stores ``{pwdata, staging}`` into
       entry e of all four tables

.. list-table:: Clear registers (fast-clear revision)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x040
     - ``CLEAR_SURFACE``
     - R, W
     - 0
     - bits [7:0]: surface ID; bits 31 to 8 read 0
   * - 0x044
     - ``CLEAR_FIRST_LO``
     - R, W
     - 0
     - bits [31:0] of ``CLEAR_FIRST``, the first data line (``addr[38:7]``)
   * - 0x048
     - ``CLEAR_FIRST_HI``
     - R, W
     - 0
     - bit 0: bit 32 of ``CLEAR_FIRST`` (``addr[39]``); bits 31 to 1 read 0
   * - 0x04C
     - ``CLEAR_COUNT``
     - R, W
     - 0
     - bits [31:0]: number of data lines to clear
   * - 0x050
     - ``CLEAR_CODE``
     - R, W
     - 0
     - bits [3:0]: the cleared code; any value is stored, and a start
       accepts only 1 to 7; bits 31 to 4 read 0
   * - 0x054
     - ``CLEAR_START``
     - W, reads 0
     - 0
     - bit 0: writing 1 starts a clear; writing 0 has no effect
   * - 0x058 to 0x07C
     - reserved
     - R, W
     - 0
     - read 0, and writes have no effect (``pslverr`` = 0)

Reads of ``DESC_LO_e`` and ``DESC_HI_e`` return the stored entry (from port 0's
table), not the staging register. One staging register serves every entry,
and it resets to 0 with the core. A ``DESC_HI_e`` write does not change it.
A write to a read-only register or bit
completes with ``pslverr`` = 0 and has no effect. ``STATUS`` bits 31 to 10 and 7 to 4 read 0, and bit 3 reads 0 in the base revision.
All status bits but the error bits reset to the state of the block.

Reset and initialization
------------------------

Core reset (``rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` (2 cycles) and then resets every core
flip-flop synchronously, except that the core's side of an APB access
already acknowledged keeps its handshake until the APB side has dropped
its request. While it is low, every ``clN_ready``, ``xb_ready``,
``mc_cmd_valid``, ``mc_fill_req_valid``, ``mc_fill_ready`` and ``mc_wb_valid``
is 0 within 3 cycles. Cached metadata, dirty lines included, is discarded;
write-backs not yet accepted are lost. Credits restart at 16, so the
controller must be reset with the core. Hash masks and the sticky error bits
return to 0. In the fast-clear revision a clear in progress ends with no
further effect, the clear registers return to 0 and ``STATUS.CLEAR_BUSY`` is
0; clear commands that a slice holds are discarded with its cache.

After ``rst_n`` rises the top writes zeros into every entry of the four
descriptor tables (256 cycles) and then sets ``STATUS.READY``; each
``clN_ready`` rises in the same cycle. A request presented in the first cycle
after reset ends is held by its port until then. The slices accept requests
from the second cycle after their reset ends.

An APB access that reaches the core while it is in reset or initializing
completes with ``pslverr`` = 1 and no effect. An APB access is held
(``pready`` = 0) while the core is in reset and completes once the core
answers. An access whose acknowledge had reached the APB side before the
reset completes normally, with the read data that the core had returned.

APB reset (``presetn`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` returns the APB side to idle. Core state (descriptors, masks,
cache, traffic, and in the fast-clear revision the clear registers and a
clear in progress) is not touched, and ``STATUS.CLEAR_BUSY`` reads the
clear's state after ``presetn`` rises. An access interrupted by ``presetn`` takes
effect once or not at all. After ``presetn`` rises the slave takes the next
access; ``pready`` stays 0 until any interrupted handshake with the core has
finished.

``presetn`` is synchronized to ``pclk`` (2 cycles) before it resets the APB
side. With ``test_mode`` at 1 the synchronizer is bypassed, and ``presetn``
resets the APB side at the first ``pclk`` edge at which it is low. An access
can still complete at that edge, but ``pready`` is 0 at every later edge
until ``presetn`` rises, even with ``psel`` and ``penable`` held at 1.

The APB master must be reset with the slave, so ``psel`` and ``penable`` are
0 at every edge at which ``presetn`` is low, and it may present its next
access in the first cycle after ``presetn`` rises. An access that a master
holds across ``presetn`` is taken again after the reset and can take effect
twice, in both revisions and in test mode. Without the ECO,
``presetn`` must then be low for at least 3 ``pclk`` cycles. A pulse at one
edge reaches the slave through the synchronizer two edges later, after the
master has moved on. The slave can then complete the next access with the
dropped access's result, so that the next access has no effect, or start the
next access, lose it to the reset and start it again. With the APB reset ECO
a pulse of any length is allowed. A pulse low at edge k resets the slave at
edges k+2 to k+L+1 for a pulse of L edges, and the master's next access is
first in its access phase at edge k+L+1 or later, so the slave would take it
at edge k+L+2 at the earliest. The slave therefore takes it only after the
reset has acted there, also when its synchronizer sees the pulse one edge
later than the master does (metastability or skew on the pin). It never
completes an access that the master left, also when its synchronizer missed
the pulse that made the master leave it.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - hit latency, client port to controller port, no contention
     - 9 cycles (limit 11)
   * - peak rate per slice, all hits
     - one request per cycle (128 GB/s of 128-byte lines at 1.0 GHz, 144 GB/s
       at 1.125 GHz), unless
       state-changing hits all fall in one way, which can halve it
   * - peak rate per client port
     - one request per cycle
   * - clear rate per slice (fast-clear revision), nothing else running
     - up to one partial clear command per cycle on cached lines; a
       whole-line clear of a cached line waits until the write buffer has
       drained, about one metadata line in 3 to 4 cycles; a clear that
       installs a line goes through the fill path, one line at a time, with
       the write-back of a dirty victim
   * - hit latency and client rate during a clear
     - no bound; the same 9 cycles once the request is at the head of its
       crossbar queue, but the round robin may put one clear command ahead
       of it at each slice, a request to a metadata line that a clear holds
       waits for the clear, and a slice serves its clients at about half
       its peak rate while its share of a whole-line clear runs, so the
       queues in front of it fill
