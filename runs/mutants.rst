Mutation check and the RTL reader
=================================

The first mutation run of the slice failed before drawing any mutant: with
no mutant on, the workload run wrote back a line whose nibble 6 was 0 where
the reference had 12. The mutation check simulates the RTL as Yosys reads
it, while the bench run reads it in Verilator, and the two disagreed.

Comparing the slice's signals between the two simulations, the first
difference was a write-buffer word at 1,954.5 ns, one nibble cleared. The
word came from ``ctc_slice_issue``, which replaced the changed nibble by a
variable part-select on the left of an assignment
(``word_new[4 * nibble +: 4] = new_state``). Yosys built that as a different
function, clearing a neighbouring nibble. The assignment is now one
multiplexer a nibble, which both read alike. The equivalence check of the
synthesized netlist passed before and after, so synthesis had read it right.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutation check, slice
     - error, baseline run fails
     - pass, 2 of 2 items
   * - coverage, slice
     - 3 of 3 items
     - 3 of 3 items

Three mutants survived and need better tests (listed in ``signoff/pending``):

- ``ctc_slice_pending.sv`` line 156, the age flop of entries 6 and 12
  reset to 1: replay order between two waiting entries of those numbers.
- ``ctc_slice.sv`` line 410, ``miss_used == '0`` stuck at 1 in the flush's
  drain condition: a flush that arrives while a miss is outstanding.
- ``ctc_slice_state.sv`` line 37, a pseudo-LRU next-state bit: the exact
  victim after a hit sequence in one set.

Top survivors after the second pass
-----------------------------------

The top's mutation check at commit ``8a863be`` passed by its share but let
three mutants survive:

- ``ctc_port.sv``, address bit 15 left out of port 1's channel hash;
- ``ctc_xbar_output.sv``, slice 0's round-robin pointer moving in a cycle
  in which nothing is popped;
- ``ctc_reset_sync.sv``, the APB reset's test-mode bypass lost, so
  ``presetn`` acts two ``pclk`` edges late in test mode.

The bench's ``tables``, ``crossbar`` and ``apb_reset`` runs now check each
address bit from every port, the round-robin order after a stall and a
STATUS read cut by ``presetn`` in test mode. Each check failed on a copy of
the RTL with its mutant applied by hand. At commit ``681da54`` the top's
mutation check passes 3 of 3 items with no survivor, and the slice's passes
2 of 2 with the one survivor in the flush's drain condition, whose term is
implied by the pending-table term (a miss entry always has a parked
request) and which no test at the ports can reach.
