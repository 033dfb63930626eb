r09: whole sign-off of the r08 layout
=====================================

``make signoff`` in a clean checkout of 2506fe0, with the flow's outputs of
the same scripts (f30fb0e, rebuilt from a clean checkout and equal to the
layout of r08, DEF for DEF), ran the whole sign-off at seven jobs in 47
minutes and then the project's own checks.

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 95 of the die's 473 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   FAIL  record       11 of 13 items passed
         fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
         exceptions, max_delays_ns, timed_endpoints
         fail cell_area_um2: 8419.5, recorded as 8125.8 (within 163)
   SIGNOFF FAIL qrx (not signed off): 28 passed; failed: record

Every check of the design passed, the gate-level ``corereset`` run included,
now that the testbench judges ``scan_out`` by its port rule. The record
failed only because the csv still held r05's row. The cell area grew 3.6%
over r05's with the repair of the new tree and route, past the record's
2% band, and the release run writes the new row.

Two more draws of the DRC windows (``--only drc --seed 2`` and ``--seed 3``
on the same DEF) passed too, so 285 window draws, with repeats, found no
marker in the judged rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (layout of 9500420)
     - r09 (layout of f30fb0e)
   * - Setup slack, worst
     - +46.4 ps
     - +32.7 ps
   * - Hold slack, worst (FF)
     - +7.9 ps
     - +6.7 ps
   * - Port skew at SS, clk
     - not read
     - 17.5 ps (limit 47.2)
   * - clk skew at SS, TT, FF (own check)
     - 53.8 ps at SS
     - 54.9, 37.5, 29.3 ps
   * - Static IR drop, VDD and VSS
     - 2.02% (r05)
     - 0.89% and 2.20%
   * - Power on the workload (TT)
     - 81.3 mW
     - 81.5 mW
   * - Cell area, wire length
     - 8,076 um2, 795,510 um
     - 8,420 um2, 835,900 um
   * - Router violations, opens, shorts
     - 0
     - 0
   * - Global route overflow
     - 1,691 tracks (r08's run of the old adjustment)
     - 14 tracks on 14 edges
