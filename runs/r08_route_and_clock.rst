r08: global route overflow, clock skew and the cell count
=========================================================

Flow runs from the scripts of 3a6a922 to f30fb0e on the frozen RTL and its
synthesis, at the flow's default thread counts unless stated. Each was
judged at global route or by the clock tree check before any sign-off.

Global route overflow
---------------------

With 25% of every layer held back, the global route of the r06 scripts
ended 1,691 tracks over the adjusted capacity on 1,672 gcell edges (this
run of the present scripts with the old adjustment, at two threads; r05 had
1,637), 2,430 of the first route's excess on M6. The map puts it over the
two inner macros of bank 1 and the innermost macro of bank 2, where every
wire to the outer macros crosses, and in the south of the centre region.

.. image:: img/r08_overflow_before.png

M6 is the only east-west layer over the macro row (the macros block M1 to
M4), and the specification's floorplan section counts about 1,200 bus wires
across the innermost macro of a side against 1,312 M6 tracks, of which a
25% adjustment leaves 980. No edge was short of real tracks. The
adjustment stands for pin access and vias, which matter on M2 to M4; M5 to
M7 reach no cell pin, and the router subtracts the grid's straps and via
stacks on them itself. Three attempts followed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow after repair (tracks on edges)
     - Result
   * - none (25% on every layer)
     - 1,691 on 1,672
     - before
   * - 1: 25% on M2 to M4, 10% on M5 to M7
     - 12 on 12 (14 on 14 with the leaf delays below)
     - kept
   * - 2: routability-driven global placement
     - 12 on 12
     - no change: the placer judged the top 1% at 1.12 of its target and
       inflated nothing; not kept
   * - 3: placement density 0.70 in place of 0.75
     - 53 on 53
     - worse, as the longer wires add demand; not kept

The remaining edges carry one track each over the adjusted capacity, on M2,
M4 and M6 in the centre region, and each has free real tracks. Detailed
routing of the kept layout ended with 0 violations in 2 minutes. The aim of
zero overflow at global route is not met, and the overflow stays open with
its best figure of 12 tracks on 12 edges.

.. image:: img/r08_overflow_after.png

Clock skew
----------

The clock tree check gave 43.5 ps of skew at SS on r05 and 53.8 ps on the
layout of 9500420. Per-register arrivals from the extracted layouts show
what moved: the registers of the decode response FIFO under the spine's east
tap came 18 ps earlier (222 ps against 240), and the data registers of the
commit slots behind their clock gates 20 to 30 ps later (276 ps). The tree
builder and the timing repair after it spend skew on setup paths unless a
bound is given.

.. list-table::
   :header-rows: 1

   * - Change
     - clk skew at SS (own check)
     - First percentile, median, latest (ps)
   * - r05
     - 43.5 ps
     - 235.9, 257.6, 276.0
   * - layout of 9500420 (r06)
     - 53.8 ps
     - 225.2, 256.7, 275.7
   * - tree bounded at 40 ps (3a6a922)
     - 55.3 ps
     - 234.0, 263.9, 284.0
   * - and delay buffers on early leaf groups (f30fb0e)
     - 54.9 ps
     - 245.5, 263.9, 283.9
   * - and clock gates enlarged by the edge repair
     - 59.2 ps
     - 243.8, 260.6, 287.3; not kept

The bound holds the tree builder's own skew to 19.4 ps, but the timer
already read 68 ps over all ways and edges right after it. The leaf delays
lift the early bulk by 11 ps. The extremes are set by a few registers that
sit alone on a leaf buffer near the west banks' macros (228 to 238 ps) and
by the commit slots' data registers behind their gates (up to 284 ps). The
skew stays within the 80 ps limit with 25 ps to spare, and its cause is
not removed.

Cell count
----------

Synthesis gives 33,077 cells. The sign-off counts cells with a function on
the layout, and the flow's own count adds the taps and end caps. The class
count (``make cells``, on the layout of f30fb0e) splits them:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - synthesized logic, flops swapped for scan flops
     - 31,124
   * - timing and slew repair (``rebuffer``, ``load_slew``, ``remap``,
       ``split``, ``wire``)
     - 18,185
   * - hold buffers
     - 2,048
   * - port buffers
     - 1,345
   * - clock tree (spine, taps, leaves, macro and leaf delays)
     - 749
   * - scan enable tree and scan output gates
     - 430
   * - cells with a function
     - 53,881
   * - taps and end caps
     - 8,466
   * - fill
     - 564,634

Synthesis to layout loses about 2,000 logic cells to repair, which resizes
and rebuilds them. Of the 2,048 hold buffers, 1,688 end at register data
inputs (1,049 chains at D, 255 at the scan input SI), 89 at ports and 18 at
macro pins, so the macro and port inputs, the usual excess, are not where
they go. The hold margin at FF against the 8 ps uncertainty and the 0.95 and
1.092 derates on the clock paths needs them on the short register-to-register
paths. The repair class is the largest excess: 9,886 of its buffers lie in
the centre region, 2,570 in the north band and 4,427 among the banks. Its
paths have not been traced, and whether the 40 ps synthesis margin and the
timing-driven placement (+20.6% of area at global placement) buffer more
than the paths need is open.
