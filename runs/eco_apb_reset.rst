APB reset ECO on the fast-clear top
===================================

The fast-clear revision's released top (release 1.0, commit ``683253e``)
was changed by a functional ECO so that ``presetn`` may be a pulse of any
length. The base revision stays as released. The design is in the plan,
section APB reset ECO, and the interface specification, section APB reset.

The failing test
----------------

``apb_pulse`` was written before the RTL change, from the interface
specification, and run on the released RTL (``make eco-bench-released``).
It failed, as it still does:

.. code-block:: text

   FAIL apb_pulse: BENCH FAIL 28 faults in 124 cases (8 with pulses missed
   by the slave, 12 with late ones), the first: descriptor read, presetn low
   at edge 3: the next read of 114 returned 87530f00, expected 1c9e74a3
   apb_pulse fault: long clear start, presetn low at edge 0: long clear start
   completed with pslverr 1
   apb_pulse fault: long clear start, presetn low at edge 0: the refused start
   cleared its lines

Every fault comes from a pulse of one ``pclk`` edge. Pulses of two edges
gave none. A pulse at edge 3 of an access (its second access-phase edge)
made the slave complete the next read with the dropped access's data, so
the read never reached the core. A pulse just before a clear start made the
slave take the start, lose it to the synchronized reset two edges later and
take it again. The second start was refused because the first had made the
clear busy, so the start ended with ``pslverr`` = 1 while its lines were
cleared. A monitor inside the design, used once and removed, showed that
reads, writes and short clear starts were also run twice, which the ports
cannot show. The base revision fails the read and write cases in the same
way and keeps the 3-cycle rule.

Design and review
-----------------

.. list-table::
   :header-rows: 1

   * - design
     - ``apb_pulse`` on the RTL
     - what decided the next step
   * - first: take an access in its access phase, complete it only while
       ``psel`` and ``penable`` are 1
     - the pulses that both sides see pass; 4 faults in 112 cases once the
       missed-pulse sweep was added
     - review DR27: a pulse that the slave's synchronizer misses or sees one
       edge late
   * - second: a dropped access leaves through the state register's spare
       code without ``pready``
     - missed pulses pass; 4 faults in 140 cases with the late-pulse sweep
       (the long clear start at edges 0 and 1, started twice)
     - DR27's second case needs one more edge of margin
   * - released ECO: the access is taken at the second access-phase edge,
       counted by one new register ``u_apb.armed``
     - passes all three sweeps
     -

The review findings DR27 to DR30 are in the design review. DR28 (a long
clear check) is not reachable because the check takes 4 ``clk`` cycles, and
DR29 (a master that holds an access across the reset) is left to the
integration rule that the master is reset with the slave.

The patch in the layout
-----------------------

``scripts/eco_patch.py`` compared the released and the patched synthesis of
the top and found one new register and six endpoints whose function
changed:

.. code-block:: text

   eco_patch: added register u_apb.armed$_SDFF_PP0_ beside u_apb.prdata[0]
   eco_patch: changed u_apb.armed D
   eco_patch: changed u_apb.pready D
   eco_patch: changed u_apb.request D
   eco_patch: changed u_apb.state[0] D
   eco_patch: changed u_apb.state[1] D
   eco_patch: changed u_apb.u_hold_gate.u_icg ENA
   eco_patch: 6 endpoints, 1 registers, 29 cells, 9 leaves

The ECO stage on the released routed top added 31 cells (the 29 cone cells,
``penable``'s port buffer and ``u_apb.armed``) and removed 6 (``_30497_``,
``_50118_``, ``_50119_``, ``_50663_``, ``_50673_`` and ``rebuffer4848``, the
old cones of the changed endpoints). No released cell moved or changed
size. ``u_apb.armed`` joined the clock leaf ``clknet_leaf_3_pclk`` of the
slave's other registers and scan chain 16 after ``u_apb.prdata[0]``, which
grew from 85 to 86 flops. One new cell moved 8.0 um in legalization. The
router rewired 63 nets, with no violation after its second pass.

.. list-table::
   :header-rows: 1

   * - figure
     - released top
     - ECO
   * - worst setup at SS, the stage's extraction
     - +64.7 ps
     - +64.7 ps
   * - worst hold at FF, the stage's extraction
     - +8.6 ps
     - +8.6 ps
   * - hold at FF on the new paths, at placement
     - n/a
     - +77.8 ps (``u_apb.pready``), +21.3 ps on ``u_apb.armed``'s scan input
   * - flat timing, func SS setup and func FF hold
     - +45.5 ps, +8.6 ps
     - +45.5 ps, +8.6 ps
   * - top chains 0 to 15, chain 16
     - 2,003 to 2,017, 85 flops
     - 2,003 to 2,017, 86 flops

The own checks on the ECO's layout passed: the floorplan check, the scan
shift simulation through all 17 chains, flat timing in both modes at SS
and FF, the four-state reset simulation of the patched RTL, and the
abstract check against the released fast-clear top's pins and slice
placement.

Sign-off
--------

The ECO's configuration gave SIGNOFF PASS with 30 checks passed in the
release 1.1 run (``release11.rst``): the frozen check found no change of
ports, pins, pin order, outline, placement or clock tree beyond the six
removed cells and the new register that it lists, the goals held (31 cells
added of at most 37, 6 removed of at most 10, 63 nets rerouted of at most
86), equivalence with the patched RTL's synthesis and the RTL proof passed,
and the bench with ``apb_pulse`` passed on RTL and in gate-level simulation.
Setup slack is +67.9 ps at SS and hold slack +8.2 ps at FF, IR drop 1.556%
on VDD and 1.451% on VSS.

What went wrong on the way
--------------------------

* The first ECO make rules gave the released build a rule of their own,
  which the sub-make that rebuilds it then took for itself and called again
  without end. The rule now stands only where the build is not the
  released one.
* The patched file list was first written as ``files/ctc_top.f`` in the
  ECO's folder, which the Makefile's own revision handling rewrites at
  parse time in a sub-make on that folder, so one bench run read the
  released RTL. The list is now ``ctc_top_eco.f``.
