r31 to r33: spare cells and the clock tree
==========================================

Release 1.3 adds spare cells for changes in metal (specification, section
Spare cells) and times ``scan_en`` in shift (section Scan enable in
shift), on the RTL, functional constraints, outline, floorplan and grid of
release 1.2. Each run below restarted from the global placement of
release 1.2, which the spares do not change, so the layouts differ from
r30 only from the stage that stitches the chains on.

Scan enable in shift, on the layout of release 1.2
--------------------------------------------------

Before any layout was built, the new shift constraints (an input delay on
the falling edge of ``clk``, 0 to 2.5 ns) were read by
``signoff run --only timing`` on the layout of r30. Every timing check
passed, ``constrained``, ``sdc`` and ``exceptions`` among them, and the
worst path from ``scan_en`` at SS was the test enable of
``forward.source_gate``::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: forward.source_gate.latch
             (rising clock gating-check end-point clocked by clk)
                                 2.5000    7.7624 v input external delay
                                           1.7686   slack (MET)

   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL qrx (not signed off): 8 passed

r31: the first placement of spares
----------------------------------

The spare stage placed 25 clusters (then with an ``ICGx4`` in each full
cluster and no tie-high) on the global placement, found from the macros,
and CI's placed check and the equivalence proof of the placed netlist
passed with them. The plan then went to review, which found the spare
clock gate unusable (review finding S2) and a constant 1 missing (S7),
among others. The run was stopped in the routed-design repair. Its global
route stage had rebuilt the timing of the centre with 4,134 buffers after
its sizing left -34.1 ps, and its global route ended 91 tracks over the
adjusted capacity.

r32: spares as planned, flops as sinks of the tree
--------------------------------------------------

With the review's fixes (no spare clock gate, a ``TIEHIx1`` a cluster,
names with row and index), the layout was routed to GDS. It carried
every spare as planned, but the flow around it drifted:

.. list-table:: Cells of r30 and r32 by stage (``scripts/cell_classes.tcl`` on each stage's DEF)
   :header-rows: 1

   * - Stage
     - r30 clock tree, hold, repair
     - r32 clock tree, hold, repair
   * - detailed placement
     - 0, 0, 7,850
     - 0, 0, 7,860
   * - clock tree
     - 765, 855, 8,432
     - 805, 645, 8,420
   * - global route
     - 765, 1,526, 10,215
     - 805, 1,862, 10,818
   * - final
     - 765, 1,526, 10,332 (47,112 with a function)
     - 805, 1,862, 10,920 (48,118 with a function)

Legalization moved the cells by the same amount in both runs (70,045 um
against 69,968 um in all, 4,833 against 4,797 um for the 2,044 cells near
the centre clusters), so the spares did not displace the logic. The
difference came with the tree: the 25 spare flops, standing in clusters
away from the registers, changed the tree builder's clusters, and the
skew at SS after the global route rose from 47.9 ps (r30) to 73.1 ps.
The global route stage then padded 1,198 hold ends against r30's 667.
With 356 spares and ties, placed cells came to about 48,474 against the
goal of 48,000. The global route ended 408 tracks over the adjusted
capacity, at the foot of the centre region as before.

A sign-off run on r32 stopped at the netlist readers: a tie cell and its
net shared the name ``spare_band_0_tie_0``, which a Verilog netlist can't
hold::

   ERROR equiv        0 of 1 items passed
           error run: yosys exited with 1: ... ERROR: Cannot add cell
           `\spare_band_0_tie_0' because a signal with the same name was
           already created
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed

The run was stopped there. Tie nets are now named ``spare_*_low_ROW``.

r33: spare flops off the tree while it is built
-----------------------------------------------

The tree stage now takes the spare flops' clock pins off the port net
before the tree is built and joins each to a leaf afterwards. Hung on the
nearest leaf of the free clock, the flops of the channel clusters stood 29
to 103 um from the nearest register, four took a leaf of ``reg_clk``, and
the skew at SS after the tree came out at 66.6 ps (r30: 42.7 ps). A second
try on any leaf of ``clk`` left the channel flops as far from a register
and the skew at 66.9 ps. The channels hold no registers below their north
ends (9 of the 9,500 scan flops lie in the channels of banks 0, 2 and 3),
so the channel clusters now hold no flop, and a spare flop hangs on the
nearest leaf of ``clk``, behind a clock gate or not. Both tries were
stopped, the first after the global route (47,138 cells with a function
there, r30: 46,995), the second in it.

The release layout, run r34, is built with these changes. Its tree came
out with 42.7 ps of skew at SS and 44,511 cells with a function (r30:
42.7 ps and 44,541), and its 13 spare flops hang 0.7 to 60.8 um from the
nearest sink (record `r34 <r34_release_1_3.rst>`_).
