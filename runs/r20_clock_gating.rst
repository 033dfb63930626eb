r20: clock gating in synthesis
==============================

Release 1.1 (run r19) missed the standard-cell power target, 9.17 mW
against 8.8 mW on the workload at TT. Its cause was read from the power
report by instance before a layout was built on any change.

Measurement on the release 1.1 layout
-------------------------------------

A clean checkout of afa7efe was built again to GDS (``make gds``) and
sign-off's power was run on it alone (``signoff run --only power``). It
gave 81.121 mW, 71.952 mW of it in the macros, so 9.169 mW in the standard
cells, as in run r19. ``make register-power`` then joined the synthesis
register record, the power by instance and the routed clock nets with the
load share of each register word on the workload test of the testbench (a
simulator run of the frozen RTL with counters bound to each free-clock
word, which passed the testbench's own checks over 19,247 ``clk`` cycles).

.. list-table:: Registers on the free clock by group, release 1.1 layout at TT on the workload
   :header-rows: 1

   * - Group
     - Flops
     - Internal (uW)
     - Leaf share (uW)
     - Load share (%)
     - Saving if gated (uW)
   * - ``verdict.event_queue.tail``
     - 537
     - 692.6
     - 273.4
     - 0.28
     - 963.3
   * - ``decode.response_fifo.tail``
     - 189
     - 251.2
     - 91.7
     - 0.00
     - 342.9
   * - ``verdict.verdict_queue.tail``
     - 108
     - 143.5
     - 51.4
     - 0.00
     - 194.9
   * - ``bank.macros.*_address_q`` (three words of each bank)
     - 96
     - 133.6
     - 46.7
     - 100
     - 0
   * - ``issue.*_conn``, ``*_sta_slot``, ``*_stb_slot`` (18 words)
     - 180
     - 249.9
     - 96.8
     - 100
     - 0
   * - ``host_engine.sweep_count``
     - 8
     - 10.6
     - 3.8
     - 1.52
     - 14.2
   * - ``commit_queue.occupancy``, ``issue.stb_select``,
       ``bank.macros.ac_write_q``
     - 13
     - 23.1
     - 13.2
     - 100
     - 0
   * - other (130 groups under 10 uW each)
     - 292
     - 310.2
     - 123.8
     - 74
     - 70.2
   * - total on the free clock
     - 1,393
     - 1,773.0
     - 684.6
     -
     - 1,585.5
   * - behind the RTL's gates
     - 8,111
     - 2,085.0
     - 749.1
     -
     -

The leaf share is the internal and switching power of each leaf clock
driver, its output wire included, divided over the sinks of its net. The
saving if gated is the flop's internal power and leaf share times the share
of cycles on which it does not load, before the power of the gates. The
three FIFO tails hold 834 of the free flops and 1.50 mW of the possible
1.59 mW. Their words load on at most 0.3% of the cycles (the response FIFO
and the verdict queue not at all on this workload), so a gate per word
stays closed nearly always.

Change
------

Synthesis turns load enables of at least 4 bits into ``ICGx4`` gates of at
most 64 bits, none behind the RTL's own gates (specification, Clock gating
in synthesis). It inserted 15 gates for 834 bits, one for each tail word,
and kept no multiplexer for a late enable, by its own log. The scan stage joins the test enable of each inserted gate to
``scan_en``. The cells after synthesis fell from 33,077 to 32,518. In the
same run the routed-design hold margin went from -0.1 to 0 ps, and the
``scan_en`` tree was built again after legalization, with leaves of 16 pins
within 24 um.

Result
------

The layout was built to GDS at 2ffe1f3 and judged with ``signoff run
--only`` for power, size and placement, with ``make cells`` and with the
flow's own reports.

.. list-table:: Release 1.1 against run r20
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - standard-cell power at TT (sequential, combinational, clock tree)
     - 9.169 mW (4.01, 2.58, 2.59)
     - 7.853 mW (2.93, 2.69, 2.23)
   * - flops on the free clock
     - 1,393
     - 559
   * - cells with a function
     - 47,248
     - 47,847
   * - repair cells (``make cells``)
     - 9,873
     - 10,587
   * - ``scan_en`` tree cells
     - 596
     - 1,205
   * - cell area
     - 7,783.5 um2
     - 7,783.2 um2
   * - global route overflow
     - 66 tracks on 66 edges
     - 170 tracks on 168 edges
   * - flow's setup WNS at SS, hold WNS at FF
     - +14.6, +9.0 ps
     - +11.0, +7.3 ps

Read by register group on this layout, the 834 flops behind the inserted
gates take 18.2 uW and their leaves 1.1 uW, against 1,504 uW before, and
the 15 gates take 6 uW in all. ``SDFHx1`` flops fell from 3.89 to 2.89 mW
and the leaf buffers (``BUFx6f``) from 1.59 to 1.27 mW. The 559 flops left
on the free clock take 0.99 mW with their leaves; every group of them is
listed with its reason in the specification. With the target met by
0.95 mW, no further power measure was taken.

The equivalence check proved the placed netlist with the inserted gates
equal to the RTL (``make equiv``, exit 0). The scan shift simulation of the
routed netlist passed on all 17 chains, and with the test enable of
``clockgate$_1`` tied low it failed on chains 9, 10 and 11, exactly those
that hold the flops behind that gate.

Two faults remained. Setup repair had sized tap buffers of the ``scan_en``
tree down to ``BUFx2``, because the shift paths have slack, and the
global-route repair then buffered their nets: 10 repair cells hang in the
tree. The leaves of 16 pins within 24 um doubled the tree to 1,205 cells.
The global route overflow rose from 66 to 170 tracks, at the same place, in
the south strip between x = 125 and 250 um below y = 15 um. Run r21 and
the runs after it take up the tree.
