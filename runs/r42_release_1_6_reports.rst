r42: reports on the layouts of release 1.6
==========================================

Run r42 reads the layouts of release 1.6 (run r41) with the reports that
run r41 left out: the repair cells traced to their paths, the path classes
of the routed layouts, the fast grade's launch offset, which grew from
36.9 ps (runs r39 and r40) to 83.9 ps, and a new own check of the
``scan_en`` tree. No layout, constraint or setting was changed: the
layouts are those that run r41 signed off, and the whole sign-off passed
again on them here.

What was run
------------

1. On a new machine, ``make final`` and ``make final GRADE=fast`` side by
   side (six threads a stage each) from an empty build folder, at commit
   b0ca54d, whose RTL, constraints and flow are those of release 1.6
   (8765891). Both final DEFs were run r41's byte for byte (sha256
   cc4d4796... release grade, de440c0d... fast grade), in 13.9 and 14.4
   minutes.
2. ``make repair-trace`` on both grades.
3. ``make path-classes CLASS_STAGE=10_eco CLASS_MARGIN=40`` (release
   grade), ``make path-classes GRADE=fast CLASS_STAGE=7_cts_tree
   CLASS_MARGIN=20`` and ``make path-classes GRADE=fast CLASS_STAGE=10_eco
   CLASS_MARGIN=60``, and the release grade's classes again on ``final``;
   then, after the fix to the scripts' order below, all three again.
4. ``make launch-paths GRADE=fast`` at ``6_detail_place`` (ideal clocks)
   and ``7_cts_tree`` (the tree as built, the offset included), on this
   build and on a build of release 1.5 (commit e9bebe0) made to the clock
   tree stage for the fast grade, with the script of commit 456bf6d run
   there from a copy (at ``6_detail_place`` that of 12b0424, which reads
   the same before the tree). The clock tree stage of that build logged the
   figures of runs r39 and r40: a worst slack of -29.1 ps from the
   selects and an offset of 36.9 ps.
5. ``make own-scan-enable-tree`` on both grades and ``make
   own-scan-enable-cases``.
6. ``make signoff`` on the release grade, then ``make signoff GRADE=fast``
   (no ``--record`` or ``--release``), one at a time, at commit a3731a5.
7. ``make views`` on the release grade, after its sign-off.

Repair cells
------------

``make repair-trace`` traced every repair cell of both layouts to its
paths on the flow's SPEF (summary, excerpt)::

   release grade                          fast grade
   repair cells 9796                      repair cells 9547
   load_slew 9782, wire 12, eco_detour 2  load_slew 9521, wire 10, eco_detour 16
   region centre 6933 north 750 banks 2113  centre 6672 north 741 banks 2134
   worst setup slack 17.8 ps              worst setup slack 29.8 ps
   group critical 255  local 1150         group critical 723  local 848
   group long 6568     tree 1823          group long 6245     tree 1731
   chain longest 10                       chain longest 11

The repair is almost all slew buffers (``load_slew``), about 70% of them
in the centre region. The routed-design repair left 2
detour cells in the release grade and 16 in the fast grade, 10 of those on
paths within 50 ps of the worst. The trace's worst setup slacks read 0.4 ps
(release) and 0.2 ps (fast) under sign-off's +18.2 ps and +30.0 ps.

Path classes
------------

The first reading of the release grade's classes put the port path from
``rst_n`` to ``cry_cmt_ready`` at +11.7 ps, where the final timing of the
same layout and SPEF in the open timer reads +27.3 ps and ``make
repair-trace``, in the same timer as the class table, read no path under
+17.8 ps. The report of that path showed the cause: its input delay
started at 279.8 ps, against 257.1 ps in the final timing. The port
budgets start at the mean clock arrival, which the constraints take as
they are read, and ``scripts/path_classes.tcl`` read them before the
parasitics; read again after the SPEF, the start is 261.1 ps and the path
+30.3 ps. The script (and ``scripts/launch_paths.tcl``) now read the
constraints again on the parasitics once the tree is built, and every
table below comes from the corrected scripts. The routed-design stage
also reads its constraints before its SPEF, in a session with both
corners; there the start came out 259.2 ps before the SPEF and 260.8 ps
after it, so that stage read the port paths of this layout within 1.6 ps
(a probe of the stage's order, not a committed check).

Release grade, routed and repaired (``10_eco``, on the stage's SPEF)::

   setup endpoints of 10_eco at SS within 40 ps of slack, 84 found, clocks propagated
   class                 count     worst    median  depth    launch   capture  worst path
   port input                6      30.3      35.0   7-15          -         -  rst_n -> cry_cmt_ready
   issue                    42      31.6      38.2  23-25      255.3     212.5  issue.rd_a_end[0] -> issue.md_max_end[2]
   commit checks            14      17.8      29.0  18-23      275.7     210.0  modify.fd_leaving[35] -> ack_fold.wr_bottom_third[5]
   decode                   21      31.4      33.0  21-28      252.4     199.1  decode.word_length[0] -> decode.bounds_upper[61]
   host                      1      34.2      34.2  22-22      247.3     214.8  issue.host_barrier[4] -> host_engine.state[0]

The worst path is the commit checks' at +17.8 ps, 0.4 ps under sign-off's
+18.2 ps on the same path; the port path reads 3.0 ps over the final
timing's, inside the 7.5 ps by which this timer has read single endpoints
off sign-off's (run r35).

Fast grade, routed and repaired::

   setup endpoints of 10_eco at SS within 60 ps of slack, 526 found, clocks propagated
   class                 count     worst    median  depth    launch   capture  worst path
   port input               53      33.3      43.7   6-13          -     218.1  trn_ack_ready -> verdict.event_queue.tail_count[2]
   forwarding, return       13      34.0      47.3  16-22      253.6     212.2  issue.rd_conn[0] -> forward.return_ac[80]
   modify, forwarding      254      29.8      37.6  18-30      263.1     206.5  issue.md_a_end[3] -> modify.fd_stb[23]
   issue                    43      32.3      43.7  15-24      252.8     208.2  commit_queue.read_index[3] -> issue.event_credit[2]
   commit checks            57      33.2      46.3  17-23      252.8     207.9  commit_queue.read_index[0] -> commit_queue.ready
   decode                   77      32.6      46.7  18-25      247.5     198.3  decode.word_length[1] -> decode.bounds_minus[56]
   macro write              28      45.5      51.0  16-24      252.8     209.3  commit_queue.read_index[0] -> bank[2].macros.rx_address_q[3]
   host                      1      51.8      51.8  24-24      260.8     211.7  commit_queue.read_index[2] -> host_engine.state[2]

The modify class holds the worst path, at +29.8 ps from
``issue.md_a_end``, the frame's end that the mended connection check also
reads; in release 1.5 that class read +36.8 ps and the worst was the
return class's +34.7 ps (run r40). The launch arrivals of the worst paths
stay 41 to 57 ps later than their capture arrivals.

Fast grade after the tree, before its repair (``7_cts_tree``), within
20 ps: 505 endpoints, the worst -49.0 ps in the modify class
(``issue.md_same_slot`` to ``modify.fd_ac[79]``), the port inputs at
-40.0 ps (``cry_dec_rsp_ready`` to ``decode.ready``); on the RTL of
release 1.5 the modify class read -32.3 ps there (run r39). The routed
layout meets every class (above).

The fast grade's launch offset
------------------------------

At the clock tree stage the offset is the gap between the selects' mean
clock arrival and the worst setup slack from them, less the stage's
margin: it grew because that slack fell from -29.1 ps to -72.2 ps. Both
builds have the same worst endpoint, ``modify.fd_sta[82]``, on a path of
the same form: the select's inverters, a chain of three slew buffers on
the select's net, 17 cells from the forwarded word's mux to an AND2 of wide
fanout, and the mux of the bit. ``make launch-paths`` read the parts:

.. list-table::
   :header-rows: 1

   * - Part of the path to ``modify.fd_sta[82]``
     - Release 1.5 RTL
     - Release 1.6 RTL
     - Change
   * - worst slack at placement, ideal clocks
     - +8.6 ps (from ``sta_select[1]``)
     - -20.6 ps (from ``sta_select[3]``)
     - -29.2 ps
   * - select's clock to output; its two inverters
     - 62.8; 40.1 ps
     - 66.1; 45.0 ps
     - +8.2 ps
   * - the three slew buffers on the select's net
     - 136.9 ps (BUFx6f, BUFx6f, BUFx3, falling)
     - 162.3 ps (BUFx5, BUFx3, BUFx3, rising)
     - +25.4 ps
   * - the 17 cells to the AND2's output
     - 448.3 ps
     - 473.5 ps
     - +25.2 ps
   * - the AND2's fanout buffers and the bit's mux
     - 142.9 ps (two buffers, AO222)
     - 108.0 ps (one buffer, AO332)
     - -34.9 ps
   * - setup time of the bit's flop
     - falling data
     - rising data, 5.2 ps more
     - -5.2 ps
   * - clock arrival at ``fd_sta[82]`` after the tree, at SS
     - 222.6 ps
     - 198.9 ps
     - -23.7 ps
   * - selects' mean arrival before the offset
     - 262.6 ps
     - 254.4 ps
     - -8.2 ps

Of the 43.1 ps, 29.2 ps were lost before the tree: the path is as deep as
before, but synthesis mapped the cone anew (the mended check and the
``STREAM_OPEN`` of release 1.6 both feed the selects of the stream word),
and the select's buffer chain came out slower. The tree then clocks the
flops behind ``modify.fd_gate`` 23.7 ps earlier while the selects moved
only 8.2 ps, 15.5 ps more against the path; about 1.6 ps came back
elsewhere (the spread of the selects' arrivals about their mean, the
clock paths' common part and slews). The stage derived its offset from that
slack as designed (specification, section Speed grades), and the routed
layout meets setup by +30.0 ps with the selects 109.2 ps ahead of the
tree's mean (run r41). This reading does not close F6 or F7: the long scan
wire on a select and the gap between the class table and the stage's own
timing were not measured again.

The scan enable tree
--------------------

The count of repair cells in the ``scan_en`` tree came from a query of the
final DEF, not a committed check (runs r40 and r41). It is now an own check, ``make
own-scan-enable-tree`` (``scripts/check_scan_enable_tree.tcl``), among the
checks that ``make signoff`` runs: from the port, every buffer of the tree
must be one of the flow's own (``scan_enable_*``), the tree may end only on
SE pins, and every SE pin of the layout must be on it but a spare cell's
that a tie cell drives. On the layouts of release 1.6::

   release grade
   pass  buffers of the tree: 897 of its own (scan_enable_*), 0 others
   pass  loads of the tree: 9559 SE pins, 0 other pins
   pass  SE pins of the layout: 9572, 9559 on the tree, 13 of spare cells on ties, 0 elsewhere
   fast grade
   pass  buffers of the tree: 899 of its own (scan_enable_*), 0 others
   pass  loads of the tree: 9559 SE pins, 0 other pins
   pass  SE pins of the layout: 9572, 9559 on the tree, 13 of spare cells on ties, 0 elsewhere

The 13 SE pins off the tree are those of the 13 spare flops (SDFHx2). Two
drawn cases (``tests/cases/scan_enable_cases.py``) run in CI and among the
bad cases of the own checks (``make own-scan-enable-cases``): the good
tree passes, and the bad one, with a buffer ``load_slew7`` under a leaf, a
D pin on a leaf and a flop that is no spare with its scan enable on a tie,
fails on all three::

   FAIL  buffers of the tree: 3 of its own (scan_enable_*), 1 others, first load_slew7 (BUFx2_ASAP7_75t_L)
   FAIL  loads of the tree: 6 SE pins, 1 other pins, first D of flop_4 (SDFHx1_ASAP7_75t_L)
   FAIL  SE pins of the layout: 8, 6 on the tree, 1 of spare cells on ties, 1 elsewhere, first flop_5

Sign-off and views
------------------

``make signoff`` ended ``SIGNOFF PASS qrx: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (26 minutes) and ``SIGNOFF
PASS qrx_fast: 29 passed`` (31 minutes), and the own checks passed for
both, the scan enable tree check among them. ``make views`` on the release
grade (8 minutes at two jobs) read every view back within 1.0 ps (the
reset arcs in shift; the other arcs within 0.7 ps, setup and hold within
0.1 ps), and its 163 figures against sign-off within 0.05 ps; the wider
comparison at func SS took 875 endpoints with a largest difference of
0.000 ps. The integration notes' sizes, read-back table, obstructions and
bad cases now come from these views.

The layouts are run r41's byte for byte, so their pictures are those of
run r41 (release grade, then fast grade):

.. image:: img/r41_routed.png

.. image:: img/r41_fast_routed.png

Not run
-------

The fast grade's views were not built again; theirs are run r41's. The
routed-design repair's 15 ps aim was not derived again. The
routed-design stage's order of constraints and SPEF was left as it is,
since the layouts are released and the stage read the port paths within
1.6 ps.
