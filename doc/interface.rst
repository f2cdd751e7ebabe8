Interface
=========

The block ``rob_top`` has four interfaces in the core clock domain (ingress, NACK, commit, and the
clock and reset pins), one register interface on the register clock, and a test interface. Every
output is driven from a register, and no input reaches an output without a register between them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.171875 GHz (853 ps).
   * - ``reg_clk``
     - in
     - Register clock, ``clk`` divided by two outside the block. Its rising edges coincide with
       rising edges of ``clk`` at the ports, and the two clocks are timed as one synchronous pair.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register reset, active low, synchronous to ``reg_clk``.

Both resets are synchronous. They must be held low for at least four cycles of their own clock.
After power-up both must be applied.

Ingress stream
--------------

The ingress stream carries accumulates from the receive pipeline, one 512-bit beat per transfer. A
beat transfers on a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``in_valid``
     - 1
     - in
     - A beat is offered.
   * - ``in_ready``
     - 1
     - out
     - The block takes the offered beat. Driven from a register.
   * - ``in_first``
     - 1
     - in
     - First beat of a packet. The header fields below are sampled with this beat.
   * - ``in_last``
     - 1
     - in
     - Last beat of a packet.
   * - ``in_data``
     - 512
     - in
     - One half of the 128-byte line: bytes 0 to 63 or 64 to 127.
   * - ``in_origin``
     - 12
     - in
     - Origin of the accumulate.
   * - ``in_seq``
     - 14
     - in
     - Sequence number of the accumulate within its origin.
   * - ``in_pred``
     - 14
     - in
     - Newest earlier sequence number of the same origin whose range overlaps this one.
   * - ``in_pred_valid``
     - 1
     - in
     - ``in_pred`` is meaningful. Low for an accumulate that overlaps no earlier one.
   * - ``in_line``
     - 57
     - in
     - Line address (byte address bits 63 to 7).
   * - ``in_mask``
     - 16
     - in
     - Words of the line that the accumulate writes. Bit ``i`` covers bytes ``8i`` to ``8i+7``.
   * - ``in_opcode``
     - 4
     - in
     - Operation code. Carried to the commit stream unchanged.

A packet has one beat for each half of the line that its mask touches, lower half first. A mask
with bits in 7 to 0 only, or in 15 to 8 only, gives a one-beat packet whose beat holds that half.
A mask with bits in both halves gives two beats. The mask must not be zero. ``in_first`` and
``in_last`` must frame each packet accordingly, and the header fields are ignored on beats other
than the first. ``in_valid`` may fall between the beats of a packet.

Headers are accepted only on every second cycle of ``clk`` (the cycles of the window table's read
slot), so a first beat can wait one cycle for ``in_ready``. A beat other than the first can be
accepted in any cycle. When the block is open, with no slice holding its input and no commit
back-pressure, it sustains one header every two cycles and one beat every cycle.

Classification
--------------

For each origin the block keeps an edge (the lowest sequence number not yet recorded) and a bitmap
of the 64 sequence numbers from the edge upwards. Sequence numbers are compared modulo 2^14. For a
header with sequence number ``s`` and predecessor ``p``, ``d = (s - edge) mod 2^14`` and
``g = (p - edge) mod 2^14``, with the edge and bitmap as left by every earlier header of that
origin.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - ``d >= 8192``, or ``d < 64`` with bit ``d`` of the bitmap set
     - Duplicate. The packet is dropped and counted. No NACK.
   * - ``64 <= d < 8192``
     - Beyond the window. NACK, nothing recorded, the packet is dropped.
   * - ``d < 64``, bit clear, ``in_pred_valid`` high and ``g < d``
     - The predecessor has not passed. If the target slice has a credit, the packet is recorded
       and admitted with a credit. Otherwise NACK, nothing recorded, the packet is dropped.
   * - ``d < 64``, bit clear, otherwise
     - The predecessor has passed. The packet is recorded and admitted without a credit.

Recording sets bit ``d``, then advances the edge over every set bit at its bottom and shifts the
bitmap by the same amount.

The duplicate test holds only within half the sequence space. The transport and the network must
never deliver a copy of a packet after its origin's edge has moved 8,192 or more past its sequence
number, because such a copy falls inside the window again and would be taken as new. The headers of one origin are classified in the order of acceptance,
whatever their spacing.

The target slice is ``in_origin[1:0]``. Each slice has ``CREDIT_LIMIT`` credits (register
``CONFIG``). A credited packet holds its credit from its admission until its last beat leaves the
slice for the merge, which is before its ``cm_last`` transfer. Seen at the ports, a packet is
therefore NACKed for lack of a credit only while at least ``CREDIT_LIMIT`` credited packets of its
slice have been admitted and not yet committed, and the credited packets of one slice that have
been admitted and not yet committed never number more than ``CREDIT_LIMIT + 7`` (the slice's
commit register and the merge hold at most seven beats of one slice).

Commit order
------------

An admitted packet ``a`` is blocked by another admitted packet ``b`` that has not yet left the
commit stream, whichever was admitted first, when all of the following hold:

- both have the same origin,
- ``a`` has a predecessor and ``(a.seq - b.seq) mod 2^14`` lies between ``(a.seq - a.pred) mod 2^14``
  and 8,191 inclusive,
- the line signatures of ``a`` and ``b`` are equal,
- the masks of ``a`` and ``b`` intersect.

The line signature is the 20-bit value ``line[19:0] ^ line[39:20] ^ {3'b0, line[56:40]}``.

A packet leaves the commit stream after every packet that blocks it. An unblocked packet whose
predecessor has passed when it is admitted leaves at once (an early commit). A blocked packet, or
one whose predecessor has not passed, parks in its slice. A blocked packet whose predecessor has
passed and whose blockers have all left its slice may instead leave at once, and then counts as an
early commit. A parked packet leaves after the edge has passed its predecessor and every packet
that blocks it has left. Two packets of one origin that do not block each other may leave in either
order, and packets of different origins may leave in any order.

Note that equal signatures of different lines only delay a packet. The commit order never depends
on the line address beyond the signature.

An early commit leaves within 10 cycles: ``cm_valid`` rises with its first beat at most 10 rising
edges of ``clk`` after the edge that accepted its header, when ``cm_ready`` is high, no other
packet is leaving the commit stream or waiting for it, and no packet accepted before it, refused and
duplicate ones included, is still on its way to a slice. Parked packets that wait for their
predecessors do not count. When ``in_valid`` falls between the beats of a packet, the 10 cycles
count from the edge before the one that accepts its last beat.

A slice holds 24 parked packets (``ENTRIES``). When a packet must park and its slice has no free
entry, the slice stops taking packets until one leaves, and ``in_ready`` falls once the buffer
after admission fills. No admitted packet is ever dropped.

NACK
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``nack_valid``
     - 1
     - out
     - A NACK is given in this cycle. There is no ready: the receiver takes every NACK.
   * - ``nack_origin``
     - 12
     - out
     - Origin of the refused packet.
   * - ``nack_seq``
     - 14
     - out
     - Sequence number of the refused packet.

Each packet beyond the window or refused for lack of a credit gives exactly one NACK, in the order
of header acceptance, at most one every two cycles. The NACK register is loaded at the third rising
edge of ``clk`` after the edge that accepted the header. The transport must send a NACKed packet again.

Commit stream
-------------

The commit stream sends accumulates to the host atomic unit. A beat transfers on a rising edge of
``clk`` where ``cm_valid`` and ``cm_ready`` are both high. The beat format is that of the ingress
stream (``cm_data``, ``cm_first``, ``cm_last``, ``cm_origin``, ``cm_seq``, ``cm_pred``,
``cm_pred_valid``, ``cm_line``, ``cm_mask``, ``cm_opcode`` with the widths above), plus:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cm_valid``
     - 1
     - out
     - A beat is offered. Once high, it stays high with the beat unchanged until it transfers.
   * - ``cm_ready``
     - 1
     - in
     - The atomic unit takes the offered beat.

Unlike ingress, every beat of a commit packet carries the header fields. ``cm_pred`` carries the
``in_pred`` that was received, also when ``cm_pred_valid`` is low. The beats of one packet
leave in consecutive transfers, without a beat of another packet between them, with the payload
exactly as received. A packet is committed only when its ``cm_last`` beat transfers. The atomic
unit must apply no beat of a packet before that, and must discard a packet that is followed by
``cm_first`` before its ``cm_last`` (this happens only across a core reset).

Registers
---------

The register interface is AXI4-Lite on ``reg_clk`` with 12-bit byte addresses and 32-bit data. The
ports are ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``,
``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There are no protection signals.

Only whole-word accesses are supported: a write with ``axil_wstrb`` other than ``4'b1111`` is
ignored. Address bits 1 and 0 are ignored. One read and one write can be outstanding at a time.
Every access gets an OKAY response. Unmapped addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``OPEN``: admission is enabled. Writing 1 opens the ingress; writing 0 closes it.
       For a write whose ``axil_bvalid`` rises at ``reg_clk`` edge W (also a ``clk`` edge), a
       header accepted at ``clk`` edge W + 1 or earlier is kept or discarded by the old value, and
       one accepted at W + 2 or later by the new one. Packets discarded while the ingress is closed
       are lost, so software closes it only ahead of a core reset, after which every origin
       restarts. Bit 1 ``BIST_START``: writing 1 starts a memory BIST run; reads as 0. Bit 2
       ``COUNT_CLEAR``: writing 1 clears every counter, at the third ``clk`` edge after W; reads
       as 0. A read taken at the next ``reg_clk`` edge after the write may still return the count
       before the clear, and events within four cycles of the write may or may not be counted. Held
       in the core domain and reset by ``rst_n``.
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - see text
     - Bit 0 ``INIT``: the window table is being initialized. Bit 1 ``BIST_BUSY``. Bit 2
       ``BIST_DONE``: a BIST run has ended since the last core reset or BIST start. Bit 3
       ``BIST_FAIL``: that run found an error. Bit 4 ``CORE_RESET``: a core reset or BIST start
       has happened since this bit was last cleared; write 1 to clear. Bits 27 to 16
       ``BIST_MAP``: one bit per macro that failed (bits 19 to 16 for the four window table
       macros, bit ``20 + 2k + j`` for payload macro ``j`` of slice ``k``).
   * - 0x008
     - ``CONFIG``
     - RW
     - 24
     - Bits 5 to 0 ``CREDIT_LIMIT``: credits of each slice. Values above 24 act as 24, and 0 admits
       no packet whose predecessor has not passed. Reads return bits 5 to 0 as written and 0 above.
       Held in the register domain.
   * - 0x010
     - ``ARRIVALS``
     - RO
     - 0
     - Headers accepted while open.
   * - 0x014
     - ``EARLY_COMMITS``
     - RO
     - 0
     - Packets committed without parking.
   * - 0x018
     - ``PARKS``
     - RO
     - 0
     - Packets parked.
   * - 0x01C
     - ``DRAINS``
     - RO
     - 0
     - Parked packets committed.
   * - 0x020
     - ``NACK_WINDOW``
     - RO
     - 0
     - NACKs for packets beyond the window.
   * - 0x024
     - ``NACK_CREDIT``
     - RO
     - 0
     - NACKs for packets refused for lack of a credit.
   * - 0x028
     - ``DUPLICATES``
     - RO
     - 0
     - Duplicate packets dropped.
   * - 0x02C
     - ``STALLS``
     - RO
     - 0
     - Cycles with ``in_valid`` high and ``in_ready`` low, outside reset and initialization.
   * - 0x030
     - ``DISCARDS``
     - RO
     - 0
     - Packets discarded while the ingress was closed, and beats discarded while waiting for a
       first beat after a core reset.

Counters are 32 bits wide, wrap, and count in the core domain. Each counts the packets whose
commit, NACK or drop happened, so that after traffic has stopped ``ARRIVALS`` equals the sum of
``EARLY_COMMITS``, ``DRAINS``, ``NACK_WINDOW``, ``NACK_CREDIT`` and ``DUPLICATES``.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``test_mode``
     - 1
     - in
     - Holds every clock gate open. Low in functional operation.
   * - ``scan_en``
     - 1
     - in
     - Shifts the scan chains. Low in functional operation.
   * - ``scan_in``
     - 24
     - in
     - Scan chain inputs. Chains 0 to 15 are those of the slices (chain ``4k + i`` is chain ``i``
       of slice ``k``), chains 16 to 22 those of the top on ``clk``, and chain 23 that of the top
       on ``reg_clk``.
   * - ``scan_out``
     - 24
     - out
     - Scan chain outputs, in the same order.

Resets
------

From the first rising edge of ``clk`` at which ``rst_n`` is low, and while it stays low,
``in_ready``, ``nack_valid``, ``cm_valid``, ``cm_first`` and ``cm_last`` are low, and every parked
packet, buffered beat and commit in progress is discarded. ``CTRL`` returns to 0, the counters to
0, and ``STATUS.CORE_RESET`` is set. After ``rst_n`` rises the window table is initialized, which
takes 2,048 cycles with ``STATUS.INIT`` high and ``in_ready`` low. ``in_ready`` rises no later than
2,064 cycles after ``rst_n`` rises. Every edge and bitmap is then
zero. ``in_ready`` then rises, and the ingress discards beats until one with ``in_first`` high.
The ingress stays closed, accepting and discarding whole packets, until ``CTRL.OPEN`` is written
with 1.

A NACK that has not been given by the first edge at which ``rst_n`` is low is never given. A core reset is a connection
reset for every origin. Before it writes ``CTRL.OPEN``, software must
have the transport drop every packet that it sent before the reset and restart each origin at
sequence 0, and it must resend every accumulate that was not committed. A packet cut on the commit
stream by a core reset is not committed.

The register interface keeps running through a core reset. During a core reset and the
initialization that follows, reads of ``CTRL`` and of the counters return 0, reads of ``STATUS``
show ``INIT``, and writes to ``CTRL`` are ignored. Every access completes with OKAY.

From the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is low, and while it stays low,
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low, an access in progress is abandoned, ``CONFIG`` returns to its reset
value and ``STATUS.CORE_RESET`` is cleared. The core keeps running, and the default
``CREDIT_LIMIT`` applies from the first cycle of the reset. An access can be made in the first
cycle of ``reg_clk`` after ``reg_rst_n`` rises.

Memory BIST
-----------

Writing ``CTRL.BIST_START`` first waits until the commit packet in progress, if any, has completed.
It then does what a core reset does (``CTRL.OPEN`` cleared, ``STATUS.CORE_RESET`` set, every parked
packet, buffered beat and commit discarded, ``in_ready`` low), without clearing the counters. All
twelve macros are then tested at once with a march test, each by its own engine. ``STATUS.BIST_BUSY``
rises at the first ``clk`` edge after the edge at which the write's ``axil_bvalid`` rises, while the
start may still wait for the commit packet in progress and before the flush sets
``STATUS.CORE_RESET``, so a read taken at the next ``reg_clk`` edge after the write shows it high.
It stays high until the slowest engine ends. In the cycle that it falls, ``STATUS.BIST_DONE``,
``BIST_FAIL`` and ``BIST_MAP`` take the result and ``STATUS.INIT`` rises, and the window table is
initialized as after a core reset. Software must wait for ``INIT`` to fall before it writes
``CTRL.OPEN``, because writes to ``CTRL`` are ignored from the BIST start until the initialization
ends. ``STALLS`` does not count during that time. The whole run takes about 23,000 cycles.
