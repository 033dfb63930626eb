r12: repair cells of the release layout
=======================================

The figures below come from ``scripts/repair_trace.tcl`` (``make
repair-trace``) on the release layout and on the stage databases of its
build. The layout was not changed.

The release layout (run r10) holds 18,185 timing and slew repair cells. Only
three prefixes exist: 13,129 ``rebuffer`` and 3,754 ``load_slew`` buffers and
inverters, and 1,302 ``remap`` cells, which are logic gates of rebuilt cones
(AO21, XOR2, OAI21 and the like, 163 of them inverters). No ``split``,
``wire`` or ``gate_clone`` cell exists at any stage. The count by stage was
taken from the stage databases with ``scripts/repair_trace.tcl``, and the
added and removed figures come from the stage logs.

.. list-table:: Repair cells after each stage (run r10)
   :header-rows: 1

   * - Stage
     - ``rebuffer``
     - ``load_slew``
     - ``remap``
     - Total
     - Source of the change
   * - global placement
     - 11,341
     - 0
     - 0
     - 11,341
     - design repair inside timing-driven placement, +20.6% of cell area
   * - detailed placement
     - 11,341
     - 1,376
     - 0
     - 12,717
     - design repair, 1,376 buffers on 1,217 nets
   * - clock tree
     - 11,177
     - 2,259
     - 500
     - 13,936
     - design repair (883 buffers), setup repair (306 cones rebuilt)
   * - global route
     - 13,129
     - 3,743
     - 1,302
     - 18,174
     - design repair (1,397 buffers), setup repair (3,081 inserted, 903
       removed, 708 cones rebuilt)
   * - detailed route, ECO, final
     - 13,129
     - 3,754
     - 1,302
     - 18,185
     - 11 more ``load_slew`` cells from the ECO

Global placement made 11,341 of them, 62% of the final count. Its repair
works to the limits of slew, load and fanout, and at that stage, with ideal clocks and placement
estimates, the worst setup slack was 8.4 ps and only 80 of the 11,341 cells
lay within 50 ps of it. The setup repair after global routing met 2
endpoints at -6.5 ps against its 10 ps margin, and in doing so inserted
3,081 buffers, removed 903, rebuilt 708 cones and resized 18,120 cells.

By position, 13,791 cells lie in the centre region (between the inner
macro edges of banks 1 and 2, at full height), 1,855 in the north band and
2,539 among the banks and their channels, all 1,302 ``remap`` cells in the
centre. These figures do not reproduce the split of the route and clock
record (9,886, 2,570 and 4,427), which sums to the count without the
``remap`` cells and whose region bounds are not given there.

Each cell was traced on the release layout at the slow corner, with the SS
libraries, the functional constraints and the grade, propagated clocks and
the routed extraction of the SS timing view (SPEF). The worst setup slack is
19.0 ps. The ends of a cell are the start and end points of the worst setup
path through its output. The groups are taken in order: a cell within
50 ps of the worst slack is critical, else a cell whose net carries more
than 8 loads past its buffers and inverters is in a buffer tree, else a cell
whose buffered net spans 40 um or more is a repeater, and the rest are
local.

.. list-table:: Repair cells by cause, slow corner (run r10)
   :header-rows: 1

   * - Group
     - Cells
     - Median slack
     - Main paths or nets
   * - within 50 ps of the worst setup slack
     - 2,060 (1,019 ``rebuffer``, 1,026 ``remap``, 15 ``load_slew``)
     - 43 ps
     - issue to modify 1,272, forwarding into modify 463, modify to
       ack_fold 94, commit_queue to bank 1 81
   * - buffer trees, over 8 loads
     - 4,202
     - 278 ps
     - ``scan_en`` 1,147 cells over 9,545 loads, the bank store selects
       ``bank[N].macros.st_select_a_q`` and ``_b_q`` (129 loads, 22 to 37
       cells each), ``issue.md_same_slot`` (422 loads, 48 cells),
       ``issue.rd_conn[0]`` and ``[1]``, ``ack_fold.sweeping``
   * - repeaters, 40 um or more
     - 9,430
     - 293 ps
     - write data to banks 0, 1, 2 and 3: 2,293, 629, 919 and 2,351; read
       return from bank 0 368 and bank 3 558; addresses and controls 419;
       issue to forward 701; forwarding 128
   * - local, short and few loads
     - 2,493
     - 294 ps
     - forwarding 581, issue to modify 381, within commit_queue 363

Only 2,060 cells, 11%, sit on paths near the worst slack, and half of those
are rebuilt logic rather than buffers. The write buses account for 6,192
repeaters, 4,644 of them to the outer banks, with a median slack of 271 ps
and a least slack of 86 ps, so they answer the 90 ps transition limit over
up to about 190 um, not a setup need. The 1,147 cells on ``scan_en`` are
repaired with the test controls free, which the sign-off limit check asks
for.

The count is larger than these causes need in three ways. First, 1,396
repair buffers drive a single load on a net under 10 um with more than
69 ps of slack, and 455 of them also take their input from a net under
10 um. Second, 6,668 repair cells are the only load of another repair buffer
or inverter, in 2,813 chains of two or more (389 of six or more, the longest
17), and 1,802 of these pairs stand within 10 um of each other. Third, the
457 single-load buffers on short nets at both pins that this selection gives
with placement estimates were removed in memory: the worst setup slack
stayed at 25.8 ps with no failing end, and the slew violations went from 0
to 4, with none of load or fanout. About 450 cells are therefore removable
by the numbers at the cost of 4 slew repairs.

Whether the 40 ps synthesis margin causes extra buffering was not measured
directly, because it would need a layout synthesized without it. No repair
cell comes from synthesis, and the cells that depend on slack number 2,060.
The 13,632 cells in trees and repeaters lie on paths with a median slack
near 290 ps, so a smaller synthesis margin would not be expected to remove
them. The timing-driven placement, by contrast, made 11,341 cells for
limits that the later design repairs also check, and the setup repair after
global routing rebuilt the design for 2 endpoints.

Not checked: the removal test ran on placement estimates and in the
functional mode only, not on routed parasitics, at the fast corner or with
the test controls free. The bus names follow the worst path through each
cell, so a cell shared by two buses counts once. The thresholds of 50 ps,
8 loads, 40 um and 10 um are choices of this trace.
