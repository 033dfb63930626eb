r37: release 1.4.1
==================

Release 1.4.1 keeps the layout of release 1.4 (run r36) and changes its
hand-off views, the clock-trunk check and the documents. The final DEF of
the release run is byte for byte that of run r36.

What was run
------------

1. ``make views`` and ``make own-clock-layers`` on the build of run r36,
   while the changes were made and measured.
2. CI (``.ci/run`` on a clean clone with an empty HOME) on 4d1085e, the
   release commit, passed in 945 s.
3. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 4d1085e
   with an empty build folder rebuilt synthesis and the flow (the stages
   took 1,172 s), with a final DEF byte for byte that of run r36, ran the
   whole sign-off with the release bars (its last check ended 2,049 s after
   its start) and the own checks, in 76 minutes in all::

      PASS  electrical   13 of 13 items passed
      PASS  slack        42 of 42 items passed
      PASS  ir           2 of 2 items passed
      PASS  clocks       16 of 16 items passed
      PASS  goals        6 of 6 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      own checks passed

   Release 1.4.1 is signed off. The figures lie within the record of
   ``runs/signoff.csv`` (committed with release 1.4), since the layout is
   the same, so no record run was made.
4. ``make views`` on that build (9.7 minutes at four sessions of two
   threads) wrote ``readback.txt`` and ``against_signoff.txt`` byte for
   byte as in step 1. Of the views, the LEF, the netlist, the six Liberty
   files and the six SDC files have the same SHA-256 as in step 1; the GDS
   differs only in the dates of its library and cell records, and the SPEF
   only in its ``*DATE`` line. ``make cells`` and ``make scan-enable-paths``
   on that build gave the figures of run r36.

Shift-mode views
----------------

Up to release 1.4 the Liberty views were written from the functional
constraints alone, so ``scan_en`` had no check and ``scan_out`` read as
constants. ``make views`` now also writes ``qrx_shift_SS.lib``,
``qrx_shift_TT.lib`` and ``qrx_shift_FF.lib`` from the shift constraints,
one session a corner, and reads each back against the hand-off netlist,
SPEF and shift SDC. Each shift view holds setup and hold at 342 and 340
inputs, ``scan_en`` among them (to ``clk`` and to ``reg_clk``), and clock
to output at 250 outputs, the 17 ``scan_out`` bits among them.

The first shift views took the cells' late derate (1.092) on the whole of
each delay arc, as the functional views did, and failed the read-back on
the arcs to ``scan_out``: +3.5 ps at SS, +3.7 ps at TT and +3.5 ps at FF
against the tolerance of 3 ps, on 6, 12 and 10 bits. Those paths cross the
block to its east edge and carry the most wire (82.1 ps of it to
``scan_out[4]`` at SS), and the grade derates wires by 1.05 only. Each
output's clock-to-output arcs are now scaled by the ratio of its arrival
from the registers with the grade's derates to its arrival without them,
early and late apart. The read-back of release 1.4.1's views
(``readback.txt``, times in ps)::

   mode   corner kind                    ports   layout     view largest  port
   func   SS     clock to output, late     233    474.6    475.0    +0.5  reg_rdata[24]
   func   TT     clock to output, late     233    347.9    348.1    +0.3  reg_rdata[27]
   func   FF     clock to output, late     233    276.6    276.8    +0.3  cry_dec_rsp_data[57]
   shift  SS     input setup               342    466.6    466.6    +0.0  cry_cmt_data[180]
   shift  SS     input hold                340    188.7    188.7    +0.1  cry_cmt_valid
   shift  SS     clock to output, late     250    786.7    786.8    +0.5  reg_rdata[24]
   shift  SS     clock to output, early    250    240.9    240.9    -0.6  scan_out[6]
   shift  SS     input to output, late       5    194.8    195.5    +0.7  trn_ack_valid
   shift  TT     input setup               342    340.0    339.9    -0.0  cry_cmt_valid
   shift  TT     input hold                340    136.3    136.3    +0.1  cry_cmt_valid
   shift  TT     clock to output, late     250    562.7    563.6    +0.9  scan_out[9]
   shift  TT     clock to output, early    250    174.1    174.0    -0.5  scan_out[9]
   shift  TT     input to output, late       5    139.5    140.2    +0.6  trn_ack_valid
   shift  FF     input setup               342    275.7    275.6    -0.0  cry_cmt_data[229]
   shift  FF     input hold                340    105.5    105.5    +0.0  cry_cmt_valid
   shift  FF     clock to output, late     250    433.1    433.8    +0.7  scan_out[9]
   shift  FF     clock to output, early    250    135.6    135.6    -0.3  scan_out[14]
   shift  FF     input to output, late       5    108.5    109.1    +0.5  trn_vrd_valid

The functional views' late arcs, up to +1.8 ps at SS in run r36, now come
within 0.5 ps. The other functional rows are unchanged.

Two new bad cases fail as they must. The functional view read against the
shift timing of the layout fails at all 36 expected items (both checks at
``scan_en``, both arcs at each ``scan_out`` bit), for example ``FAIL
scan_en setup is timed in the layout only``. The layout's figures without
the reasons for its untimed ports fail with ``is timed on neither side``.

Abstract obstructions
---------------------

The LEF abstract now obstructs V1 to V8 over the whole outline and M8 and
M9 over the outline less the supply pin shapes, beside M1 to M7 as before.
The obstruction read-back of ``make views``::

   abstract obstructions of build/views/qrx.lef: outline 423.468 x 109.080 um, 17 layers from M1 to M9
   layer M7: obstructed 46191.9 of 46191.9 um2, pins 0.0 um2, open 0.000 um2
   layer V7: obstructed 46191.9 of 46191.9 um2, pins 0.0 um2, open 0.000 um2
   layer M8: obstructed 39540.4 of 46191.9 um2, pins 6651.4 um2, open 0.000 um2
   layer V8: obstructed 46191.9 of 46191.9 um2, pins 0.0 um2, open 0.000 um2
   layer M9: obstructed 39486.1 of 46191.9 um2, pins 6705.8 um2, open 0.000 um2

Its bad case is the abstract with its obstructions cut back to M1 to M7,
which is byte for byte the abstract of release 1.4 (compared once with the
``qrx.lef`` of run r36), and fails on ten layers::

   FAIL layer M8: obstructed 0.0 of 46191.9 um2, pins 6651.4 um2, open 39540.446 um2; 39540.446 um2 of the outline neither obstructed nor pin
   FAIL layer M9: obstructed 0.0 of 46191.9 um2, pins 6705.8 um2, open 39486.097 um2; 39486.097 um2 of the outline neither obstructed nor pin
   FAIL abstract obstructions: 10 layers

Clock trunks
------------

The own check ``clock_layers`` now takes its trunk nets from the procedure
that the router's hook holds to M6 and M7: clock nets with no register or
macro among their loads, clock gates counted as part of the tree. It traces
the tree from the clock ports as a guard. On the final layout of release 1.4:

.. list-table::
   :header-rows: 1

   * - Check
     - Trunk nets
     - Other clock nets
     - Faults
   * - before (the check of e6cdef8)
     - 179
     - 651 leaf and gate output nets
     - 0
   * - after
     - 249
     - 581 leaf nets
     - 0

The 70 nets added are 59 clock gates' output nets that feed buffers and 11
buffer nets that feed only clock gates. Every one of the 249 lies on M6 and
M7 apart from its pin access, so no net is off the top layers and the
layout stays as it is. The flow's final report counts the same 249 nets,
with 7,677.7 um of trunk wire on M6 and M7 and 64.9 um below them, none
longer than 0.73 um. The new bad case, a gate's output net routed on M4,
fails with ``trunk gate_out: 12.80 um of wire off M6 and M7``; the check of
e6cdef8 passed it, with one trunk net. CI runs the three drawn cases.

Figures of the release run
--------------------------

From the release run's sign-off report, own checks and flow reports, on a
layout byte for byte that of run r36:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - worst setup slack, func SS and shift SS
     - +15.850 and +77.1 ps
     - sign-off, ``setup_slack_MODE_CORNER_ns``
   * - hold slack, func SS and FF, shift FF
     - +20.972, +6.851 and +6.851 ps
     - sign-off
   * - port-register skew at SS
     - 22.5 ps (limit 5% of the period, 47.2 ps)
     - sign-off, ``port_skew_ns``
   * - mean clock arrival of ``clk`` at SS, TT, FF
     - 241.1, 177.6, 141.7 ps
     - sign-off ``clock_arrival_*``, and the head of each hand-off SDC
   * - mean clock arrival of ``reg_clk`` at SS, TT, FF
     - 97.3, 73.9, 60.6 ps
     - the same
   * - largest data transition, SS
     - 86.8 ps at ``load_slew86345/A`` (limit 90)
     - sign-off, electrical ``slew/func/SS``
   * - largest clock-pin transition, TT
     - 27.4 ps at ``forward.return_rx[51]$_DFF_P_/CLK`` (limit 50)
     - sign-off, clocks ``slew/func/TT``
   * - clock skew at SS, TT, FF
     - 47.1, 32.1, 24.3 ps
     - own check ``clock_tree``
   * - clock trunk nets
     - 249, 0 faults
     - own check ``clock_layers``
   * - SLVT share
     - 4.8%, 2,275 of 47,680 cells
     - own check ``clock_tree``
   * - utilization at the floorplan and routed
     - 51.7% and 56.8%
     - flow ``floorplan.txt``, sign-off ``utilisation_pct``
   * - static IR drop at TT
     - 0.887% (6.21 mV) VDD, 1.620% (11.3 mV) VSS
     - sign-off, ir
   * - power on the workload at TT
     - 79.76 mW: standard cells 7.806 mW, macros 71.95 mW (35.95 mW from
       the macro's Liberty view and the estimate of 3 mW a macro)
     - sign-off
   * - throughput and decode latency
     - 424.2 Mpps, 6 cycles
     - sign-off, bench
   * - cells after synthesis, with a function, spares and ties
     - 32,518; 47,336; 281 and 63
     - sign-off ``synth_cells``, ``make cells``
   * - DRC
     - 0 markers in the judged rules (258 rules run on 95 of the die's
       473 windows; 75,210 markers in 13 rules that stock blocks break too,
       not judged)
     - sign-off, drc
   * - coverage and mutants
     - 99.73% lines, 99.47% branches; 28 of 30, 20 of 20
     - sign-off
   * - ``scan_en`` paths in shift
     - setup +1,718.0 ps at SS, hold +5,092.7 ps at FF
     - ``make scan-enable-paths``

Not run
-------

No release before 1.4 was rebuilt. The picture is that of run r36, since
the layout is the same.
