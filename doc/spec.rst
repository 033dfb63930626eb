Lakeside-QRX specification
==========================

Lakeside-QRX (``qrx``) is the QUIC receive packet processor of one port of a
2x200GbE transport-offload NIC. The chip carries two copies, one per port.
The block reconstructs full packet numbers for the crypto engine and, once
the packet's tag has been checked, commits the packet. A commit rejects
duplicates against a 64-packet sliding bitmap, advances the largest packet
number, folds the numbers that leave the bitmap into three ACK ranges, and
checks up to two STREAM frames against stream and connection flow control.
Verdicts and ACK-needed events go to the transport engine.
The host initializes contexts and grants credit through a register port.

The block is one flat level, to be closed in ASAP7 at 1.06 GHz (0.943 ns) at the
slow corner (SS, 0.63 V, 100 C) under the long-life grade. It holds 33,077
synthesized cells, 53,881 cells with a function once placed, repaired and
routed, and twelve 256x128 SRAM macros, and sits in a 4:1 strip between
the crypto engine on the north edge and the transport engine on the south
edge, with the register port on the west edge.

Ports, field maps, registers, commit rules, ordering and reset behaviour
are specified in the Lakeside-QRX interface, which is the reference for
verification. This document describes how the block meets it.

Use of the block
----------------

The crypto engine sends a decode request for each received packet and
gets back the full 62-bit packet number, decoded against the largest number
committed so far on that connection. After the tag checks it sends a
256-bit commit with that number and up to two STREAM frame summaries. The
block answers each commit with one verdict, and sends a pair of ACK-needed
events (a window event followed by a range event) for each accepted
packet that is ack-eliciting or that changes the ACK ranges. From one pair
the transport engine holds the whole ACK state of the connection.

The host opens connections and stream slots, grants credit and reads
contexts by commands through the register port. Commands are ordered
against commits on the same context, and they are idempotent. A command
that was not acknowledged may be sent again.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``qrx``
     - top level, reset synchronizers, gating of the driven readies and
       valids by the core reset
   * - ``qrx_decode``
     - decode queue (2 entries), read request to issue, decode arithmetic
       in D4 and D5, response FIFO
   * - ``qrx_commit_queue``
     - commit queue of ``COMMIT_QUEUE_DEPTH`` entries (8, legal 4 to 16)
   * - ``qrx_issue``
     - macro reservations, output credits, forwarding compares, split
       commits, host-op and decode-read arbitration
   * - ``qrx_bank``
     - one per bank: RX, AC and ST macro wrappers with their address and
       control registers
   * - ``qrx_forward``
     - read-return register RR and the 4:1 forwarding mux per 128-bit
       quarter of the context
   * - ``qrx_modify``
     - MD stage: duplicate check, window advance, frame and credit checks,
       host-op effects, verdict fields
   * - ``qrx_ack_fold``
     - run search in FD and merge with the old ranges in WR
   * - ``qrx_verdict``
     - verdict and event words and their FIFOs
   * - ``qrx_host_port``
     - register-port front end on ``reg_clk``, ID and STATUS
   * - ``qrx_host_engine``
     - core side of the register handshake, ARG, RESULT and COMMAND
       registers, host ops, reset sweep, ``core_ready``
   * - ``qrx_fifo``, ``qrx_sync``, ``qrx_reset_sync``, ``qrx_clock_gate``,
       ``qrx_sram_256x128``
     - FIFO, two-flop level synchronizer, reset synchronizer, clock-gate
       wrapper and macro wrapper

Each register in a clock domain takes a synchronous active-low reset from
that domain's reset synchronizer, because no ASAP7 scan flop has an
asynchronous reset. Wide data registers that need no reset have none, and
wide registers and queue entries are clock-gated through the wrapper.

Memories and word placement
---------------------------

The twelve macros are ``fakeram_256x128``. Each is single-port, 256 words of
128 bits, with a synchronous read, an outline of 16.72 x 84 um and all
signal pins on the left edge on M4. They form four banks of three. Bank ``b``
holds the connections and stream slots whose index has bits [1:0] equal to
``b``, at word address ``index[9:2]``. Interleaving on the low bits spreads a
run of consecutive indices over the four banks.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Macro
     - Contents
     - Indexed by
     - Accessed by
   * - RX
     - receive state: largest number, bitmap, ``received``, ``valid``
     - connection
     - decode read, commit read and write, host ops
   * - AC
     - connection credit limit and total, three ACK ranges and their count
     - connection
     - commit read and write (written one cycle after RX and ST), host ops
   * - ST
     - stream state: highest offset, final size, credit, ``final_known``,
       ``open``
     - stream slot
     - commit read and write for each frame, host ops

The bit layout of each word is given in the Lakeside-QRX interface, section
Contexts. After a core reset the host engine writes zeros to address 0 to
255 of all twelve macros in parallel (256 cycles), and each context starts
uninitialized.

The kit provides one typical Liberty view of the macro. A timing figure
through a macro is therefore an estimate, and the macro is derated by 10%
for variation where the cells take 5%. The kit's simulation model ORs write data into the array and
returns X on idle cycles. The project simulates with its own model of the
macro, in which a write replaces the word and the read data hold until the
next read. No logic uses read data in a cycle that does not follow a read.

Decode pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - D0
     - 0
     - request transferred into the decode queue
   * - D1
     - 1
     - read of the connection's RX macro granted by IS
   * - D2
     - 2
     - the macro samples the address
   * - D3
     - 3
     - the granted bank's RX word registered at the decode unit
   * - D4
     - 4
     - expected number, candidate, candidate plus and minus the window,
       both bounds
   * - D5
     - 5
     - four compares and the selection, response register loaded

The response is valid six cycles after the request's transfer when the RX
macro is free and the response FIFO is empty, one cycle inside the 7-cycle
requirement. A decode read gives way to the write slots reserved on its RX
macro, and alternates with commit reads when both wait. Responses leave in
request order.

Decode arithmetic
~~~~~~~~~~~~~~~~~

The number is reconstructed as in RFC 9000, section A.3, with the values
defined in the Lakeside-QRX interface, section Decode response. The RFC's
pseudo-code assumes signed integers of unlimited width. The hardware carries
the expected number, the candidate and both bounds as 64-bit signed values,
which is the narrowest width in which none of them wraps.

.. list-table:: Range of the decode operands
   :header-rows: 1
   :widths: 40 30 30

   * - Operand
     - Smallest
     - Largest
   * - ``expected``
     - 0
     - 2^62 (largest 2^62 - 1)
   * - ``expected - hwin``
     - -2^31
     - 2^62 - 2^7
   * - ``expected + hwin``
     - 2^7
     - 2^62 + 2^31
   * - ``candidate``
     - 0
     - 2^62 + 2^32 - 1

The largest value exceeds 2^62 - 1, the top of a 63-bit signed value, and
the smallest is negative. Both fit in 64 bits with sign. The candidate plus
or minus the window is selected only when the result lies between 0 and
2^62 - 1, so those two sums are carried in 62 bits. In unsigned
62-bit arithmetic, ``expected - hwin`` wraps near zero and ``expected +
hwin`` wraps near 2^62, and the decode adds or removes a whole window. A connection
that has received no packet decodes against ``expected = 0``.

The 62-bit compare chain is split between D4 and D5 so that neither stage
holds a carry chain and a compare in series. D4 forms the sums and
differences, and D5 makes the four magnitude compares and selects the
result.

Commit pipeline
---------------

The Lakeside-QRX commit pipeline document describes the pipeline cycle by
cycle. In summary, an op is issued in IS at cycle ``t``, reads its macros at
the end of ``t+1``, modifies the context in MD at ``t+3`` and writes RX and
ST at the end of ``t+5`` and AC at the end of ``t+6``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - CQ
     -
     - commit queue
   * - IS
     - t
     - reservations, output credits, forwarding compares, issue
   * - AD
     - t+1
     - address registers at the banks drive the macros
   * - RD
     - t+2
     - read data return along the strip into RR at the centre
   * - MD
     - t+3
     - 4:1 forwarding mux and modify
   * - FD
     - t+4
     - search for runs among the bits that leave the bitmap
   * - WR
     - t+5
     - merge of the runs with the old ranges, RX and ST written
   * - WB
     - t+6
     - AC written, result held for forwarding
   * - OUT
     -
     - verdict and event FIFOs

The context of an op is 512 bits: RX, AC, ST for frame A and ST for frame B.
An op one, two or three cycles behind another op on the same connection or
slot reads stale words, and takes the older op's result from FD, WR or WB
instead of RR. Each 128-bit quarter passes one 4:1 mux in front of MD, the
nearest match wins, and a match counts only where the older op carries that
quarter. The index compares are made in RD and registered, and the select
in MD is a registered one-hot.

IS keeps a reservation for each macro over the next cycles and issues an
op only when its read slot and its write slots are free. Ops do not stall
after issue. IS therefore also holds one verdict credit and two event
credits for each op. An op that reads the AC quarter of a connection four
cycles behind an op that writes it is refused in IS, because that read
comes before the AC write at ``t+6`` and no forwarding source covers it. The
ACK ranges are forwarded inside the fold instead of through the MD mux, and
the events leave after the merge in WR.

A commit whose two frames use different slots of one bank is issued as two
ops in consecutive cycles and reserved together. The second op carries
frame B and the AC quarter, and takes the first op's AC result and accept
decision through the forwarding from FD. Host commands issue through IS as
ops of their own, alternating with commits when both wait.

Commit semantics
~~~~~~~~~~~~~~~~

The rules are given in the Lakeside-QRX interface, sections Commit
semantics and ACK ranges. A packet that is not a duplicate and not older
than the window updates the receive state even when a frame fails its
checks, because it was authenticated. A failing frame leaves its stream and
the connection credit unchanged. Frame B is checked against the state that
frame A leaves. The connection total and limit are kept modulo 2^40 and
compared by signed modular differences. A connection keeps running past
2^40 bytes as long as the host keeps the outstanding credit below 2^39.
The sign of such a difference holds only while a frame's new bytes stay
below 2^39, so a frame with 2^39 new bytes or more fails the connection
check outright, whatever the difference shows. A stream credit can reach
2^40 - 1, so one frame can bring that many.

The fold keeps a run longer than 127 by its top 127 numbers and drops a run
whose gap no longer fits, together with the ranges below it. Reporting
fewer packets is safe, whereas a range that slid onto numbers not
received would acknowledge packets that the peer did not send.

The replay and ordering rules of the commit pipeline and of the register
port are model-checked in Murphi (``make model``), one model of the messages
and one of the commit pipeline cycle by cycle.

Throughput
----------

A packet needs one commit op in IS, or two when its frames use different
slots of one bank. The sustained target is one packet every three cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Core clock
     - 1 / 0.943 ns = 1.060 GHz
   * - Packet rate at one packet every three cycles
     - 1.060 GHz / 3 = 353 Mpps
   * - 64-byte frame at 200GbE with 20 bytes of preamble and gap
     - (64 + 20) x 8 = 672 bits
   * - Line rate of 64-byte frames
     - 200 Gb/s / 672 bits = 298 Mpps
   * - Margin
     - 353 / 298 = 1.19

.. list-table:: Macro accesses per packet
   :header-rows: 1
   :widths: 12 36 26 26

   * - Macro
     - Accesses
     - One connection alone at 353 Mpps
     - 353 Mpps spread over four banks
   * - RX
     - 3 (decode read, commit read, commit write)
     - 100%
     - 25%
   * - AC
     - 2 (commit read and write)
     - 67%
     - 17%
   * - ST
     - 2 for each slot used (read and write)
     - 67% in each slot's bank
     - 33% with two frames on random slots

The RX macro sets the limit. One connection alone gets at most one packet
every three cycles, and so does any traffic confined to one bank. A packet
whose two frames use different slots of one bank needs four accesses of that
bank's ST macro, and traffic made only of such packets runs at one packet
in four cycles. Spread over the banks, no macro is busy more than a third
of the time at 353 Mpps. The verdict link carries one word a packet (33% at
353 Mpps) and the event link up to two (67%).

The rate is measured at the signed-off clock by the testbench's sustained
workload (figure ``throughput_mpps``), which gives 424.2 Mpps: 4,500 verdicts
in 11,249 cycles of 0.943 ns (sign-off bench of run r09).

Floorplan
---------

The outline was derived once, at RTL freeze, from the synthesized cell
area with the scan flops swapped in, the macro area and a starting
utilization of 52%, counting cells and macros over the core. It is now a
fixed figure of the floorplan settings (``CORE_WIDTH``, ``CORE_HEIGHT``
and ``CORE_MARGIN``), so that later changes of synthesis settings leave the
die where it is. The floorplan reports the utilization against it, and the
floorplan check holds the die to 46,200 um2.

.. list-table:: Core outline, from the synthesis of the frozen RTL
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cell area after the scan swap
     - 5,980.7 um2
   * - Macro area, 12 x 16.72 x 84 um
     - 16,853.8 um2
   * - Core area at 52%
     - 22,834.5 / 0.52 = 43,912 um2
   * - Core at 4:1, height sqrt(43,912 / 4) = 104.78 um
     - 419.148 x 104.760 um (7,762 sites of 0.054 um, 388 rows of 0.27 um)
   * - Utilization of the core
     - 22,834.5 / 43,910 = 52.0%
   * - Die, with a margin of 2.16 um (eight rows)
     - 423.468 x 109.080 um = 46,191.9 um2

The macros stand upright in one row flush with the south edge of the core,
so the band above them along the north edge is 104.76 - 84 = 20.76 um high. Banks
0 and 1 are at the west end, mirrored (MY) with their pins facing east, and
banks 2 and 3 at the east end, unrotated (R0) with their pins facing west.
Each macro has a 9 um channel on its pin side for its address registers,
hold buffers and pin escape. No other orientation is used, because the pins
are on M4 and must be reached along the track.

.. list-table:: Macro row, west to east, in core coordinates
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x (um)
     - Width (um)
   * - bank 0, three macros and channels
     - 0 to 77.3
     - 3 x (16.72 + 9) = 77.2, and a site of rounding
   * - bank 1
     - 77.3 to 154.5
     - 77.3
   * - centre region (core logic)
     - 154.5 to 264.6
     - 419.1 - 4 x 77.3 = 110.1
   * - bank 2
     - 264.6 to 341.9
     - 77.3
   * - bank 3
     - 341.9 to 419.1
     - 77.3

The centres of banks 0 and 3 are about 340 um apart, and the pin channel of
the outermost macro is about 190 um from the centre of the core. The
read-return and write buses are budgeted for 210 um, the distance from the
centre to the end of the core. The area left for cells is 43,910 - 16,854 =
27,056 um2 (centre 11,530, north band 6,490, channels 9,040). The
synthesized cells fill about 22% of it, which leaves room for the bus
repeaters and for the routing of the north band.

Bus wires over the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 are vertical. M6 is therefore the
only east-west signal layer over the macro row. The innermost macro of each
side sees the most wires.

.. list-table:: Wires across the innermost macro of a side
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Wires
   * - read data of the five outer macros, 5 x 128
     - 640
   * - write data, four 128-bit quarters
     - 512
   * - addresses and controls
     - about 50
   * - total
     - about 1,200
   * - M6 tracks over 84 um at a 64 nm pitch
     - 1,312
   * - M6 tracks usable at 75%
     - about 980

The remaining 220 or so wires run in the north band, which has 437 M4 tracks
and 328 M6 tracks over its 21 um (48 nm and 64 nm pitches). No M6 power strap
runs over the macro rows, because one would take tracks from the buses. The
overflow map of the first global route confirms or replaces this count.

Pins
~~~~

The crypto-engine pins lie on the north edge above the centre region, and
the transport-engine pins on the south edge between banks 1 and 2, which is
the south edge of the centre region. The register port is on the west edge
and the test ports on the east edge. Signal pins on the long edges use M5
and those on the short edges M4. ``clk`` enters on M7 at the middle of the
north edge.

Clocking
--------

``clk`` enters at the middle of the north edge. Its trunk is a spine along
the north band, 210 um to each end, buffered about every 40 um (about five
stages each way). The nets above the last buffer level are routed on M6
and M7 only. Leaf clusters are kept small enough to hold 50 ps edges at
the slow corner within the 80 ps skew limit. The macros' clock pins hang on
the register tree, not on a separate macro tree, so that the address
registers in the channels and the macros they drive are clocked together.
Each macro's clock comes 25 ps ahead of the registers' mean arrival, which
its read path may use. The tree builder's own skew is bounded at 40 ps, and
leaf groups more than 15 ps ahead of the median arrival get a delay buffer.

A clock net whose edge at a load comes out above 35 ps after the tree, or
above 47 ps on the routed design, has its driver enlarged one size. A
buffer steps through ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12``,
``BUFx12f``, ``BUFx16f`` and ``BUFx24``; ``BUFx12`` gives about the drive
of ``BUFx12f`` with half its input (1.16 against 2.26 fF). A clock gate
steps through ``ICGx1`` to ``ICGx5`` in its own flavor, which take the
clock pin load of ``ICGx1`` (2.06 fF in RVT and 2.13 fF in LVT at SS) and
one site more a step; an ``ICGx1`` reaches 45.6 ps at 2.88 fF at SS. A buffer enlarged right behind a gate takes the
gate up with it until the gate's own net holds the target, and the
enlargement is taken back only where no size of the gate holds it. The
own clock tree check times every pin of every clock net, the gates' and
buffers' inputs and outputs as well as the registers' and macros' clock
pins, at SS, TT and FF, and fails on an edge over the 50 ps of clock nets;
sign-off judges the registers' clock pins.

.. list-table:: Clock tree of the released layout (release 1.6.1, release grade, run r43)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` latest arrival at the flops, least to most
     - 229.9 to 274.1 ps
     - 170.9 to 203.0 ps
     - 137.1 to 163.0 ps
   * - ``clk`` skew at the flops
     - 44.2 ps
     - 32.1 ps
     - 25.9 ps
   * - ``clk`` latest arrival at the 12 macros
     - 241.6 to 248.9 ps
     - 179.2 to 185.8 ps
     - 143.2 to 150.7 ps
   * - ``reg_clk`` latest arrival at the flops, and skew
     - 131.8 to 139.7 ps, 7.9 ps
     - 100.5 to 107.1 ps, 6.6 ps
     - 82.4 to 88.2 ps, 5.8 ps
   * - Largest transition at a pin of a clock net (own check)
     - 44.3 ps
     - 36.9 ps
     - 35.0 ps
   * - Largest clock-pin transition at the registers (sign-off)
     -
     - 28.1 ps
     -

The arrivals are the latest rising ones, with the grade's late derates, as
the own check ``clock_tree`` reports them on the flow's extraction, as it
does the transition at every pin of a clock net; the transition at the
registers' clock pins is sign-off's. The port budgets count from another figure, the
mean clock arrival at the registers that sign-off's constraint helper
takes midway between the early and the late arrival. The hand-off SDC of
each mode and corner gives that mean at its head for each clock, and it is
the one figure against which the chip top balances the engines' clocks
(see the integration notes, section Port timing).

Clock gating in synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL gates the clocks of 8,111 of its 9,504 flops through 44 gates of its
own. Of the 1,393 flops that it leaves on the free clock, 870 are FIFO
storage words that reload their own value through a load-enable multiplexer
on every cycle on which they do not load. Synthesis turns such load enables
into library clock gates. The RTL is unchanged, and the equivalence check
reads each gate as the enable it replaces.

On the release 1.1 layout at TT on the workload, a free-clock ``SDFHx1``
flop takes 1.27 uW of internal power and a gated one 0.25 uW, and each RTL
gate takes 0.82 uW in all (run r19). A flop behind a gate therefore saves
about 1.0 uW, plus its share of the leaf buffers (0.49 uW on average), on
each cycle on which the gate is closed. A gate costs its own power and a
2.1 fF pin on its leaf. At a load share of 50 % four bits save about 3 uW,
several times the gate's cost, so words of fewer than four bits behind one
enable keep their multiplexer. At most 64 bits go behind one gate: 64
clock pins of 0.46 fF and their wire come to about 45 fF, which the tree
builder splits into leaves behind the gate, as it does behind the RTL's
gates. The 15 inserted gates take 0.43 uW each on the workload (run r30).

The gate cell is ``ICGx4`` (LVT). It has the CLK pin load of ``ICGx1`` and
drives 11.5 fF with a 40 ps edge at SS, four times the 2.9 fF that
``ICGx1`` drives with the same edge; the clock repair may take it to
``ICGx5`` (section Clocking). A gate is not inserted where the
enable is late, untimed or on a path under an exception, or where the RTL
already gates the register. Each inserted gate takes ``scan_en`` as its
test enable, as the RTL's gates do, so every gate is open in shift and the
chains shift through its flops. The enable pin of every gate is timed
against its clock pin as setup and hold checks at SS and FF in both modes,
and its test-enable pin in shift, where ``scan_en`` has its input delay
(section Scan enable in shift), with the grade's derate and uncertainties
and without an exception. In func the test enables carry the constant 0 of
``scan_en``.

.. list-table:: Registers on the free clock after gating, with their clock and internal power on the release 1.1 layout (run r19, TT, workload)
   :header-rows: 1
   :widths: 42 9 11 38

   * - Group
     - Flops
     - Power (uW)
     - Reason left ungated
   * - pipeline tags and flags of the issue stage (``*_conn``,
       ``*_sta_slot``, ``*_stb_slot``, ``*_code``, ``*_valid`` and others)
     - 250
     - 492
     - loaded on every cycle, or one bit behind its enable
   * - macro address, enable, write and select registers of the banks
     - 128
     - 254
     - loaded on every cycle
   * - valid flags, FIFO pointers and counts, queue occupancy
     - 71
     - 141
     - loaded on every cycle, or fewer than four bits behind one enable
   * - counts with a synchronous reset (``commit_queue`` indexes,
       ``host_engine.sweep_count``, ``issue.host_barrier``)
     - 21
     - 41
     - no enable that synthesis can gate
   * - register-port words on ``reg_clk`` (``host_port.sample_*``,
       ``host_port.rdata``)
     - 79
     - 15
     - ends of the clock crossing's path exceptions, so the enable stays a
       multiplexer; clocked at a tenth of the rate of ``clk``
   * - synchronizers
     - 10
     - 11
     - loaded on every cycle
   * - total
     - 559
     - 954
     -

The power column is each group's flop internal power and its share of the
leaf buffers that clock it (``make register-power``). The 834 flops behind
the 15 inserted gates (the tail words of ``verdict.event_queue``,
``decode.response_fifo`` and ``verdict.verdict_queue``) took 1,504 uW on
the same layout, and their words load on at most 0.3 % of the workload's
cycles.

``reg_clk`` drives only the register-port front end at the west edge, at
10 ns in both modes, and is asynchronous to ``clk``. The request and
acknowledge levels cross through two-flop synchronizers, and the address,
data and read data cross as qualified data held stable by the handshake.

Timing budgets
--------------

The long-life grade derates cells late by 5% for on-chip variation and 4%
for aging (1.05 x 1.04 = 1.092), and the macros by 10% and 4% (1.144).
Setup uncertainty is 28 ps and hold uncertainty 8 ps. A gate level costs
about 40 ps at the slow corner with these derates. The figures below are
estimates made from the kit's data and that gate delay, and placed timing
replaces them.

.. list-table:: Logic budgets at 943 ps
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Time
     - Gate levels
   * - plain stage available (943 less 28 uncertainty, 89 clock-to-output
       and 24 setup)
     - 802 ps
     - 20
   * - MD loop available (plain stage less the 78 ps of the 4:1 mux)
     - 724 ps
     - 18
   * - credit checks of frames A and B in series, needed
     - 1,080 ps
     - 27
   * - ACK fold in one stage, needed
     - 1,120 ps
     - 28

The MD loop runs from the FD, WR or WB register through the 4:1 mux and the
modify logic to the FD register. It fits only because the frame checks run
side by side. Frame B is tested against both outcomes of frame A, the
connection test compares sums in carry-save form, the candidate results are
selected by the pass flags, and the duplicate test runs beside them. The ACK
fold does not fit in FD either. The run search is in FD and the merge in
WR, and AC is written one cycle later than RX and ST.

.. list-table:: Read and write paths over the strip
   :header-rows: 1
   :widths: 50 25 25

   * - Component
     - Read return
     - Write
   * - launch (macro clock-to-output of 218 ps x 1.144, or register)
     - 250 ps
     - 89 ps
   * - 210 um of repeated bus and the bank select (budget)
     - 336 ps
     - 336 ps
   * - capture (RR setup, or macro setup in its typical view)
     - 24 ps
     - 50 ps
   * - total
     - 610 ps
     - 475 ps
   * - slack against 943 - 28 = 915 ps
     - 305 ps
     - 440 ps

The port budgets count from the mean arrival of the clock at the port
registers. All ports are registered at the edge, except the readies of the
block's own output links, which go straight to the pop of their output
register.

.. list-table:: Port budgets inside the block
   :header-rows: 1
   :widths: 28 18 18 36

   * - Link
     - External delay
     - Left in the block
     - Left after uncertainty and setup or clock-to-output
   * - crypto engine (``cry_*``)
     - 425 ps
     - 943 - 425 = 518 ps
     - input 466 ps, output 401 ps
   * - transport engine (``trn_*``)
     - 380 ps
     - 943 - 380 = 563 ps
     - input 511 ps, output 446 ps
   * - register port (``reg_*``)
     - 5 ns on ``reg_clk``
     - 5 ns
     - more than 4.8 ns

The tightest port paths are ``cry_dec_rsp_ready`` (466 ps) and
``trn_vrd_ready`` and ``trn_ack_ready`` (511 ps), which each fan out to the
pop of an output register of about 100 enables. SLVT is held to 25% of the
cells, with LVT elsewhere, and the SLVT share is kept for the MD loop and
these ready paths.

Speed grades
------------

The same RTL is built in two speed grades. The release grade runs the core
clock at 943 ps (1.06 GHz) and is the grade of every release. The fast grade
runs it at 892 ps (1.12 GHz). ``GRADE`` selects the grade, the release grade
by default, and ``constraints/speed_grade.tcl`` holds the two periods. The
fast grade builds in ``build/fast`` and signs off with
``signoff/qrx_fast.toml``. Everything else of the long-life grade is shared:
the slow corner at 0.63 V and 100 C, the derates and uncertainties, the
transition limits, the trunk layers, the engine budgets, the register port
and the shift clock. The bounds that are written as one core period follow
the period, that is, the reset bounds, the bounds of the crossings between
``clk`` and ``reg_clk``, and the func budget of the scan ports (40% of the
period, 377 and 357 ps).

At 892 ps every stage loses 51 ps, about 1.3 gate levels:

.. list-table:: Logic budgets of the fast grade
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Release grade
     - Fast grade
   * - plain stage available
     - 802 ps
     - 751 ps
   * - MD loop available
     - 724 ps
     - 673 ps
   * - left in the block on the crypto links
     - 518 ps
     - 467 ps
   * - left in the block on the transport links
     - 563 ps
     - 512 ps
   * - reset and crossing bounds
     - 943 ps
     - 892 ps

The sustained rate is one packet every three cycles, 373 Mpps at 1.12 GHz.
The standard cells may take 9.3 mW on the workload at TT, the release
grade's 8.8 mW scaled by the clock ratio.

The fast grade's first build (run r38) met 892 ps at SS after routing with
the release grade's flow, but with 5,250 more repair cells than the release
grade, nearly all added at the clock tree stage to buy back two classes of
path. Run r39 found the cause of each and closed the fast grade at it.

Reset bounds. The reason of the reset bounds is one core period from the
reset pin. The input delay of ``rst_n`` and ``reg_rst_n`` counted from the
mean clock arrival at the registers, so after the tree the bound started
268 ps after the pin at SS and left the reset's paths 624 ps. The fast
grade starts the bounds at the pin (``reset_bound_start`` in
``constraints/speed_grade.tcl``). The release grade keeps them at the mean
arrival, as released; that is stricter than the reason by the arrival, so
its layout meets the reason too.

Intentional launch offset. The paths from the 16 forwarding selects
``issue.*_select`` to ``modify.fd_*`` part from their capture clock at the
spine's root, and the early and late derates on the two branches of about
250 ps each cost them 35 to 45 ps; the late arrival at ``modify.fd_*`` is
itself later than at the selects. The clock tree stage of the fast grade
therefore clocks the selects earlier, from a net of the free clock near
them through a chain of buffers of their own. The offset is derived at the
stage from the built tree: it is what the paths from the selects need to
reach the setup margin, ``M - S_out``, and at most the setup slack into the
selects less the same margin, ``S_in - M``, where ``M`` is the flow's setup
margin of 10 ps, ``S_out`` the worst setup slack from the selects and
``S_in`` the worst into them, the reset bounds aside. In run r39,
``S_out`` was -29.1 ps and ``S_in`` 125.4 ps, which gave a target of
39.1 ps; the chain gave 36.9 ps (mean arrival 262.6 to 225.7 ps at the
stage's estimate), borrowed from the paths into ``issue.stb_select[3]``.
On the RTL of release 1.6 (run r41) ``S_out`` was -72.2 ps, and the chain
gave 83.9 ps (mean arrival 254.4 to 170.5 ps).
The clock tree check leaves the selects out of the tree's skew and reports
them apart, with the worst setup slack into them. The release grade has no
intentional offset.

Spare flops. A spare flop of the fast grade that lies more than 40 um from
every leaf of the free clock gets a leaf buffer of its own, fed from the
nearest net above the leaves, the spine's nets aside, so that its clock
edge stays within 50 ps. The release grade hangs its spare flops on the
nearest leaf, as released.

Clock trunk jogs. Where the neighbours of a trunk wire hold the next track
on M6 and on M7, the detailed router can change the trunk's track through
M5 and M4, away from the trunk's pins (run r39, finding F8). The
routed-design stage finds such a jog by the own trunk check's rule (a
shape off M6 and M7 farther than 1 um from every pin of the net) and routes
the trunk again with every net on M6 and M7 within 3 um of it. Both grades
run the step, and neither layout of release 1.6 has a jog (run r41).

Measured on the fast grade's layout of release 1.6 (run r41): setup
+30.0 ps at SS and hold +5.4 ps at FF at sign-off, 8.04 mW in the standard
cells on the workload at TT, a skew of 50.2 ps at SS with the selects
109.2 ps ahead of the tree's mean and 34.2 ps of setup slack into them, and
9,547 repair cells.

Repair and buffering
--------------------

Release 1.1 keeps the RTL, the constraints, the grade and the outline of
release 1.0.1 and changes where and with what the layout is repaired. The
derivations below use the slow-corner LVT Liberty of the kit (input
transition 40 ps) and the per-micron resistance and capacitance of the
platform's wire model.

Design repair
~~~~~~~~~~~~~

The design is repaired for slew, load and fanout once, on the detailed
placement, after the scan chains are stitched and before the clock tree.
Global placement is timed but changes no cell: in release 1.0.1 its own
repair made 11,341 buffers against estimated limits with ideal clocks,
which the later stages checked again (run r12). The clock-tree and
global-route stages repair only what the built tree and the routes break.

Setup repair sizes cells and swaps pins first, and buffers only if that
leaves the worst slack under the flow's margin. It rebuilds no cones of
logic: in run r26 the global-route stage rebuilt 735 cones, whose new cells
stood up to 125 um from their drivers and left 500 nets over the transition
limit on the routed design. Its buffering
pass otherwise took out and put in buffers by the thousand on paths that
already met the margin (run r18). Repair gives the slack beyond its aim
back as smaller cells. Up to global route the margins are those of release
1.0.1: ``SETUP_MARGIN`` 10 ps, ``HOLD_MARGIN`` 5 ps and the synthesis
margin of 40 ps. The margins of the routed-design repair are derived in
section Extraction and routed timing.

Hold repair pads with one delay cell, ``HB4xp67``, which gives about 32 ps
at FF where the smallest buffer, ``BUFx2``, gives 14 ps. The flow bars the
kit's ``xp`` cells elsewhere and frees this one for hold repair and for the
delay chains at the input ports alone, so a hold chain takes about half as
many cells.

On the routed design, before its repair rounds, cells trade slack for power
by threshold voltage. In the kit's TT Liberty an SLVT cell leaks about ten
times as much as its LVT twin (``BUFx2``: 13.6 against 1.3 nW) and takes
somewhat more internal power (``BUFx2``: 5 to 17% at the first load of its
table); the twin has the same outline and pins, so the swap needs no new
wires. Every SLVT cell with at least 30 ps
of setup slack and at most 60 ps of transition at its outputs is tried, in
batches of 512 from the largest slack down; a batch that brings the worst
setup slack under ``VT_RECOVER_KEEP`` (or under the worst slack before the
swap, where that is lower), or adds a transition or load violation, is
taken back and tried again in halves. The 60 ps bound leaves a third of the
90 ps limit for the weaker drive of the LVT twin. The repair rounds that
follow judge every mode. In run r18 this took 5,784 of 8,030 SLVT cells to LVT and the
standard-cell power from 9.29 to 9.17 mW, 0.08 mW of it leakage.

The routed-design repair holds data nets to 87 ps, 3 ps under the grade's
90 ps, which is unchanged. When the flow still read the router's own
extraction, sign-off read the end of two long routed nets 0.8 and 1.3 ps
above the flow's figure (90.8 and 91.3 ps, run r18), so the flow's 90 ps
let them through; 3 ps covers twice the larger difference. The limit is
kept, because the router's timer still differs from sign-off's. Where the
repair leaves a failing net unchanged, its wires are drawn again in the
next round, since in the crowded south strip
the detailed router drew some 2-pin nets of about 20 um with 130 to 170 um
of wire (run r18). A 2-pin net that still fails with a wire more than
four times its half perimeter is split by a ``BUFx8`` in the column of each
pin at the far side of its detour. Such nets cross a macro of a bank from
one channel to the next, and the router draws them over the macro where M6
has room, with up to 170 um of wire for 21 um, which no driver takes within
90 ps (run r29). In run r30 the repair split nine of them.

Extraction and routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routed wires are extracted in one way for every use, by the open
extractor of OpenROAD in a session of its own on the DEF
(``flow/extract.tcl``). It reads the platform's extraction rules, which
hold one model for every corner, and the cut resistances of the platform's
layer RC script, which the technology LEF lacks: 17.2 ohm a cut on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. This is the
extraction that sign-off runs, and on the final DEF of release 1.3 it wrote
sign-off's SPEF line for line (run r35). Detailed routing, every round of
the routed-design repair, the final stage, the hand-off SPEF, the clock
tree check and ``make repair-trace`` read the SPEF that it writes. Up to
release 1.3 these read the router's own extractor, which took 6.7% more
capacitance from the same rules and guessed via resistances about 1.7
times the platform's, and put the worst setup path of release 1.3 at -12.2
ps against sign-off's +13.4 ps (run r35).

The flow's final figures come from one session of the open timer for each
mode and corner (``flow/final_timing.tcl``), with that corner's libraries,
the final DEF and its SPEF, as sign-off times them. The routed-design
repair times with the router's own timer, in one session with both
corners. On the same SPEF it read the worst setup slack at SS within
0.05 ps of the open timer, but single endpoints up to 7.5 ps apart (run
r35).

The routed-design repair runs setup repair while the worst setup slack is
under ``ECO_SETUP_MARGIN`` and aims at it. Its parasitics are now
sign-off's, so the margin is the slack that the release keeps: 13.4 ps,
the worst setup slack of release 1.3 at sign-off, and 1.6 ps for the
router's timer, 15 ps in all. Before the repair rounds, the
threshold-voltage swap keeps ``VT_RECOVER_KEEP`` 40 ps of worst setup
slack. The transition repairs and new routes of the rounds that follow
took 19.3 ps of it in run r34 (20.0 to 0.7 ps, on the router's own
extraction) and 18.8 ps in run r36 (34.6 to 15.8 ps), so 40 ps leaves the
15 ps margin and 6 ps more. In run r36 the worst slack before the swap was
34.5 ps, which the swap kept. The repair pads hold to at least zero slack
(``ECO_HOLD_MARGIN`` 0 ps). Release 1.1 used -0.1 ps, which let
hold end up to 0.1 ps short at ends that met it narrowly. No positive
margin is added, because the hold uncertainty of the grade is in the
constraints that the repair and sign-off both read, and the parasitics are
the same.

Long nets
~~~~~~~~~

Each write bit leaves the centre for one macro pin in each bank (5 fF a
pin), and each read bit comes back from one macro. Over the macro row M6 is
the only east-west layer (section Bus wires over the macros). For a
repeater of drive resistance R driving a wire of length L with resistance r
and capacitance c per micron into a load C, the far-end transition is about
the root of the sum of the squares of the driver's own transition at the
load cL + C and of twice the wire's Elmore delay rL(cL/2 + C).

.. list-table:: Reach of one repeater within the 90 ps transition limit, into one macro pin
   :header-rows: 1
   :widths: 34 22 22 22

   * - Repeater and layer
     - r (ohm/um), c (fF/um)
     - Far-end transition at 120 um
     - Reach for 75 ps
   * - ``BUFx8`` (0.67 kohm), default wire
     - 32.3, 0.173
     - about 110 ps
     - about 90 um
   * - ``BUFx8`` on M6
     - 11.9, 0.176
     - about 55 ps
     - about 160 um
   * - ``BUFx12f`` (0.48 kohm) on M6
     - 11.9, 0.176
     - about 50 ps
     - about 170 um

On M6 one ``BUFx8`` a side therefore reaches every macro pin of a bank pair
from the centre with two stages, against the four to eight buffers of
release 1.0.1 (run r12). Three plans built on this were tried (run r18):
repeaters of ``BUFx12f`` every 120 um and of ``BUFx8`` every 130 and 170 um,
on nets held to M6 and M7. The estimates of placement confirmed the reach
(``BUFx8`` at 150 to 180 um read 49 to 57 ps), but each plan ended global
route with more cells than the repair's own buffering: the repair keeps a
margin for what routing may add to long nets, and sized the planned
repeaters down or buffered their nets again. Holding every net of the
macros to M6 and M7 overfilled those layers in the centre, and detailed
routing did not close (run r18). Release 1.1 therefore plans no repeaters
and holds no net to a layer; the design repair buffers these nets on the
default layers, once. The derivation stands for the chip's own long nets.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` has 9,559 loads: the SE pins of the 9,500 scan flops (1.05 fF
each) and the test enables of the 44 RTL gates and the 15 gates that
synthesis inserts. It is driven by a tree that the flow builds by region,
with every net derived for about 40 ps at SS, well inside the 90 ps limit,
so that the design repair, which buffers nets that meet their limit only
narrowly for what routing may add, leaves it alone.

.. list-table:: Scan enable tree
   :header-rows: 1
   :widths: 14 18 40 28

   * - Level
     - Driver
     - Loads
     - Transition after the clock tree, placement estimate (run r26)
   * - leaf
     - ``BUFx12``
     - at most 24 enable pins whose box has a half perimeter of at most
       30 um, within one gap between macros or the band above them
     - 650 nets, at most 36 ps
   * - region
     - ``BUFx12``
     - at most 6 leaf buffers (1.16 fF) within 50 um, within one gap
     - 164 nets, at most 22 ps
   * - tap
     - ``BUFx16f``
     - at most 8 region buffers within 80 um, placed at their centre
     - 32 nets, at most 24 ps
   * - drop
     - ``BUFx8``
     - the next drop repeater or the tap, at most 40 um below
     - 52 nets, at most 31 ps
   * - trunk
     - ``BUFx16f``
     - a repeater every 30 um along the north band, 8 um below the core's
       edge, from the port westwards, with the first drop repeater of each
       of its step's taps beside it
     - 12 nets, at most 27 ps

Groups are formed by halving the longer side of their box at the median
until both bounds hold. A group never spans a macro, because its net would
have to pass over or around it: in run r25 a region net of 25 ps at
placement that joined a leaf in the channel of bank 1 to leaves in the
centre was buffered by the repair after the global route. Each tap hangs
from the trunk through a ``BUFx8`` beside it, so that a trunk step takes
one 0.82 fF input for each of its taps, and through further repeaters 40 um
apart down to the tap. A 40 um drop on the default wire adds about 15 ps
to the repeater's own edge (section Long nets).

The tree is built three times: for the chains' stitch from the places of
global placement, after legalization from the legal places, and after the
clock tree, which moves clock gates beside their flops and their test
enables with them (in run r21 this stretched two leaf nets to 85 and 90 um).
Each build removes the earlier tree and any buffer that repair put into it.
The tree's cells are kept as built, because setup repair otherwise takes
the slack of the shift paths as smaller cells (taps down to ``BUFx2`` in run
r20), which then break the transition limit.

The tree puts up to 18 stages between the port and the farthest leaf, which
counts only in shift, where the period is 10 ns and the tree has about 2.5
ns (section Scan enable in shift). In func ``scan_en`` is held at 0. The
global-route repair put no cell into the tree of run r26, against 13 in
release 1.1 (run r19) and 1,147 in release 1.0.1 (run r12).

Spare cells
-----------

The layout carries spare cells, so that a small change of logic found after
tape-out can be made in the metal and via layers alone. They stand in
clusters placed after global placement, with every input tied low through
a tie cell of their cluster and every output open, and no later stage
moves, sizes or swaps them.

The fixes made to this RTL since its first synthesis were changes of
control terms: the restart of the host-op barrier (a term in the load
condition of a 5-bit count), the commit ready (an AND with ``core_ready``
in two places) and the test bypass of the reset synchronizer (two kept
terms). Each took one to six gates in one unit. A change of a register
word's load condition takes about one gate a bit. A full cluster therefore
holds about ten gates of the common functions and one scan flop, enough
for one such change in its region. The commit ready fix, for example,
takes both ``NAND2x2`` and both ``INVx2`` of one full cluster, and a
channel cluster makes one such term. A datapath change such as the 63-bit
decode bounds is beyond spares in any number.

.. list-table:: Spare cells of one cluster
   :header-rows: 1
   :widths: 18 12 12 38 20

   * - Cell (LVT)
     - Full cluster
     - Channel cluster
     - Use in a change
     - Reach (um)
   * - ``INVx2``
     - 2
     - 1
     - inversion, the select of a multiplexer
     - 62
   * - ``BUFx4``
     - 1
     - 1
     - a repeater for a longer wire
     - 92
   * - ``NAND2x2``, ``NOR2x2``
     - 2 each
     - 1 each
     - AND and OR terms of an enable or a condition
     - 56, 61
   * - ``NAND3x2``, ``NOR3x2``
     - 1 each
     -
     - three-input terms
     - 49, 57
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     -
     - a condition with its hold term, inside a change
     - 27, 27, 25, 24
   * - ``AO22x2``
     - 1
     - 1
     - a 2:1 multiplexer with an inverter on its select (the kit has no
       multiplexer cell)
     - 62
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     -
     - a compare or a polarity
     - 62, 62
   * - ``SDFHx2``
     - 1
     -
     - a register bit
     - 52
   * - ``TIELOx1``
     - 2
     - 1
     - the tie of one row of the cluster
     -
   * - ``TIEHIx1``
     - 1
     - 1
     - a constant 1 for a change, its output open
     -

The reach is the default wire that the cell drives into one input of
1.2 fF with an 80 ps edge at its far end at SS, with a 40 ps edge at the
cell's own input (slow LVT Liberty, 32.3 ohm/um and 0.173 fF/um). The far
end's edge is taken as in section Long nets, the root of the sum of the
squares of the cell's own edge at the wire's and pin's load and of twice
the wire's Elmore delay. The other 10 ps of the grade's 90 ps limit are
kept for a slower input edge and a route that is not straight. The kit
has no AOI or OAI cell above ``x1``. Those cells reach about 25 um and
serve inside a change, driving another spare of their cluster, or end it
through an inverter.

The reach covers the spare's output only. A change also loads the nets
that it takes into a spare with the wire to the cluster and the spare's
input (0.5 fF for ``BUFx4`` and ``AO22x2``, 1.9 fF for ``NAND2x2`` and
``NOR2x2``, 2.3 to 2.6 fF for ``NAND3x2`` and ``NOR3x2``), and their
drivers were sized for their own loads. An ``SDFHx1`` that already drives
3 fF reaches only about 5 um into a ``NAND2x2`` input and 13 um into a
0.5 fF input within the limit, so a change whose sources are weak and far
from the cluster takes them through the cluster's ``BUFx4`` or ``AO22x2``,
or is not possible in metal alone. The reach is therefore a screen, and
every change is timed and checked for transition at SS and FF by its own
sign-off (Lakeside-QRX integration notes, section Changes in metal).

The pin channels hold the hold buffers and repeaters of the macros' pins,
and the banks' registers stand at their north ends, in reach of the band's
clusters. Only the innermost channel of bank 1 takes registers, which the
commit queue spills into from the centre (9 of the 9,500 scan flops lie in
the other channels, run r33). A change in a channel is a select or an
enable of a macro input, so a channel cluster holds a smaller mix, without
a flop.

.. list-table:: Clusters, their regions and spacing
   :header-rows: 1
   :widths: 22 22 20 18 18

   * - Region
     - Clusters
     - Farthest point from a cluster
     - Weakest reach that ends a change
     - Share of it
   * - centre region, 110 x 84 um between banks 1 and 2
     - 6 full, 3 columns by 2 rows
     - 36.7 / 2 + 42 / 2 = 39.3 um
     - 49 um (``NAND3x2``)
     - 80%
   * - north band, 419 x 20.8 um above the macro row
     - 7 full, 60 um apart at mid-height
     - 59.9 / 2 + 10.4 = 40.3 um
     - 49 um
     - 82%
   * - pin channel of each macro, 9 x 84 um
     - 12 channel clusters, one at the middle of each
     - 4.5 + 42 = 46.5 um
     - 56 um (``NAND2x2``)
     - 83%

Distances are Manhattan. The rest of each reach is kept for a route that is
longer than the Manhattan distance. The flow finds the regions from the
macros: the centre is the widest gap between macro columns together with
their channels, the band lies between the top of the macro row and the
core's edge, and each channel lies on the pin side of its macro, which the
macro's signal pins give.

.. list-table:: Spare cells in all
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Clusters
     - Cells
     - Area (um2)
   * - full cluster, 17 spares and 3 ties
     - 13
     - 260
     - 13 x 2.887 = 37.5
   * - channel cluster, 5 spares and 2 ties
     - 12
     - 84
     - 12 x 0.685 = 8.2
   * - total
     - 25
     - 344 (281 spares, 63 ties)
     - 45.8

Against release 1.2 (run r30), the spares take placed cells from 47,112 to
about 47,456 against 48,000, and cell area from 7,763.0 to about
7,809 um2 against 7,900 um2. The layout of release 1.3 came out with 264
more cells with a function than release 1.2, most of them hold and repair
cells of its own tree and routes, at 47,720 placed cells and 7,835.9 um2
(run r34).

Each full cluster is two rows deep, a channel cluster one row, placed at
the free sites nearest its centre. Each row has its own ``TIELOx1`` in its
middle, and every input of the row's spares is on that tie's net. A change
takes a pin off the tie net and joins it to its new net in metal and vias,
and the tie net keeps its other pins. Every output is left open, the
``TIEHIx1``'s too.

Spares are placed in the stage that stitches the chains, on the global
placement, and fixed there before legalization, which moves the other
cells off them. The spares other than flops, the ties and the tie nets are
kept as placed against the repair and sizing commands. The flops are not,
because the clock tree stage joins their clock pins to its leaves, and the
tree builder stops on a kept flop. Repair has nothing to do on them, since
they load nothing and no path reaches them, and the threshold-voltage pass
takes only SLVT cells.
Instances are named ``spare_REGION_CLUSTER_CELL_ROW_INDEX``, ties
``spare_REGION_CLUSTER_tie_ROW`` and ``spare_REGION_CLUSTER_tie_high``, and
tie nets ``spare_REGION_CLUSTER_low_ROW``.
``make cells`` counts spares and ties as classes of their own, apart from
the cells with a function, and ``make spares`` writes the list of spares
from the final layout.

A spare flop is clocked by ``clk``, so no register is left unclocked, and
its data, scan input and scan enable are tied low. Its data pin carries a
constant, which the timer does not count as an endpoint. Its clock pin is
taken off the clock while the tree is built, so that the tree builder
balances the registers with a function alone, and is then joined to the
sink of a ``clk`` leaf nearest to it, behind a clock gate or not. Built as
sinks of the tree, the 25 flops of the first plan changed its clusters,
and the layout of run r32 came out with 336 more hold buffers than release
1.2. Hung on the nearest leaf, the spare flops of the channel clusters
stood 29 to 103 um from any register (run r33), which is why those
clusters hold none.

The spare flops are kept out of the chains, which stay as stitched. A
change that uses one joins it to a chain in the same metal change, or
lists it as untested by the scan patterns. A change in the register-port
front end moves the clock pin of a spare flop from ``clk`` to a
``reg_clk`` net in the same way. The nearest to the west edge is that of
the westmost band cluster. The 13 spare flops cost their clock power, at
most about 1.8 uW each on the workload (the internal power of a free-clock
``SDFHx1`` with its data toggling, 1.27 uW, and its share of the leaf
buffers, 0.49 uW, run r19), about 0.02 mW in all, and the other spares and
ties only leak. On the layout of release 1.3 the spare cells took 7.5 uW
on the workload at TT, 7.1 uW of it in the flops (run r34).

No spare clock gate is placed. A gate that a change puts between a leaf
net and a group of flops delays their clock by the gate's own delay and
the wire to the cluster and back, about 60 ps for a group 40 um from the
cluster, which takes the skew past 80 ps and moves every path into and
out of the group by as much, against the 24 ps of setup and 7 ps of hold
left at release 1.2. A change gates a register with a hold multiplexer
(``AO22x2`` and ``INVx2``) on the free clock instead, or changes the enable
of one of the 59 gates with logic spares.

Power grid
----------

The grid has M1 and M2 rails, sparse M5 and M6 straps that join the rails to
a mesh on M8 and M9, and the block's supply pins on M9. Over the macro rows
there are no M6 straps. M5 straps reach the macros' M4 supply pins and join
M8 through via stacks. The IR-drop budget and its share with the chip are
given in the Lakeside-QRX integration notes, section Supply pins and IR
drop. Release 1.1 keeps this grid unchanged: the overflow that remains at
global route lies at the foot of the pin channels, not on the strap
columns (run r18).

Reset
-----

Each clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer two edges after the pin rises. A core reset
drops everything held in the core and is followed by the reset sweep. The
readies and valids that the block drives on ``clk`` links are ANDed with the
synchronized core reset, so they fall as soon as ``rst_n`` is asserted and no
transfer is taken at the edge on which the reset clears the logic behind
the port. They stay low until the sweep ends.

A reset of the register-port domain alone drops the request level to the
core. If the level falls while a command is in progress, the core records
it, finishes that command without raising its acknowledge, and takes the
next high level as a new command. The acknowledge of the old command
cannot complete a later one. The host's side of the port is in the same
reset domain. Commands are idempotent, and one that was cut off may be sent
again. Commits of its context can be applied between the two copies, so
``CONN_INIT`` and ``STREAM_OPEN`` change only a context that is closed, and
a second copy leaves the commits since the first in place. The host closes
a context before it initializes it again. The behaviour at the ports is
given in the Lakeside-QRX interface, sections Register port and Resets.

Test
----

Sign-off covers two modes. In func, ``test_mode`` and ``scan_en`` are 0. In
shift, ``test_mode`` is 1, ``scan_en`` is 1 while the chains shift and 0
for the capture cycle between loads, and ``clk`` and ``reg_clk`` run at 100
MHz. Seventeen chains shift, chains 0 to 15 on ``clk`` and chain 16 on
``reg_clk``, so no chain mixes clocks, and no chain ends on the first stage
of a synchronizer. ``test_mode`` makes each reset synchronizer pass its pin
straight through, so the tester controls reset. The two flops of each reset
synchronizer are the only functional flops left out of the chains, because
they need an asynchronous clear and no ASAP7 scan flop has one. The 13
spare flops are out of the chains too (section Spare cells).

The RTL's clock gates are ICGx1 cells behind the wrapper, with ``scan_en``
on their test enable; the clock repair may give a gate a larger drive
(section Clocking). Synthesis ties the test enable of the gates that it
inserts low, and the scan stage joins each to ``scan_en``, so every gate is
open in shift. Flops are swapped for scan flops after the floorplan and
stitched by location after a first global placement. ASAP7 scan flops have
only an inverted output, and the chains invert. In the RTL ``scan_out`` is
driven low until the chains are stitched. In the layout each ``scan_out`` is
the AND of its chain's last flop and ``test_mode``, so it stays low in
functional mode, where the last flop has no reset.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

The chip's test controller drives ``scan_en`` from a register clocked on
the falling edge of the shift clock. A change of ``scan_en`` then leaves
half a period, 5 ns, before the next rising edge and half a period after
the last one, so neither setup nor hold at the SE pins depends on the
chip's skew between the controller and the block. Like every port budget
of the block, the input delay counts from the mean arrival of the clock at
the block's registers. The shift constraints give ``scan_en`` an input
delay on the falling edge of ``clk`` of at most 2.5 ns, for the
controller's clock-to-output, its clock's skew to the block's registers
and the wire across the chip, and of at least 0 ns, for a controller right
beside the block whose clock comes with the block's. The other 2.5 ns are
for the block's tree of up to 18 stages (about 0.6 ns at SS, section Scan
enable tree) and the setup of the SE pin. The earliest change comes at the
falling edge, half a period after the rising edge at which the enables
were last sampled, so hold has about 5 ns, less the spread of the clock's
arrival at the registers.

Every path from ``scan_en`` to the SE pins of the scan flops and to the
test enables of the 59 clock gates, and so the change from shift to
capture and back, is timed in shift at SS and FF with the grade's derate
and uncertainties and without an exception. With ``scan_en`` free, the
functional paths into the D pins are timed at the shift period too. In
func ``scan_en`` is held at 0, so the test enables carry a constant there
and have no path. The ``scan_en`` tree is built as before and takes no
repair cell. The flops of chain 16 take ``scan_en`` on the same tree, and
their SE pins are timed from the falling edge of ``clk`` to ``reg_clk``.
The shift constraints relate the two clocks, which run at the same
100 MHz from the tester in phase, and the crossings between them keep
their bounds and hold exceptions as in func.

Status of the figures
---------------------

The outline, the clock tree, the cell count and the throughput above are
measured on the frozen design. The timing budgets and the bus wire counts
remain the estimates they were made as, from the kit's data, a gate delay
of about 40 ps and the macro's typical view. The release grade's
layout of release 1.6.1 (run r43) meets setup at SS with 17.1 ps to spare
and hold at FF with 8.1 ps, every port budget and every path from ``scan_en``
in shift included, and the flow's final timing reads the same figures as
sign-off (release 1.6, run r41: 18.2 and 5.2 ps; release 1.4, run r36:
15.9 and 6.9 ps). Its standard cells draw 7.67 mW on the workload at TT
(release 1.6: 7.64 mW). Its global route ends 65 tracks over the adjusted
capacity (25% held back on M2 to M4, 10% on M5 to M7) on 65 gcell edges,
most of them at the foot of the centre region where the transport-engine
pins enter (release 1.6: 79 tracks on 78 edges).
