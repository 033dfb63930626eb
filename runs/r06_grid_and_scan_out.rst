r06: via stacks and scan outputs
================================

Two layout faults of r05 were fixed in the flow, and the flow was run again
to GDS. Neither layout has had a whole sign-off run.

The power grid's via stacks from M5 to M8 had 20 rows of cuts where no M6
or M7 strap runs, which made an M6 pad 1.536 um tall against the 0.64 um
limit, and V7 had 21 rows against 20 on V6, leaving the outer V7 cuts
without M7 enclosure. Commit 2ebf2ce caps both stacks at eight rows. The M6
pads are now 0.60 um tall, and ``signoff run --only drc`` on that layout
passed with no marker in the judged rules (M6.W.2 and V7.M7.EN.1 had 153 and
34 in r05, on 95 of the 473 windows in both runs). The grid, routing and LVS
checks passed on it too.

The chains ended on data registers without a reset, so ``scan_out`` was
unknown in func mode on the layout netlist, while the RTL drives it to 0.
Commit 9500420 drives each ``scan_out`` through an AND2 of the chain's last
output and ``test_mode``, and the chain tracers step through that gate only.
On that layout the reset simulation, the scan shift of all 17 chains, the
chain trace and the clock checks pass, and grid and LVS pass in sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, extracted)
     - r05
     - 9500420
   * - Setup WNS at SS (ps)
     - +24.5
     - +22.4
   * - Hold WNS at SS / FF (ps)
     - +25.3 / +8.0
     - +21.0 / +8.2
   * - clk skew at SS / FF (ps)
     - 54 / 38
     - 60.6 / 35.2
   * - Cells, utilization
     - 60,745, 57.5%
     - 59,438, 57.3%

Not run on the layout of 9500420: DRC (stopped at 68 of 95 windows), the
routing check and the whole sign-off, including shift-mode timing of the
scan outputs through the new gates.
