Runs
====

Timing is at the slow corner (SS, 0.63 V, 100 C) with the grade's derates
and 28 ps of setup uncertainty. Placement runs use ideal clocks, and their
overflow is the global route's count against the capacity left after the
layer adjustment (25% on every layer up to r07, and from r08 25% on M2 to
M4 and 10% on M5 to M7). Hold, DRC and parasitics are only known from the clock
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
   * - r07
     - c20f3d7, layout of 9500420
     - whole sign-off
     - +46.4
     - 0
     - +7.9 (FF)
     - not read
     - 0
     - 8,076
     - `r07 <r07_signoff_of_r06.rst>`_
   * - r08
     - c20f3d7, scripts of 3a6a922 to f30fb0e
     - routed, GDS, own clock check
     - +19.9 (flow)
     - 0
     - +7.0 (FF, flow)
     - 14 on 14 edges (1,691 before)
     - not run
     - 8,690 (flow)
     - `r08 <r08_route_and_clock.rst>`_
   * - r09
     - c20f3d7, layout of f30fb0e
     - whole sign-off, own checks
     - +32.7
     - 0
     - +6.7 (FF)
     - 14 on 14 edges
     - 0
     - 8,420
     - `r09 <r09_signoff_of_r08.rst>`_
   * - r10
     - c20f3d7, release 1.0 at d536f03 (layout of f30fb0e)
     - whole sign-off with the release bars, own checks, views
     - +32.7
     - 0
     - +6.7 (FF)
     - 14 on 14 edges
     - 0
     - 8,420
     - `r10 <r10_release.rst>`_
   * - r11
     - c20f3d7, release layout rebuilt at 91620fc (same DEF as r10)
     - views and their read-back, clean checkout
     - as r10
     - as r10
     - as r10
     - as r10
     - not run
     - as r10
     - `r11 <r11_views_readback.rst>`_
   * - r12
     - c20f3d7, release layout (r10) and its stage databases
     - repair cells traced, slow corner
     - +19.0 (trace's own timing)
     - not read
     - not run
     - not read
     - not run
     - not read
     - `r12 <r12_repair_trace.rst>`_
   * - r13
     - c20f3d7, register path of the host port and host engine
     - ``read_gate`` mutant proved by induction
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `r13 <r13_read_gate_proof.rst>`_
   * - r14
     - c20f3d7, layout rebuilt at 8c9f138 (same DEF as r10)
     - whole sign-off, own checks
     - +32.7
     - 0
     - +6.7 (FF)
     - 14 on 14 edges
     - 0
     - 8,420
     - `r14 <r14_signoff_after_views.rst>`_
   * - r15
     - c20f3d7, testbench and proofs at 5b34226
     - command order and decode wait in the testbench, decode wait proved
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `r15 <r15_ordering_and_decode_wait.rst>`_
   * - r16
     - c20f3d7, layout rebuilt at 5b34226 (same DEF as r10)
     - whole sign-off with the release bars, own checks
     - +32.7
     - 0
     - +6.7 (FF)
     - 14 on 14 edges
     - 0
     - 8,420
     - `r16 <r16_release_bars_5b34226.rst>`_
   * - r17
     - c20f3d7, layout rebuilt at 13a6778 (same DEF as r10)
     - release 1.0.1: whole sign-off with the release bars, own checks
     - +32.7
     - 0
     - +6.7 (FF)
     - 14 on 14 edges
     - 0
     - 8,420
     - `r17 <r17_release_1_0_1.rst>`_
   * - r18
     - c20f3d7, layout flow changed at be46ffa to f43db6f
     - area and power recovery attempts, to the routed layout and
       ``signoff run --only`` for the kept ones
     - +20.7 (layout x)
     - 0
     - +8.8 (FF)
     - 66 on 66 edges (kept flow)
     - 0
     - 7,784 (layout x)
     - `r18 <r18_recovery.rst>`_
   * - r19
     - c20f3d7, layout at 09a29e7 (same DEF as r18's layout x)
     - release 1.1: whole sign-off with the release bars, own checks
     - +20.7
     - 0
     - +8.8 (FF)
     - 66 on 66 edges
     - 0
     - 7,784
     - `r19 <r19_release_1_1.rst>`_
   * - r20
     - c20f3d7, layout at 2ffe1f3 (gated registers)
     - routed, GDS, sign-off power, size and placement
     - +11.0 (flow)
     - 0
     - +7.3 (FF, flow)
     - 170 on 168 edges
     - 0
     - 7,783
     - `r20 <r20_clock_gating.rst>`_
   * - r21
     - c20f3d7, layout at d481437
     - routed, GDS
     - +4.5 (flow)
     - 0
     - +6.8 (FF, flow)
     - 193 on 190 edges
     - not read
     - not read
     - `r21 to r26 <r21_scan_enable_tree.rst>`_
   * - r22
     - c20f3d7, layout at d2b4103
     - global route
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `r21 to r26 <r21_scan_enable_tree.rst>`_
   * - r23
     - c20f3d7, layout at 1d9a13e
     - global route
     - +22.2 (flow)
     - 0
     - +7.3 (FF, flow)
     - 339 on 328 edges
     - not run
     - not read
     - `r21 to r26 <r21_scan_enable_tree.rst>`_
   * - r24
     - c20f3d7, layout at 403ac3c
     - global route
     - +16.3 (flow)
     - 0
     - +7.6 (FF, flow)
     - 150 on 149 edges
     - not run
     - not read
     - `r21 to r26 <r21_scan_enable_tree.rst>`_
   * - r25
     - c20f3d7, layout at d2cdd7c
     - global route
     - +15.8 (flow)
     - 0
     - +8.0 (FF, flow)
     - 446 on 433 edges
     - not run
     - not read
     - `r21 to r26 <r21_scan_enable_tree.rst>`_
   * - r26
     - c20f3d7, layout at 2186687
     - routed, repair stopped after two rounds
     - +22.6 (flow, global route)
     - 0
     - +6.4 (FF, flow)
     - 253 on 248 edges
     - not read
     - not read
     - `r21 to r26 <r21_scan_enable_tree.rst>`_
   * - r27
     - c20f3d7, layout at 6d0ad1a
     - routed, GDS
     - +19.5 (flow)
     - 0
     - +7.8 (FF, flow)
     - 433 on 422 edges
     - 0
     - not read
     - `r27 to r30 <r27_routed_repairs.rst>`_
   * - r28
     - c20f3d7, layout at 9625f52
     - routed, GDS
     - +7.3 (flow)
     - 0
     - +8.2 (FF, flow)
     - 482 on 465 edges
     - 0
     - not read
     - `r27 to r30 <r27_routed_repairs.rst>`_
   * - r29
     - c20f3d7, layout at 1d90d2d
     - routed, GDS, sign-off slack and electrical
     - +12.1 (flow); met (sign-off slack)
     - 0
     - +4.5 (FF, flow); met (sign-off slack)
     - 160 on 159 edges
     - 0
     - not read
     - `r27 to r30 <r27_routed_repairs.rst>`_
   * - r30
     - c20f3d7, layout at 022d383
     - release 1.2: whole sign-off, record and release bars, own checks
     - +24.2
     - 0
     - +7.4 (FF)
     - 160 on 159 edges
     - 0
     - 7,763
     - `r30 <r30_release_1_2.rst>`_
   * - r31
     - c20f3d7, layout before bded4af (with spare clock gates)
     - detailed route; stopped in the routed-design repair
     - +24.4 (flow, global route)
     - 0
     - +7.6 (FF, flow, global route)
     - 91
     - 0
     - not read
     - `r31 to r33 <r31_spare_cells.rst>`_
   * - r32
     - c20f3d7, layout at 8215e38
     - routed, GDS; sign-off stopped at the netlist readers
     - +7.2 (flow)
     - 0
     - +4.9 (FF, flow)
     - 408 on 394 edges
     - 0
     - not read
     - `r31 to r33 <r31_spare_cells.rst>`_
   * - r33
     - c20f3d7, layouts at dddb2c5 and dcab9a7
     - global route; both tries stopped
     - +21.7 (flow, global route, first try)
     - 0
     - not read
     - 163 (first try)
     - not run
     - not read
     - `r31 to r33 <r31_spare_cells.rst>`_
   * - r34
     - c20f3d7, layout at 304a7bb
     - release 1.3: whole sign-off, record and release bars, own checks
     - +13.4
     - 0
     - +7.0 (FF)
     - 161 on 161 edges
     - 0
     - 7,836
     - `r34 <r34_release_1_3.rst>`_
   * - r35
     - c20f3d7, layout of r34
     - study: the hand-off SPEF and the flow's timing against sign-off's
       extraction
     - -12.2 on the hand-off SPEF, +13.4 at sign-off
     - 0
     - not read
     - not run
     - not run
     - 7,836
     - `r35 <r35_extraction.rst>`_
   * - r36
     - c20f3d7, layout at 07337c8
     - release 1.4: whole sign-off, record and release bars, own checks
     - +15.9 (flow and sign-off +15.850)
     - 0
     - +6.9 (FF)
     - 161 on 161 edges
     - 0
     - 7,833
     - `r36 <r36_release_1_4.rst>`_
   * - r37
     - c20f3d7, layout of r36
     - release 1.4.1: shift-mode views, abstract obstructions, trunk check;
       whole sign-off with the release bars, own checks, views
     - +15.9 (flow and sign-off +15.850)
     - 0
     - +6.9 (FF)
     - 161 on 161 edges
     - 0
     - 7,833
     - `r37 <r37_release_1_4_1.rst>`_
   * - r38
     - c20f3d7, fast grade (892 ps)
     - the fast grade's first build, through the final stage; the release
       grade rebuilt with the grade variable
     - +21.5 (flow, func SS)
     - 0
     - +7.9 (FF)
     - 73 on 73 edges
     - 0 (router)
     - 7,126
     - `r38 <r38_fast_grade.rst>`_
   * - r39
     - c20f3d7, fast grade (892 ps)
     - the fast grade closed at its classes' causes (reset bounds from the
       pin, launch offset, spare leaves); sign-off of r38's layout and of
       the fourth build; release grade rebuilt unchanged
     - +34.7 (sign-off, func SS)
     - 0
     - +8.0 (FF)
     - 39 on 39 edges
     - 0 (router)
     - not read after placement
     - `r39 <r39_fast_grade.rst>`_
   * - r40
     - c20f3d7, both grades
     - release 1.5: the fast grade's trunk jog routed again, views of both
       grades read back and compared, both grades signed off
     - +34.7 (sign-off, fast grade, func SS); +15.9 (release grade)
     - 0
     - +8.0 (FF, fast); +6.9 (FF, release)
     - 39 on 39 edges (fast); 161 on 161 (release)
     - 0 (router)
     - 7,825.6 (fast, routed); 7,833.1 (release, routed)
     - `r40 <r40_release_1_5.rst>`_
   * - r41
     - 5b3eaeb, both grades
     - release 1.6: the connection credit check and the two commands mended
       (findings C1, C2), both grades laid out again from synthesis, signed
       off and their views read back and compared
     - +30.0 (sign-off, fast grade, func SS); +18.2 (release grade)
     - 0
     - +5.4 (FF, fast); +5.2 (FF, release)
     - 66 on 66 edges (fast); 79 on 78 (release)
     - 0 (router)
     - 7,792.4 (fast, routed); 7,734.9 (release, routed)
     - `r41 <r41_release_1_6.rst>`_
   * - r42
     - 5b3eaeb, both grades (layouts of r41)
     - reports on release 1.6: final DEFs rebuilt byte for byte on a new
       machine, repair cells traced, path classes, the fast grade's launch
       offset read against the RTL of release 1.5, the scan_en tree
       check; whole sign-off of both grades again, release grade views
     - as r41
     - as r41
     - as r41
     - as r41
     - as r41
     - as r41
     - `r42 <r42_release_1_6_reports.rst>`_
   * - r43
     - 5b3eaeb, both grades
     - release 1.6.1: clock gates with a larger drive where their own net is
       slow, both grades laid out again from the clock tree stage, signed
       off, their views read back and compared; the own clock tree check
       times every clock net pin
     - +30.6 (sign-off, fast grade, func SS); +17.1 (release grade)
     - 0
     - +4.6 (FF, fast); +8.1 (FF, release)
     - 60 on 60 edges (fast); 65 on 65 (release)
     - 0 (router)
     - 7,775.6 (fast, routed); 7,752.7 (release, routed)
     - `r43 <r43_release_1_6_1.rst>`_
