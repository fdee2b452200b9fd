Register block mend on the three released tops
==============================================

The core register block ``ctc_regs`` of every released top had two faults.
A core reset that fell after the APB side had caught an access's
acknowledge made the access complete with ``pslverr`` = 1 and no data,
against the interface specification, section Reset and initialization. A
``STATUS`` read decoded in the cycle after ``FLUSH_BUSY`` fell showed
neither busy nor ``IDLE``, against section Register map. The mend went
into the base, fast-clear and APB reset ECO's routed tops as a functional
ECO, in the way of the APB reset ECO. The design is in the plan, section
Register block mend.

The failing tests
-----------------

``reset_acked`` and ``flush_idle`` were written from the interface
specification and run on the RTL that each released top was built from
(``make mend-bench-released-TOP``). Both fail on all three, as they still
do:

.. code-block:: text

   FAIL reset_acked: BENCH FAIL 29 of 224 accesses failed across a core
   reset, the first: VERSION read, rst_n low 0.25 ns after the acknowledge
   reached the APB side, for 3 cycles: pslverr 1, read 00000000, expected
   00000001
   FAIL flush_idle: BENCH FAIL 3 of 155 flushes read IDLE 0 with FLUSH_BUSY
   0, the first: flush with 1 dirty lines in slice 2, write-backs held 13
   cycles, reads from 5 pclk cycles after the write: read 4 shows
   FLUSH_BUSY 0 and reads 00000002, expected 0...

The fast-clear top fails 29 of 236 trials of ``reset_acked`` and the ECO's
top 29 of 246, with the same first fault, and ``flush_idle`` fails 3 of
155 and 3 of 217 flushes. Every fault of ``reset_acked`` has the reset
low for 3 to 6 cycles and falling within 3.5 ns of the edge at which the
acknowledge reached the APB side's synchronizer output.

Cause and fix
-------------

The core reset cleared the handshake state and ``acknowledge`` but not the
request synchronizer, and the APB side holds ``request`` until it sees the
acknowledge. Out of reset the core found the same request, took it again,
refused it because the tables were being cleared, and reloaded
``result_data`` and ``result_error`` just as the APB side sampled them.
The mend leaves the state and ``acknowledge`` alone under a core reset
while the state is ``CORE_ACK`` and the synchronized request is 1.

``idle`` was registered from ``~flush_busy`` and ``~clearing`` one cycle
after the read took those terms directly. The mend registers
``FLUSH_BUSY`` and ``CLEAR_BUSY`` beside ``idle``, from the same terms.

A review of the patch by simulation of scratch copies, with resets of 3 to
160 cycles, ``presetn`` with and against ``rst_n``, accesses at every
point of a reset and a forced power-up state, found no fault. It found
that the first ``reset_acked`` let pass a copy whose core reset never
resets the handshake, which hangs a clear start reset in its checking
state on the fast-clear tops. ``reset_acked`` now resets a clear start at
every point before its acknowledge on those tops (``b3c5e0b``), and that
copy fails it on both. On the base top the copy still passes every run,
as the verification notes list.

The patch in the layout
-----------------------

``scripts/eco_patch.py`` compared each released top's synthesis with the
patched one. On the fast-clear top it found:

.. code-block:: text

   eco_patch: added register u_regs.status_clearing$_SDFF_PP0_ beside u_regs.state[0]
   eco_patch: added register u_regs.status_flush_busy$_SDFF_PP0_ beside u_regs.state[0]
   eco_patch: changed u_regs.acknowledge D
   eco_patch: changed u_regs.result_data[2] D
   eco_patch: changed u_regs.result_data[3] D
   eco_patch: changed u_regs.state[2] D
   eco_patch: changed u_regs.status_clearing D
   eco_patch: changed u_regs.status_flush_busy D
   eco_patch: 6 endpoints, 2 registers, 108 cells, 61 leaves

The base has no ``CLEAR_BUSY`` and four endpoints (70 cells, 39 leaves),
and the ECO's top the same six as the fast-clear top (104 cells). The
result data's cones come whole, with the read data of port 0's descriptor
table as a leaf. The ECO stage placed the cells beside that table and the
register block, as ``ctc_top_routed_base_regs.png``,
``ctc_top_routed_fastclear_regs.png`` and ``ctc_top_routed_eco_regs.png``
show (``make mend-picture-TOP``, the mend's cells circled). Up to 8 cells
of a top moved more than 12 rows in legalization, at most 9.0 um. The
router left no violation after two to six passes.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - fast clear
     - fast clear with the APB reset ECO
   * - cells added, removed; nets rewired by the stage
     - 71, 9; 43
     - 110, 26; 69
     - 106, 26; 69
   * - setup at SS on the new paths, at placement
     - +260.7 ps
     - +151.9 ps
     - +110.4 ps
   * - hold at FF on the new paths, at placement, all on a scan input
       beside a new register
     - +29.4 ps
     - +17.7 ps
     - +19.1 ps
   * - new registers' scan chain, flops before and after
     - chain 14, 446 and 447
     - chain 12, 488 and 490
     - chain 12, 488 and 490

Sign-off
--------

``make signoff-mend`` ran in a clean clone of ``b3c5e0b`` next to the
working repository, with an empty build folder and nothing else on the
machine: 29 of 29 steps passed in 2 h 3 min. It rebuilt the three released
tops and their slices from the released files, put the mend into each,
signed off both slices and the three mended tops at eight threads, one
after the other, and ran the own checks. The three mended DEFs equal
those of the working build byte for byte.

.. code-block:: text

   PASS  mend-base-top-signoff (1376 s)
   PASS  mend-fastclear-top-signoff (1841 s)
   PASS  mend-eco-top-signoff (1909 s)
   SIGNOFF PASS ctc_top-base_regs: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctc_top-eco_regs: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctc_top-fastclear_regs: 31 passed; not applicable: antenna, rebuilt, faults

Each top's frozen check found no change of ports, pins, pin order,
outline, placement or clock tree beyond the removed cells and the new
registers, equivalence with the patched RTL's synthesis and the RTL proof
passed, the record check found every figure within its tolerance of the
first mended run, and the bench passed on the RTL and in gate-level
simulation. The bench took 20.6 s, 26.5 s and 36.2 s of simulation. The
machine peaked at 47.2 GB with 4.7 GB in swap (fast-clear top) and 8.1 GB
of swap at most (ECO's top). Excerpts are in
``ctc_top_base_regs_signoff.txt``, ``ctc_top_fastclear_regs_signoff.txt``
and ``ctc_top_eco_regs_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, released
     - base, mended
     - fast clear, released
     - fast clear, mended
     - ECO, released
     - ECO, mended
   * - setup at SS
     - +47.5 ps
     - +47.0 ps
     - +68.2 ps
     - +68.0 ps
     - +67.9 ps
     - +66.5 ps
   * - hold at FF
     - +8.8 ps
     - +8.8 ps
     - +8.2 ps
     - +9.3 ps
     - +8.2 ps
     - +9.3 ps
   * - flat func SS setup, func FF hold
     - +45.4, +9.5 ps
     - +45.4, +9.5 ps
     - +45.5, +8.6 ps
     - +45.5, +9.5 ps
     - +45.5, +8.6 ps
     - +45.5, +9.5 ps
   * - power, sustained workload (TT)
     - 184.42 mW
     - 184.42 mW
     - 187.36 mW
     - 187.37 mW
     - 187.28 mW
     - 187.28 mW
   * - cell area of the top's own cells
     - 5,356.1 um2
     - 5,360.9 um2
     - 6,063.8 um2
     - 6,070.5 um2
     - 6,065.8 um2
     - 6,072.4 um2
   * - IR drop VDD, VSS
     - 1.54%, 1.44%
     - 1.54%, 1.44%
     - 1.56%, 1.45%
     - 1.56%, 1.45%
     - 1.56%, 1.45%
     - 1.56%, 1.45%
   * - mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The released columns are those of the release 1.1 records. The fast-clear
tops' survivor is mutant 2 (``range_last``), listed in the README. Every
own check passed on each mended layout: the floorplan check, the scan
shift through all 17 chains (base 1,958 to 1,963 flops, fast clear 2,003
to 2,019, chain 16 of 85 and 86), flat timing in both modes at SS and FF,
the four-state reset check of the patched RTL, the abstract check against
the released top's pins and slice places, and the mend's bench runs,
which failed on the released RTL and passed on the patched.

What went wrong or was not done
-------------------------------

* The first ``reset_acked`` could not see a mend that never resets the
  handshake (above), and on the base top no run can.
* No run starts from a power-up state with the handshake in ``CORE_ACK``,
  since the bench may not reach inside the design; the review's forced
  start left that state once ``presetn`` had acted.
* No run tells a registered ``CLEAR_BUSY`` from one read directly.
* Speed grade 1125 was not built or run with the mend.
* A first clean-clone run, at ``5929daa``, was stopped after its slice
  sign-offs when the bench changed at ``b3c5e0b``. Its three mended DEFs
  were the same as the record run's.
* The pictures mark the added cells only, not the removed cells or the
  rewired nets.
* The ECO's top bench took 36.2 s of simulation alone. With other runs
  on the machine it took 42 s, and the sign-off command noted that over
  40 s slows its gate-level and mutant checks.
