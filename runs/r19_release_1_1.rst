r19: release 1.1
================

Release 1.1 is a new layout of the RTL of c20f3d7 under the locked limits,
grade, constraints, outline, floorplan and power grid of release 1.0.1. The
flow changes are those kept in run r18.

Three whole sign-off runs made the release, one after the other; the first
and the third each began on a clean checkout with an empty build folder:

1. ``make signoff SIGNOFF_FLAGS=--release`` at 09a29e7 rebuilt synthesis
   and the flow to GDS (about 11 minutes; the routed-design repair took
   four rounds) and ran the whole sign-off with the release bars, then the
   project's own checks, in about 48 minutes. Its final DEF is byte for
   byte that of layout x of run r18. Every check passed but two::

      FAIL  goals        5 of 6 items passed
              fail std_cell_power_mw: 9.1689 (at most 8.8) [open: release 1.1 target ...]
      FAIL  record       14 of 17 items passed
              fail listed: 1 figures are not in runs/signoff.csv (--record writes them): std_cell_power_mw
              fail cell_area_um2: 7783.5, recorded as 8419.5 (within 168)
              fail wire_length_um: 7.9605e+05, recorded as 8.359e+05 (within 1.67e+04)
      SIGNOFF FAIL qrx (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

   The goal is the release 1.1 target on standard-cell power, listed in
   ``signoff/pending``; with the release bars a pending row still fails.
   The record check failed because ``runs/signoff.csv`` held the figures
   of release 1.0.1.

2. ``make signoff SIGNOFF_FLAGS=--record`` on the same checkout and build
   wrote the figures of this layout into ``runs/signoff.csv``, committed as
   afa7efe, and ended ``SIGNOFF OPEN qrx (not signed off): 27 passed; open:
   goals``, with the own checks passing.

3. ``make signoff SIGNOFF_FLAGS=--release`` at afa7efe, the release commit
   of 1.1, rebuilt the same final DEF, byte for byte, and ran the whole
   sign-off with the release bars and the own checks in about 45 minutes.
   Every check passed but the goal on the standard-cell power, which is
   listed in ``signoff/pending``; the record check passed::

      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      PASS  clocks       16 of 16 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  ir           2 of 2 items passed
      PASS  drc          3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      FAIL  goals        5 of 6 items passed
              fail std_cell_power_mw: 9.1689 (at most 8.8) [open: release 1.1 target ...]
      PASS  record       18 of 18 items passed
      SIGNOFF FAIL qrx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

   With the release bars a pending row still fails, so this run is not
   SIGNOFF PASS; it is open on that release 1.1 target alone. The figures
   below are those of this run, which equal those of the first.

.. list-table:: Release 1.0.1 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r17)
     - Release 1.1 (r19)
   * - setup slack, worst of both modes and three corners
     - +32.7 ps (func, SS)
     - +20.7 ps (func, SS)
   * - hold slack, worst
     - +6.7 ps (FF)
     - +8.8 ps (FF)
   * - worst data transition, clock-pin transition at TT
     - 88.7 ps (SS), 29.6 ps
     - 89.6 ps (SS), 27.1 ps
   * - port-register skew at SS
     - 17.5 ps
     - 15.8 ps
   * - clock skew, own check at SS, TT, FF
     - 54.9, 37.5, 29.3 ps
     - 41.0, 28.6, 23.2 ps
   * - SLVT share (own check)
     - 9.8%
     - 4.8%
   * - static IR drop, of 0.7 V at TT
     - 0.89% VDD, 2.20% VSS
     - 0.89% VDD, 1.94% VSS (13.6 mV)
   * - cells with a function (``placed_cells``)
     - 53,881
     - 47,248
   * - repair cells (``make cells``)
     - 18,185
     - 9,873
   * - clock tree, hold and port cells (``make cells``)
     - 749, 2,048 and 1,345 (run r08, the same counts as r10)
     - 758, 1,953 and 1,000
   * - cell area, utilization routed
     - 8,419.5 um2, 58.1%
     - 7,783.5 um2, 56.7%
   * - power on the workload at TT
     - 81.5 mW; standard cells 9.58 mW (clock 2.52, sequential 4.02,
       combinational 3.0)
     - 81.1 mW; standard cells 9.17 mW (clock 2.59, sequential 4.01,
       combinational 2.58)
   * - signal wire length, vias
     - 835,902 um
     - 796,049 um, 641,734 vias
   * - global route overflow before detailed routing
     - 14 tracks on 14 edges
     - 66 tracks on 66 edges (``make release-targets``)
   * - throughput, decode latency
     - 424.2 Mpps, 6 cycles
     - 424.2 Mpps, 6 cycles
   * - lines, branches; mutants, control mutants
     - 99.73%, 99.47%; 28 of 30, 20 of 20
     - 99.73%, 99.47%; 28 of 30, 20 of 20

The flow's own reports of the same build read +14.6 ps of setup at SS and
+9.0 ps of hold at FF after the routed-design repair. The repair of the
global-route stage added 997 hold cells and sized 3,489 cells, and the
setup repair after sizing left +20.0 ps against its 10 ps margin, so it
did not buffer.

``make release-targets`` reads the repair cells from ``make cells`` and the
overflow from the log of the global-route stage; the overflow reader failed,
as it must, on a log that holds only the overflow of the first routes, and
``make release-targets-bad`` fails on both targets of its hand-written
case. On the same build it gave::

   pass repair cells (make cells): 9873, at most 12000
   FAIL global route overflow (tracks): 66, at most 0
   edges over capacity at global route: 66
   FAIL 1 of 2 targets missed

Views, cells and repair trace
-----------------------------

These ran on the checkout and build of the first run, whose final DEF the
third run rebuilt byte for byte.

``make views`` on the same checkout wrote every view and read them back at
SS, TT and FF, and each of its four bad inputs failed for its reason. The
view and the layout agree within 0.1 ps on setup and hold at every port and
corner; the late delay arcs are up to 1.9 ps long, for the grade's cell
derate on the wires inside an arc, and the early ones within 0.3 ps. The
integration notes (Read-back) give the table.

``make cells`` on the same build gave, by class: macros 12, taps and end
caps 8,466, clock tree 758, hold 1,953, port buffers 1,000, timing and
slew repair 9,873, scan enable and outputs 596, logic 33,068; 47,248 with
a function.

``make repair-trace`` on the same build, with the views' SS parasitics,
traced the 9,873 repair cells: 9,862 ``load_slew`` buffers and inverters
and 11 ``wire`` buffers, with no ``rebuffer``, ``remap`` or ``split``
cell; 7,058 in the centre, 774 in the north band and 2,041 in the banks'
channels. Its worst setup slack is 7.4 ps on those parasitics, which leave
out via resistance. 351 cells lie on paths within 50 ps of it, 1,003 repair
local loads, 6,606 long reaches (over 40 um) and 1,913 trees of more than
eight leaves; 13 sit on the ``scan_en`` tree, where 27 of the 9,500 enable
pins hang behind them. Against release 1.0.1 (run r12): 3,652 repair cells
are the only load of another repair cell (6,668), the 1,647 chains of two
or more reach 10 cells at most (2,813, 17), and 253 single-load buffers on
nets under 10 um have more than 50 ps of slack beyond the worst (1,396).

The layout pictures ``runs/img/r19_routed.png`` and the README's
``runs/img/qrx_layout_small.png`` are ``make picture-final`` of the same
build, scaled down to 1200 and 700 pixels wide.

.. image:: img/r19_routed.png

Release 1.0.1 still builds
---------------------------

``make gds`` on a clean checkout of 13a6778 with an empty build folder,
during this run, rebuilt release 1.0.1 to GDS; ``make cells`` on it gave
53,881 cells with a function, 18,185 of them repair cells, as in r17. Its
sign-off was not run again. The flow's own limit report of that build lists
two clock pins over 50 ps by the flow's estimate (56.3 and 52.1 ps), which
the sign-off of r17 at the same commit passed in its clock and transition
checks.

CI
--

``.ci/run`` on a clean clone of 506dc3d, whose flow differs from afa7efe
by one comment, with an empty home folder, passed in 12.0 minutes: the
functional sign-off checks, ``make decode-bound``, ``make bench-patches``
(both patched runs failing with their messages), ``make
release-targets-bad`` (failing as it must, on both targets), the flow
through the stitched global placement with its checks, the equivalence
proof of the placed netlist against the RTL, and the early sign-off on the
placed DEF. The routed-design repair run again with that comment wrote a
database of the same content as the release build's, so the later stages
did not run again and the final DEF is the release's.
