r39: the fast grade, closed at the causes of its classes
=========================================================

Run r39 builds the fast grade (892 ps) of the frozen RTL (c20f3d7) with
three changes of its own, each made for a cause that a report of run r38
or of this run shows, and signs it off. The release grade's settings are
unchanged, and its build was checked against the unchanged flow (below).

Sign-off of the first build
---------------------------

The layout of run r38, rebuilt from commit 4330b95 with an empty build
folder, gave the same final timing as run r38 (setup +21.5 ps at SS, hold
+7.9 ps at FF). ``make signoff GRADE=fast SIGNOFF_FLAGS=--release`` on it
ended::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.582 ps (at most 50), spare_band_6_SDFHx2_1_7/CLK; 2 of 9517 pins over
   FAIL  goals        4 of 6 items passed
         fail placed_cells: 53267 (at most 49000)
         fail cell_area_um2: 8116 (at most 8100)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for qrx_fast
   SIGNOFF FAIL qrx_fast (not signed off): 26 passed; failed: clocks, goals, record

Every other check passed, the slack, IR drop, DRC and LVS among them, and
the standard cells took 8.142 mW on the workload at TT. The own checks
passed.

The reset bound (finding F3)
----------------------------

The reason written over the reset bounds is one core period from the reset
pin. The SDC gave ``rst_n`` and ``reg_rst_n`` their input delay of 0 from
the mean clock arrival at the registers, as every port budget has it, and
``-ignore_clock_latency`` on the bound takes no latency off an input delay
with a reference register. After the tree the bound therefore counted from
the mean arrival, 268.1 ps after the pin at SS, and left the reset paths
892 - 268 = 624 ps from the pin (path ``rst_n`` to
``commit_queue.read_index[1]``, -106.4 ps after the tree, run r38)::

   0.0  268.1 v input external delay
   0.0  268.1 v rst_n (in)
   ...
        977.7   data arrival time
        892.0   max_delay
        871.3   data required time
       -106.4   slack (VIOLATED)

The fast grade now starts the bounds at the pin, as their reason says
(``set_input_delay -clock clk 0``, without the reference register;
``reset_bound_start`` in ``constraints/speed_grade.tcl``). The release
grade keeps the start at the mean arrival, which is stricter than its
reason by that arrival, so that its build stays as released; a layout that
meets the stricter bound meets the reason too.

The forwarding selects (finding F2)
-----------------------------------

Read with the clock paths expanded, the worst path of the class (from
``issue.stb_select[3]`` to ``modify.fd_ac[48]``, -59.6 ps after the tree in
run r38) parts from its capture clock at the spine's root: the launch runs
through the west spine and five levels to 267.1 ps, the capture through the
centre tap, the gate of ``modify.fd_*`` and three levels. The late arrival
at ``modify.fd_*`` is 274 to 285 ps, later than the selects; the loss of 35
to 45 ps named in run r38 is the 5% early and 9.2% late derates on the two
uncommon branches, about 250 ps each, with 4.8 ps of common path credited.
A tree that balances them better cannot give it back; a launch nearer the
root can.

The clock tree stage of the fast grade now clocks the 16 selects
(``CTS_LAUNCH_ADVANCE``) from a point of the free clock near them, through
a chain of buffers of their own, by an intentional offset: the paths from
them need it to reach the setup margin, and the paths into them pay for it,
at most their setup slack less the same margin. In this run the stage
found the paths from the selects at -29.1 ps, which set a target of
223.5 ps against their mean of 262.6 ps; the worst slack into them was
125.4 ps (``issue.stb_select[3]``), which allowed no arrival before
151.6 ps. Its chain (``clknet_leaf_2_clock_tap_centre`` at 127.8 ps and two
buffers) brought them to a mean of 225.7 ps, an offset of 36.9 ps. After
the tree the class's worst is now a path that does not start at a select::

   class                 count     worst    median  depth    launch   capture  worst path
   port input               42     -50.1     -28.6   4-14          -     221.0  trn_ack_ready -> verdict.out_word[11]
   modify, forwarding      296     -32.3      -1.4  22-30      266.3     223.3  issue.md_number[11] -> modify.fd_stb[70]
   issue                     9     -13.5      10.1  17-25      267.7     106.3  commit_queue.read_index[3] -> issue.ad_gate.latch
   commit checks            23     -16.2       2.3  15-24      267.7     220.1  commit_queue.read_index[3] -> commit_queue.ready
   decode                   34     -26.0     -16.8  19-23      267.7     220.4  commit_queue.read_index[3] -> decode.head_entry[18]
   macro write               5       8.9      12.3  23-23      267.7     219.6  commit_queue.read_index[3] -> bank[2].macros.rx_address_q[5]

(``make path-classes GRADE=fast CLASS_STAGE=7_cts_tree CLASS_MARGIN=20`` on
the second build below; run r38's table read the same way gives
-106.4 ps on 92 port endpoints and -59.6 ps on 337 forwarding endpoints.)

The stage's own timing read the selects' paths at -29.1 ps where the
class table reads -59.6 ps on the saved tree of run r38. The difference
lies after the step: on that tree, ``issue.stb_select[3]`` drives the scan
input of its chain successor over a long wire (9.1 fF, a 104.5 ps edge and
94.0 ps at SS on its output), which the chains' ordering by the tree makes
later in the stage. That is open (finding F6).

The spare flops' clock (finding F4)
-----------------------------------

The spare flops take the nearest leaf of the free clock. In the north band
the nearest leaf sinks lay 47.1, 85.6 and 145.5 um from three of them, and
two of those edges broke the limit (run r38, and the sign-off above). In
the fast grade a spare flop farther than 40 um from every leaf
(``SPARE_CLOCK_REACH``) now gets a leaf of its own: a ``BUFx4`` beside it,
fed from the nearest pin of the tree above the leaves, the spine's nets
aside (``clock_spare_leaf_1`` to ``_3`` on ``clock_tap_west_4``,
``clock_tap_east_3`` and ``clock_tap_east_4``, 20.1, 6.0 and 20.8 um away).
A first version hung the flops on those tap nets directly, which made the
trunk nets leaves by the one definition of a trunk net; it was built once
(second build below) and replaced.

Builds
------

Each build ran the flow from the first stage that its change touched, at
the pinned thread counts, in a build folder of its own; figures are the
flow's final timing (one open-timer session a mode and corner) and
``make cells``.

.. list-table::
   :header-rows: 1

   * - Build
     - Changes against run r38
     - Setup SS
     - Hold SS / FF
     - Repair cells
     - Cells with a function
   * - r38
     - none
     - +21.5 ps
     - +26.2 / +7.9 ps
     - 15,655
     - 52,923
   * - first
     - reset bounds from the pin; a first launch step, which chose its
       chain by a fixed stage delay and moved the selects 15.3 ps later
     - +35.8 ps
     - +20.4 / +8.2 ps
     - 9,653
     - 47,334
   * - second
     - the launch step measured (selects 36.9 ps earlier); spare flops
       hung on tap nets directly
     - +32.3 ps
     - +24.3 / +8.2 ps
     - 9,652
     - 47,440
   * - third
     - spare flops on leaf buffers of their own
     - +32.8 ps
     - +24.1 / +7.9 ps
     - 9,649
     - 47,456
   * - fourth, signed off
     - the tree buffer that the offset left driving nothing removed
     - +34.7 ps
     - +23.2 / +8.0 ps
     - 9,633
     - 47,408

The reset bound was most of the repair: in the first build the clock tree
stage's setup repair met the margin by sizing alone (15,725 cells resized,
no buffer inserted, against 7,348 buffers in run r38). The launch offset
did not raise the final slack (+32.3 against +35.8 ps without it, where
the first build's selects were 15.3 ps late); the worst paths at the end
run elsewhere. It is kept for the class it closes after the tree, and its
gain at the routed stage is not shown by these runs.

The release grade
-----------------

The release grade was built from synthesis to the final DEF with these
changes in (the flow of commit dc23327, empty build folder) and beside it with
the unchanged flow of commit 4330b95, whose release build run r38 had
shown to equal run r36's final DEF byte for byte. The two final DEFs are
identical (sha256 72885f21...) and so are their final timing reports. The
release grade was not signed off again in this run.

The later change of commit 558e2a6 lies inside the launch step, which the
release grade does not run; the release grade was not built again after
it.

Sign-off of the third build
---------------------------

``make signoff GRADE=fast SIGNOFF_FLAGS=--record`` on the third build
ended ``SIGNOFF PASS qrx_fast: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The flow's final timing equalled
sign-off's at every mode and corner (setup +32.641 ps at SS, hold +7.892 ps
at FF), and every own check passed but one::

   trunk nets: clock nets with no register or macro among their loads, clock gates included
   FAIL  trunk clknet_leaf_2_clock_tap_west_1: not routed
   FAIL  clock trunk layers: 1 faults

All the sinks of that leaf were selects, so the launch step left its
buffer driving a net with no load, which the router leaves unrouted. The
step now removes a tree buffer that its move leaves driving nothing, up
the tree (commit 558e2a6), and the fourth build was made with it. Its rows
of ``runs/signoff.csv`` were not kept.

Sign-off of the fourth build
----------------------------

``make signoff GRADE=fast SIGNOFF_FLAGS=--record`` on the fourth build
(commit 558e2a6) wrote the fast grade's rows of ``runs/signoff.csv`` and
ended::

   figures: cell_area_um2=7825.6 power_mw=82.013 period_ns=0.892 setup_slack_ns=0.034675
            hold_slack_ns=0.008039 std_cell_power_mw=8.0916
   SIGNOFF PASS qrx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own clock tree check at SS (extracted) read a skew of 50.7 ps over
9,410 flops with the offset apart, and reported the offset::

   note  clock clk offset issue.*_select*: 16 registers at 206.8 to 210.4 ps, 61.6 ps before
         the mean of the tree; worst setup slack into them 110.4 ps

The own clock trunk check failed on this build, and is a listed miss::

   FAIL  trunk clknet_0_clock_tap_centre: 0.23 um of wire off M6 and M7 away from its pins,
         layers M1 M2 M3 M4 M5 M6 M7, first M5 at (189.36 80.00)

Its cause was not read in this run. The other own checks passed (scan
chains and both shift simulations, the reset simulations, the clock tree
at SS, TT and FF). The sign-off with the release bars
(``SIGNOFF_FLAGS=--release``) was not run on this build, and no hand-off
view of the fast grade was built.
