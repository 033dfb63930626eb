Runs
====

Timing is at the slow corner (SS, 0.63 V, 100 C) with the grade's derates
and 28 ps of setup uncertainty. Placement runs use ideal clocks, and their
overflow is the global route's count against the capacity left after the
25% layer adjustment. Hold, DRC and parasitics are only known from the clock
tree onwards. Cell area is the standard cells after placement, without the
12 macros (16,854 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - before ae610f8 (queue depth 8)
     - detailed placement
     - -21.7
     - -207
     - not run
     - 1,582
     - not run
     - 6,743
     - `r01 <r01_first_placement.rst>`_
   * - r02
     - ae610f8 (depth 16)
     - detailed placement
     - -80.2
     - -2,250
     - not run
     - not read
     - not run
     - 7,529
     - `r02 <r02_depth16.rst>`_
   * - r03
     - 44879a4, synthesis of bfb6f9f
     - detailed placement
     - -83.3
     - -3,893
     - not run
     - 1,748
     - not run
     - 7,671
     - `r03 <r03_prefix_adders.rst>`_
   * - r04
     - c20f3d7, synthesis of bfb6f9f
     - detailed placement
     - +22.4
     - 0
     - not run
     - 1,537
     - not run
     - 7,594
     - `r04 <r04_ready_paths.rst>`_
   * - r05
     - c20f3d7, layout of fbefc2e
     - routed, GDS, whole sign-off
     - +28.6
     - 0
     - +7.7 (FF)
     - 1,637 (none short of tracks)
     - 187
     - 8,126
     - `r05 <r05_first_signoff.rst>`_
   * - r06
     - c20f3d7, layout of 9500420
     - routed, GDS, partial sign-off
     - +22.4 (flow)
     - 0
     - +8.2 (FF, flow)
     - not read
     - 0 on 2ebf2ce
     - not read
     - `r06 <r06_grid_and_scan_out.rst>`_
