r13: the read_gate mutant proved unobservable by model checking
================================================================

The ``read_gate`` mutant (the inverted test enable of the host engine's
read-data clock gate) survived every testbench run and the sign-off's own
proof, and the equivalence check of ``make mutant-proofs-open`` ended with
no answer at 600, 900 and 3,600 s (r08, r09). A model checker stands in for
that step here (``make mutant-formal``, on the frozen RTL, with the miter
tests/cases/formal_read_gate.sv).

Runs
----

.. list-table::
   :header-rows: 1

   * - Miter
     - Task and engine
     - Time
     - Result
   * - one power-up, outputs compared, no invariants
     - property-directed reachability (ABC ``pdr``)
     - 18 min, stopped
     - no answer
   * - the same
     - the same, second run
     - 47 min, stopped
     - no answer (frame 38)
   * - the same, ``reg_clk`` free
     - bounded search from step 500 to 800
     - 47 min, stopped
     - no answer (the 256-cycle sweep comes first)
   * - from the state after the resets, 13 invariants
     - induction, depth 1 (SMT, yices)
     - 3 s
     - proved (7 s with z3)
   * - the same, ``reg_clk`` free
     - bounded search, depth 80
     - 74 s
     - difference at ``reg_rdata`` in step 18, as it must
   * - the same, within the clock relation
     - bounded search from step 500 to 800 for a read
     - 160 s
     - a core read acknowledged with a nonzero word in step 536, as it must
   * - the same
     - three covers, depth 60
     - 25 s
     - all reached (steps 24, 24 and 40)
   * - the same, one invariant at a time removed
     - induction, depth 1
     - seconds each
     - no answer for each, so the target fails
   * - three ``clk`` edges between ``reg_clk`` rises in place of four
     - induction, depth 1
     - seconds
     - proved; with two, no answer

The unaided searches could not get through the reset sweep and the two
synchronizers. An early run of the first miter found a difference at
``reg_rdata`` while ``reg_ack`` was low, from a power-up with the port in
its core state and the acknowledge synchronized high. The port's read
register is not cleared by the register-port reset, and at the first edge in
reset it loads the mutant's read register, which has already followed the
read value. The interface makes ``reg_rdata`` valid only while ``reg_ack``
is high after a read, so the miter compares it then.

The invariants relate the port's level, its two synchronizer stages in the
core, the acknowledge and its two stages in the port, the two state
machines and the count of ``clk`` edges since ``reg_clk`` last rose. The
central ones say that the engine acknowledges only in its acknowledge state,
that a low level as the core last saw it leaves no command live, that a live
command's copy equals the port's sample, and that in the acknowledge state
of a read both read registers hold the read value. The list is in the miter.

``make mutant-formal`` on a checkout of 3971d49 passed in 2 min 42 s::

   proof: PASS as expected
   free: FAIL as expected build/formal/read_gate_free/engine_0/trace.vcd
   probe: FAIL as expected build/formal/read_gate_probe/engine_0/trace.vcd
   cover: PASS as expected build/formal/read_gate_cover/engine_0/trace0.vcd

With this, both survivors of the default draw are proved unobservable, and
each has a target that fails unless its proof passes. ``make
mutant-proofs-open`` still fails, because the equivalence check has not
decided this mutant, and it is kept as a listed miss.

Not checked: metastability (each synchronizer stage is an ideal flop), the
shift mode, and that every start state of the proof can be reached from
reset, which was argued from the RTL.
