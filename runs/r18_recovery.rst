r18: area and power recovery on the frozen RTL
==============================================

Run r18 gathers the layouts that decided the flow of release 1.1. Every one
is the RTL of c20f3d7 under the locked limits, grade, constraints and
outline of release 1.0.1; only the layout scripts and their settings
changed. Each attempt was judged at global route with ``make cells`` and the
stage reports, and the ones that reached the end also with ``signoff run
--only`` on the routed layout, each in its own output folder. Figures in
the tables name the layout they come from; "release 1.0.1" is run r17.

Causes
------

Run r12 traced the 18,185 repair cells of release 1.0.1 to four causes:
repair inside timing-driven global placement (11,341 cells made against
estimated limits with ideal clocks), the repeaters of the bank write buses
(6,192), chains of repair cells that feed only another repair cell (6,668),
and a ``scan_en`` tree that broke the 90 ps limit (1,147 cells added to
it). The power report of release 1.0.1 split the 9.6 mW of the standard
cells into 4.0 mW of sequential, 3.0 mW of combinational and 2.6 mW of
clock power.

Attempts on cells and area
--------------------------

.. list-table:: Cells of each layout at global route, F2 at the end (repair cells by ``make cells``)
   :header-rows: 1

   * - Layout
     - Change against the one before
     - Cells with a function
     - Repair cells
     - Overflow (tracks)
     - Kept
   * - release 1.0.1
     - none
     - 53,881
     - 18,185
     - 14
     - 
   * - a
     - no repair inside global placement
     - 52,287
     - 14,660
     - 34
     - yes
   * - b
     - a, with the macro nets held to M6 and M7 and the ``scan_en`` tree by
       region
     - 54,539
     - not judged; WNS -23.7 ps
     - not judged
     - tree only
   * - c
     - a, with the repair giving spare slack back
     - 51,873
     - not judged
     - not judged
     - yes
   * - e
     - c, setup repair sizing before buffering
     - 49,034
     - 11,164
     - 24 first, 142 after the repair's incremental route
     - yes
   * - f, h, i
     - e, with planned bus repeaters: ``BUFx12f`` every 120 um, ``BUFx8``
       every 130 um (nets held), ``BUFx8`` every 170 um (held at detailed
       placement only)
     - 49,637, 49,517, 49,665
     - over 12,000 with the repeaters
     - 67, 107, 47
     - no
   * - g, k
     - e, hold repair with ``HB4xp67`` delay cells
     - 48,296
     - not judged
     - not judged
     - yes
   * - F1
     - k, with every net of the macros held to M6 and M7
     - not judged
     - not judged
     - detailed routing ended with 136,813 violations
     - no
   * - F2
     - k (the set kept above)
     - 47,185
     - 9,810
     - 26 first, 284 after the repair's incremental route
     - yes

The planned repeaters reached as derived at placement (``BUFx8`` at 150 to
180 um read 49 to 57 ps), but the repair sized them down or buffered their
nets again, since it keeps a margin for what routing may add to long nets,
and each plan ended with more cells than the repair's own buffering. The
specification (Repair and buffering) gives the derivation and the outcome.

Attempts on the global route overflow
-------------------------------------

The overflow lies in the south strip (y 0 to 25 um, x 100 to 300 um), at
the foot of the pin channels of banks 1 and 2 and along the centre's
southern edge, mostly on the horizontal layers M2, M4 and M6; the tightest
gcell was near (104.9, 17.1) um, the pin channel between the st and ac
macros of bank 1, in every attempt. Every edge over the adjusted capacity
still had free tracks.

.. list-table:: Overflow of the last global route before detailed routing (tracks)
   :header-rows: 1

   * - Layout
     - Change
     - First route
     - Last route
   * - F2
     - none
     - 26
     - 284 (incremental)
   * - F2, routed again
     - a whole global route after the repair's incremental one
     - 26
     - 66 (kept)
   * - m
     - M5 strap pitch 12.96 um (a grid change)
     - 40
     - not judged
   * - n
     - macro rows stacked by four
     - 34
     - 171
   * - p
     - placement density held to 40% in the pin channels
     - 39
     - 65
   * - o
     - area per power weighting of placement
     - 33
     - 113
   * - j
     - M6 adjustment lowered by 0.05
     - as k
     - as k

None of these reached zero; the grid and floorplan changes (m, n) would
also have needed a review of the changed plan, and were not carried on.
The overflow stays open at 66 tracks on 66 edges (signoff/pending).

The crowding shows at detailed routing too: a few 2-pin nets of about 20 um
in the strip were drawn with 130 to 170 um of wire, and their loads read
up to 114 ps at SS. The routed-design repair now draws the wires of such a
net again when its own repair leaves it unchanged, and holds data nets to
87 ps, since sign-off's extraction read 90.8 and 91.3 ps on two nets where
the flow read 90 or less (F2 and layout x below).

Attempts on power
-----------------

Standard-cell power is ``power_mw`` less ``macro_power_mw`` of ``signoff
run --only power`` on the routed layout, on the workload at TT.

.. list-table:: Standard-cell power on the workload at TT (mW)
   :header-rows: 1

   * - Layout
     - Change
     - Clock
     - Sequential
     - Combinational
     - Standard cells
   * - release 1.0.1
     - 
     - 2.52
     - 4.02
     - 3.0
     - 9.58
   * - F2, routed again (build of this run)
     - repair cells 18,185 to 9,862
     - 2.59
     - 4.01
     - 2.70
     - 9.29
   * - x
     - LVT for SLVT cells with slack (5,784 of 8,030 cells)
     - 2.59
     - 4.01
     - 2.58
     - 9.17
   * - y
     - x, with leaf clusters of 30 sinks in place of 20 (596 tree cells
       against 758)
     - 2.61
     - 4.01
     - 2.56
     - 9.17

A power recovery of the repair (``repair_timing -recover_power``) on the
layout e changed no cell, since the repair already gave its spare slack
back. The instance report of layout F2 shows where the rest lies: the
9,500 scan flops take 4.0 mW, nearly all internal power on each clock
edge, and the clock tree's leaf buffers 1.8 mW, most of it switching the
flops' clock pins and the leaf wires; larger leaf clusters changed nothing
(layout y). The repair buffers take 1.5 mW, the logic about 1 mW, the hold
and port cells 0.1 mW, and leakage 0.2 mW. An SLVT cell leaks about ten
times as much as its LVT twin in the kit's TT Liberty and takes somewhat
more internal power, so layout x takes LVT wherever the slack allows; of
its 0.12 mW, 0.08 mW is leakage. With the flops and their clocking
fixed by the frozen RTL (9,500 flops, 44 clock gates), 8.8 mW would need
about 0.4 mW more from the repair buffers and logic, a quarter of what
they take; no further measure that the report supports was found. The
target stays open at the best figure (signoff/pending).

Kept
----

The flow of release 1.1 is layout x with the routed-design repair above:
no repair in global placement, one design repair after the scan chains,
setup repair sizing before buffering with spare slack given back, hold
repair with delay cells, the ``scan_en`` tree by region, a whole global
route after the repair, LVT by slack on the routed design, and the
routed-design repair at 87 ps. Its figures are those of the release run,
r19.
