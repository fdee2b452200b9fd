Speed grade 1125: the released fast-clear layouts at 0.888 ns
==============================================================

Before anything was changed for the grade, the released fast-clear
layouts (release 1.1, byte for byte those of release 1.0) were timed at a
functional period of 888 ps, as they are: each level alone from its
``final.odb`` and ``final.spef``, with the top reading the released slice
views, and both levels flat with each slice's parasitics by instance. The
constraints were the released ones with the period as the only change
(``CLK_PERIOD=888``; the slice's port budgets stay at the released 300 ps
``xb_`` in, 500 ps ``xb_ready`` and ``idle`` out, 450 ps ``mc_`` and
400 ps ``rst_n``). Only SS in the functional mode was timed: hold does
not move with the period, and shift stays at 10 ns.

Run: ``make period-study`` (``scripts/period_study.tcl`` with
``CLK_PERIOD=888``, then ``scripts/period_classes.py``), on the
commit that adds them. A path's class follows from its ends, in this
order: a start at an SRAM, a port at either end, a path that crosses
between the levels, then the unit of its end point.

Failing endpoints by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - slice alone: endpoints, worst (ps)
     - top with slice views
     - flat (four slices)
   * - SRAM read paths
     - 836, -66.5
     - 3, -17.7 (descriptor SRAM to P3)
     - 2,225, -66.5
   * - same-line check and issue decision
     - 157, -55.0
     - (none)
     - 976, -55.0
   * - command queue
     - none of its own: its 63 failing endpoints start at the data SRAMs
       and are counted above (worst -66.5)
     - (none)
     - (counted above)
   * - miss, fill, write-back and flush
     - 131, -55.1
     - (none)
     - 968, -55.1
   * - crossbar queues and outputs
     - (none)
     - 4, -5.4 (from the clear engine)
     - 4, -5.4
   * - clear engine
     - (none)
     - 1, -8.2
     - 1, -8.2
   * - client ports
     - (none)
     - (none)
     - (none)
   * - controller ports
     - 5, -17.2 (``mc_cmd`` out)
     - 24, -46.9 (``mcN_fill_req_ready`` to the slice pin)
     - 156, -51.6 (``mc1_fill_req_ready`` to ``u_miss``)
   * - APB, registers and reset
     - 7, -48.4 (``rst_n`` to a clock gate's enable)
     - (none)
     - (none)
   * - boundary between the levels (register to register)
     - (none)
     - (none)
     - (none)
   * - all
     - 1,136, -66.5
     - 32, -46.9
     - 4,330, -66.5

The SRAM read class at the slice ends in the tag state (484 endpoints,
-63.5 ps), the write buffer (149, -50.5), the SRAM inputs (86, -51.1),
the command queue's credit and use counts (63, -66.5), the pending table
(19, -43.3) and the input stage, lookup and arbiter (35, -26.5).

Worst paths of each class
-------------------------

Times in ps at SS with the 5% derates and 30 ps setup uncertainty, clock
latency included. From ``build/fastclear/study_888/*.tsv.detail``.

* SRAM read, slice: ``u_arrays.g_data[0].u_data.u_ram/rd_out[35]`` to
  ``u_command.used[2]``, -66.5. The SRAM's clock arrives at 213.8, 50 ps
  after the capturing flop's (163.5), since the SRAMs hang on the register
  tree behind their own delay for the 50 ps of hold at their inputs; the
  read takes 239.8 (218 derated by 10%), and 612 ps of logic follow it:
  five AO gates of the read select, an AND4 and the credit count's three
  full adders (FAx1, 50 to 81 ps each) and an XOR.
* Same-line check and issue, slice: ``u_pending.valid[12]`` to
  ``u_arbiter.t_op[98]``, -55.0: the pending table's compare into the
  issue decision, launched at 195.9 and captured at 161.8.
* Miss, fill, write-back and flush, slice: ``u_writeback.mc_wb_addr[7]``
  to ``u_miss.order[7][2]``, -55.1: the write-back address compared
  against the miss table's order.
* Controller ports: ``mc1_fill_req_ready`` to
  ``u_slice1/u_miss.u_request.out_data[31]``, -51.6 flat. At the top
  alone, the 50 ps that the slice's 450 ps budget leaves the top for
  port buffer and wire is 47 ps short; in the slice alone the same input
  passes, and ``mc_cmd[26]`` out misses by 17.2 against the 450 ps output
  budget.
* SRAM read, top: ``u_port2.u_table.u_ram/rd_out[5]`` to
  ``u_port2.p3_data[90]``, -17.7 (the descriptor read into P3).
* Clear engine and crossbar: ``g_slice[2].u_generator.final_line`` to
  itself, -8.2; ``g_slice[3].u_generator.command_valid`` to the crossbar
  output's ``out_data[69]``, -5.4.
* Reset, slice alone: ``rst_n`` to ``u_command.g_entry[3].u_gate.u_icg/ENA``,
  -48.4 against the 400 ps budget; flat, the top's synchronizer reaches
  the slices well within it and no reset path fails.

Plan of attack that follows
---------------------------

* The slice decides the grade: SRAM read paths, the same-line check and
  the miss bookkeeping miss by 55 to 67 ps, spread over 1,136 endpoints.
  The logic was mapped for 1,000 ps (5.6% SLVT at placement), so the first attempt is
  synthesis at 888 ps with the released flow, before any change of
  placement or clock.
* The top misses by at most 18 ps inside its own logic; its controller
  inputs depend on how much of the 888 ps the slice's ``mc_`` budget
  leaves it, so the slice's budgets are set from the rebuilt slice's
  boundary paths.
* No register-to-register path between the levels fails, and the client
  ports pass.
