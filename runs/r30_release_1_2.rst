r30: release 1.2
================

Release 1.2 is a new layout of the RTL of c20f3d7 under the locked limits,
grade, constraints, outline, floorplan and power grid of release 1.1.
Synthesis gates the clocks of the FIFO tail words that the RTL leaves on
the free clock (run r20), the ``scan_en`` tree is built anew (runs r21 to
r26), and the flow's repairs changed in three places (runs r27 to r30).
The layout of run r30 was built at 022d383.

Two whole sign-off runs made the release, one after the other:

1. ``make signoff SIGNOFF_FLAGS=--record`` on the build of run r30, at
   8d37c2b, wrote the figures of this layout into ``runs/signoff.csv``,
   committed as 71c1a43, and ended::

      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      PASS  power        4 of 4 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  clocks       16 of 16 items passed
      PASS  drc          3 of 3 items passed
      PASS  goals        6 of 6 items passed
      SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      own checks passed

2. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
   71c1a43, the release commit of 1.2, with an empty build folder,
   rebuilt synthesis and the flow to GDS (about 15 minutes), with a final
   DEF byte for byte that of run r30, and ran the whole sign-off with the
   release bars in about 45 minutes and the own checks in about 6::

      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      PASS  rtl          7 of 7 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  clocks       16 of 16 items passed
      PASS  goals        6 of 6 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

   Release 1.2 is signed off. The global route overflow stays listed in
   ``signoff/pending`` as the release 1.1 target that is still missed;
   it is judged by ``make release-targets``, not by the sign-off.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19)
     - Release 1.2 (r30)
   * - standard-cell power on the workload at TT
     - 9.169 mW (clock 2.59, sequential 4.01, combinational 2.58)
     - 7.765 mW (clock 2.16, sequential 2.93, combinational 2.67)
   * - power on the workload at TT, macros
     - 81.121 mW, 71.952 mW
     - 79.716 mW, 71.951 mW
   * - flops on the free clock (synthesis register report)
     - 1,393
     - 559
   * - cells after synthesis
     - 33,077
     - 32,518
   * - cells with a function (``placed_cells``)
     - 47,248
     - 47,112
   * - repair cells (``make cells``)
     - 9,873
     - 10,332
   * - clock tree, hold, port and ``scan_en`` cells (``make cells``)
     - 758, 1,953, 1,000 and 596
     - 765, 1,526, 1,053 and 927
   * - cell area, utilization routed
     - 7,783.5 um2, 56.7%
     - 7,763.0 um2, 56.6%
   * - setup slack, worst of both modes and three corners
     - +20.7 ps (func, SS)
     - +24.2 ps (func, SS)
   * - hold slack, worst
     - +8.8 ps (FF)
     - +7.4 ps (FF)
   * - worst data transition at SS, clock-pin transition at TT
     - 89.6 ps, 27.1 ps
     - 88.9 ps, 31.2 ps
   * - port-register skew at SS
     - 15.8 ps
     - 18.5 ps
   * - clock skew, own check at SS, TT, FF
     - 41.0, 28.6, 23.2 ps
     - 49.9, 33.3, 31.0 ps
   * - SLVT share (own check)
     - 4.8%
     - 4.1%
   * - static IR drop, of 0.7 V at TT
     - 0.89% VDD, 1.94% VSS (13.6 mV)
     - 0.89% VDD, 1.65% VSS (11.6 mV)
   * - signal wire length, vias
     - 796,049 um, 641,734 vias
     - 819,519 um, 664,246 vias
   * - global route overflow before detailed routing
     - 66 tracks on 66 edges
     - 160 tracks on 159 edges (``make release-targets``)
   * - repair cells in the ``scan_en`` tree
     - 13
     - 0
   * - throughput, decode latency
     - 424.2 Mpps, 6 cycles
     - 424.2 Mpps, 6 cycles
   * - lines, branches; mutants, control mutants
     - 99.73%, 99.47%; 28 of 30, 20 of 20
     - 99.73%, 99.47%; 28 of 30, 20 of 20

The sign-off's comparison with the RTL proved the next state of 9,291 of
the 9,504 registers and compared the other 213, the gated tail words and
the head of ``decode.response_fifo``, in 64 random runs of 20,000 cycles
with no difference. CI's equivalence check proves the whole placed netlist
with the inserted gates equal to the RTL.

Power by register group
-----------------------

``make register-power`` on this layout, with the power report by instance
of the first run: the 834 flops behind the 15 inserted gates take 18.2 uW
and their leaves 1.1 uW (1,504 uW on the layout of release 1.1), the 15
gates 6.5 uW in all, and the 559 flops left on the free clock 685.4 uW with
311.1 uW of leaf share. Every ``SDFHx1`` flop together takes 2.88 mW
(3.89 mW in release 1.1) and the leaf buffers (``BUFx6f``) 1.22 mW (1.59
mW). The ``scan_en`` tree takes 6.3 uW, nearly all leakage, since the
enable is static on the workload. The standard cells come to 7.765 mW, so
no further power measure was taken. The leaves behind the new gates, the
threshold voltage of cells with slack (the flow's LVT pass took 6,933
cells) and the remaining repair were read again and left as they are,
because the target is met by 1.04 mW.

Worst paths and tree levels
---------------------------

The worst setup path at SS runs from ``issue.sta_select[3]`` to
``modify.fd_stb[14]`` with +24.2 ps. It launches from a free-clock flop
eight buffer levels down the west side of the spine, at 256.3 ps, and
captures behind ``modify.fd_gate`` seven levels down, at 208.1 ps, so the
imbalance of release 1.1 (263 against 202 ps) remains at 48 ps. Neither
end is behind an inserted gate. The flops behind the inserted gates sit
nine levels down (the gate and two buffers behind it), and they are the
latest clock pins at TT and FF, which raised the own check's skew to 33.3
and 31.0 ps. The gating checks of the 15 inserted gates, read by the flow
on its own extraction in func, have +62.5 ps of setup at SS
(``clockgate$_15``) and +71.8 ps of hold at FF (``clockgate$_1``); the
sign-off's setup and hold checks of every mode and corner include them.

Scan enable tree
----------------

The tree of 910 cells took no repair cell (the cells of the routed
database that hang in the tree but are not its own: none). Its 9,559
loads include the test enables of the 44 RTL gates and the 15 inserted
ones. The scan shift simulation of the routed netlist passed on all 17
chains, and with the test enable of ``clockgate$_1`` tied low failed on
chains 9, 10 and 11, the chains that hold the flops behind that gate.

Global route overflow
---------------------

The global route ends 160 tracks over the adjusted capacity on 159 gcell
edges (M2 33, M3 3, M4 82, M5 1, M6 40, M7 1), none short of real tracks,
at the foot of the centre region between x = 150 and 250 um below y =
20 um, where the transport-engine pins enter, with a few edges at the pin
channels of banks 1 and 2. On the gated layouts of runs r20 to r30 it
moved between 150 and 482 tracks with small changes of the tree and the
repairs, always there. Detailed routing ends with no violation.

.. image:: img/r30_overflow.png

Views, cells, targets and repair trace
--------------------------------------

These ran on the checkout of 71c1a43 and the build of the first run.

``make views`` wrote every view and read them back at SS, TT and FF, one
corner a session, and each of its four bad inputs failed for its reason.
The view and the layout agree within 0.0 ps on setup and hold at every port
and corner; the late delay arcs are up to 1.9 ps long (``trn_ack_data[64]``
at SS), for the grade's cell derate on the wires inside an arc, and the
early ones within 0.3 ps. The integration notes (Read-back) give the table.

``make cells`` gave, by class: macros 12, taps and end caps 8,466, clock
tree 765, hold 1,526, port buffers 1,053, timing and slew repair 10,332
(18 of them the detour repeaters of the routed-design repair), scan enable
and outputs 927, logic 32,509; 47,112 with a function. ``make
release-targets`` gave::

   pass repair cells (make cells): 10332, at most 12000
   FAIL global route overflow (tracks): 160, at most 0
   edges over capacity at global route: 159
   FAIL 1 of 2 targets missed

``make repair-trace``, with the views' SS parasitics, traced the 10,314
cells that the repair names as its own (10,303 ``load_slew`` and 11
``wire``, no ``rebuffer``, ``remap`` or ``split``); the 18 detour repeaters
are not among the names it traces. 7,470 lie in the centre, 715 in the
north band and 2,129 in the banks' channels. Its worst setup slack is 2.5
ps on those parasitics, which leave out via resistance; 536 cells lie on
paths within 50 ps of it, 1,229 repair local loads, 6,660 long reaches and
1,889 trees of more than eight leaves. None sits on the ``scan_en`` tree.

.. image:: img/r30_routed.png

Releases 1.1 and 1.0.1 still build
-----------------------------------

A clean checkout of afa7efe with an empty build folder was built again to
GDS in run r20, and sign-off's power on it gave 9.169 mW in the standard
cells, as in run r19. ``make gds`` on a clean checkout of 13a6778 with an
empty build folder, during this run, rebuilt release 1.0.1 to GDS, and
``make cells`` on it gave 53,881 cells with a function, as in run r17.
Neither whole sign-off was run again.

CI
--

``.ci/run`` on a clean clone of 6e7113d, which differs from 71c1a43 in
documents only, with an empty home folder, passed in about 16 minutes: the
functional sign-off checks, ``make decode-bound``, ``make bench-patches``,
``make release-targets-bad``, the flow through the stitched global
placement with its checks, the equivalence proof of the placed netlist
with the inserted gates against the RTL (equivalent, exit 0), and the early
sign-off on the placed DEF.

Not run
-------

The gating checks were read by name for the inserted gates in func only;
shift mode and the RTL's gates rest on the sign-off's setup and hold
checks. The shift-to-capture change of ``scan_en`` is not timed, as in
release 1.1 (review finding G3).
