r38: the fast grade, first build
================================

Release 1.5 adds a 1.12 GHz grade (892 ps) of the same RTL beside the
1.06 GHz release grade. ``GRADE=fast`` selects it: the constraints take the
core period from ``constraints/speed_grade.tcl``, and the reset and
crossing bounds follow it, as their written reasons tie them to one core
period. The fast grade builds in ``build/fast`` and signs off with
``signoff/qrx_fast.toml``. This run built the fast grade once with the
flow of release 1.4 unchanged, to find what limits its clock before
changing anything.

The same changes were checked on the release grade: built from synthesis
in a folder of its own, the release grade gave the synthesized netlist,
the DEF of every stage from the clock tree on and the final DEF of run r36
byte for byte, and the same final timing reports. ``make signoff`` on
that build ended ``SIGNOFF PASS qrx: 29 passed`` with the record check
against release 1.4's figures, and the own checks passed. A clean checkout
of 241b2de, the merged work, with an empty build folder then rebuilt the
same final DEF and final timing reports once more (``make final``, 32
minutes beside a sign-off run).

Synthesis and placement
-----------------------

Synthesis at 892 ps gave 33,422 cells (32,518 at 943 ps), 21.3% of them
SLVT before layout (17.6%), and estimated the clock met with 2 ps to spare.
After placement, with ideal clocks, the worst setup slack at SS was -10.1 ps
(total -97.1 ps). The setup endpoints within 20 ps of failing, by class
(``make path-classes GRADE=fast CLASS_MARGIN=20``)::

   class                 count     worst    median  depth  worst path
   port input               18     -10.1      -6.1  10-13  trn_ack_ready -> verdict.out_word[11]
   modify, forwarding       35       3.4      15.9  24-29  issue.sta_select[0] -> modify.fd_ac[72]

After the tree
--------------

The clock tree stage now keeps the tree before any repair
(``7_cts_tree.odb``). On it, with the clocks propagated and the port
budgets counted from the built tree, 328 setup endpoints failed at SS
(``CLASS_STAGE=7_cts_tree``)::

   class                 count     worst    median  depth    launch   capture  worst path
   port input               71    -106.4     -35.6   4-19          -     223.0  rst_n -> commit_queue.read_index[1]
   modify, forwarding      229     -59.6     -36.1  22-29      267.1     231.1  issue.stb_select[3] -> modify.fd_ac[48]
   issue                     2     -13.5      -5.1  18-24      267.7     106.3  commit_queue.read_index[3] -> issue.ad_gate.latch
   commit checks             6     -16.2      -6.1  16-24      267.7     220.1  commit_queue.read_index[3] -> commit_queue.ready
   decode                   20     -26.0     -18.7  19-23      267.7     220.4  commit_queue.read_index[3] -> decode.head_entry[18]

Two classes set the clock:

* The reset bound. ``rst_n`` is bounded by one core period through the
  synchronizers' clear arcs into the logic that the synchronized reset
  enters, up to 19 levels deep to ``commit_queue.read_index``. At 892 ps
  the bound loses 51 ps against the release grade.
* The forwarding selects. Every path of the class launches at one of the
  16 ``issue.*_select`` registers, which sit on leaves of the free clock at
  258 to 267 ps, and ends at ``modify.fd_*`` behind its clock gate at 222 to
  233 ps. The gap between the free-clock leaves and the gated ones costs
  these paths 35 to 45 ps. A trial of the clock tree stage that moved each select register to an
  earlier leaf of the free clock within 40 um found none that was 10 ps
  earlier, since the tree balances the free-clock leaves among
  themselves.

Routed
------

The flow then repaired the tree's paths at the clock tree stage (from
-109.9 ps on 327 endpoints, 7,348 buffers inserted and 2,132 removed),
routed and ran the routed-design repair. Its final timing (one open-timer
session a mode and corner, on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release grade (r36)
     - Fast grade (r38)
     - Target of the fast grade
   * - worst setup slack at SS, func
     - +15.9 ps
     - +21.5 ps
     - at least 0
   * - hold slack at SS and FF
     - +21.0 and +6.9 ps
     - +26.2 and +7.9 ps
     - at least 0
   * - repair cells (``make cells``)
     - 10,405
     - 15,655
     - at most 13,000
   * - cells with a function
     - 47,336
     - 52,923
     - placed cells at most 49,000
   * - clock skew at SS (flow)
     - 51.6 ps
     - 51.3 ps
     - at most 80 ps
   * - clock-pin transitions over 50 ps at SS
     - 0
     - 2, at spare flops (64.8 and 59.0 ps)
     - 0
   * - global route overflow
     - 161 tracks on 161 edges
     - 73 tracks on 73 edges
     - reported

The fast grade meets its clock with margin but misses the cell targets by
the repair at the clock tree stage, which buys back the two classes above.
Its global route ends with 73 tracks over capacity on 73 edges (release
grade: 161 on 161), and detailed routing with none.

The two slow clock pins belong to spare flops of the north band
(``spare_band_5`` and ``spare_band_6``) that hang on the leaf
``clknet_leaf_4__11077_``, a buffer's net behind a clock gate, whose other
loads lie in the decode response FIFO. A first fix kept the spare flops
off nets driven by a clock gate; it changed nothing, since that leaf is
driven by a buffer, and it was taken out again. The slow pins stay open.

Not run: no sign-off of the fast grade; its power, IR drop, DRC and the
sign-off's own timing are not known from this run.
