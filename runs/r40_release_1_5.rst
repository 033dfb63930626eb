r40: release 1.5
================

Run r40 closes the fast grade (892 ps) for release 1.5: it finds and
removes the cause of the clock trunk fault that run r39 left, builds and
reads back the hand-off views of both grades, and signs both grades off,
first on the build folder that made the changes and then from a clean
checkout of the release commit. The RTL stays at c20f3d7; the testbench,
its data files and the macro model are unchanged.

What was run
------------

1. Synthesis and the flow of both grades from an empty build folder on
   commit 179ef1e (run r39's final main), eight threads a stage, the two
   grades side by side. The release grade's final DEF was release 1.4's
   byte for byte (sha256 72885f21...). The fast grade's failed the own
   clock trunk check as in run r39 (below).
2. The trunk reroute (commit e6b887b) tried on the saved routed database,
   then the routed-design and final stages of both grades again.
3. ``make signoff SIGNOFF_FLAGS=--record`` on the release grade, then
   ``make signoff GRADE=fast SIGNOFF_FLAGS=--record`` on the fast grade,
   one at a time.
4. ``make views`` for both grades, after the read-back fix (commit
   590e151).
5. ``make spares``, ``make scan-enable-paths``, ``make repair-trace`` and
   ``make picture-final`` for the fast grade on the same build.
6. The release runs from a clean checkout of the release commit, below.

The trunk jog (finding F8)
--------------------------

The fast grade's layout of run r39 failed the own clock trunk check on
``clknet_0_clock_tap_centre``, 0.23 um of wire off M6 and M7 at
(189.36, 80.00) um. Read in the final DEF, the net runs on M6 from a leaf
buffer's pin at x = 186.4 um along the track at y = 80.080 um and joins the
trunk's long M6 wire on the next track, y = 80.016 um, at x = 189.3 um. It
changes track through a via stack down to M4 and up again (M5 0.06 um, M4
0.10 um), 2.9 um from its nearest pin. The trunk's non-default rule wants
64 nm of space, a whole M6 track, on each side, and both neighbouring
tracks were taken: ``net84714`` on y = 80.144 um from x = 189.9 um and
``clknet_0__11063_`` on y = 79.952 um between 187.8 and 188.4 um, with
``_05472_`` holding the M7 track above the jog (x = 189.264 um). The router
had no room to change track on M6 or M7 and went below.

The routed-design stage now finds a trunk's shapes off M6 and M7 farther
than 1 um from each of its pins, which is the rule of the own check, and
routes that trunk again with every net whose M6 or M7 wire lies within 3 um
of a jog (``TRUNK_PIN_REACH``, ``TRUNK_JOG_CLEARANCE``,
``flow/trunk_jogs.tcl``). On the saved routed database of run r39 it found
seven shapes of the one jog, took 142 nets, and its detailed route ended
with no violation in 8 s and no jog left. In the full stage the same
happened, and the own check passed::

   trunk layers M6 M7, lower shapes only within 1.0 um of a pin of the net
   pass  clock trunk layers: 0 faults

The flow's own count of trunk wire (``clock_trunk_layers.txt``) reads 265
trunk nets, 7,660.3 um on M6 and M7, 65.2 um off them in pin access, the
longest piece 0.57 um. The release grade has no jog, so the step does
nothing there; its final DEF stayed byte for byte release 1.4's.

The rerouted wires moved the fast grade's sign-off slack by less than
0.1 ps (setup +34.690 ps at SS against +34.675 ps on run r39's fourth
layout, hold +8.018 ps at FF against +8.039 ps), and ``make cells`` counts
the same cells as run r39.

The views' read-back (finding F9)
---------------------------------

``make views`` had not been run since the grade variable came in (run
r38). On this run it stopped at the first read-back of either grade::

   Error: views_readback.tcl, 166 can't read "core_period": no such variable

The model SDC now takes the clock period from the speed grade's file, and
the read-back took only the ``create_clock`` line from it. The read-back
now sources the copy of that file beside the model SDC. After the fix the
fast grade's views read back within 1.0 ps at every mode and corner
(tolerance 3 ps), and the bad cases failed as they must.

Class tables
------------

Before: the fast grade's first build (run r38) after the clock tree, read
by ``make path-classes GRADE=fast CLASS_STAGE=7_cts_tree CLASS_MARGIN=20``
(record of run r39): -106.4 ps on 92 port endpoints (the reset bound,
finding F3) and -59.6 ps on 337 endpoints of the forwarding class (F2).

After: the release layout of the fast grade, routed and repaired, read by
``make path-classes GRADE=fast CLASS_STAGE=10_eco CLASS_MARGIN=60`` on the
stage's SPEF (sign-off's extraction). No setup endpoint lies within 20 ps,
so the margin of the table is 60 ps::

   setup endpoints of 10_eco at SS within 60 ps of slack, 565 found, clocks propagated
   class                 count     worst    median  depth    launch   capture  worst path
   port input               41      46.5      53.2   6-14          -     219.8  cry_dec_rsp_ready -> decode.ready
   forwarding, return       10      34.7      51.0  17-21      259.8     225.6  issue.rd_conn[1] -> forward.return_ac[29]
   modify, forwarding      344      36.8      41.8  19-30      267.6     228.5  ack_fold.wb_rx[71] -> modify.fd_stb[28]
   issue                    53      36.1      48.5  17-24      261.7     226.6  issue.ad_b_offset[1] -> issue.rd_b_end[36]
   commit checks            59      37.0      43.2  17-22      282.2     230.3  modify.fd_leaving[23] -> ack_fold.wr_run_found[2]
   decode                   46      37.2      45.2  17-25      270.2     219.1  decode.word_largest[2] -> decode.bounds_lower[60]
   macro write              12      36.2      45.7  16-21      260.2     220.3  bank[3].macros.st_select_b_q -> bank[3].macros.st_macro.macro

Every class but the port inputs lies within 2.5 ps of the worst. The
launch arrivals of the worst paths stay 34 to 52 ps later than their
capture arrivals; the classes now meet that with 34.7 ps to spare.
The routed-design repair acted on one endpoint
(``forward.return_ac[29]``), where a detour split left it under its
15 ps aim on the router's timer; it resized two cells.

Global route overflow
---------------------

The fast grade's global route left 39 tracks over the adjusted capacity on
39 gcell edges (``make release-targets GRADE=fast``), the same as run r39.
The congestion report's 32 markers hold 36 of the tracks below y = 20 um
and 30 of them between x = 140 and 260 um, at the foot of the centre
region where the transport-engine pins enter, the place of the release
grade's overflow. Detailed routing ends with no violation.

Sign-off records
----------------

``make signoff SIGNOFF_FLAGS=--record`` on the release grade's layout
(final DEF of release 1.4) ended::

   figures: ... cell_area_um2=7833.1 power_mw=79.757 period_ns=0.943 setup_slack_ns=0.01585
            hold_slack_ns=0.006851 ... std_cell_power_mw=7.8057
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the release grade's rows of ``runs/signoff.csv`` unchanged. The
own checks passed. ``make signoff GRADE=fast SIGNOFF_FLAGS=--record`` on
the fast grade's layout ended::

   PASS  clocks       16 of 16 items passed
         slew/func/TT 34.454 ps (at most 50), issue.sta_select[1]/CLK; 0 of 9517 pins over
   PASS  goals        6 of 6 items passed
         placed_cells 47752 (at most 49000); cell_area_um2 7825.6 (at most 8100)
         std_cell_power_mw 8.0922 (at most 9.3); bench_throughput_mpps 441.8 (at least 353)
   PASS  ir           2 of 2 items passed
         drop/VDD 0.91157 %; drop/VSS 1.79 % (at most 3)
   figures: ... power_mw=82.013 period_ns=0.892 setup_slack_ns=0.03469 hold_slack_ns=0.008018
   SIGNOFF PASS qrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its rows of ``runs/signoff.csv`` are committed (ae43a8a). The own checks
passed, the trunk check among them; the clock tree check at SS read::

   pass  clock clk skew: 51.3 ps over 9410 flops, limit 80 ps
   note  clock clk offset issue.*_select*: 16 registers at 207.4 to 211.0 ps, 62.3 ps before
         the mean of the tree; worst setup slack into them 111.1 ps
   pass  SLVT share: 5.3%, 2526 of 47752 cells, limit 25%

Hand-off views
--------------

``make views`` and ``make views GRADE=fast`` (two sessions of three
threads each) built every view of both grades after finding F9 was fixed.
The fast grade's Liberty views read back within 1.0 ps at every mode and
corner and the release grade's within 0.9 ps, against the tolerance of
3 ps; every bad case failed. The hand-off netlist, SPEF and SDC of each
mode and corner read sign-off's figures within 0.05 ps for both grades,
over 163 compared figures each and the 884 (fast) and 887 (release) worst
setup endpoints at func SS, and the router's extraction failed the
comparison as it must (fast grade: worst setup 14.60 against 34.69 ps).
The mean arrival of ``clk`` at its registers, written at the head of each
hand-off SDC, is 248.5, 182.2 and 144.6 ps at SS, TT and FF in the fast
grade and 241.1, 177.6 and 141.7 ps in the release grade.

Other reports of the fast grade
-------------------------------

* ``make spares``: 344 spare cells and ties in 25 clusters.
* ``make scan-enable-paths``: setup +1,729.7 ps at SS and hold +5,115.2 ps
  at FF at the scan flops' SE pins, all 59 clock gates timed, no
  exception. A query of the final DEF (not a committed check) found the
  ``scan_en`` tree's 896 buffers all named ``scan_enable_*``, so no repair
  cell lies in it; the release grade's tree has 910.
* ``make repair-trace`` traced the repair cells to their paths.
* The layout picture:

.. image:: img/r40_fast_routed.png

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release grade, release 1.4 (r36)
     - Fast grade (r40)
   * - core clock in func
     - 943 ps
     - 892 ps
   * - worst setup at SS; hold at FF (sign-off)
     - +15.9 ps; +6.9 ps
     - +34.7 ps; +8.0 ps
   * - standard-cell power on the workload at TT
     - 7.81 mW
     - 8.09 mW
   * - placed cells (sign-off's goal); cells with a function
     - 47,680; 47,336
     - 47,752; 47,408
   * - repair cells (``make cells``)
     - 10,405
     - 9,633
   * - cell area
     - 7,833.1 um2
     - 7,825.6 um2
   * - SLVT share
     - 4.8%
     - 5.3%
   * - clock skew at SS (own check)
     - 47.1 ps
     - 51.3 ps, the selects 62.3 ps ahead apart
   * - static IR drop
     - 1.62%
     - 1.79%
   * - global route overflow
     - 161 tracks on 161 edges
     - 39 tracks on 39 edges
   * - hand-off views against sign-off
     - within 0.01 ps
     - within 0.05 ps

The release grade's figures in this run are those of release 1.4, on the
same final DEF.

Release runs
------------

From a clean clone of the release commit e9bebe0 with an empty build
folder, the two grades were built side by side (eight threads a stage) and
signed off one at a time with the release bars:

1. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the release grade from
   synthesis; its final DEF was release 1.4's byte for byte (sha256
   72885f21...). It ended::

      PASS  slack        42 of 42 items passed
      PASS  clocks       16 of 16 items passed
      PASS  goals        6 of 6 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

2. ``make signoff GRADE=fast SIGNOFF_FLAGS=--release`` on the fast grade,
   built in the same checkout with a final DEF byte for byte that of the
   record run above (sha256 0fde0c90...), ended::

      PASS  slack        42 of 42 items passed
      PASS  ir           2 of 2 items passed
      PASS  drc          3 of 3 items passed
      PASS  clocks       16 of 16 items passed
      PASS  goals        6 of 6 items passed
      PASS  record       18 of 18 items passed
      figures: ... cell_area_um2=7825.6 power_mw=82.013 period_ns=0.892 setup_slack_ns=0.03469
               hold_slack_ns=0.008018 ...
      SIGNOFF PASS qrx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

3. ``make views`` for each grade in that checkout wrote ``readback.txt``
   and ``against_signoff.txt`` byte for byte as on the build of ae43a8a
   (read-back within 1.0 ps for the fast grade and 0.9 ps for the release
   grade, sign-off's figures within 0.05 ps for both), with the same LEF,
   netlist, Liberty and SDC files.
4. ``make cells``, ``make repair-trace``, ``make spares`` and ``make
   scan-enable-paths`` for the fast grade in that checkout gave the figures
   above (9,633 repair cells, 47,408 cells with a function, 344 spare
   cells and ties in 25 clusters, ``scan_en`` setup +1,729.7 ps at SS and
   hold +5,115.2 ps at FF).
5. CI (``.ci/run`` on a clean clone of e9bebe0 with an empty HOME) passed
   in 878 s.

Release 1.5 is signed off in both grades.
