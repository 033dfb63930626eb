Lakeside-QRX commit pipeline
============================

The commit pipeline takes one op a cycle from the issue stage (IS) and
carries it through six further stages to the write of its last macro. An op
is a commit, one half of a split commit, or a host command. Ops never stall
after issue, so every hazard is settled in IS, and every op finds its
macros and its output entries free when it reaches them. The context of an
op is four 128-bit quarters: the RX and AC words of its connection, and the
ST words of its frame A slot (STA) and its frame B slot (STB).

Stages
------

Cycle ``t`` is the IS cycle of the op.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - IS
     - t
     - choice of the candidate op, reservation checks, credits and issue,
       with the address registers at the banks loaded for the reads at t+1
   * - AD
     - t+1
     - the address registers drive the macros, which sample the read
       address at the end of the cycle, and the end offsets (offset plus
       length) are formed
   * - RD
     - t+2
     - read data returns into the read-return register RR at the centre,
       the forwarding compares are made against the ops in MD, FD and WR,
       the frame B end is compared with the frame A end, and the frame
       position of the stream sources two and three ahead is chosen
   * - MD
     - t+3
     - 4:1 forwarding mux per quarter, then the modify logic (window check,
       duplicate check, both frame checks, host command effects and verdict
       fields), with the result into the FD register
   * - FD
     - t+4
     - search for the first three runs among the bits leaving the bitmap,
       verdict pushed, and RX and ST write addresses loaded at the banks
   * - WR
     - t+5
     - RX and ST macros written from the WR register, merge of the runs
       with the old ranges, and AC write address loaded at the bank
   * - WB
     - t+6
     - AC macro written from the WB register, event pair pushed, and host
       command completed

Uncontended, a verdict is valid in the sixth cycle after the transfer of its
commit (the seventh for a split commit) and the window event in the ninth.

Ops and quarter masks
---------------------

Each op carries a mask of the quarters that it reads and writes. An op
reads every quarter in its mask at t+1 and writes it back, changed or not,
at t+5 (RX, ST) or t+6 (AC). A duplicate therefore writes back the words it
read. Reads and writes always cover the same quarters, which keeps the
reservations to one rule per macro.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 8 34

   * - Op
     - RX
     - AC
     - STA
     - STB
     - Notes
   * - commit, frames on different banks or one frame
     - x
     - x
     - A present
     - B present
     -
   * - commit, both frames on one slot
     - x
     - x
     - x
     - x
     - one ST read and write, both stream quarters hold the final state
   * - split commit, first op
     - x
     - x
     - x
     -
     - frame A only, sends the event pair
   * - split commit, second op
     -
     - x
     -
     - x
     - frame B only, sends the verdict
   * - ``CONN_INIT``, ``CONN_CLOSE``
     - x
     - x
     -
     -
     -
   * - ``CONN_GRANT``, ``READ_AC``
     -
     - x
     -
     -
     -
   * - ``READ_RX``
     - x
     -
     -
     -
     -
   * - ``STREAM_OPEN``, ``STREAM_GRANT``, ``STREAM_CLOSE``, ``READ_ST``
     -
     -
     - x
     -
     - the slot is the command index
   * - other opcodes
     -
     -
     -
     -
     - passes through and completes

A commit is split when both frames are present on different slots of one
bank. The two ops issue in consecutive cycles and are checked together in
the cycle of the first. The second op takes the first op's accept
decision, result code and frame A status from the FD register, and its AC
quarter through the FD source of the mux.

Issue
-----

IS picks one candidate a cycle. The second op of a split commit comes first
when one is due, then a host command that may go, then the head of the
commit queue. The candidate issues when every check below passes. The
second op of a split commit always issues, because its checks were made
with the first.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Rule
   * - read slot
     - no macro that the candidate reads is written at t+1, that is no
       RX or ST macro written by the op in FD and no AC macro written by
       the op in WR, and for a split commit also none of the second op's
       macros at t+2 (ST and AC written by the ops in MD and FD)
   * - stale AC
     - the candidate does not read the AC word of a connection whose AC
       word the op in FD writes (four ahead), and for a split commit the
       op in MD (four ahead of the second op)
   * - frame position
     - the frame A slot of the candidate is not the frame B slot alone of
       the op in AD, and the reverse
   * - credits
     - a commit needs one verdict credit and one event pair credit
   * - decode read
     - a decode read and the candidate that want the same RX macro take
       turns
   * - ready
     - ``core_ready`` is high

The stale AC rule exists because the AC word is written at t+6. An op four
behind reads it at its own t+1, a cycle before the write, and reaches MD
after the writer has left WB, so no source covers it. The frame position
rule keeps the FD source of a stream quarter in the same position as the
quarter that it feeds.

A host command may go once every commit that was in the queue when the
command was first seen has issued. It then goes ahead of later commits.
Commits that arrive after the command was seen may be applied before or
after it, as the interface allows.

A decode read is granted in IS for the RX macro of its connection's bank
unless that macro is written at t+1 or read by the issuing op. When both
wait for one macro, the grant alternates. No op issues and no decode read
is granted while ``core_ready`` is low.

A decode read at the head of the decode queue therefore waits only in two
kinds of cycle: one in which an op of its bank, issued four cycles
earlier, writes the RX macro at t+1, and one in which it loses its turn to
an op that reads the macro. After a lost turn the decode wins the next
clash, so no op that reads the macro issues until the decode is granted,
and only the writes of the four ops issued up to the lost turn remain. An
op cannot read the macro in a cycle in which it is written at t+1, so the
two kinds add up to at most five cycles: a lost turn followed by four
writes, or four writes followed by a lost turn. The next decode read in the
queue becomes head in the cycle after the grant. If it names the same
bank, no op of that bank issued during the wait other than the winner of
the lost turn, so it loses at most one turn and finds at most one write
left, and waits at most two cycles, or one after a wait of five. A request
of the same bank behind a head that waits five cycles is therefore granted
at most seven cycles after its transfer, and its response is valid five
cycles after the grant, 12 cycles in all. A request of another bank finds
its own macro unaffected by the first wait and can wait five cycles again,
which gives 16 cycles. These bounds do not depend on the rate of commits or
host commands. They are proved on the RTL by ``make decode-bound``, and the
Lakeside-QRX interface states them in section Decode response.

Credits
-------

Ops do not stall after issue, so IS holds a credit for every output entry
that an op may fill. The verdict FIFO has four entries and the event FIFO
four pairs. A commit takes one verdict credit and one pair credit when its
first op issues. The verdict credit returns when the verdict leaves the
block. The pair credit returns when the range event of the pair moves to
the output register, or in WB when the commit sends no events. Host
commands take no credits.

Events leave through an output register fed by the pair FIFO. The window
event is loaded first, the range event of the same pair next, and only then
the next pair, so no event comes between the two halves of a pair.

Forwarding
----------

An op one, two or three ahead of another can still be in flight when the
younger op reads its macros. The younger op takes the older op's result
from the stage that holds it in the younger op's MD cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Source
     - Older op
     - Register
   * - RR
     - none
     - read return, loaded at the end of RD
   * - FD
     - one ahead
     - FD register, the MD result
   * - WR
     - two ahead
     - WR register for RX and AC, and for the stream quarters a copy of
       the matching FD quarter taken in the younger op's RD cycle
   * - WB
     - three ahead
     - WB register for RX and AC, and for the stream quarters a copy of
       the matching WR quarter taken in the younger op's RD cycle

The index compares are made in RD against the ops then in MD, FD and WR
and registered as a one-hot select per quarter, the nearest match winning.
A match counts only where the older op carries that quarter in its mask.
Stream quarters match on the slot in either frame position of the older op.
For the WR and WB sources the position that matched is chosen in RD and
copied into a source register, so the mux in front of MD stays 4:1. An op
four ahead needs no source, because RX and ST reads are refused by the read
slot check and AC reads by the stale AC check.

The credit fields of AC (limit and total) come through the mux. The ACK
ranges are final only after the merge in WR, so they are forwarded inside
the fold. An op whose AC source is WR (two ahead) takes the ranges from the
WB register when it moves from FD to WR, and an op whose AC source is FD
(one ahead) takes them from the WB register in its own WR cycle. With WB as
the source the ranges in the mux are already merged.

Modify
------

MD computes everything that depends on the context, in parallel. The
window position is taken from two 63-bit subtractions, ``pn - largest`` and
``largest - pn``. The first gives the advance ``d`` and the shift of the
bitmap, the second the bit to test and set. The new receive word, the
mask of the bits that leave (the top ``d`` bits, all of them for ``d`` of
64 or more) and a shift saturated at 255 go to FD.

Frame A is checked against STA and the credit fields. Frame B is checked
twice, against the state with frame A applied and against the state
without it, and the pass flag of frame A selects the outcome. When both
frames use one slot, frame B's final size check takes frame A's end and
FIN, and the new bytes of both frames are ``max(endA, endB) - highest``,
with the larger end chosen in RD. The connection check needs only bit 39
of ``limit - total - new``, so each case sums its operands on its own:
without a new frame, with frame A, with frame B, with both on different
slots and with both on one slot. The new total is selected the same way
from the candidate sums.

ACK fold
--------

Bit ``i`` of the leaving vector is old bitmap bit ``i``, which lies
``i + d - 64`` below the new bottom of the bitmap. The lowest set bit is
therefore the top of the nearest run. In FD the run tops and bottoms are
marked, a parallel prefix counts the tops below each bit (as a one-hot
count of 0 to 3), and the first three tops and bottoms are encoded to bit
positions. The prefix is six levels of a 2-input combine.

In WR the runs are turned into gaps and lengths and merged with the old
ranges. The gap of the first run is its top plus ``d - 64``. The first old
range moves down by ``d`` when no run leaves, and otherwise sits
``63 - bottom`` plus its old gap below the last run. A last run that ends at
bit 63 joins an old first range whose gap is 0. A run or joined run longer
than 127 keeps 127 and ends the list, a gap over 127 ends the list before
that range, and at most three ranges are kept. Unused range fields are
zero. ``CONN_CLOSE``, and a ``CONN_INIT`` that takes effect, clear the
ranges. The merge takes its old ranges from the WB register when the op one
ahead carries the AC quarter of the same connection, so the loop is one 2:1
mux and the merge.

An accepted commit that carries RX sends an event pair when it is
ack-eliciting or when its ranges differ from the old ranges it merged. The
compare is made in WB.

Host commands
-------------

Host commands use the same path as commits. Their effects are selected in
MD by opcode. ``CONN_GRANT`` takes the argument when ``(argument - limit)
mod 2^40`` is non-zero and below 2^39, and ``STREAM_GRANT`` keeps the larger
credit. The command completes in its WB cycle with ``host_op_done``, when
its RX and ST writes have been made and its AC write is made at the same
edge. A read returns the quarter as held in WB, which is the value the next
op would see.

Reset sweep
-----------

While the sweep runs, every bank writes zeros at the sweep address into
its three macros. The WR and WB registers have no reset, so the RX and AC
write data is forced to zero during the sweep and the ST write data select
is cleared.

Timing budget
-------------

The clock is 0.943 ns. The budgets below count gate levels of about 40 ps
at the slow corner with the derate, the estimate of the Lakeside-QRX
specification, section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Stage
     - Levels
     - Critical logic
   * - IS
     - 14
     - queue head mux, bank compares, conflict OR, issue, bank address mux
   * - AD
     - 10
     - 41-bit end offsets
   * - RD
     - 14
     - 10-bit index compares and nearest-match select, 41-bit end compare
   * - MD
     - 18 after the mux
     - window subtract and bitmap shift, frame compares, carry-save sums
       and the selection by the pass flags
   * - FD
     - 18
     - run marks, six prefix levels, one-hot encode
   * - WR
     - 14
     - 2:1 range mux, gap and length sums, list assembly

The synthesis and timing runs of this RTL at commit 7ce0261 (``make synth
synth-timing``, slow corner, long-life grade, ideal clocks and no wires)
give the figures below. The synthesis tool's own layout estimate meets the
clock with 4 ps to spare, at 30,372 cells of which 7,698 are registers.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Path
     - Slack (ps)
     - Worst endpoint
   * - MD loop from FD
     - 132.6
     - FD register, connection total
   * - MD loop from WR and WB
     - 148.8
     - FD register, connection total
   * - ``trn_ack_ready`` to the event FIFO
     - 68.3
     - head register of the pair FIFO

The worst MD loop path runs through about 30 cells after the mux, against
the 18 levels of the budget, because the cells of the kit are faster than
the 40 ps assumed. The event ready path is the block's worst. It passes
through the output register's free flag to the pop of the pair FIFO and the
reload of its 179-bit head register.
