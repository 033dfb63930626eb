r35: the hand-off parasitics against sign-off's
===============================================

Run r35 is a study of the layout of run r34 (release 1.3, the final DEF of
the release build of fc2d05f), and built no layout. On that layout the
worst setup path at SS read -12.2 ps on the hand-off SPEF and +13.4 ps at
sign-off. The run timed the layout in the open tool's timer (OpenSTA, in
``openroad``) and in the router's, each on both SPEF files, extracted the
DEF again with both extractors under several set-ups, and compared the
files net by net with ``scripts/spef_compare.py``.

Cause
-----

The difference lies in the parasitics, not in the timer or the
constraints. On sign-off's SPEF the open timer gives exactly sign-off's
figures (func SS setup +13.426 ps and hold +17.737 ps, shift SS +78.229 and
+17.737 ps), and on the hand-off SPEF it gives -12.176 ps, as the flow did.

The hand-off SPEF and the flow's own timing from detailed routing on came
from the router's own extractor, not from the open extractor that sign-off
runs. Both read the platform's extraction rules, but they are different
engines. Over the 49,295 nets that both files hold:

.. list-table::
   :header-rows: 1

   * - Sum over the nets
     - Sign-off's SPEF
     - Hand-off SPEF (release 1.3)
     - Ratio
   * - total capacitance
     - 154.16 pF
     - 164.43 pF
     - 1.067
   * - grounded capacitance
     - 58.08 pF
     - 97.05 pF
     - 1.671
   * - coupling capacitance
     - 96.08 pF
     - 67.38 pF
     - 0.701
   * - resistance
     - 26.04 Mohm
     - 32.35 Mohm
     - 1.242

Sign-off's session gives the cut layers the platform's resistances (17.2
ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and
V9) before it extracts. The flow set none, and the router's extractor then
guessed a via resistance from the layers' sizes. The integration notes gave
the cause as an extraction without via resistance. That was wrong: the
guess is about 1.7 times the kit's figure, which makes the SPEF
pessimistic.

Along the worst path (``issue.rd_conn[0]`` to ``forward.return_rx[124]``,
22 nets), the hand-off SPEF gave each net 1.66 to 1.82 times sign-off's
via resistance and 2 to 36% less wire resistance, 7% less to 17% more
total capacitance, and 13 to 100% less coupling capacitance, with that
share grounded. The
largest nets:

.. list-table::
   :header-rows: 1

   * - Net
     - C total, fF (sign-off, hand-off)
     - C coupling, fF
     - R wire, ohm
     - R via, ohm
     - Arc delay into the load, ps
   * - ``net81873``
     - 6.82, 7.69
     - 4.05, 1.34
     - 938, 772
     - 2,133, 3,588
     - 7.04, 9.42 (``_48935_/B1``)
   * - ``net86612``
     - 8.24, 9.64
     - 5.21, 1.66
     - 926, 833
     - 1,139, 1,945
     - 9.63, 14.41 (``load_slew82217/A``)
   * - ``net87100``
     - 11.40, 11.66
     - 5.77, 3.75
     - 982, 957
     - 272, 494
     - 7.97, 8.92 (``_48679_/B``)
   * - ``net86844``
     - 7.54, 7.79
     - 5.55, 4.01
     - 514, 468
     - 516, 913
     - 4.33, 5.57 (``load_slew81873/A``)

The data arrival came 29.2 ps later on the hand-off SPEF (887.0 against
857.9 ps of arc delay), the wire arcs by 0.0 to 4.8 ps and the cell arcs
by up to 3.0 ps through the slower edges. The launch clock came 4.4 ps and
the capture clock 7.6 ps later, which gave back 3.2 ps, and the setup time
0.3 ps: -25.6 ps of slack in all.

Over the worst 400 setup endpoints of each path group at SS (875 in all),
timed in one session on each file, the hand-off SPEF read on average 9.5 ps
less slack than sign-off's, and at most 25.6 ps less, at
``forward.return_rx[124]``.

The router's extractor cannot stand in
---------------------------------------

Each set-up below extracted the same DEF with the router's extractor and
the platform's rules. None came near the open extractor's capacitance:

.. list-table::
   :header-rows: 1

   * - Router's extractor
     - Capacitance against sign-off's
     - Resistance against sign-off's
   * - as release 1.3 (no cut resistance)
     - +6.7%
     - +24.2%
   * - the kit's cut resistances in the database
     - +6.7%
     - -1.5%
   * - the same, with ``-exact``
     - +6.7%
     - -1.5%
   * - the same, with the open extractor's coupling reach, context depth and
       threshold given
     - +6.7%
     - -1.5%
   * - the same, with resistance from the technology LEF
     - +6.7%
     - +8.1%
   * - the same, with either of two older engine versions
     - +7.3%
     - -0.9%

The open extractor, run on the final DEF in a session of its own with the
kit's cut resistances typed in, wrote a SPEF identical line for line to
sign-off's, apart from the date in its header.

The router's timer differs too. On sign-off's SPEF it read the worst setup
slack at func SS as +13.391 ps against +13.426 ps, but over the 880 worst
setup endpoints it differed by 0.8 ps on average and by up to 7.5 ps
(``issue.host_barrier[1]``, 89.4 against 96.8 ps).

Other settings of the two sessions
----------------------------------

* Libraries. Sign-off reads copies of the sequential libraries without the
  enable condition on the clock arcs of the ICG cells, so that a gate with
  its enable held at 1 still passes the clock. The flow reads the
  platform's files. The worst slack of both modes at SS came out the same
  on either set (shift SS setup +78.229 ps, hold +17.737 ps).
* Derates and uncertainty come from the same SDC in both.
* The SPEF is read once for every corner. Sign-off's file covers 49,295
  nets, the hand-off file 49,332. The 37 more are input ports that no cell
  reads (bits of ``cry_cmt_data``, ``cry_dec_req_data`` and ``reg_addr``), with their pin
  shapes alone.
* Sign-off times one corner a session. The flow times the slow and fast
  corners in one session, which gives the same slack here, because no
  clock is generated.
* The hand-off SDC of each mode took one reference register for the port
  budgets at all three corners, the one nearest the mean arrival at every
  corner. Sign-off, one corner a session, takes the register nearest the
  mean at that corner. On sign-off's parasitics the hand-off SDC read the
  port paths up to 1.1 ps off sign-off's (setup ``rst_n`` to
  ``trn_ack_valid`` 38.33 against 39.40 ps, hold ``reg_we`` to
  ``host_port.sample_we`` 26.21 against 27.00 ps).

Fix
---

* ``flow/extract.tcl`` sets the extraction up once: the open extractor on
  a DEF, with the platform's cut resistances typed in, writing a SPEF.
  Detailed routing, each round of the routed-design repair, the final
  stage, ``make views``, the clock tree check and ``make repair-trace``
  read that SPEF.
* The flow's final figures of each mode and corner come from one open-timer
  session each (``flow/final_timing.tcl``), as sign-off times them.
* The hand-off SDC is written for each mode and corner, in a session of
  that corner alone.
* ``make views`` times the hand-off netlist, SPEF and SDC of each mode and
  corner against sign-off's figures (``scripts/views_signoff.tcl``), and
  fails beyond 1 ps. Its bad case is the SPEF of the release 1.3 set-up.

What was not compared: the TT and FF corners of release 1.3 on the two
files, and the hold endpoints beyond sign-off's path reports.
