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
