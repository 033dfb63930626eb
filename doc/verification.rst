Lakeside-QRX verification
=========================

The block is checked by one self-checking top-level testbench (``qrx_tb``)
written from the Lakeside-QRX interface, against a reference model of the
block in SystemVerilog. Only the tests of findings C1 and C2 of the
Lakeside-QRX design review, and the closing of contexts in use that came
with them, were written with knowledge of the RTL, as given under Limits.
The testbench instantiates ``qrx`` once, with its default parameters, and
sees only its ports. It reads its vectors from tests/cases and writes no
files.

Reference model
---------------

The model (tb/qrx_model.sv, package ``qrx_model_pkg``) holds the three
context words of every connection and stream slot in the layout of the
interface, and applies to them the commit semantics, the frame and
connection credit checks, the ACK fold and the host commands. It returns the
verdict and the event pair of each commit and the word of each read command.
The packet number is reconstructed as in RFC 9000, section A.3, with the
expected number and both bounds as signed 64-bit values. A frame with 2^39
new bytes or more fails the connection check whatever the modular room
shows, and ``CONN_INIT`` and ``STREAM_OPEN`` change only a closed context,
as the Lakeside-QRX interface gives them in sections Commit semantics and
Register port.

The model is checked on its own by ``qrx_model_check`` (tb/qrx_model_check.sv)
against two vector files written by tb/make_cases.py, which computes the
same rules a second way, with unbounded integers and sets of packet numbers.
It also holds directed cases of its own. Among them, the cases of finding
C1 take frames with 2^39 - 1, 2^39 and 2^39 + 1001 new bytes, alone, after
a frame A on another slot and on the same slot, and at an outstanding
credit of 2^39 - 1. Those of C2 send ``CONN_INIT`` and ``STREAM_OPEN``
twice around a commit, then once more after a close.

.. list-table:: Vector files
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - tests/cases/decode.hex
     - 342 decodes: the three wrap cases of the design review (no packet and
       0x00, largest 5 and the four-byte 6, largest 2^62 - 100 and 0x9D),
       the example of RFC 9000, section A.3, 32 numbers within 2^32 of zero,
       32 within 2^32 of 2^62, 32 anywhere, candidates within one and 129
       of both bounds for each length near zero, in the middle and near
       2^62, and each length at both ends
   * - tests/cases/ranges.hex
     - 3,156 commits in 25 sequences, each step with its result, event flag,
       window and ranges: a range slid by a jump of 2^29, jumps of 63, 64 and
       65, in-order runs past 127, gaps of exactly 127 and 128, more than
       three runs, a saturated range under a window with a hole at bit 40,
       runs that join across the old bottom, duplicates and old numbers,
       numbers near 0 and near 2^62, and six random walks

The model check is built and run from the project root with::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --top-module qrx_model_check -Mdir build/tb/model/obj \
     tb/qrx_model.sv tb/qrx_model_check.sv
   build/tb/model/obj/Vqrx_model_check

Without the three warning options Verilator 5.046 stops at the width
warnings of the model and its check. The check prints ``MODEL PASS`` after
13,021 comparisons (run r41). The model without the two rules of C1 and C2
fails 13 of them, all in the directed cases above (run r41). With one
expected value changed in each vector file the check prints two
``MODEL FAIL`` lines.

Testbench
---------

The drivers offer decode requests and commits at the falling edge of
``clk`` and hold valid and data until the transfer. The monitor samples
every link at the rising edge. Each commit is applied to the model when it
transfers, and its verdict and event pair are queued in commit order. Each
verdict, event and decode response that leaves the block is compared with
the head of its queue, so a word that is lost, sent twice or sent out of
order fails the run.

A decode may see any commit between the last one whose verdict had left
before the request and the last one transferred before the response. The
monitor keeps the receive word before and after every commit and accepts a
response that matches any of them in that window. Each event pair is
rebuilt into the set of acknowledged packet numbers, compared with the set
that the model's words give, and every number in it must have been accepted
on that connection since the ``CONN_INIT`` or ``CONN_CLOSE`` that last
cleared its ranges.

The host process drives the four-phase register handshake on ``reg_clk``
and randomizes address and data once ``reg_ack`` is seen. Random traffic
names a context that a command is open on only when the outcome is the same
in either order: commits without frames meet a connection grant, and frames
that end within the present credit meet a stream grant. Every other command
of the random traffic waits until no commit offered or decode in flight
names its context. The crossing phases of ``replay`` and ``backpressure``
drop that restriction.

A connection or stream slot in use is closed before it is initialized or
opened again, as the interface requires of the host. The random traffic
does so in three cases of four and otherwise sends the command again, which
must leave the context unchanged.

Commands among commits
~~~~~~~~~~~~~~~~~~~~~~

A write to ``COMMAND`` is judged against the commits on its context, which
is the connection for the connection commands and, for the stream commands,
every commit with a frame on the slot. The point at which the core first
sees the write is bracketed from port events alone.

* The core first sees the write later than two ``reg_clk`` periods (20 ns)
  after the ``reg_clk`` edge that first samples ``reg_req`` high for it, as
  the interface states. A commit transferred at a ``clk`` edge up to that
  time is therefore applied before the command.
* ``reg_ack`` rises at a ``reg_clk`` edge after the command has completed. A
  commit transferred at or after the rising edge of ``reg_ack`` is applied
  after the command.
* Between the two the command takes effect at one point in the context's
  commit order, and each such split point is allowed.

The checker keeps one copy of the model, called a world, for each split
point still possible. A commit on the context that transfers inside the
bracket splits every world still waiting for the command in two, one of
them with the command applied just before that commit. At the acknowledge
the command is applied to the worlds still waiting. Each verdict, event and
``RESULT`` word that leaves the block is compared with every world, a world
that disagrees is dropped, and the run fails when none agrees. Commits
whose verdict had not left when the bracket opened are reported in that
failure as queued before the command. Worlds that hold the same words are
merged. After the outputs have drained, a world that still expects an
output is dropped, and any word on which the rest differ is read back with
``READ_RX``, ``READ_AC`` or ``READ_ST``, which leaves one world.

A decode and a ``CONN_INIT`` or ``CONN_CLOSE`` on its connection may meet
in either order while no commit on that connection is in flight. The
monitor accepts the decode of the RX word before or after the command, and
after a ``CONN_INIT`` on an initialized connection the word after is the
word before. It holds the decode to the word before when the response was
transferred at or before the ``reg_clk`` edge that sampled the request, and
to the word after when the request was transferred at or after the rising
edge of ``reg_ack``. A decode that meets both a commit and such a command
fails, because no run sends one.

Decode bounds under load
~~~~~~~~~~~~~~~~~~~~~~~~

With the response link ready, a decode response must be valid at most 12
cycles after its request's transfer while every decode in flight names one
bank, and ``cry_dec_req_ready`` must never be low for more than five
consecutive cycles, whatever the commits and host commands on the RX macro
of the request's bank. The two values are the constants
``DECODE_RESPONSE_BOUND`` and ``DECODE_READY_LOW_BOUND`` of the testbench.
They are checked in every cycle of the load phase of ``decode``, in which
every decode names bank 2. The bound of 16 cycles for decodes of different
banks is not reached by any run. It is proved, with the other two, by the
decode wait proof below.

These checks are made in every cycle.

.. list-table:: Checks in every cycle
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``scan_out``
     - 0 while ``test_mode`` is low
   * - crypto readies
     - low from the assertion of ``rst_n`` until the sweep ends, then both
       high in the same cycle, 259 edges after the pin rises (257 with
       ``test_mode``)
   * - output valids
     - low from the assertion of ``rst_n`` until the sweep ends
   * - output valid and data
     - held until the transfer unless a reset comes
   * - ``reg_ack``
     - rises only on an open request and once for it, falls only after
       ``reg_req`` falls, low from the second ``reg_clk`` edge of the
       register-port reset, and no core address is acknowledged from 40 ns
       after a core reset until the sweep ends
   * - ``reg_rdata``
     - the register's value, and stable while ``reg_ack`` is high after a
       read
   * - ``cry_dec_req_ready``
     - low while four decodes are in flight, and high while fewer are in
       flight and no commit, verdict, event, register access or reset has
       been seen for 32 cycles. In the load phase of ``decode``, never low
       for more than five consecutive cycles
   * - ``cry_dec_rsp_valid``
     - in the load phase of ``decode``, high for each response at most 12
       cycles after its request's transfer

``STATUS`` reads may lag a change of the core's state by 40 ns, the time
for it to cross into the register-port domain. The argument and result
registers are not specified across a core reset, so the
``corereset`` run reads them after one and holds every later read to what it
found.

Runs
----

Each run is selected by ``+test`` (and ``+seed`` for the random runs) and
takes ``+period_ns`` for ``clk``. ``reg_clk`` runs at 10 ns. Each run
releases both resets at 32 ns, waits for the sweep and checks ``ID`` and
``STATUS`` before its own traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it drives
     - Findings covered
   * - ``workload``
     - 6,000 packets, one bank after the other over 16 connections, each
       with a two-byte decode and a commit with one or two frames, all
       readies held high. It prints ``FIGURE throughput_mpps`` over
       verdicts 1,000 to 5,500 and fails above three cycles a packet
     - R5, and the activity for power
   * - ``decode``
     - every vector of decode.hex on four connections, one per bank, one
       decode at a time with no commit in flight, each exactly 6 cycles;
       prints ``FIGURE decode_cycles``; then 1,200 packets with a decode each
       on four connections with random readies; then 48 rounds of 32
       decodes on one of eight connections that have received, with no
       commit in flight on it, among which come in turn a ``CONN_CLOSE``, a
       ``CONN_INIT`` of the connection closed before the decodes, or a
       ``CONN_CLOSE`` and then a ``CONN_INIT``; then the load phase,
       3,000 cycles on bank 2 with decodes offered back to back to four
       connections, a commit offered every three cycles to the same
       connections, ``READ_RX``, ``CONN_INIT`` and ``CONN_CLOSE`` on four
       other connections of the bank, and the verdict link and later the
       event link held low for 250 cycles, which prints the largest response
       time and the longest ready-low stretch; then 40 requests offered back
       to back with the response link ready, which must be taken in runs of
       four that start seven cycles apart
     - R4, the decode acceptance rate, the decode bounds under load, decode
       and command on one connection
   * - ``split``
     - a stale packet and a packet whose frames A and B on two slots of bank
       0 exceed the connection credit together, its replay, credit spent
       exactly and by one byte more, frame A failing and B passing, slots in
       the connection's own bank, one slot twice, back-to-back split commits
       on two connections of one bank, then 1,500 random packets rich in
       split commits
     - R1
   * - ``replay``
     - a connection grant and a stream grant issued at 16 times each around
       a commit and its replay, the two apart by 0 to 6 cycles, then 40
       grants crossing random commits on two connections and two slots;
       then the trace of mc_host_order.txt in four variants, with 5 down to
       2 ack-eliciting commits of connection 3 waiting for event credit
       ahead of C0, C1 and C2 on connection 1, a ``CONN_CLOSE`` of
       connection 1 and ``trn_ack_ready`` released 50 cycles after its
       request; then 36 crossing rounds as in ``backpressure``
     - R2, host commands against queued commits
   * - ``credit``
     - every command and undefined opcode, grants behind, equal, 2^39 and
       2^39 - 1 ahead, writes to aliases of ``COMMAND``, closed contexts,
       and the connection total carried past 2^40 with grants ahead modulo
       2^40; then, on contexts of their own, 2^39 + 1001 new bytes against a
       credit of 1000, frame B alone with 2^39 - 1 to 2^39 + 1001 new bytes,
       after frame A on another slot and on its own slot, and below or above
       a frame A that failed, and frames at an outstanding credit of
       2^39 - 1, each held to the outcome that the interface gives as well
       as to the model; then 800 random frames near 2^40, near 2^39 new
       bytes and near the credit left, one commit at a time, of which at
       least 20 must be frames that the modular room alone lets through
     - R6 (absolute grants), R14, C1
   * - ``ranges``
     - every sequence of ranges.hex on its own connection, back to back,
       with the AC word read back after six of them
     - R3, R9, R13
   * - ``corereset``
     - ``rst_n`` 0.3 ns before an edge with a commit and a decode offered
       and all three outputs waiting, ``rst_n`` just after a commit was
       taken, ``rst_n`` at 16 phases of a read of ``ARG2`` and of
       ``RESULT0``, twice in random traffic with a register read waiting
       through the sweep, and once with ``test_mode``
     - R7, R8, reset in mid-traffic, access in the first cycle after the
       sweep
   * - ``regreset``
     - the register map, ``reg_rst_n`` at 12 phases of a credit grant
       followed by an ``ID`` read at the first edge and the grant repeated,
       four times while a command waits for event credit, with the next
       command (a write read back, or a stream grant) sent while the old one
       waits or after it has finished, and once in random traffic; then a
       ``CONN_INIT`` and a ``STREAM_OPEN`` among commits of their context
       every three cycles, each cut off by ``reg_rst_n`` at the first
       verdict that shows it carried out and before ``reg_ack``, and sent
       again after 300 bytes or a FIN between the two copies. A replay of
       a packet accepted before the second copy, 800 bytes against the 700
       left and a frame past the final size must then fail as the
       interface gives
     - R6, R15, C2, reset in mid-traffic, access in the first cycle after
       the release
   * - ``backpressure``
     - random traffic and commands with each output ready held low for 600
       cycles, all three low, then random and bursty readies; then 90
       crossing rounds, ten of each order-dependent command and grant, on
       eight connections and eight slots. A round holds the verdict link,
       the event link, both or all three output links low and offers 12 to 31
       commits, mostly on the command's context (or holds nothing and offers
       up to 11), issues the command 0 to 79 cycles later, offers up to 13
       more commits on the context at random gaps, and releases the links 10
       to 309 cycles after the command was started
     - R5, host commands against queued commits
   * - ``random +seed=1``, ``+seed=2``
     - 12,000 random packets (new, skipped, jumping, in-window, replayed and
       old numbers, zero to two frames, split and same-slot pairs, closed
       slots, an uninitialized connection) with 60 random commands and
       random readies, half the contexts with little credit and half with
       credit near 2^39
     - all
   * - ``random +seed=3``
     - the same with every connection and slot in bank 0
     - R1, R2

Results
-------

All twelve runs passed on the frozen RTL (c20f3d7) when these figures were
last updated (commit bb95922), in 2 to 5 s together depending on the
machine's load. ``workload`` gives ``throughput_mpps`` 424.2 (4,500
verdicts in 11,249 cycles at 0.943 ns), against the goal of 353.
``decode`` gives ``decode_cycles`` 6, against the limit of 7. The core
ports open 259 edges after ``rst_n`` rises in every run. The argument
and result registers keep their values through a core reset. Seeds 4 to
60 of the random run, and
seeds 2 to 5 of ``decode``, ``split``, ``replay``, ``corereset``,
``regreset`` and ``backpressure``, also pass.

The decode acceptance checks were added after those results. With them the
twelve runs pass on the RTL (sign-off run mut/final), and so do seeds 4 to
40 of the random run and seeds 2 to 5 of ``decode``, ``split``, ``replay``,
``corereset``, ``regreset`` and ``backpressure``. ``decode`` takes the
burst of 40 requests in 10 runs of four over 67 cycles. The ready check is
judged in 975 cycles of ``decode``, 165 to 1,086 cycles of the runs with
random traffic, and 21 to 29 cycles of the others. On a copy of the RTL
that lets a fifth decode in (decode_five_in_flight.patch), ``decode``
fails with ``decode request ready with 4 decodes in flight``.

The checks of command order and the decode bounds under load were added
next. With them the twelve runs pass on the frozen RTL (run r15) in 5.0 to
5.5 s of simulation together, between 0.11 s (``credit``) and 0.81 s
(``random +seed=1``) each. Seeds 2 to 9 of ``decode``, ``split``,
``replay``, ``credit``, ``corereset``, ``regreset`` and ``backpressure``, and
seeds 4 to 20 of the random run, also pass. The bracket was then narrowed
to the interface's least delay of two ``reg_clk`` periods, and the twelve
runs pass again (run r17).

The rules of findings C1 and C2 were mended next, the testbench closes a
context in use before it initializes or opens it again, and the tests of
the two findings were added to ``credit`` and ``regreset`` (run r41). The
twelve runs pass on the mended RTL (5b3eaeb) in 5.9 s of wall time
together, run one after the other, between 0.23 s (``ranges``) and 0.88 s
(``random +seed=3``) each. The sign-off's bench check gives 2.9 s of
simulation for all twelve. ``workload`` and ``decode`` give 424.2 and 6 as
before. ``credit`` meets 55 random frames that the modular room alone lets
through. In ``regreset`` the register-port reset comes 38.6 ns after the
request of the first ``CONN_INIT`` and 38.7 ns after that of the first
``STREAM_OPEN``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Measure
     - r17
     - r41
   * - commands in ``backpressure`` with commits on their context queued or
       inside the bracket
     - 80 of 90 rounds, 35 of them with the commit queue full, at most 16
       commits inside one bracket and 17 worlds held at once
     - 76 of 90 rounds, 35 with the commit queue full, at most 21 commits
       inside one bracket and 17 worlds
   * - the same in ``replay``
     - 86, 42 with the commit queue full, at most 19 commits inside one
       bracket and 17 worlds
     - 88, 40 with the commit queue full, at most 19 commits and 17 worlds
   * - trace of mc_host_order.txt in ``replay``
     - 4 ack-eliciting commits pass with the event link held low. With 5,
       4, 3 and 2 of them ahead, C0, C1 and C2 are accepted before the close
     - the same
   * - decodes against a ``CONN_INIT`` or ``CONN_CLOSE`` in ``decode``
     - 857 in either order, 532 held to the word before and 633 to the word
       after
     - 846 in either order, 1,031 held to the word before and 1,170 to the
       word after
   * - load phase of ``decode``
     - 1,204 decodes and 804 commits in 3,202 cycles, largest response time
       10 cycles (bound 12), longest ready-low stretch 3 cycles (bound 5).
       Seeds 2 to 5 give 10 and 3 as well
     - 1,141 decodes and 837 commits in 3,435 cycles, largest response time
       10 cycles, longest ready-low stretch 3 cycles. Seeds 2 to 5 not run

The target ``bench-patches`` (scripts/bench_patches.mk) applies each listed
patch to a copy of the RTL in its build folder, builds the testbench on it
and requires the named run to fail with the named message. All five
patched runs fail as listed (run r41).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Patch
     - Run
     - First message
   * - decode_five_in_flight.patch (a fifth decode let in)
     - ``decode``
     - ``decode request ready with 4 decodes in flight``
   * - host_barrier_off.patch (a host op issues at its turn ahead of the
       commits queued before it)
     - ``replay``
     - ``verdict of a commit queued before command 3 on 1 on its context:
       got 000000006c010a2c, expected 0000000010010a2c``, which is C0 of
       the trace given ``UNINIT`` instead of ``ACCEPTED``
   * - new_bytes_check_off.patch (the connection check without the bound on
       new bytes)
     - ``credit``
     - ``verdict of 2^39 + 1001 new bytes on slot 34 against a credit of
       1000: got 00000000100c000a, expected 00000000500c000a``, frame A
       given ``OK`` instead of ``CONN_CREDIT``
   * - init_overwrites.patch (``CONN_INIT`` clears an initialized
       connection)
     - ``regreset``
     - ``verdict of a replay on connection 40 after CONN_INIT was sent
       again (packet 5077): got 00000000002811de, expected
       00000000042811de``, the replay given ``ACCEPTED`` instead of
       ``DUPLICATE``
   * - open_overwrites.patch (``STREAM_OPEN`` clears an open slot)
     - ``regreset``
     - ``verdict of a frame past the final size of slot 52 after
       STREAM_OPEN was sent again: got 000000001029123a, expected
       000000003029123a``, frame A given ``OK`` instead of ``FINAL_SIZE``

All twelve runs were also run on each of the three new patches in r41. On
new_bytes_check_off.patch only ``credit`` and the three random runs fail.
On either of the other two only ``regreset`` and ``random +seed=3`` fail,
and ``regreset`` fails only in its C2 tests.

The target was also seen to fail on a patch that does not apply, on an
empty patch and on a patch that leaves the run passing. The decode bounds
were seen to fail in a copy of the testbench with the bounds set to 9 and
2 (``decode request ready low for more than 2 cycles under commit load``
and ``decode response not valid 9 cycles after its request under commit
load``), and the check of a decode against a command in copies that leave
out the word before or the word after (``decode response for request ...
expected one of``).

The sign-off's coverage and mutant checks give 99.73% of the lines and
99.47% of the branches, and catch 28 of the 30 mutants and all 20 control
mutants, as at release 1.0, in r15 and again in r17. The two survivors are
the ``read_gate`` and ``md_has_rx`` mutants below.

The sign-off's gate simulation runs all twelve runs, with every check
above, on the synthesized and the routed netlist from three random starts
and from all ones, and all pass on the release layout (runs r10 and r16).
The routed netlist drives ``scan_out`` from its stitched chains. The
coverage, mutant and gate simulation figures were made before the tests of
C1 and C2 were added. In r41 the sign-off's design and bench checks pass on
the testbench as it now is.

Surviving mutants
-----------------

The default draw of the sign-off (run r05) left three survivors of 30,
against a bar of four, and no survivor of the 20 control mutants. With the
decode acceptance checks, sign-off run mut/final catches 28 of the 30 and
all 20 control mutants. The two left are the ``read_gate`` and
``md_has_rx`` mutants below, which the sign-off's own proof does not decide
in its time. Each is proved unobservable at the ports by a target of the
project. Each mutant is written again as a patch in tests/cases, which
is applied to a copy of the RTL in the build folder, never to rtl/.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Settled by
     - What was run
   * - ``qrx_decode.v`` line 96, ``head_valid && !grant`` stuck at 1 in
       ``queue_full_next`` (mutant_decode_queue_full.patch)
     - killed by seven runs (``backpressure`` in mut/final)
     - The request queue reports itself full after every transfer, so
       ``cry_dec_req_ready`` falls for a cycle and requests are taken at
       most every other cycle. On the patched copy the ready check fails
       ``decode``, ``split``, ``corereset``, ``regreset``,
       ``backpressure`` and the three random runs (first message
       ``decode request ready low with 1 decodes in flight and the RX
       macros free``), and ``workload``, ``replay``, ``credit`` and
       ``ranges`` pass. With the ready check switched off in a copy of
       the testbench, ``decode`` fails at the burst with ``run of 1
       requests``.
   * - ``qrx_clock_gate.v`` line 8, test enable inverted at the clock gate
       of ``host_engine.read_gate`` (mutant_read_gate.patch)
     - proved unobservable within the clock relation by
       ``make mutant-formal``
     - A model-checking proof by induction on written invariants, described
       below. The equivalence check has not decided it.
   * - ``qrx_issue.v`` line 428, reset stuck at 1 in the logic of
       ``issue.md_has_rx`` (mutant_md_has_rx.patch)
     - proved unobservable by ``make mutant-proofs``
     - Three equivalence proofs, each proving the two sides equal, described
       below.

The proofs are run by tools/mutant_proof.tcl through the targets of
tools/mutant_proofs.mk. Each applies the patch, synthesizes the mutated
unit with its registers kept, requires the synthesis self-check to have
passed, and proves the netlist against the reference of the unchanged RTL.
The same script is run on the decode mutant above, where it must find the
difference, and it does.

With the mutant, ``md_has_rx`` takes ``rd_has_rx`` instead of 0 at an edge
in reset. In the issue stage it is read only beside ``md_valid``, and its
copies ``fd_has_rx`` and ``wr_has_rx`` only beside their valids. The
modify stage reads it only into registers whose clock gate opens on
``md_valid``. The proof is made of three checks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Proof
     - Claim
   * - ``md_has_rx_issue``
     - From a reset, the issue stage with the mutant gives the same values
       at every output as the issue stage of the RTL, with ``md_has_rx``
       seen as ``md_has_rx && md_valid`` (tests/cases/proof_issue_seen.v).
       The script also requires ``md_has_rx`` to be named on exactly three
       lines of qrx.v (its declaration and the two connections), so the
       modify stage is its only other reader.
   * - ``md_has_rx_modify``, ``md_has_rx_modify_back``
     - The modify stage gives the same outputs whether it reads
       ``md_has_rx`` or ``md_has_rx && md_valid``
       (tests/cases/proof_modify_seen.v), in both directions, with its
       clock gates taken as the enables of their registers.

The modify proofs take each clock gate of the RTL for the enable of its
registers, and each is a one-way proof (mode replace), so both directions
are run. The mutant was first checked on the whole block. That job ended with no
answer after 900 s, with the registers free and again from reset, with no
relation found between the registers, and so did the same job on the issue
and modify stages together.

With the ``read_gate`` mutant, the read-data register of the host engine
loads in every cycle instead of only at the decode of a core read. The
register port loads ``reg_rdata`` from it only on the acknowledge of a core
read, and the acknowledge stays high until the port has loaded the word.
Between the decode and that load, neither the copied address nor the
argument and result registers can change, so the word is the same. This
rests on the core seeing every fall of the request level, which the
interface specification bases on ``clk`` being at least four times as fast
as ``reg_clk``. The register path (tests/cases/proof_register_path.v: the
host port, the host engine and both reset synchronizers) makes ``reg_clk``
from ``clk`` with 4 to 16 ``clk`` cycles to a period. On it the check finds
no difference, but no proof either. ``make mutant-proofs-open`` ended with
no answer with budgets of 600 s and 3,600 s, and runs of the same harness in
the build folder ended so with 900 s, also with unset registers chosen after
the reset.

``make mutant-formal`` decides it with a model checker instead
(tests/cases/formal_read_gate.sv and formal_read_gate.sby, run r13). The
miter holds the register path twice, unchanged and with the mutant, with
every input shared and free, ``scan_en`` and ``test_mode`` low, and the
clock relation as an assumption: ``reg_clk`` may rise only after four
rising edges of ``clk`` since ``clk`` last saw it rise. Both copies start
from the state after the two resets (every register with a reset at its
reset value, the data registers without one at any value, the sweep at any
count), because the interface defines behaviour from reset only, and either
reset may be asserted again at any step. Every output is compared at every
step, and ``reg_rdata`` while ``reg_ack`` is high after a read, which is
when the interface makes it valid. Thirteen invariants, each an assertion
and so proved as well, tie the two synchronizers and the handshake states of
both domains together, so that the port loads ``reg_rdata`` only while the
engine acknowledges the same read command and both read registers hold its
word. With them the assertions are inductive in one step, and the proof
passes in 3 s.

The target fails unless the proof passes and three other tasks end as they
must. With ``reg_clk`` free, a bounded search finds a difference at
``reg_rdata`` in 18 steps (a port reset during a write to an argument
register, whose late acknowledge the port then takes for the next read). A
bounded search within the clock relation finds a core read acknowledged
with a nonzero word, and three covers are reached (a read acknowledged after
the two read registers differed, a core reset in the acknowledge state and
a port reset during a command). With any one invariant removed the
induction has no answer, and the target fails. With three ``clk`` edges in
place of four the proof still passes, and with two it has no answer.

The proof does not model metastability (each synchronizer stage is an ideal
flop), runs in the functional mode only, and leaves the register-port and
host-op inputs freer than their handshakes allow, which is the safe side.
That every start state can be reached from reset was argued, not checked.

Decode wait proof
-----------------

``make decode-bound`` proves the decode bounds of the Lakeside-QRX
interface, section Decode response, with a model checker
(tests/cases/formal_decode_wait.sv and formal_decode_wait.sby). The harness
holds the decode unit, the commit queue, the issue stage and the output
FIFOs of the RTL, connected as in the block, with the clock gates taken as
the enables of their registers. Decode requests, commits, host ops, the
output readies and the read data are free, a host op is held until it is
taken, the response link is always ready, and the core leaves reset in the
first step and stays ready. One request, chosen freely at its transfer, is
followed to its response.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Bound
     - Value
     - Counted
   * - response time
     - 16, or 12 with every request on one bank
     - from the cycle of a request's transfer to the first cycle in which
       its response is valid (6 when the RX macro is free)
   * - ready low
     - 5
     - consecutive cycles with ``cry_dec_req_ready`` low
   * - head wait
     - 5
     - cycles from a request's first cycle at the head of the decode queue
       to the cycle of its read grant

The three claims are proved by k-induction at depth 24 with nine invariants,
each an assertion and so proved as well, and the claim of 12 cycles in a
second proof with every request on bank 0. Covers reach each bound exactly,
also with at most one host command, and a bounded search finds a trace for
each bound lowered by one (15, 4, 4, and 11 on one bank). The target fails
unless every task ends so. The worst response time needs two requests on
different banks: the first loses its turn to an op of its bank and waits
for four writes of that macro, and the second, on another bank, then does
the same. In run r15 the eight tasks took 32 s on three solver processes.

The proof leaves out core resets after the start, the reset sweep, scan,
the register port and host engine (host ops may come faster than the
engine sends them, which is the safe side), a response link that is not
ready, under which no bound exists, and commit queue depths other than the
block's 16.

Equivalence
-----------

Two proofs compare netlists with the RTL. The sign-off's ``rtl`` check pairs
the registers of the synthesized netlist with those of the RTL by name and
proves each compare point on its own. On the synthesis of the frozen RTL
(run full2 of the r07 record) it proved 30,233 of 30,442 points, and the
other 209 rest on 20,000 random cycles. They are all in the forwarding
stage of the commit pipeline and the decode response FIFO:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits left to random cycles
   * - ``modify.fd_sta``, ``modify.fd_stb`` (ST words of the two halves)
     - 82 and 81, spread over bits 0 to 120
   * - ``modify.fd_ac`` (AC word)
     - 40, bits 40 to 79
   * - ``modify.fd_status_a``, ``modify.fd_status_b``
     - 1 and 3
   * - ``modify.fd_rx``
     - 1 (bit 86)
   * - ``decode.response_fifo.tail[0]``
     - 1 (bit 53)

The run of r05 left 210 points, the same registers with
``ack_fold.wr_bottom_third[1]`` and ``modify.fd_shift[0]`` in place of
``modify.fd_rx[86]``. The set moves between runs because the check stops
each induction at a time limit.

The project's own proof (the equivalence checker, run by the Makefile on
the same synthesized netlist) compares the outputs with the registers free,
from any power-up state of the RTL, with ``scan_en`` held at 0 and the
twelve macros compared at their pins. It ended with the two proved equal
and its certificate accepted (exit 0) on the synthesis of the frozen RTL
(r07), so it is
complete for every output that these registers reach. It makes no claim on
the registers one by one, and does not look for glitches on clocks and
resets. CI runs the same proof on the placed netlist.

Limits
------

The bracket of a command is as narrow as the interface allows. The core
sees a request through a synchronizer some ``clk`` cycles after the least
delay of two ``reg_clk`` periods that the interface gives, so commits
transferred in those few cycles are taken as free in order, although the
rule puts them first. The acknowledge side is wide by the synchronizer back
into the register-port domain, where the rule leaves the order free.

Decodes are compared with the first world only. The crossing rounds send no
decode to a context that is crossed with commits, and the decode crossing
in ``decode`` has no commit in flight on its connection, so no decode meets
a command and a commit at once. Until one world is left, the check that an
acknowledged number was accepted uses the numbers accepted in any world.
The events themselves are compared with each world exactly.

Commands whose place among the commits matters meet them only in the
crossing rounds of ``replay`` and ``backpressure`` and in the C2 tests of
``regreset``, with commits that those tests write. Only the C2 tests assert
a reset, the register-port reset, while such a command is open. A command
cut off by the register-port reset is kept both as not run and at each
split point. The random runs keep their own restriction to grants that
commute with the commits they meet.

The tests of findings C1 and C2, and the closing of a context in use before
it is initialized or opened again, were written after the change of
qrx_modify.v that mends the two findings had been read, so they are not
written from the specification alone. The random frames of C1 in ``credit``
are offered one commit at a time, each drawn once the one before has been
applied, so they never meet in the pipeline. The count of frames that the
modular room alone lets through looks only at a frame checked alone (frame
A, or frame B without frame A), never at frame B after frame A. Each command
of the C2 tests is cut off at one point only, the first verdict that shows
it carried out, and the run fails if ``reg_ack`` has risen by then. No
commit meets the second copy of either command. The random traffic sends a
``CONN_INIT`` or ``STREAM_OPEN`` again to a context in use in one case of
four, and of the random runs only ``+seed=3`` fails on either overwrite
patch (run r41). The load phase of ``decode`` still sends ``CONN_INIT`` to
initialized connections, where it changes nothing and only loads the RX
macro. init_overwrites.patch leaves the RTL comment on kept contexts in the
patched copy.

The decode bounds are judged only in the load phase of ``decode``, on bank
2 with the response link held ready, and the host commands of that phase
name connections that no decode names. Elsewhere the decode ready rule is
judged only after 32 cycles free of commits, commands and resets. The scan
shift mode (``scan_en``
high) is not simulated by this testbench, and ``scan_out`` is not checked
while ``test_mode`` is high.
