r10: release 1.0
================

The release layout is that of f30fb0e (r08, r09). Commit 2c01c21 changed
only comments, documents and the test bench after it, and its clean
build gave the same DEF. Three runs made the release.

``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean checkout of
2c01c21 rebuilt synthesis and the flow to GDS, but the command refused the
pair of flags::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks of that make run passed. ``signoff run --record`` on the
same build then ended as follows, and its ``runs/signoff.csv`` was
committed as d536f03::

   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of d536f03, which rebuilt everything from the committed files (an
empty build folder) and ran the whole sign-off with the release bars and
then the project's own checks::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         mutants all: 28 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3 items passed
         lines 99.73 % (738 of 740), branches 99.472 % (377 of 379)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
   * - Setup slack, worst of both modes and three corners
     - +32.7 ps (func, SS)
   * - Hold slack, worst
     - +6.7 ps (FF), with the 8 ps uncertainty
   * - Port-register skew at SS, clk
     - 17.5 ps (limit 47.2 ps)
   * - Clock-pin transition, TT
     - 29.6 ps (limit 50 ps)
   * - Static IR drop
     - 0.89% VDD, 2.20% VSS of 0.7 V at TT (limit 3%)
   * - Power on the workload, TT
     - 81.5 mW: standard cells 9.6 mW, macros 71.9 mW (35.9 mW from
       their Liberty view plus 3 mW a macro)
   * - Cell area, wire length
     - 8,419.5 um2, 835,902 um
   * - Die, core
     - 46,191.9 um2, 43,909.9 um2
   * - Throughput, decode latency
     - 424.2 Mpps, 6 cycles
   * - Router violations, opens, shorts
     - 0, 0, 0
   * - DRC markers in judged rules
     - 0 on 95 windows

The clock trunk check of the project (every clock net above the last buffer
level on M6 or M7, lower shapes only within 1.0 um of a pin of the net) on
the release layout::

   pass  clock tree: 179 trunk nets, 616 leaf and gate output nets
   pass  clock trunk layers: 0 faults

The clock tree check gave 57.6, 40.7 and 31.7 ps of skew at SS, TT and FF
(limit 80 ps) and an SLVT share of 9.8%. It read the SPEF of the hand-off
views, which ``make views`` had written alongside; on the same layout with
its own extraction (r09) it gave 54.9, 37.5 and 29.3 ps. The scan shift of all 17 chains
(in both simulators), the chain trace and the four-state reset simulation
passed, and each own check failed on its bad case.

``make views`` on the same checkout wrote every view: the GDS merged with
the cells (only the macro is empty, since the kit has no layout for it), the
routed netlist, the abstract LEF (661 signal pins, VDD and VSS on M8 and
M9, obstructions on M1 to M7), Liberty and SPEF at SS, TT and FF, the SDC
of each mode and the grade script. The read-back failed at every corner on
one port, where the view asks for more hold than the layout needs::

   FAIL trn_vrd_ready hold is 147.7 ps in the view and 138.2 ps in the layout   (SS)
   FAIL trn_vrd_ready hold is 117.1 ps in the view and 108.1 ps in the layout   (TT)
   FAIL trn_vrd_ready hold is 97.9 ps in the view and 90.1 ps in the layout     (FF)

The layout's figure is right. At SS it comes from the falling-data hold at
``verdict.verdict_popped`` (data 121.9 ps, clock 252.7 ps, library hold
7.4 ps, 138.2 ps in all). The view's figure comes from
``verdict.verdict_queue.head_valid``, through the AO32 ahead of its D
input, whose falling-data hold the timer gives as 134.2 ps and the model
writer (``write_timing_model``) as 147.7 ps. With that one check disabled
the view falls to the timer's next register at SS and to the layout's own
figures at TT and FF, and a delay added ahead of that register moves the
timer and the view by the same amount, so the writer adds a fixed 13.5,
9.9 and 7.8 ps to this one check. Clock gating, CRPR, uncertainty, the
derates and the hold-table condition were ruled out. The cause is located
in the writer but not explained, and no change to the view scripts with a
clear reason was found. The view is pessimistic for the top by 9.5, 9.0
and 7.8 ps of hold on ``trn_vrd_ready``.

Every other port agreed within 2.6 ps, and the constraints of both modes
read back on their own. ``make views`` therefore fails, and the row
``views_readback`` in ``signoff/pending`` holds it.

Open at release, none of them a failing sign-off check: the view read-back
above, global route 14 tracks over the derated capacity on 14 edges, clock
skew 54.9 ps with its extremes unmoved, the repair class of 18,185 cells
untraced, and the ``read_gate`` mutant undecided (r08, the verification
document).
