r02: commit queue at depth 16
=============================

The first synthesis gave 28,296 cells at depth 4, 29,528 at depth 8 and
31,986 at depth 16, about 300 cells an entry, so depth 16 was chosen as the
nearest to the planned 50,000 cells. Placed with the same settings as r01,
the depth 16 netlist timed worse.

.. code-block:: text

   setup_wns_ps -80.2
   setup_tns_ps -2249.9
   md_loop_slack_ps -13.1
   decode.word_largest[4] -> decode.bounds_lower[60]    -80.2
   trn_ack_ready -> verdict.event_queue.head_data[78]  -65.0

The decode path is a ripple chain of fourteen FAx1 cells, each followed by
a repair buffer. Synthesis had built the 62-bit bound as a ripple adder
because its own estimate met the clock with nothing to spare. The MD loop's
worst path, into ``modify.fd_ac[79]`` (the top bit of the connection
total), had the same shape. The ready paths are taken up in r04.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (depth 8)
     - r02 (depth 16)
   * - WNS (ps)
     - -21.7
     - -80.2
   * - TNS (ps)
     - -207
     - -2,250
   * - Cell area after placement (um2)
     - 6,743
     - 7,529

The overflow of this placement was not read, and the clock tree, hold,
routing and sign-off were not run.
