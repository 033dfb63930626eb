r05: first routed layout and whole sign-off
===========================================

The flow took the netlist of bfb6f9f (RTL of c20f3d7) to a routed and
filled GDS with the layout scripts of fbefc2e: a clock spine along the
north band with a repeater every 40 um, the macros' clock pins on the
register tree, 17 scan chains reordered after the tree, global routing,
detailed routing, a three-round ECO stage and the GDS merge. A copy of that
netlist and layout was judged by one whole ``signoff run`` in both modes at
SS, TT and FF.

.. image:: img/r05_routed.png

The run ended SIGNOFF FAIL with 27 checks passed and two failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 210 of 30442 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 153 of 'Max. vertical width of M6 : 640nm' at (251.64, 29.16) ...
         fail rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
         note: the deck ran on 95 of the die's 473 windows
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for qrx

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +28.6 ps (func, SS)
   * - Hold slack, worst
     - +7.7 ps (func and shift, FF)
   * - Clock skew at registers (sign-off)
     - 40.4 ps, and 43.5 ps at SS in the own check
   * - Clock latency, clock-pin slew
     - 232 ps mean at SS, and 27.5 ps at TT
   * - Static IR drop
     - 2.02% (14.1 mV), with 3 mW a macro
   * - Power on the workload
     - 81.3 mW, of which 71.9 mW is the twelve macros' estimate
   * - Cells, area
     - 52,279 placed, 8,126 um2 of cells, 57.5% utilization
   * - Wire length, router violations
     - 825,279 um, and 0 router violations
   * - Global route overflow
     - 1,637 tracks on 1,612 gcell edges over the capacity left after the
       25% layer adjustment, mostly M6 over the macro rows, with no edge
       short of real tracks
   * - DRC markers outside the stock classes
     - 187

The worst setup paths at SS are the bounds from ``rst_n`` through the core
reset synchronizer to the gated valids and readies (+36 to +89 ps). The
worst hold paths at FF are short register-to-register paths in issue,
ack_fold and decode (+7.7 to +8.4 ps).

The DRC markers all lie on the via stacks with which the power grid joins
the M5 straps to the M8 mesh where no M6 or M7 strap runs. The stack's M6
pad is 1.54 um tall against the 0.64 um limit, and its M7 pad does not
enclose V7 on two opposite sides. The fix belongs to the power-grid stage,
with narrower stacks or short M6 and M7 pieces under the M8 straps. The record
row comes from a run with ``--record`` on the same copy.

The project's own checks ran on the same layout (``make own-checks``). The
clock trunk check found every trunk net on M6 and M7 away from its pins,
the clock tree check gave 43.5, 34.4 and 32.3 ps of skew at SS, TT and FF
and 8.2% SLVT cells, and the scan shift simulation passed all 17 chains. The
four-state reset simulation failed: ``scan_out`` stays unknown in func mode,
because each chain ends on a data register without a reset while the RTL
drives the ports to 0.

RTL freeze
----------

The RTL is frozen at c20f3d7. This pass called for no further change of the
RTL, because timing, gate-level simulation, equivalence and coverage pass on
it and the open items are in the layout. Any later change of ``rtl/`` needs a reason
from a report, a review or a failing test.
