r15: host commands among queued commits, and the decode wait bounded
====================================================================

Release 1.0 listed two gaps in verification. No testbench run crossed a
command whose outcome depends on its place among the commits (an
initialization, a close or a read) with commits on its context, so the
host barrier that answers the message model's finding was known from the
RTL only. And the interface said that commits and host commands can hold a
decode request back without saying for how long. This run closes both on
the frozen RTL (c20f3d7), with no change to the RTL or the layout.

Commands among commits
----------------------

``replay`` now carries the trace of mc_host_order.txt: one commit of
connection 1 issued, two more queued behind commits of connection 3 that
wait for event credit, then a ``CONN_CLOSE`` of connection 1. ``replay``
and ``backpressure`` also cross every order-dependent command and both
grants with commits queued on their context, with the output links held
low to fill the commit queue. The checker brackets the point at which the
core first sees the command between the ``reg_clk`` edge that samples the
request and the rise of ``reg_ack``, and keeps one model for each split
point still possible (the Lakeside-QRX verification, section Commands among
commits). ``decode`` crosses decodes with an initialization or a close of
their connection and accepts only the words before and after it::

   queued close with 5 commits of connection 3 ahead: commits queued before the close applied first
   ...
   queued close with 2 commits of connection 3 ahead: commits queued before the close applied first

On a copy of the RTL without the barrier, ``make bench-patches`` sees
``replay`` fail as it must::

   host_barrier_off: +test=replay fails with: BENCH FAIL verdict of a commit queued before command 3 on 1
   on its context: got 000000006c010a2c, expected 0000000010010a2c (cycle 39639, 37379.105 ns)

Decode wait
-----------

A decode read at the head of its queue loses at most one turn to an op of
its bank and then waits for at most four writes of the RX macro by ops
issued earlier (the Lakeside-QRX commit pipeline, section Issue). The first
derivation gave a response within 12 cycles of the request. The proof of
``make decode-bound`` found 16: the bound of 12 holds only while every
decode names one bank, because a request of another bank queued behind a
head that waited five cycles can wait five cycles again for its own macro.
The interface states both values, and the ready bound of five cycles.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - proof: response 16, ready low 5, head wait 5 (k-induction, depth 24)
     - PASS
     - 12 s
   * - same_bank: response 12 with every request on one bank
     - PASS
     - 27 s
   * - tight and paced: each bound reached, paced with one host command
     - reached
     - 18 s, 15 s
   * - each bound lowered by one (15, 4, 4, and 11 on one bank)
     - FAIL with a trace, as it must
     - 15 to 30 s

The load phase of ``decode`` (bank 2, a commit offered every three cycles,
host commands on the bank, output links held low for 250 cycles) saw at
most 10 cycles of response time and 3 of ready low, within the one-bank
bounds::

   decode under commit load on bank 2: 3202 cycles, 1204 decodes, 804 commits, largest response time
   10 cycles (bound 12), longest ready-low stretch 3 cycles (bound 5)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - r15
   * - testbench runs, simulation time
     - 12 passing, 3.6 s
     - 12 passing, 5.0 s
   * - throughput, decode latency
     - 424.2 Mpps, 6 cycles
     - 424.2 Mpps, 6 cycles
   * - lines, branches
     - 99.73%, 99.47%
     - 99.73%, 99.47%
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The figures are from ``.ci/run`` on a clean clone of 5b34226 with an empty
home folder, which ran the sign-off's function checks, ``make
decode-bound``, ``make bench-patches`` and the placed flow with its checks.
The two survivors are the ``read_gate`` and ``md_has_rx`` mutants, as
before.

Not checked: the bracket's lower end is the sampling edge, since the
interface gives no least delay from there to the core, so commits in the
synchronizer's cycles are taken as free in order. No decode meets a command
and a commit at once, the order checks are not run during a reset, the
decode bound of 16 cycles is reached by the proof only, and the new checks
were not run on the netlists here (the sign-off's gate simulation of r16
runs them).
