r17: release 1.0.1
==================

Release 1.0.1 adds to release 1.0 the testbench's crossings of host
commands with queued commits and of decodes with commands (r15), with the
bracket of a command narrowed to the interface's least delay of two
``reg_clk`` periods, the decode wait proof, and the power split of the
documents. The RTL (c20f3d7) and the layout scripts are those of release 1.0.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 13a6778,
with an empty build folder, rebuilt synthesis and the flow to GDS, ran the
whole sign-off with the release bars and then the project's own checks, in
50.7 minutes. Its ``final.def`` is byte for byte that of release 1.0 (r10),
so the hand-off views of r11 stand for it, and no figure of the record
moved, so no ``--record`` run was made::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - Release 1.0.1 (r17)
   * - setup slack, worst of both modes and three corners
     - +32.7 ps (func, SS)
     - +32.7 ps (func, SS)
   * - hold slack, worst
     - +6.7 ps (FF)
     - +6.7 ps (FF)
   * - port-register skew at SS, clock-pin transition at TT
     - 17.5 ps, 29.6 ps
     - 17.5 ps, 29.6 ps
   * - static IR drop, of 0.7 V at TT
     - 0.89% VDD, 2.20% VSS
     - 0.89% VDD, 2.20% VSS (15.4 mV)
   * - power on the workload, TT
     - 81.5 mW
     - 81.5 mW: standard cells 9.6 mW, macros 71.9 mW
   * - cells with a function, cell area, die
     - 53,881, 8,419.5 um2, 46,191.9 um2
     - 53,881, 8,419.5 um2, 46,191.9 um2
   * - throughput, decode latency
     - 424.2 Mpps, 6 cycles
     - 424.2 Mpps, 6 cycles
   * - lines, branches
     - 99.73%, 99.47%
     - 99.73%, 99.47%
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - testbench simulation time
     - 3.6 s
     - 5.4 s

The gate simulation ran the twelve runs, with the new checks, on the
synthesized and the routed netlist from three random starts and from all
ones, and all passed. The own clock tree check, on the run's own
extraction, gave 54.9, 37.5 and 29.3 ps of skew at SS, TT and FF (57.6,
40.7 and 31.7 ps on the views' SPEF in r10).

``.ci/run`` on a clean clone of the same commit with an empty home folder
passed in 14.4 minutes, with ``make decode-bound`` (every task as it must
end) and ``make bench-patches`` (both patched runs failing with their
messages)::

   decode_five_in_flight: +test=decode fails with: BENCH FAIL decode request ready with 4 decodes in flight
   host_barrier_off: +test=replay fails with: BENCH FAIL verdict of a commit queued before command 3 on 1 on its context

Open at release, none of them a failing sign-off check: global route 14
tracks over the derated capacity on 14 edges, clock skew with its extremes
unmoved, the ``read_gate`` mutant undecided by the equivalence check (and
proved by the model checker, r13), and the limits of the new checks listed
in the verification document, section Limits.
