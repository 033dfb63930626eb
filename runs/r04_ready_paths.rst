r04: ready paths
================

Finding R5 keeps the readies of the output links unregistered, so each
ready has 943 - 425 = 518 ps (crypto links) or 943 - 380 = 563 ps
(transport links) inside the block, less uncertainty and setup. Two RTL
changes took the ready off the wide paths.

* The source of a FIFO's head register now follows from the tail count
  alone, and the load enable drives a clock gate, so the ready meets its
  setup at one ICG instead of at every bit of the head.
* The verdict and event pops reach issue's credit counters from a
  register, so credits come back one cycle later. The workload's
  throughput went from 471.3 to 424.2 Mpps, against the 353 Mpps goal.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - r03
     - -83.3
     - -3,893
     - ``decode.response_fifo.head_data[46]``
   * - head source from the tail count
     - -77.2
     - -825
     - ``verdict.verdict_queue.head_data[10]``
   * - head behind a clock gate
     - -28.7
     - -28.7
     - ``issue.event_credit[2]``
   * - registered credit return (r04)
     - +22.4
     - 0
     - ``modify.fd_stb[24]``

The worst path is now the MD loop, from ``issue.ac_select[3]`` through the
AC forwarding mux and the frame B credit check into ``modify.fd_stb[24]``,
with 41 ps to spare and 36 cells. Cells after synthesis are 33,611, with
SLVT at 20.9%. Placement ended at 55.6% utilization.

.. image:: img/r04_placed.png

The overflow map of the first global route of this placement (1,537
tracks on 1,417 gcell edges against the derated capacity, none short of
tracks) shows the crowding of finding R12: over the innermost macros of
banks 1 and 2, where the read-return and write buses cross on M6, and at the
south edge of the centre, where the transport-engine pins are.

.. image:: img/r04_overflow.png

Not run for this record: the clock tree, hold, routing and any sign-off
check beyond the flow's own checks, which passed.
