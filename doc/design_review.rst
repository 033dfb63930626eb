Lakeside-QRX design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding below was shown on a concrete case, accepted, and fixed in the
plan. The changes made to the architecture afterwards were reviewed in the
same way, and their findings follow in a second table.

A covering test is named by its testbench run (the ``+test`` argument), by
its Murphi model, or by the flow run whose record holds it. A test that does
not exist yet is marked open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Connection 5 (bank 1) has largest 1000. Packet 900, below the
       window, carries frame A on slot 8 and frame B on slot 12, both in
       bank 0. The second op of the split commit had no RX result and raised
       slot 12's offset and final size for a packet that was too old. With
       1500 bytes of connection credit, A taking 1000 and B 800, the second
       op had no AC quarter and let 1800 bytes through. The second op could
       also issue five or more cycles after the first, out of forwarding
       reach.
     - serious
     - The two ops issue in consecutive cycles and are reserved together.
       The second carries the AC quarter and takes the first op's AC result
       and accept decision through the forwarding from FD.
     - run ``split``, and the Murphi pipeline model, whose split-op
       variant without the joint reservation fails
   * - R2
     - Commit C1 on connection 5 at cycle t, a credit grant H on connection
       5 at t+5 (AC only), and a replay C2 of C1's number at t+6. Forwarding
       matched on the index alone, and C2 took from H an RX quarter that H
       had not read. The replay was accepted and the stale word written back.
     - serious
     - Each op carries a mask of the quarters it reads and writes. A
       forwarding match, and the fold's choice of ranges, counts only where
       the older op carries that quarter.
     - run ``replay``, and the Murphi pipeline model with host ops, whose
       variant without the masks fails. No mutant has been drawn on the
       mask logic yet (open).
   * - R3
     - The event held 10 + 62 + 24 bits and no ranges. At one packet every
       three cycles a connection turns its bitmap over in about 180 ns, and
       after that its ACK can only be built from the ranges, which only the
       register port could read.
     - moderate
     - Two event kinds. A window event carries the largest number and
       bitmap bits 1 to 23, and a range event carries bits 24 to 63 and the
       three ranges. IS holds two event credits for each op. R13 later made
       the pair unconditional.
     - scoreboard of every run, which rebuilds each connection's ACK state
       from the events, and run ``ranges``
   * - R4
     - With no packet yet and the plan's expected number of 1, the one-byte
       number 0x00 decoded to 256 instead of 0. With largest 5, the
       four-byte number 6 decoded to 2^32 + 6. With largest 2^62 - 100, the
       one-byte number 0x9D decoded to 2^62 - 355 instead of 2^62 - 99.
     - serious
     - Expected number and both bounds as 64-bit signed values, expected 0
       for a connection with no packet. The window bound in MD is handled
       the same way.
     - run ``decode`` with the vectors in tests/cases and random numbers
       within 2^32 of both ends
   * - R5
     - At edge k valid and ready are high and word V1 transfers. A
       registered ready learns of the transfer only after edge k. The
       output register still holds V1 at edge k+1 and sends it again.
     - serious
     - ``cry_dec_rsp_ready``, ``trn_vrd_ready`` and ``trn_ack_ready`` go
       straight to the pop of their output register, within the port
       budget. All other inputs are registered.
     - every run with ready held high, each word counted once by the
       scoreboard, run ``backpressure``, and placed timing of the three
       ready paths in run r04
   * - R6
     - A credit grant of 64 KiB completes in the core, ``reg_rst_n`` pulses
       before ``reg_ack`` reaches the host, and the host sends the grant
       again, which adds 128 KiB for one grant. A repeated connection
       initialization would also wipe the commits made in between.
     - serious
     - Commands are idempotent. A grant writes an absolute limit and the
       block keeps the one that is ahead, as with the MAX_DATA and
       MAX_STREAM_DATA frames of RFC 9000. ``CONN_INIT`` and
       ``STREAM_OPEN`` change only a closed context (finding C2). The
       host's side of the port is in the register-port reset domain and
       drops ``reg_req`` in reset.
     - run ``regreset`` (reset in mid-grant and the grant repeated), and
       the Murphi message model with a register-port reset
   * - R7
     - The core raises its acknowledge for a read, a ``reg_clk`` edge
       samples it, and ``rst_n`` falls 1 ns later. The synchronous reset
       clears the read-data register, and the front end acknowledges with 0
       during the sweep.
     - moderate
     - The core's read-data register has no reset and loads only when a
       command completes, and the core copies address, data and write flag
       when it first sees a request. A command finished before the reset may
       still be acknowledged. A core reset sets a sticky status bit in the
       register-port domain.
     - run ``corereset`` (reset at each phase of a register read), and
       simulation of the netlist from random states in the whole sign-off
       (open)
   * - R8
     - ``rst_n`` falls 0.3 ns before edge k with ``cry_cmt_valid`` high and
       the ready flop at 1. The crypto engine counts the commit as sent,
       and the synchronous reset empties the queue at the same edge.
     - moderate
     - The readies that the block drives are gated by the asynchronously
       asserted reset, with a written timing exception. A core reset drops
       the valids of the block's output links.
     - run ``corereset`` (reset just before an edge with a commit
       offered), and the early sign-off's constrained and exceptions
       checks, with the path timed through the synchronizer's clear arc
   * - R9
     - Ranges {[100, 110]} with largest 300, then a commit of 300 + 2^29.
       The saturated distance put the range inside the 2^29-wide gap and
       acknowledged packets that had not been sent, a PROTOCOL_VIOLATION for
       the peer (RFC 9000, section 13.1).
     - moderate
     - A run longer than its field keeps its top part, and a range whose gap
       no longer fits is dropped with the ranges below it.
     - run ``ranges``, jumps of 63, 64, 65 and 2^29 and long in-order runs
   * - R10
     - Frames A and B both passing. In series, the new-byte subtract, the
       select, the compare against credit, the credit update and the compare
       for frame B take about 27 gate levels, about 1,100 ps at the slow
       corner with the grade, against the 724 ps left in the MD loop.
     - serious
     - The checks run side by side. Frame B is tested against both outcomes
       of frame A, the connection test compares sums in carry-save form, the
       results are selected by the pass flags, and the duplicate test runs
       beside them. The cone is budgeted at 18 levels and the SLVT share is
       kept for it.
     - placed timing at the slow corner, with the MD loop's worst path in
       the records of runs r01 to r04 (+41 ps in r04)
   * - R11
     - At about 450 cells an entry, depth 4 removes about 1,800 cells and
       depth 16 adds about 3,600, not 5,000 either way. In a 420 x 105 um
       core depth 16 gives 53.8% utilization and depth 4 gives 50.8%.
     - moderate
     - The plan carries the corrected figures, and the outline is computed
       again for the depth chosen.
     - cell count of the first synthesis and utilization reported by the
       floorplan script, in the record of run r02
   * - R12
     - M6 is the only east-west signal layer over the macros, with 1,312
       tracks over 84 um and about 980 usable. Across the innermost west
       macro the read data of the five outer macros (640), four write
       quarters (512) and about 50 address wires need about 1,200, before
       any M6 power strap.
     - moderate
     - No M6 power strap over the macro rows (M5 straps over the macros join
       M8 by via stacks), and M2, M4 and M6 in the north band carry the
       rest.
     - overflow map of the first global route, in the records of runs r01
       and r04

Review of the later changes
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A connection has received everything up to 1000 except 960, and its
       one range is saturated at gap 0 and length 127. The ack-eliciting
       packet 960 arrives at bitmap bit 40. The ranges do not change, so
       only a window event was sent, which carries bits 1 to 23, and the
       transport engine did not learn of the packet. In the same way the
       holes in bits 24 to 63 moved against the largest number without a
       range event when the window advanced with the range fields unchanged.
     - serious
     - An accepted packet that is ack-eliciting or that changes the ranges
       always sends a pair, a window event followed by a range event of the
       same connection.
     - run ``ranges``, directed case of bit 40 under a saturated range
   * - R14
     - Total and limit were 40-bit numbers compared as plain magnitudes,
       so a connection could receive 2^40 bytes in its life, which takes
       44 s at 25 GB/s. After that no grant could raise the limit, and each
       frame failed the connection credit check.
     - serious
     - Total and limit are kept modulo 2^40 and compared by signed modular
       differences. The host keeps the outstanding credit below 2^39, and a
       grant is taken when it is ahead of the current limit modulo 2^40.
     - run ``credit``, traffic carried past a total of 2^40 bytes with
       grants ahead modulo 2^40
   * - R15
     - A command A is in progress in the core when ``reg_rst_n`` drops the
       request level. The host then raises the request for a new command B.
       The acknowledge of A reaches the front end while B is requested and
       completes B, which did not run.
     - serious
     - The core records a fall of the request level during a command,
       finishes that command without raising its acknowledge, and takes the
       next high level as a new command.
     - run ``regreset`` (reset while a command waits for event credit, and
       a new command after it), and the Murphi message model
   * - R16
     - The ACK fold in FD, run search and merge with the old ranges, came to
       about 28 gate levels against the 20 of a stage. A plain extra stage
       would need a fifth forwarding source in front of MD.
     - serious
     - The run search stays in FD and the merge moves to WR, with only AC
       written one cycle later, at t+6. IS refuses an op that reads the AC
       quarter of a connection four cycles behind an op that writes it. The
       merged ranges are forwarded inside the fold, and the credit fields
       of AC keep the 4:1 mux in front of MD.
     - Murphi pipeline model, whose variant without the four-behind
       refusal fails, and placed timing of the FD and WR stages in run r04
   * - R17
     - Commit C0 on connection 1 has issued and C1 and C2 wait in the commit
       queue behind a full event FIFO when the core takes a ``CONN_CLOSE``
       of connection 1. Host ops alternated with commits in IS, so the close
       issued first and C1 and C2 found the connection closed, although the
       interface's ordering rule puts them before the command.
     - serious
     - IS counts the commits queued when the core takes a command and holds
       the host op until they have issued.
     - Murphi message model, runs ``replay`` (the trace in four variants)
       and ``backpressure`` (every order-dependent command crossed with
       queued commits), which fail on the RTL without the hold
       (``make bench-patches``)
   * - R18
     - The interface said that commits and host commands on a request's RX
       macro can hold a decode back, with no bound, so the chip top could
       not size its wait for a packet number.
     - moderate
     - The wait is bounded by the alternation of decode reads and ops in
       IS: five cycles at the head of the queue, a response within 16
       cycles of its request (12 on one bank) and the request ready low for
       at most five cycles, at any commit rate. The interface states the
       bounds.
     - ``make decode-bound`` (proof on the RTL, with each bound reached),
       and the load phase of run ``decode``

Layout findings of release 1.1
------------------------------

Release 1.1 keeps the RTL, the floorplan and the grid of release 1.0.1 and
changes the layout flow. The findings below were shown on the release
1.0.1 layout (run r12) or on the layouts of run r18; a finding whose target
is not met is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Timing-driven global placement repaired the design against estimated
       limits with ideal clocks, and 11,341 of its buffers were checked
       again by later stages; 18,185 repair cells made up 34% of the cells
       with a function.
     - moderate
     - The design is repaired once, after the scan chains; setup repair
       sizes before it buffers and gives spare slack back; hold repair pads
       with delay cells.
     - runs r18 and r19, ``make cells`` and the sign-off goal on
       ``placed_cells``
   * - L2
     - The ``scan_en`` tree of ``BUFx4`` at fanout 24 in chain order broke
       the 90 ps limit, and repair added 1,147 cells to it.
     - minor
     - The tree is built by region, each level derived for about 40 ps,
       built again after legalization and after the clock tree, kept as
       built, with no group across a macro (specification, Scan enable
       tree).
     - run r19: 13 repair cells on the tree; runs r26 and r30: none
   * - L3
     - Sign-off's extraction read two long routed nets 0.8 and 1.3 ps over
       the 90 ps limit where the flow read them within it, and a detoured
       2-pin net of 20 um read 114 ps after three repair rounds.
     - serious
     - The routed-design repair holds data nets to 87 ps and draws again
       the wires of a net that its repair leaves failing.
     - run r18 (layout x) and the sign-off check ``electrical`` of run r19
   * - L4
     - Global routing ends over the adjusted capacity in the south strip at
       the foot of the pin channels of banks 1 and 2 (66 tracks on 66
       edges, all with free tracks).
     - minor
     - None found within the floorplan and grid (run r18). With the gated
       registers of release 1.2 the same place ends at 160 tracks on 159
       edges (run r30), and with the spares of release 1.3 at 161 tracks
       on 161 edges (run r34), a global route that release 1.4 keeps
       (run r36).
     - open: ``signoff/pending`` row route_overflow, ``make
       release-targets``
   * - L5
     - The standard cells draw more than the 8.8 mW target on the workload
       at TT; the scan flops and the clock tree take 6.6 mW of it.
     - minor
     - Fewer repair cells and LVT by slack (9.58 to 9.17 mW, run r18), then
       clock gates inserted by synthesis on the 834 FIFO tail flops that
       the RTL left on the free clock (release 1.2).
     - runs r20 and r30, the sign-off goal ``std_cell_power_mw``

Review of release 1.2
---------------------

Release 1.2 keeps the RTL, the constraints, the floorplan and the grid of
release 1.1. Synthesis gates the clocks of registers that the RTL leaves
on the free clock, and the scan enable tree is built anew. The plan of
these changes (specification, sections Clock gating in synthesis and Scan
enable tree) was reviewed against the requirements before the release
layout was built on it. A finding whose check is not in place is marked
open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan named no equivalence check of the netlist with inserted
       gates, in which 834 flops take a gated clock in place of their
       load-enable multiplexer and 15 test enables are rewired.
     - serious
     - CI's proof of the placed netlist against the RTL stands, with the
       synthesis stages as hints and ``scan_en`` held at 0.
     - CI (``make equiv`` on the placed netlist), run r20: equivalent
   * - G2
     - Gates with leaves behind them receive their clock earlier than their
       flops, and that time comes off the enable path, which synthesis
       judged with ideal clocks.
     - moderate
     - The enable setup and hold checks at each gate are read on the routed
       layout at SS and FF in both modes.
     - sign-off check ``slack`` (gating), run r30
   * - G3
     - ``scan_en`` is a constant in both modes, so the test-enable checks of
       the gates and the shift-to-capture change of ``scan_en`` are not
       timed.
     - minor
     - None in release 1.2. Release 1.3 gives ``scan_en`` an input delay on
       the falling edge of the shift clock in the shift constraints, so
       every path from it to the SE pins and test enables is timed at SS
       and FF with no exception.
     - sign-off checks ``slack`` and ``constrained`` in shift and ``make
       scan-enable-paths``, run r34 (closed)
   * - G4
     - Taps placed beside the trunk drive region buffers up to 90 um south,
       so the long net moves from the trunk to the taps.
     - moderate
     - Taps stand at the centre of their regions and hang from the trunk
       through repeaters at most 40 um apart.
     - runs r21 to r26 (transition of every tree net after the clock tree,
       repair cells in the tree); none in runs r26 and r30
   * - G5
     - Tree cells kept as built could hold a transition violation that
       sign-off alone would find.
     - minor
     - Every tree net is derived for about 40 ps, and the tree's repair
       cells are counted in each run record.
     - sign-off check ``electrical``, run r30
   * - G6
     - Skew is judged only on the new layout, with no corner named, and the
       transition only at the clock pins.
     - minor
     - Skew at SS and FF and the largest clock-net transition are read on
       the release layout.
     - sign-off check ``clocks``, flow reports of run r30
   * - G7
     - The plan gives no projected saving and no measurement after the
       layout; the gated clock nets have no RTL activity.
     - moderate
     - The table by register group of run r19 gives the saving before the
       layout, and sign-off's power of each layout gives it after, with the
       activity of a gate-level run of the workload.
     - runs r19 and r30, ``make register-power``
   * - G8
     - The gate cell and the 64-bit cap rest on drive alone, and the gate's
       cost was taken from the RTL's ICGx1.
     - minor
     - The 15 inserted gates take 6 uW in all on the workload (run r20), so
       the cell choice moves the power by less than 0.01 mW.
     - run r20, power by instance
   * - G9
     - The FIFOs' 870 free bits and their 834 gated bits leave 36 bits
       unexplained.
     - minor
     - They are the pointers, counts and flags of the three FIFOs, listed
       with every other ungated group and its reason in the specification.
     - ``make register-power``
   * - G10
     - The gated FIFOs feed the transport and crypto engine links, whose
       port budgets could move with the gated clock.
     - minor
     - None needed beyond sign-off, which checks every port budget.
     - sign-off check ``slack``, run r30
   * - G11
     - A hold margin of 0 ps leaves no room for the difference between the
       repair's parasitics and sign-off's.
     - minor
     - The repair runs on the routed design with extracted parasitics at
       both corners, and sign-off times hold with its own extraction.
     - sign-off check ``slack`` (hold at FF), run r30
   * - G12
     - The scan shift bad case with one gate's test enable tied low could
       pass if the gate's functional enable stayed high.
     - minor
     - The case expects failures on exactly the chains that hold the
       gate's flops, and the scan stage removes the tie that synthesis
       left.
     - ``make own-checks`` (bad case, chains 9, 10 and 11 in run r20)
   * - G13
     - The change could be taken for an ECO of the frozen design.
     - minor
     - Release 1.2 is a rebuild of the frozen RTL with changed flow
       settings, not an ECO, and ``make signoff`` rebuilds it from a clean
       checkout.
     - release run r30
   * - G14
     - The layout scripts could find the inserted gates by names that
       synthesis gives them.
     - minor
     - The scan stage finds every clock gate by its cell and joins its test
       enable; only the bad case in the tools' rules names a gate.
     - code of the scan stage

Review of release 1.3
---------------------

Release 1.3 keeps the RTL, the functional constraints, the floorplan and
the grid of release 1.2. It adds spare cells for changes in metal and times
``scan_en`` in shift. The plan of these changes (specification, sections
Spare cells and Scan enable in shift) was reviewed against the
requirements before the release layout was built on it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reach of a spare covers its output only. A change that takes the
       QN of an ``SDFHx1`` that drives 3 fF into a ``NAND2x2`` 39 um away
       adds 8.8 fF to it and a 146 ps edge, and about 130 ps to the path.
     - serious
     - The specification gives the input side (an ``SDFHx1`` reaches about
       5 um into a ``NAND2x2`` input and 13 um into a 0.5 fF input), makes
       the reach a screen, and requires each change to be timed and
       checked for transition at SS and FF by its own sign-off. A change
       whose sources are weak and far from every cluster is not possible in
       metal alone.
     - open for each change: its own sign-off (integration notes, section
       Changes in metal)
   * - S2
     - A spare clock gate used in a change delays the clock of its flops by
       about 60 ps (gate and wire to the cluster and back), takes the skew
       past 80 ps, loads its leaf past 50 ps, and breaks the chains through
       its flops unless its test enable is joined to ``scan_en``.
     - serious
     - No spare clock gate is placed. A change gates a register by a hold
       multiplexer on the free clock, or changes the enable of an existing
       gate with logic spares.
     - specification, section Spare cells; settings of the spare stage;
       ``make spares`` (run r34: no clock gate among the spares)
   * - S3
     - The reach figures took the wire as a lumped load. With the wire's
       resistance a ``BUFx4`` meets 80 ps at 92 um, not 137 um.
     - moderate
     - Reach computed as in section Long nets, with the wire's Elmore
       delay; shares of the weakest reach 80 to 89%.
     - specification, section Spare cells
   * - S4
     - ``ICGx4`` drives 23 fF with a 72 ps edge at SS, not 39 ps; 39.7 ps
       is reached at 11.5 fF.
     - minor
     - Figure corrected in section Clock gating in synthesis. The gates
       drive leaf buffers, whose edges sign-off judges.
     - sign-off check ``electrical``
   * - S5
     - Names of the form ``spare_REGION_CLUSTER_CELL`` repeat within a
       cluster that holds two cells of one kind.
     - minor
     - Row and index added to every name, and tie nets named apart from
       their cells.
     - ``make spares``
   * - S6
     - The Test section named the reset synchronizers' flops as the only
       flops out of the chains, which the spare flops contradict.
     - minor
     - The section names the spare flops. The chain checks take a scan
       flop whose data, scan input and scan enable are all tied as a spare
       and report it apart.
     - CI's placed check and ``make own-checks`` (scan chains)
   * - S7
     - Every tie is low, so a change that needs a constant 1 (a ``NAND3x2``
       used as a 2-input NAND) has none.
     - minor
     - One ``TIEHIx1`` a cluster, its output open.
     - CI's placed check (spare cells); ``make spares``, run r34
   * - S8
     - Every spare flop is on ``clk``; a change in the register-port front
       end needs one on ``reg_clk``.
     - minor
     - Such a change moves the flop's clock pin to a ``reg_clk`` net in
       metal; the westmost clusters are nearest.
     - specification, section Spare cells
   * - S9
     - One change of the plan's own examples (an AND in two places) takes
       both ``NAND2x2`` and both ``INVx2`` of a full cluster, and a channel
       cluster cannot make it.
     - minor
     - The limit is stated in the specification.
     - specification, section Spare cells
   * - T1
     - The SE pins of chain 16 are clocked by ``reg_clk``, while the input
       delay of ``scan_en`` is on ``clk``; with the clocks unrelated in
       shift these ends would be unconstrained.
     - moderate
     - The shift constraints relate the two clocks, as they did before, the
       crossings keep their bounds and hold exceptions, and the SE pins of
       chain 16 are timed from the falling edge of ``clk``. The top must
       run both clocks in phase in shift (integration notes, section Scan).
     - sign-off checks ``constrained`` and ``slack`` in shift, run r34;
       ``make scan-enable-paths`` (the worst setup end is a chain 16 flop)
   * - T2
     - The budget was stated against the block's ``clk`` pin, while the
       constraint counts from the mean clock arrival at the registers.
     - minor
     - The specification states the budget against the registers' mean
       arrival, as for every port.
     - sign-off check ``sdc``, run r34
   * - T3
     - The target named setup at SS and hold at FF only.
     - minor
     - Paths from ``scan_en`` are reported for setup and hold at SS and FF.
     - ``make scan-enable-paths``, run r34

Findings of release 1.4
-----------------------

Release 1.4 keeps the RTL, the constraints, the floorplan, the grid and
the spare plan of release 1.3 and changes how routed wires are extracted
and timed. The findings below were shown on the layout of release 1.3 (run
r35). No plan of the architecture changed, so no new plan review was held.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The hand-off SPEF read the worst setup path at SS at -12.2 ps where
       sign-off read +13.4 ps, so a flat timing of the chip would see the
       block fail setup. The router's extractor took 6.7% more capacitance
       from the same rules and guessed via resistances 1.7 times the
       platform's.
     - serious
     - The open extractor with the platform's cut resistances writes the
       hand-off SPEF (specification, Extraction and routed timing).
     - ``make views``, comparison with sign-off at every mode and corner
       and its bad case, run r36
   * - E2
     - The routed-design repair, the final report and ``make repair-trace``
       timed on the same extraction, up to 25 ps off sign-off.
     - moderate
     - Every routed stage reads the SPEF of the open extractor, and the
       final figures come from one open-timer session for each mode and
       corner.
     - own check ``final_timing`` and its bad case, run r36
   * - E3
     - The router's timer read single setup endpoints up to 7.5 ps off
       sign-off's on the same SPEF.
     - minor
     - The final figures come from the open timer, and the routed-design
       repair keeps 1.6 ps over the slack of release 1.3.
     - own check ``final_timing``, run r36
   * - E4
     - One hand-off SDC for three corners took a port budget reference
       that read port paths up to 1.1 ps off sign-off's at SS.
     - minor
     - The hand-off SDC is written for each mode and corner, with the
       reference that sign-off takes at that corner.
     - ``make views``, comparison with sign-off, run r36
   * - E5
     - The integration notes gave the cause of the pessimistic SPEF as an
       extraction without via resistance, which would have made it
       optimistic.
     - minor
     - The notes give the measured cause.
     - run r35

Findings of release 1.4.1
-------------------------

Release 1.4.1 keeps the layout of release 1.4 and changes its hand-off
views, one own check and the documents. The findings below were shown on
the views, the integration notes and the final layout of release 1.4. No
plan of the architecture changed, so no new plan review was held.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The Liberty views were written from the functional constraints
       alone, with ``test_mode`` and ``scan_en`` at 0, so ``scan_en`` had
       no check and the 17 ``scan_out`` ports read as constants. A chip
       timing shift mode on the abstracts saw the chain ends and the
       ``scan_en`` paths untimed, while hold at ``scan_in`` depends on the
       block's clock tree.
     - serious
     - Shift-mode views at SS, TT and FF, written from the shift
       constraints and read back like the functional ones.
     - ``make views``, read-back of the shift views and its bad case,
       run r37
   * - V2
     - The LEF abstract obstructed M1 to M7 only, so a chip router could
       put wires on M8 and M9 between the supply pins, over the M7 clock
       trunks and buses.
     - serious
     - Every layer that the block uses is obstructed over the outline, M8
       and M9 less the supply pin shapes.
     - ``make views``, obstruction read-back and its bad case, the
       abstract of release 1.4, run r37
   * - V3
     - The own clock-trunk check judged a clock gate's output net as a
       leaf even where it fed buffers, and a buffer's net that fed only
       gates as a leaf too, while the router's hook held both to the trunk
       layers. 70 trunk nets of release 1.4 went unchecked.
     - moderate
     - The check takes the hook's definition, and traces the tree from the
       ports as a guard.
     - own check ``clock_layers`` and its bad case with a gate's output
       net on M4 (in CI), run r37
   * - V4
     - The mean clock arrival from which the port budgets count was given
       as 244.0 ps (run r10), 241.1 ps (run r36) and, as a latest arrival
       over all flops, 263.7 ps (run r09) in three places, and the README
       gave a port skew, a data and a clock transition that no run record
       showed.
     - moderate
     - The figure is written once, at the head of each hand-off SDC, and
       referred to elsewhere. The clock tree table of the specification is
       that of the release layout, and every figure of the README names the
       run whose record holds it.
     - run r37
   * - V5
     - The integration notes asked the chip's budget to leave 3% to each
       copy of the block without saying what the block takes.
     - minor
     - The notes give the block's limit, its measured drop at TT and at the
       slow corner's voltage, and that the chip's grid adds to it.
     - run r37

Findings of the fast grade
--------------------------

Release 1.5 adds a 1.12 GHz grade of the same RTL. Findings F1 to F5 were
shown on its first build (run r38), F6 and F7 in run r39, which made the
fixes below, F8 and F9 in run r40. The fixes marked open are not made yet. The release grade is
unchanged by all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The constraints wrote the core period, the reset and crossing bounds
       and the func budget of the scan ports as numbers, so a second grade
       would have kept the bounds of 943 ps.
     - moderate
     - One variable selects the grade, and every bound that its reason
       ties to the period follows it.
     - release grade rebuilt byte for byte and signed off, run r38
   * - F2
     - The forwarding selects ``issue.*_select`` launch from leaves of the
       free clock at 258 to 267 ps into ``modify.fd_*`` behind its gate at
       222 to 233 ps, so the MD loop's worst class loses 35 to 45 ps to the
       tree (-59.6 ps after the tree at 892 ps).
     - serious
     - The gap is the derates on two uncommon branches, not an imbalance.
       The fast grade clocks the selects earlier by an intentional offset
       derived at the clock tree stage (specification, Speed grades): 36.9
       ps in run r39, after which the class's worst after the tree is
       -32.3 ps on a path that starts elsewhere.
     - ``make path-classes`` on ``7_cts_tree``, runs r38 and r39; the own
       clock tree check reports the offset apart
   * - F3
     - The reset bound from ``rst_n`` through the synchronizers' clear arcs
       reaches 19 levels into the logic and fails by 106.4 ps after the
       tree at 892 ps.
     - serious
     - The bound counted from the mean clock arrival (268 ps after the pin)
       and not from the pin, as its reason says. The fast grade starts it
       at the pin; the release grade keeps the stricter start, as released.
     - ``make path-classes``, run r38; the fast grade's sign-off, run r39
   * - F4
     - Two spare flops of the north band take 64.8 and 59.0 ps clock edges
       at SS in the fast grade, over the 50 ps limit.
     - moderate
     - The nearest leaf lay 86 and 146 um away. A spare flop more than 40 um
       from every leaf now gets a leaf buffer of its own from the nearest
       net above the leaves (fast grade).
     - sign-off's clocks, runs r38 (failed) and r39
   * - F5
     - The repair at the clock tree stage buys back F2 and F3 with 7,348
       buffers, so the fast grade misses its targets on repair cells
       (15,655 against 13,000) and placed cells.
     - serious
     - Follows F3: with the reset bound from the pin the stage repairs by
       sizing alone, and the fast grade has 9,649 repair cells and 47,456
       cells with a function (run r39).
     - ``make cells`` and sign-off's goals, run r39
   * - F6
     - The chains' ordering by the tree, late in the clock tree stage, hangs
       a long scan wire on the output of ``issue.stb_select[3]`` (9.1 fF, a
       104.5 ps edge, 94.0 ps at SS, run r38), which costs the forwarding
       class about 30 ps after the step that sets the launch offset.
     - moderate
     - open
     - path report on ``7_cts_tree``, run r39
   * - F7
     - The path classes after the tree are read by the open timer on the
       saved tree, and the clock tree stage's own timing reads the same
       selects' paths 30 ps better (F6), so a class table and the stage's
       offset can disagree.
     - minor
     - open: the run record gives both figures
     - run r39
   * - F8
     - A clock trunk net of the fast grade (``clknet_0_clock_tap_centre``)
       changes its M6 track through M5 and M4, 2.9 um from its nearest
       pin, where signal and clock nets hold the next M6 track on both
       sides and the M7 track above (run r39), and the own trunk check
       fails.
     - moderate
     - The routed-design stage finds such jogs by the check's rule and
       routes the trunk again with every net on M6 and M7 within 3 um; the
       jog is gone with no routing violation, and the release grade's
       layout is unchanged (run r40).
     - own trunk check, run r40
   * - F9
     - Since the grade variable came in (run r38), the model SDC sets the
       clock from the speed grade's file, which the views' read-back did
       not read, so ``make views`` stopped at the read-back for either
       grade.
     - moderate
     - The read-back sources the speed grade's file beside the model SDC.
     - ``make views`` for both grades, run r40

Findings of release 1.6
-----------------------

Two faults of the commit pipeline's RTL against the requirements, each
shown by a sequence at the ports, were mended in the RTL of release 1.6
and laid out again in both grades (run r41).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Connection 12 has limit 1000 and total 0, and slot 34 a credit of
       2^40 - 1. A commit with frame A on slot 34 at offset 2^39 + 1000,
       length 1, is accepted with status ``OK``, and the total becomes
       2^39 + 1001, so the connection shows more credit than was granted.
       The connection checks took bit 39 of a 40-bit modular room, which
       is its sign only while the new bytes stay below 2^39 less the
       outstanding credit (R14).
     - serious
     - Each connection check also fails when the frame's new bytes are
       2^39 or more (frame B on frame A's slot: the bytes beyond frame A's
       end). While the outstanding credit is below 2^39, a frame fails
       exactly when its new bytes exceed what the frames before it leave
       (interface, Commit semantics, check 4).
     - run ``credit`` (the case above, frame B alone, after frame A on
       another slot and on its slot, and random frames near 2^40), the
       model's unit cases, and the bench patch of the old check
   * - C2
     - ``CONN_INIT`` of connection 40 is carried out, commits of 40 are
       accepted (packet 5179 among them), a register-port reset cuts the
       command off before ``reg_ack`` rises, and the host sends it again.
       The second copy clears the RX and AC words, so packet 5179 is
       accepted again and the consumed credit comes back. A second
       ``STREAM_OPEN`` clears ``highest``, ``final`` and ``final_known``
       in the same way.
     - serious
     - ``CONN_INIT`` and ``STREAM_OPEN`` change only a context that is
       closed (``valid`` or ``open`` clear), and the ranges are cleared
       only when the initialization takes effect. A second close finds a
       context that no commit has changed. The host closes a context
       before it initializes it again (interface, section Register port).
     - run ``regreset`` (both commands sent again after a cut-off, with a
       replay, a credit check and a final-size check), the model's unit
       cases, and the bench patches of the old commands

