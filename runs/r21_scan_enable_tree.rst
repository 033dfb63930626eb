r21 to r26: the scan enable tree with the repair left out of it
================================================================

In release 1.1 the design repair put 13 buffers into the ``scan_en`` tree
(run r19), and in run r20 10. Runs r21 to r26 each changed the tree alone,
on the gated netlist of run r20, and were judged at global route: the
transition of every tree net after the clock tree (``estimate_parasitics
-placement`` on the clock-tree database, with the case analysis on
``scan_en`` lifted) and the cells of the global-route database that hang
in the tree but are not its own. Run r21 was also built to GDS.

.. list-table:: Runs on the scan enable tree
   :header-rows: 1
   :widths: 8 12 44 36

   * - Run
     - Commit
     - Tree
     - Result
   * - r21
     - d481437
     - cells kept as built; leaves of ``BUFx12`` with 24 pins within 30 um;
       taps beside the trunk
     - 10 repair cells: tap nets of 93 to 101 um at 82 to 102 ps, and two
       leaf nets of 85 and 90 um at 69 and 75 ps
   * - r22
     - d2b4103
     - taps at the centre of their regions, hung from the trunk by
       repeaters; tree built again after the clock tree
     - drop nets up to 80 um (62 ps): the last repeater stood a whole step
       too high; trunk steps up to 64 ps
   * - r23
     - 1d9a13e
     - drops end within 40 um of their tap, drop repeaters ``BUFx8``
     - 4 repair cells: trunk step 8 and region 0
   * - r24
     - 403ac3c
     - regions of 6 leaves within 50 um, taps of 8 regions
     - 3 repair cells on trunk step 8; the centre steps carried eight taps
       and drops (58 and 59 ps)
   * - r25
     - d2cdd7c
     - every tap on a drop, trunk of ``BUFx16f``
     - every net at most 38 ps; 3 repair cells on region 0, whose net joined
       a leaf in the channel of bank 1 to the centre across a macro
   * - r26
     - 2186687
     - leaf and region groups within one gap between macros
     - no repair cell in the tree; every net at most 36 ps

The causes, in order of their finding:

* Setup repair sized tap buffers down to ``BUFx2`` (run r20), because the
  shift paths have slack. The tree's cells are now kept as built.
* Taps beside the trunk drove region buffers up to 90 um south. On the
  default wire (32.3 ohm and 0.173 fF per um) such a net is far slower than
  its driver. Taps now stand at the centre of their regions, and each hangs
  from the trunk through ``BUFx8`` repeaters at most 40 um apart.
* The tree builder moved clock gates beside their flops, 80 um in the case
  of ``host_engine.copy_gate.latch``, and their test enables stretched the
  leaf nets that had been built for them. The tree is now built again after
  the clock tree.
* A region net that crossed a macro was buffered after the global route,
  though it estimated at 25 ps at placement. Groups are now formed within
  one gap between macros.

.. list-table:: Transition of the tree nets after the clock tree, run r26
   :header-rows: 1

   * - Level
     - Nets
     - Largest fanout
     - Largest half perimeter (um)
     - Largest transition (ps)
   * - leaf
     - 650
     - 21
     - 29.6
     - 36.3
   * - region
     - 164
     - 5
     - 43.2
     - 22.0
   * - tap
     - 32
     - 8
     - 48.2
     - 23.7
   * - drop
     - 52
     - 1
     - 43.2
     - 30.9
   * - trunk
     - 12
     - 9
     - 39.3
     - 27.0

Run r26 was built on to the routed design, where it showed a fault of its
own: the global-route stage's setup repair had rebuilt 735 cones of logic,
by its log, whose new cells stood up to 125 um from their
drivers on weak gates, and the routed design held 500 nets over the 87 ps
limit of the routed-design repair, with transitions up to 422 ps (84 in run
r20). The routed-design repair took two rounds to bring its slew violations
from 228 to 143 and was stopped. Setup repair now rebuilds no logic (the
tools' ``SETUP_REPAIR_OPTIONS``), and run r27, the same tree, held 57 such
nets on the routed design, as release 1.1 did (58). Its routed-design
repair ran all six rounds and left four transitions over the limit, on
two clock nets behind RTL gates (``forward.return_rx_gate`` 55.1 ps and
``decode.word_gate`` 52.6 ps). The clock-tree stage had enlarged the
buffer right behind each gate to ``BUFx12f`` to sharpen its own net, and
the gate, an ``ICGx1`` with no larger size, then drove 2.26 fF. That stage
now takes such an enlargement back where the gate's net would pass its
target, which run r28 builds on.

The tree of run r26 holds 910 cells, against 596 in release 1.1, because
groups no longer span macros. The global route overflow of these runs
moved between 150 and 446 tracks with the tree alone (r21 193, r23 339,
r24 150, r25 446, r26 253), all in the south strip between x = 125 and 250
um below y = 30 um. The global placement is the same in each, so the
overflow there answers to small moves of detailed placement and repair,
and no figure of one run predicts the next. The skew of run r21 at SS,
85.8 ps by the flow's own figure, which includes the macros' early clock
pins, came back to 51.7 ps at global route in run r26.
