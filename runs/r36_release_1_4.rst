r36: release 1.4
================

Release 1.4 is a new layout of the RTL of c20f3d7 under the locked limits,
grade, constraints, outline, floorplan, power grid and spare plan of
release 1.3. Only the extraction and the timing of the routed design
changed (run r35): detailed routing, the routed-design repair, the final
stage, the hand-off views and the own checks read the SPEF of the open
extractor with the platform's cut resistances, which is sign-off's, and the
flow's final figures come from one open-timer session for each mode and
corner. The routed-design repair aims at 15 ps of setup slack and the
threshold-voltage swap keeps 40 ps (specification, Extraction and routed
timing).

Three whole sign-off runs were made on this layout, one at a time:

1. ``make signoff`` on the build of r36 (flow at 07337c8) ended ``SIGNOFF
   PASS qrx: 29 passed`` with the record check against release 1.3's
   figures, and the own checks passed.
2. ``make signoff SIGNOFF_FLAGS=--record`` on the same build wrote the
   figures into ``runs/signoff.csv``, committed as 7ab5653, and ended::

      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      PASS  rtl          7 of 7 items passed
      PASS  power        4 of 4 items passed
      PASS  clocks       16 of 16 items passed
      PASS  goals        6 of 6 items passed
      SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      own checks passed

3. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 7ab5653,
   the release commit of 1.4, with an empty build folder, rebuilt synthesis
   and the flow to GDS (the flow's stages took 886 s), with a final DEF
   byte for byte that of run r36, and ran the whole sign-off with the
   release bars (its last check ended 2,604 s after its start) and the own
   checks. The whole run took 77 minutes, with a CI run beside it for 12 of
   them::

      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      PASS  rtl          7 of 7 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  clocks       16 of 16 items passed
      PASS  constrained  19 of 19 items passed
      PASS  goals        6 of 6 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

   Release 1.4 is signed off. Its own check ``final_timing`` read the
   rebuilt layout's figures equal to sign-off's to 0.001 ps. The global
   route overflow stays listed in ``signoff/pending``.

CI (``.ci/run`` on a clean clone of 7ab5653 with an empty HOME) passed in
694 s, and on 2b51463, the release documents, in 901 s.

Up to detailed routing the layout is that of run r34: the DEF of global
and of detailed routing are byte for byte the same. The routed-design
repair then took a different course on the new parasitics:

* Before the swap the worst setup slack read +34.5 ps on the router's
  timer (+27.3 ps on the router's extraction in run r34). Since that is
  under the 40 ps to keep, the swap kept it, and took 6,960 SLVT cells to
  LVT (7,226 in run r34, which kept 20 ps).
* Three repair rounds followed, of transition repairs alone: 57, 10 and 3
  buffers with 51, 10 and 2 cells resized, and in the second round three
  detoured nets split by a pair of ``BUFx8`` each; 238, 38 and 29 nets
  were routed again. The worst setup slack never fell under the 15 ps margin, so no
  setup repair ran. The rounds took the worst setup slack from 34.6 to
  15.8 ps.

Final timing against sign-off
-----------------------------

The flow's final figures (``make final``, ``build/flow/reports/final``)
and sign-off's of the same layout, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow and sign-off
     - Hold, flow and sign-off
   * - func SS
     - +15.850, +15.850
     - +20.972, +20.972
   * - func TT
     - +169.844, +169.844
     - +12.507, +12.507
   * - func FF
     - +243.285, +243.285
     - +6.851, +6.851
   * - shift SS
     - +77.096, +77.096
     - +20.972, +20.972
   * - shift TT
     - +211.312, +211.312
     - +12.013, +12.013
   * - shift FF
     - +277.954, +277.954
     - +6.851, +6.851

The own check ``final_timing`` compares them, with a tolerance of 1 ps,
and passed with every difference under 0.001 ps. Its bad case, with one
figure 2 ps off and one that sign-off lacks, failed on both.

Before and after
----------------

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (r34)
     - Release 1.4 (r36)
   * - worst setup slack at SS, sign-off
     - +13.4 ps (func)
     - +15.9 ps (func)
   * - worst setup slack at SS on the flow's own timing
     - +0.7 ps (router's extraction)
     - +15.850 ps (open timer), the same as sign-off's
   * - hold slack, worst
     - +7.0 ps (FF)
     - +6.9 ps (FF, both modes)
   * - standard-cell power on the workload at TT
     - 7.805 mW
     - 7.806 mW (+0.5 uW)
   * - placed cells (``placed_cells``)
     - 47,720
     - 47,680 (-40)
   * - cells with a function, spares and ties (``make cells``)
     - 47,376; 281 and 63
     - 47,336; 281 and 63
   * - repair cells (``make cells``)
     - 10,445
     - 10,405 (-40)
   * - clock tree, hold, port and ``scan_en`` cells (``make cells``)
     - 769, 1,594, 1,132 and 927
     - 769, 1,594, 1,132 and 927
   * - cell area (``cell_area_um2``)
     - 7,835.9 um2
     - 7,833.1 um2 (-2.7 um2)
   * - SLVT share (own check)
     - 4.3%
     - 4.8% (2,275 cells)
   * - clock skew, own check at SS, TT, FF
     - 53.6, 37.4, 28.8 ps (router's extraction)
     - 47.1, 32.1, 24.3 ps
   * - port-register skew at SS (sign-off)
     - 19.0 ps
     - 22.5 ps
   * - static IR drop (sign-off)
     - 1.62% (11.3 mV)
     - 1.62% (11.3 mV)
   * - global route overflow before detailed routing
     - 161 tracks on 161 edges
     - 161 tracks on 161 edges, the same global route

The repair saved 40 cells and 2.7 um2 against run r34 and cost 0.5 uW,
because 266 fewer cells went to LVT. The clock tree, hold, port and
``scan_en`` cells are those of run r34, since the layout is the same up to
detailed routing.

The spare cells and ties are those of run r34, 344 in 25 clusters, every
input tied and every output open (``make spares``). ``make cells`` and
``make repair-trace`` count 10,405 repair cells, among them 6
``eco_detour`` cells; the trace, now on the flow's SPEF, reads the worst
setup slack at SS as +15.8 ps. Before the trace set the built tree's flag,
its port budgets counted from the ideal clock edge in the router's timer,
and it read +9.5 ps on this layout from a port path; in runs r30 and r34
an inner path was worse, so their figures stand.

Hand-off views against sign-off
-------------------------------

``make views`` on this build read the Liberty views back within 1.8 ps at
SS and 1.5 ps at TT and FF, as in run r34, and compared the hand-off
netlist, SPEF and SDC of each mode and corner with the record run's
figures (``against_signoff.txt``, excerpt)::

   func SS: qrx_SS.spef against build/signoff/qrx
   worst setup 15.85 ps, sign-off 15.85 ps, difference -0.00 ps
   worst hold 20.97 ps, sign-off 20.97 ps, difference -0.00 ps
   wider: 887 worst setup endpoints, largest difference +0.000 ps at host_port.sample_wdata[18]$_DFFE_PP_/SI, against build/signoff/qrx/parasitics/SS.spef
   shift FF: qrx_FF.spef against build/signoff/qrx
   worst setup 277.95 ps, sign-off 277.95 ps, difference -0.00 ps
   worst hold 6.85 ps, sign-off 6.85 ps, difference +0.00 ps
   bad case router_extraction, which fails:
   FAIL worst setup -13.35 ps, sign-off 15.85 ps, difference -29.20 ps
   FAIL worst hold 19.58 ps, sign-off 20.97 ps, difference -1.39 ps
   FAIL setup rst_n to trn_ack_valid 27.68 ps, sign-off 37.70 ps, difference -10.02 ps

``make views`` on the release build of 7ab5653, against the release run's
sign-off, wrote ``readback.txt`` and ``against_signoff.txt`` byte for byte
as on the build of r36.

Each mode and corner compared 27 or 28 paths of sign-off's path reports,
and the largest difference was 0.05 ps (for example setup ``scan_en`` to
``host_engine.copy_gate.latch`` at shift SS, 1,778.25 against 1,778.2 ps),
the rounding of those reports to 0.1 ps. On this layout the router's
extractor, the set-up of release 1.3, would have read the worst setup slack
at SS 29.2 ps low.

Two faults of the comparison itself were found and mended before this
result. The first version read the single SDC of each mode that release
1.3's build had left in the views folder, and read the register-port paths
0.4 to 0.8 ps and the ``scan_en`` paths 2.5 ps off sign-off's; it now reads
the SDC of the mode and corner. The wider comparison took the slack of the
first path group that the timer returned and searched again while walking
the list of paths, and read 9,196 ps at ``reg_reset_sync.second``; it now
takes the least slack over the groups and collects the endpoints first.

``make scan-enable-paths`` (on the router's timer) reads the paths from
``scan_en`` in shift at setup +1,718.0 ps at SS and hold +5,092.7 ps at FF
on the flip-flops' SE pins, and +1,749.4 and +5,198.6 ps on the clock
gates' (run r34: +1,698.4 and +5,098.8 ps).

What was not run: no release before 1.4 was rebuilt. ``make cells``,
``make spares``, ``make repair-trace``, ``make scan-enable-paths`` and the
picture were run on the build of r36, whose final DEF the release run
rebuilt byte for byte.

Targets of release 1.4
----------------------

The table stood in the README while release 1.4 was the latest release.

.. list-table:: Targets of release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (r34)
     - Target
     - Release 1.4 (r36)
   * - worst setup and hold slack of each mode at SS, TT and FF, hand-off
       netlist, SPEF and SDC against sign-off
     - SS setup -12.2 ps against +13.4 ps
     - within 1 ps at every mode, corner and check
     - within 0.01 ps at every mode, corner and check (``make views``),
       met
   * - endpoints of sign-off's setup and hold path reports, hand-off views
       against sign-off; worst setup endpoints at SS
     - not measured
     - each within 1 ps; the largest difference over the worst few hundred
       reported
     - 27 or 28 paths a mode and corner, each within 0.05 ps, the
       rounding of the reports; 887 endpoints at func SS on sign-off's own
       SPEF, largest difference 0.000 ps, met
   * - flow's final worst setup and hold slack against sign-off
     - not compared
     - within 1 ps
     - the same to 0.001 ps at every mode and corner (own check
       ``final_timing``), met
   * - Liberty views read back on the hand-off SPEF
     - within 1.8 ps
     - within the present tolerance (3 ps), at every corner
     - within 1.8 ps at SS, 1.5 ps at TT and FF, met
   * - worst setup slack at SS (sign-off)
     - +13.4 ps
     - at least +13.4 ps
     - +15.9 ps (func), met
   * - hold slack at SS and FF in both modes (sign-off)
     - +7.0 ps
     - at least 0, margin as derived
     - +21.0 ps at SS, +6.9 ps at FF, margin 0 ps as derived in the
       specification, met
   * - standard-cell power on the workload at TT
     - 7.81 mW
     - at most 8.8 mW
     - 7.81 mW (+0.5 uW), met
   * - placed cells, spares included
     - 47,720
     - at most 48,000; spares reported apart
     - 47,680: 47,336 with a function and 344 spares and ties, met
   * - repair cells (``make cells``)
     - 10,445
     - at most 12,000, change against r34 reported
     - 10,405 (-40), met
   * - cell area (sign-off ``cell_area_um2``)
     - 7,835.9 um2
     - at most 7,900 um2
     - 7,833.1 um2, met
   * - spare cells
     - 281 and 63 ties in 25 clusters
     - as release 1.3, every input tied, every output open
     - 281 and 63 ties in 25 clusters, as placed in release 1.3 (CI's
       placed check, ``make spares``), met
   * - paths from ``scan_en`` in shift; repair cells in its tree
     - met; 0
     - met with no exception; 0
     - setup +1,718 ps at SS and hold +5,093 ps at FF (``make
       scan-enable-paths``, on the router's timer; sign-off reads the same
       setup path at +1,722 ps), no exception; 0 repair cells, met
   * - global route overflow before detailed routing
     - 161 tracks on 161 edges
     - listed as in release 1.3, new figure
     - 161 tracks on 161 edges, the global route of release 1.3 unchanged,
       at the foot of the centre region where the transport-engine pins
       enter (``signoff/pending``)

``make release-targets`` judges the repair cells and the overflow, which
the sign-off has no figure for; the power, cell and area targets are goals
of ``signoff/qrx.toml``.

.. image:: img/r36_routed.png
