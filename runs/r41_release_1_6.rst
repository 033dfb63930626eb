r41: release 1.6
================

Run r41 lays out both grades again on the RTL of release 1.6, which mends
two faults of the commit pipeline (review findings C1 and C2), and signs
both off. The RTL is commit 5b3eaeb; the testbench, the model and their
patches are commit 018ed25. The constraints, the flow and its settings are
those of release 1.5.

What was run
------------

1. On a new machine, a clean clone of release 1.5's final main (9442e54)
   was built from an empty folder; its release grade's final DEF was
   release 1.4's byte for byte (sha256 72885f21...), so the flow repeats
   exactly here.
2. Synthesis and the flow of both grades from an empty build folder on the
   mended RTL, eight threads a stage, the two grades side by side, then the
   layout and timing checks of the sign-off (``--only``) on each.
3. The bench on the mended RTL with the old testbench, then with the
   testbench brought to the corrected rules; ``make bench-patches``.
4. ``make signoff SIGNOFF_FLAGS=--record`` on the release grade, then
   ``make signoff GRADE=fast SIGNOFF_FLAGS=--record``, one at a time.
5. ``make views`` for both grades, ``make cells``, ``make spares``,
   ``make scan-enable-paths``, ``make release-targets`` and ``make
   picture-final`` for both, ``make mutant-proofs``, ``make
   mutant-formal`` and ``make decode-bound``.
6. The release runs from a clean checkout of the release commit (below).

The faults
----------

C1. The connection checks in ``qrx_modify`` took bit 39 of the 40-bit
modular room ``limit - total - new``. That bit is the sign only while the
new bytes stay below 2^39 less the outstanding credit, and a stream credit
of 2^40 - 1 lets one frame bring up to 2^40 - 1 new bytes. With limit 1000
and total 0, a frame of 2^39 + 1001 new bytes left a room of 2^39 - 1,
bit 39 clear, and passed. The checks now also fail on a frame's new bytes
of 2^39 or more: ``end - highest`` for frame A and for frame B alone or
after A on another slot, and the bytes beyond frame A's end for frame B on
A's slot. The extra subtracts run beside the existing ones in MD, from the
same operands.

C2. The host-command effects wrote ``{valid, 0}`` and the limit for
``CONN_INIT`` and ``{open, credit}`` for ``STREAM_OPEN`` whatever the
context held, so a copy sent again after a register-port reset undid the
commits between the copies. Both now change only a closed context, read
through the same forwarding as every host op, and the ranges are cleared
only when the initialization takes effect. The closing commands were
already harmless, since a commit on a closed context changes nothing.

The old testbench failed 8 of its 12 runs on the mended RTL (it
initialized contexts in use again and expected them cleared, and its model
followed the old check). With the model and the bench brought to the
corrected rules, all 12 pass on the mended RTL, and on the RTL of release
1.5 the runs ``credit``, ``regreset`` and the three ``random`` runs fail::

   BENCH FAIL verdict of 2^39 + 1001 new bytes on slot 34 against a credit of 1000:
     got 00000000100c000a, expected 00000000500c000a
   BENCH FAIL verdict of a replay on connection 40 after CONN_INIT was sent again (packet 5077):
     got 00000000002811de, expected 00000000042811de

Layouts
-------

The mended RTL synthesized to 31,988 cells (release grade, against 32,518)
and 32,293 (fast grade). The flow closed both grades on its first pass,
with no change of setting. The release grade's worst setup path at SS is
now in the ACK fold (``modify.fd_leaving[35]`` to
``ack_fold.wr_bottom_third[5]``, +18.2 ps); the fast grade's is in the
forwarding (``forward.wr_source_a[21]`` to ``modify.fd_stb[50]``,
+30.0 ps). At the fast grade's clock tree stage the worst setup slack from
the forwarding selects was -72.2 ps, against -29.1 ps in run r39, and the
launch offset came to 83.9 ps (r39: 36.9 ps). After routing the selects
are 109.2 ps ahead of the tree's mean at SS, with 34.2 ps of setup slack
into them; why the offset grew so much was not analysed. The trunk
reroute found no jog in either grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release grade r40 (1.4 layout)
     - Release grade r41
     - Fast grade r40
     - Fast grade r41
   * - setup at SS; hold at FF (sign-off)
     - +15.9; +6.9 ps
     - +18.2; +5.2 ps
     - +34.7; +8.0 ps
     - +30.0; +5.4 ps
   * - standard-cell power at TT; total
     - 7.81; 79.8 mW
     - 7.64; 79.6 mW
     - 8.09; 82.0 mW
     - 8.04; 82.0 mW
   * - cell area
     - 7,833.1 um2
     - 7,734.9 um2
     - 7,825.6 um2
     - 7,792.4 um2
   * - placed cells; with a function
     - 47,680; 47,336
     - 46,235; 45,891
     - 47,752; 47,408
     - 46,759; 46,415
   * - repair cells
     - 10,405
     - 9,796
     - 9,633
     - 9,547
   * - IR drop at TT, VDD and VSS
     - 0.89, 1.62%
     - 0.89, 1.73%
     - 0.91, 1.79%
     - 0.91, 1.81%
   * - skew at SS (own check); SLVT share
     - 47.1 ps; 4.8%
     - 56.8 ps; 3.5%
     - 51.3 ps; 5.3%
     - 50.2 ps; 3.7%
   * - global route overflow
     - 161 on 161 edges
     - 79 on 78 edges
     - 39 on 39 edges
     - 66 on 66 edges
   * - throughput on the workload
     - 424.2 Mpps
     - 424.2 Mpps
     - 441.8 Mpps
     - 441.8 Mpps

Of the gcells that the router's congestion report lists, 57 of 73
(release) and 49 of 56 (fast) lie below y = 20 um, 51 and 46 of them
between x = 140 and 260 um, at the foot of the centre region where the
transport-engine pins enter; detailed routing ends with no violation in
both.

Sign-off records
----------------

``make signoff SIGNOFF_FLAGS=--record``::

   PASS  goals        6 of 6 items passed
         placed_cells 46235 (at most 48000); cell_area_um2 7734.9 (at most 7900)
         std_cell_power_mw 7.6406 (at most 8.8); bench_throughput_mpps 424.2 (at least 353)
   PASS  ir           drop/VDD 0.88729 %; drop/VSS 1.7293 % (at most 2)
   PASS  mutants      28 of 30 caught; control 20 of 20
   PASS  coverage     lines 99.729 %, branches 99.464 %
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff GRADE=fast SIGNOFF_FLAGS=--record``::

   PASS  goals        placed_cells 46759 (at most 49000); cell_area_um2 7792.4 (at most 8100)
                      std_cell_power_mw 8.0401 (at most 9.3); bench_throughput_mpps 441.8
   PASS  ir           drop/VDD 0.91157 %; drop/VSS 1.8059 % (at most 2)
   SIGNOFF PASS qrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two mutants that survive the bench are those of every release since
r10, and ``make mutant-proofs`` and ``make mutant-formal`` proved them
again on this RTL. The own checks passed for both grades; at SS::

   pass  clock clk skew: 56.8 ps over 9426 flops, limit 80 ps        (release)
   pass  SLVT share: 3.5%, 1627 of 46235 cells, limit 25%             (release)
   pass  clock clk skew: 50.2 ps over 9410 flops, limit 80 ps        (fast)
   note  clock clk offset issue.*_select*: 16 registers at 146.4 to 148.6 ps, 109.2 ps before
         the mean of the tree; worst setup slack into them 34.2 ps   (fast)
   pass  SLVT share: 3.7%, 1738 of 46759 cells, limit 25%             (fast)

Hand-off views
--------------

``make views`` for both grades read the views back within 1.0 ps
(release) and 0.9 ps (fast) at every mode and corner, against 3 ps, and
the hand-off netlist, SPEF and SDC read sign-off's figures within 0.05 ps
over 163 figures and 875 and 872 endpoints; every bad case failed, the
router's extraction among them (release: worst setup 4.01 against
18.17 ps). Mean arrival of ``clk`` at its registers at SS, TT and FF:
233.7, 171.7 and 136.8 ps (release) and 233.9, 171.7 and 137.0 ps (fast).

Other reports
-------------

* ``make spares``: 344 spare cells and ties in 25 clusters in both grades.
* ``make scan-enable-paths``: release setup +1,761.5 ps at SS and hold
  +5,108.0 ps at FF, fast +1,748.8 and +5,119.6 ps, no exception. A query
  of the final DEFs (not a committed check) found the ``scan_en`` trees'
  897 and 899 buffers all named ``scan_enable_*``.
* ``make release-targets``: repair cells pass in both grades, the global
  route overflow fails as listed in ``signoff/pending``.
* The layout pictures:

.. image:: img/r41_routed.png

.. image:: img/r41_fast_routed.png

What was not run
----------------

``make repair-trace`` and ``make path-classes`` were not run on these
layouts, and the routed-design repair's 15 ps aim was not derived again.
The cause of the larger launch offset of the fast grade was not read.

Release runs
------------

A clean clone of the release commit 8765891, with an empty build folder,
one sign-off at a time:

* ``make final`` and ``make final GRADE=fast`` (side by side) rebuilt both
  final DEFs byte for byte as on the record build (sha256 cc4d4796...
  release, de440c0d... fast).
* ``make signoff SIGNOFF_FLAGS=--release`` ended ``SIGNOFF PASS qrx: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
  record check comparing 18 figures with the committed rows, and the own
  checks passed.
* ``make signoff GRADE=fast SIGNOFF_FLAGS=--release`` ended ``SIGNOFF PASS qrx_fast:
  29 passed``, the record check again comparing 18 figures, and the own
  checks passed.
* ``make views`` on the release grade gave ``readback.txt`` and
  ``against_signoff.txt`` byte for byte as on the record build.
* CI (``.ci/run`` with an empty HOME on a clean clone) passed on 8765891
  in 757 s.
