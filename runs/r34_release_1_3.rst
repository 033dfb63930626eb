r34: release 1.3
================

Release 1.3 is a new layout of the RTL of c20f3d7 under the locked limits,
grade, functional constraints, outline, floorplan and power grid of
release 1.2. It carries 281 spare cells and 63 ties in 25 clusters, and
the shift constraints time ``scan_en`` from the falling edge of the shift
clock (runs r31 to r33). The layout of run r34 was built at 304a7bb.

Two whole sign-off runs made the release, one after the other. The record
run came first, since the release bars compare the run's figures with
``runs/signoff.csv``:

1. ``make signoff SIGNOFF_FLAGS=--record`` on the build of run r34 wrote
   the figures of this layout into ``runs/signoff.csv``, committed as
   fc2d05f, and ended::

      PASS  equiv        6 of 6 items passed
      PASS  rtl          7 of 7 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  lvs          7 of 7 items passed
      PASS  slack        42 of 42 items passed
      PASS  constrained  19 of 19 items passed
      PASS  sdc          23 of 23 items passed
      PASS  goals        6 of 6 items passed
      SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      own checks passed

2. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
   fc2d05f, the release commit of 1.3, with an empty build folder, rebuilt
   synthesis and the flow to GDS (the flow's stages took 795 s), with a
   final DEF byte for byte that of run r34, and ran the whole sign-off with
   the release bars (its last check ended 1,917 s after its start) and the
   own checks. The whole run took 51 minutes::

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

   Release 1.3 is signed off. The global route overflow stays listed in
   ``signoff/pending`` as the release 1.1 target that is still missed; it
   is judged by ``make release-targets``, not by the sign-off.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (r30)
     - Release 1.3 (r34)
   * - standard-cell power on the workload at TT
     - 7.765 mW (clock 2.16, sequential 2.93, combinational 2.67)
     - 7.805 mW (clock 2.19, sequential 2.94, combinational 2.68); the
       spare cells 7.5 uW of it (13 flops 7.1 uW, the rest leakage)
   * - power on the workload at TT, macros
     - 79.716 mW, 71.951 mW
     - 79.756 mW, 71.951 mW
   * - cells with a function (``make cells``)
     - 47,112
     - 47,376
   * - spare cells and ties (``make cells``)
     - none
     - 281 and 63, in 13 full and 12 channel clusters
   * - placed cells (``placed_cells``)
     - 47,112
     - 47,720
   * - repair cells (``make cells``)
     - 10,332
     - 10,445
   * - clock tree, hold, port and ``scan_en`` cells (``make cells``)
     - 765, 1,526, 1,053 and 927
     - 769, 1,594, 1,132 and 927
   * - cell area, utilization routed
     - 7,763.0 um2, 56.6%
     - 7,835.9 um2, 56.8%
   * - setup slack, worst of both modes and three corners
     - +24.2 ps (func, SS)
     - +13.4 ps (func, SS)
   * - hold slack, worst
     - +7.4 ps (FF)
     - +7.0 ps (shift, FF; func +7.0 ps)
   * - paths from ``scan_en`` in shift (``make scan-enable-paths``)
     - not timed (held at 1)
     - setup +1,698 ps at SS and +2,014 ps at FF, hold +5,099 ps at FF
       and +5,181 ps at SS; 9,500 SE pins and 59 test enables
   * - worst data transition at SS, clock-pin transition at TT
     - 88.9 ps, 31.2 ps
     - 86.4 ps, 29.7 ps
   * - port-register skew at SS
     - 18.5 ps
     - 19.0 ps (func), 22.5 ps (shift, all 9,411 registers behind
       ``scan_en`` against 500 ps)
   * - clock skew, own check at SS, TT, FF
     - 49.9, 33.3, 31.0 ps
     - 53.6, 37.4, 28.8 ps
   * - SLVT share (own check)
     - 4.1%
     - 4.3%
   * - static IR drop, of 0.7 V at TT
     - 0.89% VDD, 1.65% VSS (11.6 mV)
     - 0.89% VDD, 1.62% VSS (11.3 mV)
   * - signal wire length, vias
     - 819,519 um, 664,246 vias
     - 823,213 um, 667,819 vias
   * - global route overflow before detailed routing
     - 160 tracks on 159 edges
     - 161 tracks on 161 edges (``make release-targets``)
   * - repair cells in the ``scan_en`` tree
     - 0
     - 0
   * - throughput, decode latency
     - 424.2 Mpps, 6 cycles
     - 424.2 Mpps, 6 cycles
   * - lines, branches; mutants, control mutants
     - 99.73%, 99.47%; 28 of 30, 20 of 20
     - 99.73%, 99.47%; 28 of 30, 20 of 20

The equivalence check (final netlist against the synthesized one), the
comparison with the RTL, the gate simulations and LVS took the spares as
they are, with no entry for them. The comparison with the RTL proved all
but 214 of its 30,442 compare points and compared those, the gated tail
words and the head of ``decode.response_fifo`` among them, over random
cycles with no difference. CI's equivalence check proved the placed
netlist with the spares equal to the RTL (runs r31, r32 and r34).

Scan enable in shift
--------------------

With ``scan_en`` timed in shift, sign-off's ``slack``, ``constrained``,
``sdc``, ``clocks`` and ``exceptions`` passed in both modes at every
corner with no exception added (29 exceptions, one fewer than release 1.2,
whose shift mode held ``scan_en`` by case analysis). ``make
scan-enable-paths`` reads the hand-off netlist with its SPEF at SS and FF
and the shift constraints::

   corner SS
   scan flop SE   setup  9500 of  9513 pins timed, worst slack   1698.4 ps at host_port.sample_addr[0]$_DFFE_PP_/SE
   scan flop SE   hold   9500 of  9513 pins timed, worst slack   5180.8 ps at bank[3].macros.ac_write_q$_DFF_P_/SE
   clock gate SE  setup    59 of    59 pins timed, worst slack   1733.1 ps at forward.source_gate.latch/SE
   clock gate SE  hold     59 of    59 pins timed, worst slack   5345.5 ps at clockgate$_6/SE
   corner FF
   scan flop SE   setup  9500 of  9513 pins timed, worst slack   2014.4 ps at host_port.sample_addr[0]$_DFFE_PP_/SE
   scan flop SE   hold   9500 of  9513 pins timed, worst slack   5098.8 ps at bank[3].macros.ac_write_q$_DFF_P_/SE

The 13 SE pins left are those of the spare flops, which are tied. The
worst setup end is a flop of chain 16 on ``reg_clk``, timed from the
falling edge of ``clk`` (review finding T1). The ``scan_en`` tree took no
repair cell: traced from the port through the final DEF, it holds 910
buffers, every one of them built by the tree stage, and no other cell
(``make cells`` counts 927 with the 17 ``scan_out`` gates).

Worst setup path
----------------

The worst setup path at SS is now ``issue.rd_conn[0]`` to
``forward.return_rx[124]`` (+13.4 ps), with the clock at 257.7 ps at the
launch and 226.1 ps at the capture, 31.6 ps apart. The worst path of
release 1.2, ``issue.sta_select[3]`` to ``modify.fd_stb[14]``, reads
+24.3 ps on sign-off's SS parasitics of this layout, with the clock at
269.8 ps at the launch and 218.6 ps at the capture, 51.2 ps apart (r30:
+24.2 ps, 256 and 208 ps). The imbalance stays, and the spares did not
move it. One spare flop, ``spare_centre_0_SDFHx2_1_7``, hangs on the launch
register's leaf ``clknet_leaf_1_clock_tap_west_1``, 2.0 um from its
nearest sink, which adds its 0.45 fF pin and about 0.4 fF of wire to the
leaf, well under a picosecond of delay. Both arrivals moved by 11 to 14 ps
because the tree was built again from the new detailed placement, and the
path's slack is the same (+24.3 against +24.2 ps).

The hand-off SPEF comes from the flow's own extraction, on which the
same path reads -12.2 ps (``make repair-trace`` reports the worst setup
slack on it, as in release 1.2, where it read +2.5 ps against sign-off's
+24.2 ps). Sign-off's extraction is the one that signs off; a flat
timing of the chip on the hand-off SPEF will read the block's paths
pessimistically by up to about 25 ps.

Spare cells
-----------

``make spares`` lists the 344 spare cells and ties from the final DEF,
cluster by cluster, with their tie nets, and every output open. All 344
stand in the final DEF with the cell, place and orientation that the
stitch stage gave them (compared with its DEF), so no repair, sizing,
threshold-voltage swap or legalization touched them. CI's
placed check passed on them (293 + 63 before the channel flops were
dropped; 281 and 63 in r34), and ``make own-checks`` reported the 13 spare
flops apart from the 9,500 scan flops on the chains. The 13 spare flops
hang 0.7 to 60.8 um from the nearest sink of their leaf; the band's
ends, which hold few registers, are the farthest.

The layout pictures ``runs/img/r34_routed.png`` and the README's
``runs/img/qrx_layout_small.png`` are ``make picture-final`` of the build
of r34, with the spare clusters in the highlight colour, scaled down to
1200 and 700 pixels wide in 64 colours.

.. image:: img/r34_routed.png

Repair cells and overflow
-------------------------

``make release-targets``::

   pass repair cells (make cells): 10445, at most 12000
   FAIL global route overflow (tracks): 161, at most 0
   edges over capacity at global route: 161
   FAIL 1 of 2 targets missed

``make repair-trace``, with the views' SS parasitics, traced all 10,445
repair cells, the 10 detour repeaters of the routed-design repair among
them (10,433 ``load_slew``, 2 ``wire`` and 10 ``eco_detour``): 7,583 in
the centre, 714 in the north band and 2,148 in the banks' channels.

The global route ended 161 tracks over the adjusted capacity on 161 gcell
edges (M2 36, M3 5, M4 83, M6 37), 126 of them at the foot of the centre
region, between x = 140 and 260 um below y = 20 um, where the
transport-engine pins enter, as in release 1.2. Detailed routing ended
with no violation. The overflow stays listed in ``signoff/pending``.

Views
-----

``make views`` on the layout of r34, at 304a7bb and again on the release
build at 53fc9e0 with the same read-back, wrote the GDS, LEF, netlist,
SPEF, Liberty and SDC of both modes, each corner's timing view in a
session of its own, and read them back within 1.8 ps at SS, TT and FF (largest: clock
to output, late, +1.8 ps at ``reg_rdata[13]`` at SS). The shift view SDC
carries the input delay of ``scan_en`` with its reference register,
``commit_queue.slot[0].data[57]$_DFF_P_/CLK``.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed on fc2d05f in
about 12 minutes and on 53fc9e0 in about 14: the function checks, the
decode bound proof, the patched benches, the release target check's bad
case, the flow to the stitched placement with its checks and their bad
cases (the placed check counted 281 spares and 63 ties in 25 clusters),
the equivalence proof of the placed netlist with the spares, and the
early sign-off on the placed DEF.

What was not run
----------------

No change in metal was built or signed off on the spares. The releases
1.2, 1.1 and 1.0.1 were not rebuilt in this run.
