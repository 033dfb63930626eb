r43: release 1.6.1, clock gates with a larger drive
===================================================

Run r43 lays out both grades again from the clock tree stage with a clock
repair that gives a slow clock gate a larger drive, and signs both off.
The RTL, the testbench, the constraints and the other flow settings are
those of release 1.6; the flow change is commit 00589bb and the own check's
new item commit 36dd8ec.

What was run
------------

1. On a new machine, a clean clone of main at eaccd64 was built from an
   empty folder (``make final`` for both grades, side by side); both final
   DEFs were release 1.6's byte for byte (sha256 cc4d4796... release,
   de440c0d... fast).
2. On those layouts, a timing session at SS with the final SPEF, in each
   mode (a probe, not a committed check), read the transition of every pin
   of every clock net against the SDC's ``set_max_transition -clock_path
   50``.
3. The clock repair changed (commit 00589bb) and both grades were built
   again from the clock tree stage, side by side.
4. ``make signoff SIGNOFF_FLAGS=--record`` on the release grade, then
   ``make signoff GRADE=fast SIGNOFF_FLAGS=--record``, one at a time; the
   own clock tree check, with its new item, on release 1.6's layouts and
   on the new ones.
5. ``make views``, ``make scan-enable-paths``, ``make cells``, ``make
   spares``, ``make release-targets`` and ``make picture-final`` for both
   grades. The pictures were reduced to 1,200 pixels wide with ImageMagick.
6. The release runs from a clean checkout of the release commit (below).

The misses
----------

On release 1.6's release grade, three pins of clock nets were over the 50
ps of clock nets at SS, in func and in shift alike::

   Pin                                    Limit    Slew   Slack
   clkbuf_0__11050_/A                     50.00   59.82   -9.82 (VIOLATED)
   modify.fd_gate.latch/GCLK              50.00   59.78   -9.78 (VIOLATED)
   clkbuf_2_0__f__11050_/A                50.00   50.56   -0.56 (VIOLATED)

Sign-off's clock check judges the registers' clock pins only (largest 27.6
ps at TT), and the own clock tree check timed no other clock pin, so
neither showed them. ``modify.fd_gate`` is the RTL's ``ICGx1`` gate in front
of the modify stage's result registers. The tree stage had left its net at
40.1 ps with the note that the gate had no larger size; the routed-design
repair then enlarged the root buffer behind it to ``BUFx24``, the
legalizer moved that buffer 8.5 um, over 12 rows, away from its place, and
the gate's net came to 59.8 ps. The repair's rounds found no larger size
for the gate or the ``BUFx24`` and ran to their limit of six, touching the
same two nets each time. The fast grade of release 1.6 had no pin over the
limit; its worst was 49.8 ps at ``clkbuf_0__11053_/A``, behind the RTL's
gate ``forward.return_ac_gate``.

The library holds ``ICGx2`` to ``ICGx5`` beside ``ICGx1``, with the same
clock pin load and one site more a step. The clock repair now steps a
gate through them where its own net is slow, keeping its flavor, and takes
a gate up with a buffer enlarged right behind it.

Layouts
-------

The tree stage enlarged six of the RTL's gates to ``ICGx2`` in the release
grade (``host_engine.copy_gate``, ``modify.fd_gate``,
``forward.return_ac_gate``, ``issue.rd_gate``, ``decode.bounds_gate``,
``decode.word_gate``), and in the fast grade seven of them to ``ICGx2``
and three gates of synthesis to ``ICGx5`` (LVT); the routed-design repair
enlarged no gate. Its rounds ended after three in both grades, against six
(release) and two (fast) in r41. The worst setup path of the release grade
is now the read of ``bank[3]``'s status macro (``st_select_a_q`` to
``st_macro``, +17.1 ps), a path through a macro with a typical view only;
the fast grade's is in the commit loop (``ack_fold.wb_rx[6]`` to
``modify.fd_stb[64]``, +30.6 ps). Final DEFs: sha256 8269ef5c... (release)
and ae3f3e25... (fast).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release grade r41
     - Release grade r43
     - Fast grade r41
     - Fast grade r43
   * - setup at SS; hold at FF (sign-off)
     - +18.2; +5.2 ps
     - +17.1; +8.1 ps
     - +30.0; +5.4 ps
     - +30.6; +4.6 ps
   * - worst edge at a clock net pin at SS (own check)
     - 59.8 ps, 3 pins over 50 ps
     - 44.3 ps
     - 49.8 ps
     - 44.8 ps
   * - largest clock-pin transition at TT (sign-off)
     - 27.6 ps
     - 28.1 ps
     - not recorded
     - 33.4 ps
   * - standard-cell power at TT; total
     - 7.64; 79.6 mW
     - 7.67; 79.6 mW
     - 8.04; 82.0 mW
     - 8.05; 82.0 mW
   * - cell area
     - 7,734.9 um2
     - 7,752.7 um2
     - 7,792.4 um2
     - 7,775.6 um2
   * - placed cells; with a function
     - 46,235; 45,891
     - 46,494; 46,150
     - 46,759; 46,415
     - 46,667; 46,323
   * - repair cells
     - 9,796
     - 9,761
     - 9,547
     - 9,439
   * - IR drop at TT, VDD and VSS
     - 0.89, 1.73%
     - 0.89, 1.74%
     - 0.91, 1.81%
     - 0.91, 1.83%
   * - skew at SS (own check); SLVT share
     - 56.8 ps; 3.5%
     - 44.2 ps; 3.7%
     - 50.2 ps; 3.7%
     - 50.5 ps; 4.4%
   * - global route overflow
     - 79 on 78 edges
     - 65 on 65 edges
     - 66 on 66 edges
     - 60 on 60 edges
   * - throughput on the workload
     - 424.2 Mpps
     - 424.2 Mpps
     - 441.8 Mpps
     - 441.8 Mpps

Of the 58 (release) and 54 (fast) gcells that the router's congestion
report lists, 50 and 38 lie below y = 20 um, 48 and 36 of them between x =
140 and 260 um, at the foot of the centre region where the
transport-engine pins enter; detailed routing ends with no violation in
both. The fast grade's 16 forwarding selects end 106.4 ps ahead of the
tree's mean at SS, with 41.1 ps of setup slack into them (r41: 109.2 and
34.2 ps); the tree stage derived the same offset of 83.9 ps.

Sign-off records
----------------

``make signoff SIGNOFF_FLAGS=--record``::

   PASS  electrical   slew/func/SS: 0 pins over; worst _33884_/B 0.08632 ns (at most 0.09)
   PASS  clocks       slew/func/TT: 28.103 ps (at most 50); 0 of 9517 pins over
   PASS  ir           drop/VDD 0.88729 %; drop/VSS 1.7374 % (at most 2)
   PASS  goals        placed_cells 46494 (at most 48000); cell_area_um2 7752.7 (at most 7900)
                      std_cell_power_mw 7.6685 (at most 8.8); bench_throughput_mpps 424.2 (at least 353)
   PASS  mutants      28 of 30 caught; control 20 of 20
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff GRADE=fast SIGNOFF_FLAGS=--record``::

   PASS  electrical   slew/func/SS: 0 pins over; worst load_slew81572/A 0.08633 ns (at most 0.09)
   PASS  ir           drop/VDD 0.91171 %; drop/VSS 1.8324 % (at most 2)
   SIGNOFF PASS qrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed for both grades. The clock tree check at SS::

   pass  clock net transition: worst 44.3 ps at clkbuf_leaf_2__11083_/A, limit 50 ps, 0 pins over   (release)
   pass  clock clk skew: 44.2 ps over 9426 flops, limit 80 ps                                     (release)
   pass  clock net transition: worst 44.8 ps at issue.rx_select\[0\]$_DFF_P_/CLK, limit 50 ps, 0 pins over (fast)
   pass  clock clk skew: 50.5 ps over 9410 flops, limit 80 ps                                     (fast)

At TT and FF the worst clock-net edges are 36.9 and 35.0 ps (release) and
37.4 and 35.6 ps (fast). The same check on release 1.6's layouts, on their
final SPEF::

   FAIL  clock net transition: worst 59.8 ps at clkbuf_0__11050_/A, limit 50 ps, 3 pins over:
         modify.fd_gate.latch/GCLK 59.8 ps, clkbuf_0__11050_/A 59.8 ps, clkbuf_2_0__f__11050_/A 50.6 ps   (release)
   pass  clock net transition: worst 49.8 ps at clkbuf_0__11053_/A, limit 50 ps, 0 pins over        (fast)

Its new drawn case, a hold buffer of the weakest drive on six flops, fails
at 96.1 ps, and a copy of it on a cell without a timing model fails on the
pin count.

Hand-off views
--------------

``make views`` for both grades read the views back within 0.9 ps
(release) and 1.0 ps (fast) at every mode and corner, against 3 ps, and
the hand-off netlist, SPEF and SDC read sign-off's figures within 0.05 ps
over 162 figures in each grade and within 0.000 ps over 880 and 875
endpoints; every bad case failed, the router's extraction among them
(release: worst setup -23.10 against 17.10 ps). Mean arrival of ``clk`` at
its registers at SS, TT and FF: 232.4, 170.9 and 136.3 ps (release) and
231.7, 170.3 and 135.8 ps (fast).

Other reports
-------------

* ``make scan-enable-paths``: release setup +1,758.5 ps at SS and hold
  +5,107.4 ps at FF, fast +1,736.1 and +5,119.5 ps, no exception. The own check
  of the ``scan_en`` tree found 897 and 899 buffers of its own.
* ``make spares``: 344 spare cells and ties in 25 clusters in both grades.
* ``make release-targets``: repair cells pass in both grades, the global
  route overflow fails as listed in ``signoff/pending``.
* The layout pictures:

.. image:: img/r43_routed.png

.. image:: img/r43_fast_routed.png

Release runs
------------

A clean clone of the release commit 787f2be, with an empty build folder,
one sign-off at a time:

* ``make final`` and ``make final GRADE=fast`` (side by side) rebuilt both
  final DEFs byte for byte as on the record build (sha256 8269ef5c...
  release, ae3f3e25... fast).
* ``make signoff SIGNOFF_FLAGS=--release`` ended ``SIGNOFF PASS qrx: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
  record check comparing 18 figures with the committed rows, and the own
  checks passed.
* ``make signoff GRADE=fast SIGNOFF_FLAGS=--release`` ended ``SIGNOFF PASS
  qrx_fast: 29 passed``, the record check again comparing 18 figures, and
  the own checks passed.
* CI (``.ci/run`` on a clean clone with an empty HOME) passed on 787f2be
  in about 1,060 s.

What was not run
----------------

``make repair-trace``, ``make path-classes`` and ``make launch-paths`` were
not run on these layouts, and the routed-design repair's 15 ps aim was not
derived again. The mutant proofs and the decode wait proof were not run
again, since the RTL is release 1.6's. The clock-net transitions of the
views' own SPEF were not read apart from the own check, which reads the
same extraction.
