r02: commit queue at depth 16
=============================

The first synthesis gave 28,296 cells at depth 4, 29,528 at depth 8 and
31,986 at depth 16, about 300 cells an entry, so depth 16 was chosen as the
nearest to the planned 50,000 cells. Placed at the same settings as r01,
timing got worse.

.. code-block:: text

   setup_wns_ps -80.2
   setup_tns_ps -2249.9
   md_loop_slack_ps -13.1
   decode.word_largest[4] -> decode.bounds_lower[60]    -80.2
   trn_ack_ready -> verdict.event_queue.head_data[78]  -65.0

The decode path is a ripple chain of fourteen FAx1 cells, each followed by
a repair buffer: synthesis had built the 62-bit bound as a ripple adder
because its own estimate met the clock with nothing to spare. The MD loop's
worst path, into ``modify.fd_ac[79]`` (the top bit of the connection
total), had the same shape. The ready paths are covered in r04.
