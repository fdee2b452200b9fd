Speed grade 1125: the bench at 0.888 ns
========================================

The grade's RTL (the fast-clear revision with the APB reset patch) was run
through the whole bench at ``+period_ns=0.888`` with the patched bench copy
(``make GRADE=1125 bench``). 21 of 23 runs pass; ``flush_miss`` and
``clear_traffic`` fail. Neither failure comes from the grade's layout or
from the period as such: both depend on the phase between ``clk`` and
``pclk`` (10 ns), which a new period moves, and the first one is in the
released RTL too.

.. list-table:: Bench runs over clk periods of 0.880 to 1.120 ns in steps of 2 ps, pclk at 10 ns
   :header-rows: 1

   * - RTL
     - runs
     - periods with a failing run
   * - base, as released
     - ``flush_miss``
     - 30 of 121 (0.880, 0.882, 0.886 to 0.894, 0.910, 0.912, 0.920,
       0.938, 0.940, 0.944, 0.984, 0.998, 1.004, 1.022, 1.040, 1.054,
       1.062, 1.072, 1.078, 1.088 to 1.094, 1.098, 1.112, 1.114, 1.118)
   * - fast clear, as released
     - ``flush_miss``
     - the same 30 of 121
   * - fast clear, as released
     - ``clear_traffic``
     - none of 121
   * - speed grade 1125 (with the APB reset patch)
     - ``flush_miss``
     - 9 of 121 (0.886 to 0.894, 0.986, 0.994, 1.012, 1.056)
   * - speed grade 1125
     - ``clear_traffic``
     - 40 of 121 (0.880 to 0.906, 0.910, 0.912, 0.918, 0.940 to 0.944,
       0.948 to 0.970, 0.974 to 0.978, 1.022, 1.024, 1.030, 1.034, 1.036),
       44 periods with either run failing

Run: ``make bench-sweep`` (``tb/tb.mk``) with ``SWEEP_RUNS`` as in the
table, on the commit that adds it. The bench's own runs at 1.0 ns pass for
every released configuration.

STATUS.IDLE one cycle late (``flush_miss``)
-------------------------------------------

``flush_miss`` polls ``STATUS`` until ``FLUSH_BUSY`` reads 0 and then
requires ``IDLE`` to read 1 in the same word. ``ctc_regs`` registers
``idle`` from a term that includes ``~flush_busy``, while ``FLUSH_BUSY`` is
read from the combinational ``flush_busy``. In the one ``clk`` cycle after
the last slice leaves its walk, ``flush_busy`` is 0 and the ``idle``
register still holds 0, so a read decoded in that cycle returns
``FLUSH_BUSY`` = 0 and ``IDLE`` = 0. A probe in a scratch copy of the bench
showed it on the grade at 0.888 ns: the walk ended at edge 13,234, the
read was decoded at 13,235 and loaded 0x002, and ``idle`` rose at 13,235.
The register map defines ``IDLE`` as no request, fill, write-back, flush or
clear anywhere in the block (interface specification, Register map), which
held at that edge. ``IDLE`` lags ``CLEAR_BUSY`` by the same cycle.

The read's decode cycle depends on where the ``pclk`` edges fall among the
``clk`` edges. In the chip the two clocks are asynchronous, so every
released configuration can return such a word. The same probe at exactly
1.0 ns with ``pclk``'s first edge moved from 0.05 to 9.95 ns in 0.1 ns steps
failed at 5 of 100 phases in both revisions (9.05 to 9.45 ns); the bench's
own phase passes.

A change that removes it takes ``idle`` from the same cycle as the other
status bits (a combinational ``idle`` in ``ctc_regs``). In a scratch copy it
passed every period of the sweep in both revisions and the whole bench at
1.0 ns (22 of 22, both revisions) and, with the change below, at 0.888 ns
for the grade (23 of 23). It moves ``STATUS.IDLE`` one ``clk`` cycle
earlier at the port, so the grade would no longer match the ECO's top
cycle for cycle, and it changes released RTL. It was not applied.

Request supply of ``clear_traffic``
-----------------------------------

``clear_traffic`` loads each client port with 2,800 requests, starts a
clear and fails if a port runs dry before ``CLEAR_BUSY`` falls. Every APB
access before the clear and after its end lets the ports drain about one
request a cycle. The APB reset patch adds up to two ``pclk`` cycles to an
access (review DR30), and at 0.888 ns each ``pclk`` cycle holds more
``clk`` cycles, so a status poll takes about 90 ``clk`` cycles against 60
as released, and the start access 73 against 45. The clear itself takes
the same number of cycles as released (1,178 against 1,181 with traffic,
841 against 855 cached). Port 0 had 157 requests left at the check as
released at 1.0 ns, 41 for the patched RTL at 1.0 ns, and ran dry 80
requests early for the grade at 0.888 ns. The specification bounds neither
the clear's rate beside traffic nor an access's length beyond the APB port
section, so the RTL keeps to it, and the bench's request count is the
assumption that fails. Completing ``pready`` one ``pclk`` edge earlier in
the patched slave left 90 requests at 0.888 ns, but still failed at 5 of
121 periods, and it changes the ECO's access timing at the ports; it was
not applied either.

What the grade does with them
-----------------------------

The grade must match the ECO's top cycle for cycle, the bench is locked,
and an RTL change is allowed for the grade only where a path cannot close
in the layout. Both runs therefore stay failing on the grade, listed in
``signoff/pending`` with this reason, and the ``IDLE`` race stands in the
README's open list for every released configuration.
