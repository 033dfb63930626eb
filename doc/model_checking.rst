Model checking
==============

Duplicate rejection, the register-port handshake and the forwarding of the
commit pipeline are the replay and ordering rules of the block. Two Murphi
models check them at the smallest size at which requests collide. Both are
compiled with Rumur (``rumur --threads 2``, C output built with ``-O2
-mcx16``) and run by ``make -C model``. Every field that holds no data in a
state (an empty FIFO slot, an idle pipeline stage, a field of an absent
frame) is undefined, so that idle states are not told apart.

Message model
-------------

``model/messages.m`` holds the crypto engine, the transport engine, the host,
the register-port front end, the two synchronizers of the handshake and the
core. The commit pipeline is abstracted to an in-order list of ops that
complete oldest first. A message that a state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Modelled as
   * - Commits
     - 2, each split or not and with or without an event pair (chosen when
       sent), commit queue of 2, pipeline of 2 ops, verdict FIFO of 1, event
       FIFO of 4
   * - Decodes
     - 1, decode queue of 2, response register of 1
   * - Host commands
     - 2, each sent at most twice
   * - Issue
     - one event credit pair for every op, one verdict credit for every
       commit, host ops alternating with commits when both wait
   * - Synchronizers
     - each a copy of its source that is updated at any later step
   * - Resets
     - one core reset and one register-port reset, each at any step

The checks are these.

* A command is executed at most once for each time that it is sent, between
  two core resets. The reset sweep clears every effect of a command, so a
  command that is carried out again after a core reset is not a repeat.
* The host never sees ``reg_ack`` for a send that did not run, and the read
  data that it receives is that send's own.
* Every commit gets exactly one verdict, in commit order, unless a core reset
  drops it. Each verdict is taken once.
* Events come as a window event and then its range event, in commit order.
* A decode sees every commit whose verdict left before the decode request.
* Nothing is queued into a full FIFO, and no state is reached from which
  nothing can move (deadlock).

Two timing facts of the design are built into the model as guards. The core
samples the request level about ten times as often as the front end can
change it, so the core reacts to a fall of the request in the cycle in which
it crosses, and the front end makes no move while a change is still crossing.
A register-port reset holds the front end for two ``reg_clk`` edges at least,
about 20 ``clk`` cycles, so before the front end raises a new request the core
has seen the level fall, dropped any acknowledge, and the acknowledge
synchronizer has flushed.

Pipeline model
--------------

``model/pipeline.m`` is the commit pipeline cycle by cycle: IS, AD, RD, MD,
FD, WR and WB, with one rule firing a clock cycle. It has one bank, with two
connections and two stream slots in it, so that every RX, AC and ST access
uses the same three macros. At each cycle the crypto engine or the host may
offer one op at IS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Offer
     - Quarters carried
   * - commit, frame A on slot 0
     - RX, AC, ST (A)
   * - commit, frames A and B on slot 0
     - RX, AC, ST (A and B, one access)
   * - commit, frames on slots 0 and 1 in either order
     - RX, AC, ST (A) in the first op, and AC, ST (B) in the second
   * - host command on the AC word (credit grant)
     - AC
   * - host command on the RX and AC words (initialization, close)
     - RX, AC
   * - host command on stream slot 1
     - ST (A)

The model holds the issue and forwarding rules that the Lakeside-QRX
commit pipeline document states, and no others:

* IS reserves the read of each macro at t+1, the RX and ST writes at t+5 and
  the AC write at t+6, and issues an op only when its read does not meet a
  write on the same macro.
* IS refuses an op that reads the AC word of a connection four cycles behind
  an op that writes it.
* IS holds an op for one cycle when its frame A slot is the frame B slot of
  the op one ahead, or the reverse.
* The two ops of a split commit are reserved together and issue in
  consecutive cycles. The second takes the accept decision of the first from
  FD.
* IS holds one verdict credit for every commit and two event credits for
  every op.
* MD takes each quarter from FD, WR, WB or RR, the nearest match winning,
  where a match needs the older op to carry that quarter. For WR and WB
  either stream position of the older op may match, for FD only the same
  position.
* The credit fields of AC pass the MD mux. The ranges follow the op in WB
  while the younger op is in MD, FD and WR, so the merge in WR takes the
  ranges of the op one ahead through the loop, and those of two and three
  ahead from the WB register one and two cycles earlier.

Data is tracked by age rather than by value. Every copy of a word (in a
macro, an RR register or a result register) counts the writes made to that
word in issue order since the copy was taken, and a new result at MD, or a
new set of ranges at WR, ages every other copy of the word. An op that uses a
copy whose age is not zero has read a stale value. The checks are these.

* Ownership: every quarter used by MD, and the old ranges used by the merge
  in WR, is the latest write in issue order.
* Data: when the pipeline is empty every macro word has age zero, which is
  the state of a sequential reference that applies the ops in issue order.
* Order: verdicts are queued in commit order.
* Ports: no macro is read and written in one cycle.
* Deadlock: an op is not held at IS by reservations for more than six
  cycles, and no FIFO overflows.

The model runs in two configurations, because the full product ran past
five minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Configuration
     - Event FIFO
     - Verdict FIFO
     - Covers
   * - ``pipeline``
     - 6
     - 3
     - three ops inside the forwarding window, every op accepted, the
       transport engine always ready
   * - ``pipeline_stall``
     - 4
     - 2
     - two ops inside the window, duplicates that write back what they read,
       transport stalls of any length

Results
-------

The figures come from ``make -C model all``, ``make -C model check-bad`` and
``make -C model findings`` on the project machine with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 8,803,874
     - 41 s
     - no error
   * - ``pipeline``
     - 828,294
     - 64 s
     - no error
   * - ``pipeline_stall``
     - 738,056
     - 58 s
     - no error

``make -C model check-bad`` runs each model with one rule broken on purpose
(the constant ``Broken``) and passes only when every variant is caught with
the expected message. Each check above fails on at least one variant.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Variant
     - Rule removed
     - Caught by
   * - ``messages_bad1``
     - the core records a request that falls during a command
     - acknowledge of another command
   * - ``messages_bad2``
     - the read-data register has no reset
     - acknowledge with no read data
   * - ``messages_bad3``
     - the core waits for the request to fall
     - command executed twice
   * - ``messages_bad4``
     - verdict credits
     - full verdict FIFO
   * - ``messages_bad5``
     - ops complete in order
     - decode visibility
   * - ``messages_bad6``
     - output readies go straight to the pop
     - verdict taken twice
   * - ``messages_bad7``
     - verdict queued after the RX write
     - decode visibility
   * - ``messages_bad8``
     - host ops return their event credits
     - deadlock
   * - ``pipeline_bad1``
     - quarter masks in the forwarding match
     - ownership
   * - ``pipeline_bad2``
     - four-behind AC refusal
     - ownership
   * - ``pipeline_bad3``
     - frame-slot wait
     - ownership
   * - ``pipeline_bad4``
     - ranges loop from the op one ahead
     - ownership of the ranges
   * - ``pipeline_bad5``
     - nearest source wins
     - ownership
   * - ``pipeline_bad6``
     - split ops reserved together
     - split second op not one behind
   * - ``pipeline_bad7``
     - read slot against write slots
     - RX port collision
   * - ``pipeline_bad8``
     - output credits
     - full FIFO
   * - ``pipeline_bad9``
     - in-order issue
     - verdict order

Findings
--------

``make -C model findings`` keeps the three counterexamples that the message
model found against rules of the interface specification (the constant
``Strict``). Each is expected to fail, and each has a directed case in
tests/cases.

**Host commands against queued commits** (``messages_strict1``,
``mc_host_order.txt``). The interface specification, section Ordering, says
that every commit transferred before the ``COMMAND`` write was first seen by
the core is applied before the command. Host ops alternate with commits at
IS, so a host op whose turn it is issues ahead of every commit still in the
commit queue. The shortest trace has one commit in the queue when the core
takes the command, and the host op issues first. The design keeps the weaker
rule that the passing run checks: a command is applied after every commit
whose verdict left before the command was first seen. Either the
specification takes that rule, or IS must hold a host op until the commits
that were queued when the core took the command have issued. The RTL takes
the second course. The issue stage counts the commits queued when the core
takes a command and holds the host op until they have issued
(``host_barrier`` in ``qrx_issue.v``). The testbench run ``replay`` carries
the trace of ``mc_host_order.txt`` in four variants, and ``replay`` and
``backpressure`` cross every order-dependent command with commits queued on
its context, judged against the rule of the interface specification (run
r15). They pass on the RTL. On a copy of the RTL without the barrier
(``host_barrier_off.patch``, ``make bench-patches``) ``replay`` fails, with
the first commit of the trace refused as uninitialized.

**Event pair cut by a core reset** (``messages_strict2``,
``mc_event_pair_reset.txt``). The window event of a pair can be transferred
and its range event dropped by a core reset, and the next event is then the
window event of a later commit. The interface specification says both that
a core reset drops every event held and that a window event is always
followed by its range event. The passing run allows a lone window event only
across a core reset, which the transport engine sees as a gap of at least 256
cycles in ``trn_ack_valid``. The interface specification now says so, in
section Resets.

**Synchronizer timing of the register-port reset** (``messages_strict3``,
``mc_port_reset_short.txt``). With the synchronizer delays unbounded, the
front end can raise the request for a new command B before the core has seen
the request of command A fall. The core then finishes A with an acknowledge,
which the front end takes as B's. The design is correct only because of the
two timing facts built into the model above. The directed case pulses
``reg_rst_n`` for less than one ``reg_clk`` period at every ``clk`` phase.

The other directed cases come from the broken variants and show the schedules
that each pipeline rule protects: ``mc_port_reset_stale_ack.txt``,
``mc_mask_forwarding.txt``, ``mc_ac_four_behind.txt``, ``mc_slot_cross.txt``,
``mc_fold_loop.txt`` and ``mc_split_adjacent.txt``.

Decisions
---------

* A command that runs again after a core reset is not counted as run twice,
  because the sweep has cleared its effect. An acknowledge for a command that
  completed before the core reset is allowed, as the specification says.
* After a register-port reset the host either sends the same command again or
  moves on to the next one. Both are checked.
* Split commits send their events from the first op and their verdict from the
  second. Every op, including host ops and the second op of a split, holds
  two event credits, so a split commit needs four free entries and the event
  FIFO must hold at least four.
* Data values are replaced by ages, and a read-only op writes back the word
  that it used. A stale write-back of that kind is then a data error.

Left out
--------

* The decode read competing with commit reads for the RX macro, and the
  decode arithmetic. The message model keeps the decode ordering rule only.
* More than one bank, connection credit arithmetic, and the contents of the
  ranges (the ranges are tracked by age, not by value).
* Commits with no frame, host commands on stream slot 0, and a host op that
  reads without a write.
* STATUS and ID, which the front end answers without the core.
* Transport stalls together with three ops inside the forwarding window, and
  duplicates together with three ops. Each pair ran past five minutes, so they
  are covered only in the separate configurations.
* More than two commits, one decode and two host commands in the message
  model. Three commits and two decodes ran past half an hour without an end.
