Lakeside-QRX interface
======================

The block has three engine links, a register port, two clocks with their
resets, and the test ports. Every engine link is a valid/ready link on
``clk``. A transfer takes place on a rising edge of ``clk`` at which valid
and ready are both high. A sender holds valid and its data stable until the
transfer, except when its own reset drops what it holds.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted from a register on ``clk`` and
       released at any time (see Resets)
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low, asserted asynchronously
   * - ``cry_dec_req_valid``
     - in
     - 1
     - clk
     - decode request valid
   * - ``cry_dec_req_ready``
     - out
     - 1
     - clk
     - decode request ready
   * - ``cry_dec_req_data``
     - in
     - 48
     - clk
     - decode request
   * - ``cry_dec_rsp_valid``
     - out
     - 1
     - clk
     - decode response valid
   * - ``cry_dec_rsp_ready``
     - in
     - 1
     - clk
     - decode response ready
   * - ``cry_dec_rsp_data``
     - out
     - 64
     - clk
     - decode response
   * - ``cry_cmt_valid``
     - in
     - 1
     - clk
     - commit valid
   * - ``cry_cmt_ready``
     - out
     - 1
     - clk
     - commit ready
   * - ``cry_cmt_data``
     - in
     - 256
     - clk
     - commit
   * - ``trn_vrd_valid``
     - out
     - 1
     - clk
     - verdict valid
   * - ``trn_vrd_ready``
     - in
     - 1
     - clk
     - verdict ready
   * - ``trn_vrd_data``
     - out
     - 64
     - clk
     - verdict
   * - ``trn_ack_valid``
     - out
     - 1
     - clk
     - ACK-needed event valid
   * - ``trn_ack_ready``
     - in
     - 1
     - clk
     - ACK-needed event ready
   * - ``trn_ack_data``
     - out
     - 96
     - clk
     - ACK-needed event
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request level
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge level
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, in which the reset synchronizers pass their reset
       pin through
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 17
     - clk, reg_clk
     - scan chain inputs (chains 0 to 15 on ``clk``, chain 16 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 17
     - clk, reg_clk
     - scan chain outputs, 0 whenever ``test_mode`` is low. With
       ``test_mode`` high each carries the last flop of its chain, which
       inverts, and is meaningful only in shift

Every input is registered at the edge and every output comes from a
register, with two exceptions. The readies of the block's own output links
(``cry_dec_rsp_ready``, ``trn_vrd_ready``, ``trn_ack_ready``) go straight to
the pop of their output register, because a registered ready would send the
same word twice. The readies and valids that the block drives on ``clk``
links are gated by the core reset as it is asserted, so no transfer takes
place at the edge at which a reset clears the logic behind the port.

Decode request
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``conn``
     - connection index
   * - [41:10]
     - ``truncated``
     - truncated packet number, right-aligned, with the bits above the
       length 0
   * - [43:42]
     - ``len``
     - packet number length in bytes, minus one
   * - [47:44]
     -
     - reserved, 0

Decode response
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [61:0]
     - ``pn``
     - reconstructed packet number
   * - [62]
     - ``uninit``
     - the connection is not initialized
   * - [63]
     -
     - reserved, 0

The packet number is reconstructed as in RFC 9000, section A.3, with these
values taken from the connection's receive state:

* ``expected`` is ``largest + 1`` when the connection has received a
  packet, and 0 otherwise.
* ``win = 2^(8 * (len + 1))``, ``hwin = win / 2``, ``mask = win - 1``.
* ``candidate = (expected & ~mask) | truncated``.
* If ``candidate <= expected - hwin`` and ``candidate < 2^62 - win``, the
  result is ``candidate + win``.
* Otherwise, if ``candidate > expected + hwin`` and ``candidate >= win``,
  the result is ``candidate - win``.
* Otherwise the result is ``candidate``.

All values are signed and wide enough not to wrap. The hardware carries
``expected`` and both bounds as 64-bit signed values. The response holds the
low 62 bits of the result, which differs from the exact result only when
``largest`` is within half a window of 2^62 - 1, a number that no
connection reaches. An uninitialized connection decodes against
``expected = 0`` and sets ``uninit``.

Responses leave in request order. With the RX macro free and the response
register empty, the response is valid in the sixth cycle after the
request's transfer (``decode_cycles`` = 6), within the 7-cycle limit.

A decode is in flight from the transfer of its request to the transfer of
its response. At most four decodes are in flight, and
``cry_dec_req_ready`` is low while four are. While the RX macros serve no
commit or host command, ``cry_dec_req_ready`` is high whenever fewer than
four are in flight. With the response link ready, four requests are
therefore accepted in consecutive cycles and the next one in the cycle
after the first response is transferred, which makes four requests in
every seven cycles.

A commit or host command that reads or writes the RX macro of a request's
bank can hold the request back, by a bounded time whatever the rate of
commits and commands. With the response link ready, a response is valid
at most 16 cycles after its request's transfer, or 12 cycles if every
decode in flight during its life names a connection of one bank, and
``cry_dec_req_ready`` is never low for more than five consecutive cycles.
The worst case is a request behind another request of a different bank,
each of which waits five cycles for its RX macro. A stalled decode response
link holds back no commit, and a stalled verdict or event link holds back
no decode.

A decode sees every commit whose verdict was transferred before the decode
request was transferred, and no commit transferred after the decode
response. For commits between those two points the order is free, and the
result may be decoded against the largest number of any of them.

Commit
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``conn``
     - connection index
   * - [71:10]
     - ``pn``
     - full packet number
   * - [87:72]
     - ``tag``
     - packet tag, returned in the verdict
   * - [88]
     - ``ack_eliciting``
     - the packet is ack-eliciting
   * - [95:89]
     -
     - reserved, 0
   * - [163:96]
     - frame A
     - frame summary, layout below
   * - [231:164]
     - frame B
     - frame summary, layout below
   * - [255:232]
     -
     - reserved, 0

.. list-table:: Frame summary (bit 0 is bit 96 for frame A, 164 for frame B)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``present``
     - the frame is present
   * - [10:1]
     - ``slot``
     - stream slot
   * - [50:11]
     - ``offset``
     - stream offset of the first byte
   * - [66:51]
     - ``length``
     - bytes of data
   * - [67]
     - ``fin``
     - the frame carries FIN

Verdict
-------

Every commit gives exactly one verdict. Verdicts leave in commit order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``tag``
     - the commit's packet tag
   * - [25:16]
     - ``conn``
     - connection index
   * - [27:26]
     - ``result``
     - packet result code
   * - [31:28]
     - ``status_a``
     - frame A status code
   * - [35:32]
     - ``status_b``
     - frame B status code
   * - [63:36]
     -
     - reserved, 0

.. list-table:: Packet result codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``ACCEPTED``
     - the packet is new, and the receive state was updated
   * - 1
     - ``DUPLICATE``
     - the packet number is inside the window and was received before
   * - 2
     - ``TOO_OLD``
     - the packet number is more than 63 below the largest
   * - 3
     - ``UNINIT``
     - the connection is not initialized

.. list-table:: Frame status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``ABSENT``
     - no frame
   * - 1
     - ``OK``
     - the frame was accepted and applied
   * - 2
     - ``NOT_OPEN``
     - the stream slot is not open
   * - 3
     - ``FINAL_SIZE``
     - the frame breaks the stream's final size (RFC 9000, section 4.5)
   * - 4
     - ``STREAM_CREDIT``
     - the end offset exceeds the stream's credit limit
   * - 5
     - ``CONN_CREDIT``
     - the new bytes exceed the connection's credit
   * - 6
     - ``SKIPPED``
     - the packet was not accepted, so the frame was not checked

ACK-needed event
----------------

Events come in pairs, a window event followed by a range event of the same
connection, with no other event between them. Together the pair gives the
whole ACK state of the connection after the commit that sent it.

.. list-table:: Window event (bit 95 = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``conn``
     - connection index
   * - [71:10]
     - ``largest``
     - largest packet number received
   * - [94:72]
     - ``near``
     - bitmap bits 1 to 23 (bit ``i`` is packet ``largest - i``)
   * - [95]
     - ``kind``
     - 0

.. list-table:: Range event (bit 95 = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``conn``
     - connection index
   * - [49:10]
     - ``far``
     - bitmap bits 24 to 63
   * - [63:50]
     - range 1
     - gap [6:0] and length [13:7]
   * - [77:64]
     - range 2
     - gap [6:0] and length [13:7]
   * - [91:78]
     - range 3
     - gap [6:0] and length [13:7]
   * - [93:92]
     - ``count``
     - number of valid ranges, 0 to 3
   * - [94]
     -
     - reserved, 0
   * - [95]
     - ``kind``
     - 1

An accepted packet sends a pair when it is ack-eliciting or when its commit
changes the range fields (gap, length or count) of the AC word. A duplicate, a packet that is too old and a commit on an
uninitialized connection send no event. Events of one connection leave in
commit order.

Contexts
--------

Each of the four banks holds the connections and stream slots whose index
has bits [1:0] equal to the bank number, at word address ``index[9:2]``.
Three words make up the state that a commit reads and writes. The host
reads them whole through the register port.

.. list-table:: RX word, receive state (one per connection)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [61:0]
     - ``largest``
     - largest packet number accepted
   * - [125:62]
     - ``bitmap``
     - bit ``62 + i`` is packet ``largest - i``, for ``i`` from 0 to 63
   * - [126]
     - ``received``
     - a packet has been accepted since initialization
   * - [127]
     - ``valid``
     - the connection is initialized

.. list-table:: AC word, ACK ranges and connection credit (one per connection)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - ``limit``
     - connection credit limit, modulo 2^40
   * - [79:40]
     - ``total``
     - connection data received, modulo 2^40
   * - [93:80]
     - range 1
     - gap [6:0] and length [13:7]
   * - [107:94]
     - range 2
     - gap [6:0] and length [13:7]
   * - [121:108]
     - range 3
     - gap [6:0] and length [13:7]
   * - [123:122]
     - ``count``
     - number of valid ranges
   * - [127:124]
     -
     - 0

.. list-table:: ST word, stream state (one per stream slot)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - ``highest``
     - highest end offset received
   * - [79:40]
     - ``final``
     - final size, when known
   * - [119:80]
     - ``credit``
     - stream credit limit (absolute end offset)
   * - [120]
     - ``final_known``
     - a FIN has been accepted
   * - [121]
     - ``open``
     - the slot is open
   * - [127:122]
     -
     - 0

Commit semantics
----------------

A commit is processed in this order.

1. If the connection is not valid, the result is ``UNINIT``, both present
   frames are ``SKIPPED``, and nothing changes.
2. If the connection has received nothing, the packet is accepted:
   ``largest = pn``, the bitmap holds bit 0 alone, and ``received`` is set.
3. If ``pn > largest``, the packet is accepted and the window advances by
   ``d = pn - largest``. Bitmap bits ``63 - d + 1`` to 63 leave the window
   and are folded into the ranges. The new bitmap is the old one shifted up
   by ``d``, with bit 0 set. For ``d`` of 64 or more every old bit leaves.
4. If ``largest - pn >= 64``, the result is ``TOO_OLD`` and nothing changes.
5. Otherwise, with ``i = largest - pn``, the result is ``DUPLICATE`` if
   bitmap bit ``i`` is set. If it is clear, the bit is set and the packet is
   accepted.

A packet that is accepted updates the receive state even when a frame fails
its checks, because it was authenticated. A duplicate, a packet that is too
old and a commit on an uninitialized connection change nothing.

The frames of an accepted packet are checked in order, frame A first. Frame
B is checked against the state that frame A leaves, on the connection
credit and, when both use one slot, on the stream. With ``end = offset +
length`` (41 bits), a frame is checked in this order:

1. The slot is not open: ``NOT_OPEN``.
2. ``final_known`` and ``end > final``, or ``fin`` and ``final_known`` and
   ``end != final``, or ``fin`` and not ``final_known`` and ``end <
   highest``: ``FINAL_SIZE``.
3. ``end > credit``: ``STREAM_CREDIT``.
4. With ``new = max(0, end - highest)``, the connection check fails when
   ``new`` is 2^39 or more, or when ``(limit - (total + new)) mod 2^40`` is
   2^39 or more: ``CONN_CREDIT``.
5. Otherwise ``OK``: ``highest = max(highest, end)``, a FIN sets ``final =
   end`` and ``final_known``, and ``total = (total + new) mod 2^40``.

A failing frame changes neither its stream nor the connection credit.

The connection total and limit are kept modulo 2^40, so a connection never
stops after 2^40 bytes. The host must keep the connection's outstanding
credit, ``(limit - total) mod 2^40``, below 2^39. While it does, check 4
fails exactly when a frame's new bytes exceed the outstanding credit that
the frames before it in the commit leave.

ACK ranges
----------

A range is a run of received packet numbers below the bitmap. Range 1 is
the nearest. Its gap is the number of packet numbers not received between
the bottom of the bitmap (``largest - 63``) and the top of the range. The
gap of range ``k + 1`` is the number of packet numbers not received between
the bottom of range ``k`` and the top of range ``k + 1``. A length is the
number of packets in the run. Gaps and lengths are 7-bit fields, and a
connection keeps at most three ranges.

When the window advances, the numbers that leave the bitmap join the
ranges. The new ranges are the runs of the set made of the received numbers
that left and the numbers inside the old ranges, taken from the top down
and relative to the new bottom of the bitmap, with these limits.

* A run longer than 127 keeps its top 127 numbers, and no range is kept
  below it.
* A run whose gap is more than 127 is dropped, and so is every range below
  it.
* At most three runs are kept.

Reporting fewer packets is safe. A range never covers a number that was not
received. Range fields beyond ``count`` are 0, in the AC word and in the
range event.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``. Every input is sampled, and every output driven, at a rising
edge of ``reg_clk``.

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` is high.
2. The block carries out the command and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack`` at the ``reg_clk`` edge after the one that
   samples ``reg_req`` low. The host raises ``reg_req`` again only after
   it has seen ``reg_ack`` low.

The registers at the ID and STATUS addresses are held in the register-port
domain and raise ``reg_ack`` at the ``reg_clk`` edge after the one that
samples ``reg_req``, even while the core is in reset. Every other address is carried out by the core, which copies the
address, data and write flag in the cycle in which it first sees the
request. The core first sees a request later than two ``reg_clk`` periods
after the ``reg_clk`` edge that first samples ``reg_req`` high for it,
because the port registers the request and raises its request level to the
core in two steps, and the level then passes a synchronizer on ``clk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - ``ID``
     - R
     - 0x5152_0001
   * - 0x0004
     - ``STATUS``
     - R, W1C
     - bit 0 ``ready``, high when the core is out of reset and its reset
       sweep has ended, and bit 1 ``core_reset``, set when the core was
       reset since this bit was last cleared (1 after a reset of the
       register-port domain), held at 1 while ``ready`` is 0, and cleared
       by a write of 1. Both bits show a core reset, and the end of its
       sweep, within four ``reg_clk`` cycles. The host clears
       ``core_reset`` before it initializes its contexts again
   * - 0x0010 to 0x001C
     - ``ARG0`` to ``ARG3``
     - RW
     - command operands, ``ARG0`` holding bits [31:0]
   * - 0x0020
     - ``COMMAND``
     - W
     - opcode [3:0] and index [25:16]. A write carries out the command,
       and ``reg_ack`` rises when it has completed
   * - 0x0030 to 0x003C
     - ``RESULT0`` to ``RESULT3``
     - R
     - the word read by the last read command, ``RESULT0`` holding
       bits [31:0]

A read of any other address returns 0 and a write to it is ignored. Both are
acknowledged. A read of ``COMMAND`` returns 0, and ``STATUS`` bits [31:2]
read 0. ``ARG0`` to ``ARG3`` and ``RESULT0`` to ``RESULT3`` have no reset, so
they are unknown after power-up and keep their values through either reset.
Command bits [15:4] and [31:26] are ignored.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Index
     - Effect
   * - 1
     - ``CONN_INIT``
     - connection
     - on a connection that is not initialized, RX word cleared with
       ``valid`` set, and AC word cleared with ``limit = {ARG1[7:0],
       ARG0}``. An initialized connection is left unchanged
   * - 2
     - ``CONN_GRANT``
     - connection
     - ``limit`` becomes ``{ARG1[7:0], ARG0}`` if that is ahead of the
       current limit modulo 2^40 (the difference, taken modulo 2^40, is
       non-zero and below 2^39)
   * - 3
     - ``CONN_CLOSE``
     - connection
     - RX and AC words cleared
   * - 4
     - ``STREAM_OPEN``
     - stream slot
     - on a slot that is not open, ST word cleared with ``open`` set and
       ``credit = {ARG1[7:0], ARG0}``. An open slot is left unchanged
   * - 5
     - ``STREAM_GRANT``
     - stream slot
     - ``credit`` becomes the larger of itself and ``{ARG1[7:0], ARG0}``
   * - 6
     - ``STREAM_CLOSE``
     - stream slot
     - ST word cleared
   * - 8
     - ``READ_RX``
     - connection
     - RX word copied to ``RESULT0`` to ``RESULT3``
   * - 9
     - ``READ_AC``
     - connection
     - AC word copied to the results
   * - 10
     - ``READ_ST``
     - stream slot
     - ST word copied to the results

Any other opcode completes and changes nothing. A grant on a context that
is closed or not initialized follows the same rule as on an open one. A credit grant writes
an absolute limit, as the MAX_DATA and MAX_STREAM_DATA frames of RFC 9000
do.

Every command is idempotent, even with commits of its context applied
between two copies, so a command that was not acknowledged may be sent
again. A second ``CONN_INIT`` or ``STREAM_OPEN`` finds its context
initialized or open and leaves it unchanged, a second grant finds its limit
already written, and a second ``CONN_CLOSE`` or ``STREAM_CLOSE`` finds a
context that no commit has changed since the first. The host therefore
closes a connection or a stream slot before it initializes or opens it
again. After a core reset every context is closed.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - decode and commits in flight on one connection
     - as given under Decode response. Commits whose verdict left before
       the request are seen, later ones are not, and the order in between
       is free
   * - host command and commits on one context
     - a command takes effect between two commits. Every commit whose
       transfer was before the ``COMMAND`` write was first seen by the core
       is applied before it, and the order with commits transferred later
       is free
   * - decode and a host command on one connection
     - the order is free, and the decode reads the RX word as it was
       before or after the command
   * - two commits on one connection
     - in commit order, and each sees the other's update
   * - two frames of one commit on one slot
     - frame B is checked against the state that frame A leaves
   * - two frames on different slots of one bank
     - the commit is carried out as two operations reserved together, with
       the same outcome as one
   * - verdict and events of one commit
     - the order between the two links is free, and each link keeps commit
       order

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer two edges of its clock after the reset pin
rises. The five reset-gated readies and valids of the ``clk`` links fall on
the assertion of ``rst_n`` without a clock edge, so ``rst_n`` is asserted
from a register on ``clk``, and the top times the path from that register
through ``rst_n`` to the engines' registers within the bound that the
integration notes give (section Reset to output). The release of
``rst_n`` stays free.

**Core reset** (``rst_n``). Every commit, decode, verdict and event held in
the block is dropped, and every context is cleared by the reset sweep, which
writes zeros to the twelve macros in 256 cycles after the release. From the
assertion until the sweep ends, ``cry_dec_req_ready`` and ``cry_cmt_ready``
are low, and ``cry_dec_rsp_valid``, ``trn_vrd_valid`` and ``trn_ack_valid``
are low. From four ``reg_clk`` cycles after the assertion until the sweep
ends, no core command is acknowledged. A command that had completed before
the assertion may be acknowledged within those four cycles, with its read
data. Each port accepts in the first cycle after the sweep ends, 259
``clk`` edges after ``rst_n`` rises (``STATUS.ready`` then rises in the
register-port domain). ``STATUS.core_reset`` is set. A register command
still requested when the sweep ends is then carried out.

A core reset can fall between the two events of a pair, so the window event
of the last pair before a reset may arrive without its range event. The
transport engine discards a window event that is not followed by its range
event before the core reset, and rebuilds its ACK state from the first pair
after it.

**Register-port reset** (``reg_rst_n``). ``reg_ack`` falls at the first
``reg_clk`` edge after the assertion, and the request level to the core
falls. The host's side of the port is in the same reset domain and drops
``reg_req``. A command that the core has already started is finished but
not acknowledged, and the core takes the next request level as a new
command. ``STATUS.core_reset`` reads 1 after this reset. The port samples
``reg_req`` from the first ``reg_clk`` edge after the release, and the host
raises ``reg_req`` no earlier than the first ``reg_clk`` edge after the
release.

This rests on two timing facts of the block. The core samples the request
level through its synchronizer within three ``clk`` cycles, and the front
end holds the level low for at least two ``reg_clk`` cycles after
``reg_rst_n`` is released. With ``clk`` at least four times as fast as
``reg_clk``, the core therefore always sees the request fall before a new
command raises it again.

Reset sweep and test
--------------------

In func mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1,
``clk`` and ``reg_clk`` run at 100 MHz, and 17 chains shift: chains 0 to 15
on ``clk`` and chain 16 on ``reg_clk``. The chains invert, because the scan
flops have only an inverted output. ``test_mode`` makes each reset
synchronizer pass its reset pin straight through.
