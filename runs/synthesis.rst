Synthesis and the pending depth
===============================

The first synthesis of each level ran at SS with the RVT, LVT and SLVT
libraries, registers kept by name and polarity, and only flops that have a
scan twin. The slice ran with ``PENDING_DEPTH`` at its planned 16.

.. list-table::
   :header-rows: 1

   * - level
     - depth
     - cells
     - registers
     - estimated slack
   * - ``ctc_slice``
     - 16
     - 23,533
     - 5,449
     - +15 ps
   * - ``ctc_slice``
     - 21
     - 25,201
     - 6,174
     - +1 ps
   * - ``ctc_slice``
     - 20
     - 24,949
     - 6,027
     - +3 ps
   * - ``ctc_top`` (slices as boxes)
     - n/a
     - 25,307
     - 7,233
     - +5 ps

A pending entry costs about 334 cells (25,201 less 23,533 over five
entries). Depth 20 comes nearest the estimate of 25,000 cells (49 under,
against 201 over at 21), so ``PENDING_DEPTH`` is 20. Peak throughput does
not depend on it.

The top has 25,307 cells against the estimate of 17,000, within the ceiling
of 34,000. Its 16 crossbar queues alone hold 3,904 flops (two entries of
122 bits each), and the four client pipelines and output skid buffers most
of the rest. Nothing was cut to reach the estimate.

Synthesis names the latest path of the slice at depth 20 from
``u_lookup.l_way`` to ``u_write_buffer.entry_word``, and of the top from
``u_port0.p2_request`` to ``u_port0.p3_target`` (the hash).
