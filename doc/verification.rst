Lakeside-QRX verification
=========================

The block is checked by one self-checking top-level testbench (``qrx_tb``)
written from the Lakeside-QRX interface alone, against a reference model of
the block in SystemVerilog. The testbench instantiates ``qrx`` once, with
its default parameters, and sees only its ports. It reads its vectors from
tests/cases and writes no files.

Reference model
---------------

The model (tb/qrx_model.sv, package ``qrx_model_pkg``) holds the three
context words of every connection and stream slot in the layout of the
interface, and applies to them the commit semantics, the frame and
connection credit checks, the ACK fold and the host commands. It returns the
verdict and the event pair of each commit and the word of each read command.
The packet number is reconstructed as in RFC 9000, section A.3, with the
expected number and both bounds as signed 64-bit values.

The model is checked on its own by ``qrx_model_check`` (tb/qrx_model_check.sv)
against two vector files written by tb/make_cases.py, which computes the
same rules a second way, with unbounded integers and sets of packet numbers.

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

   verilator --binary --timing --top-module qrx_model_check -Mdir build/tb/model/obj \
     tb/qrx_model.sv tb/qrx_model_check.sv
   build/tb/model/obj/Vqrx_model_check

It prints ``MODEL PASS`` after 12,991 comparisons. With one expected value
changed in each vector file it prints two ``MODEL FAIL`` lines.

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
on that connection since it was initialized.

The host process drives the four-phase register handshake on ``reg_clk``,
randomizes address and data once ``reg_ack`` is seen, and applies a command
to the model when its acknowledge arrives. Random traffic names a context
that a command is open on only when the outcome is the same in either order:
commits without frames meet a connection grant, and frames that end within
the present credit meet a stream grant. Every other command waits until no
commit offered or decode in flight names its context.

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
       been seen for 32 cycles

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
       on four connections with random readies; then 40 requests offered
       back to back with the response link ready, which must be taken in
       runs of four that start seven cycles apart
     - R4, the decode acceptance rate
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
       grants crossing random commits on two connections and two slots
     - R2
   * - ``credit``
     - every command and undefined opcode, grants behind, equal, 2^39 and
       2^39 - 1 ahead, writes to aliases of ``COMMAND``, closed contexts,
       and the connection total carried past 2^40 with grants ahead modulo
       2^40
     - R6 (absolute grants), R14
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
       waits or after it has finished, and once in random traffic
     - R6, R15, reset in mid-traffic, access in the first cycle after the
       release
   * - ``backpressure``
     - random traffic and commands with each output ready held low for 600
       cycles, all three low, then random and bursty readies
     - R5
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
fails with ``decode request ready with 4 decodes in flight``. These checks
have not yet been run on the netlists.

On the netlists of the time, ``workload`` passes on the synthesized and the
routed netlist from three random starts and from all ones. All twelve runs
pass on the routed netlist from one random start, in 42 s together, and
``decode``, ``corereset`` and ``regreset`` also from all ones. The routed
netlist drives ``scan_out`` from its stitched chains.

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

Only credit grants cross commits on their own context, and only where the
order makes no difference, so a command whose outcome depends on its place
among the commits (an initialization, a close or a read) is never crossed
with them. The order of a decode and a command on one connection is not
specified, and no run crosses them. The decode ready rule is judged only
after 32 cycles free of commits, commands and resets, so how long a commit
or command holds a request back is not checked. The scan shift mode (``scan_en`` high)
is not simulated by this testbench, and ``scan_out`` is not checked while
``test_mode`` is high.
