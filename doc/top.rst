Top-level logic
===============

The top ``rob_top`` takes the ingress stream on its west edge, classifies every header against the
window table, admits or refuses it, and passes each admitted packet whole to the slice that serves
its origin. The merge collects the slices' commits and drives the commit port on the east edge. A
core control unit sequences the core reset, the window table's initialization and the memory BIST.
The behaviour at the ports is that of the chapter Interface, and the partition boundary is that of
the section Partition boundary.

.. list-table:: Units of the top
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingress``
     - ``rob_ingress``
     - Port register, ``in_ready``, packet framing, discards
   * - ``u_buffer``
     - ``rob_buffer``
     - Buffer after admission, six slots of one beat each
   * - ``u_window``
     - ``rob_window``
     - Window table pipeline, four macro wrappers ``u_ram0`` to ``u_ram3``
   * - ``u_admit``
     - ``rob_admit``
     - Credit counts, admission, NACK register
   * - ``u_steer``
     - ``rob_steer``
     - Result queue, packet start, hold registers, steering register
   * - ``u_core_ctrl``
     - ``rob_core_ctrl``
     - Reset and BIST sequence, ``CTRL.OPEN``, status
   * - ``u_slice0`` to ``u_slice3``
     - ``rob_slice``
     - Partitions
   * - ``u_merge``, ``u_regs``, ``u_counters``
     - ``rob_merge``, ``rob_regs``, ``rob_counters``
     - Commit merge, register block, counters

Ingress
-------

Every ingress port is captured in a port register (``u_ingress.beat_*``) at every edge, without a
load enable, and a valid bit marks the beats that are kept. The header fields travel with the beat
as one 118-bit header. ``in_ready`` is a register.

A header is taken only in every second cycle, the read slot of the window table, which the register
``header_turn`` marks. Its parity is set by the core reset and kept through BIST runs. A beat that is not a first beat is taken in any cycle once its packet has
started, so two-beat packets stream at one beat per cycle. The ingress knows which kind of beat
comes next from its own state. A packet's beats are contiguous on the stream, so after a first beat
without ``in_last`` the next beat belongs to the same packet, and otherwise it is a header. That
next beat closes the packet whatever its framing bits say, so no packet is longer than two beats and
a beat that breaks the framing can never put a header outside the read slot.

A beat is kept when it is a header taken while ``CTRL.OPEN`` is high, or a later beat of a kept
packet. A header taken while the ingress is closed starts a packet whose beats are all dropped, and
counts once as a discard. A beat that is not a first beat and arrives outside a packet is dropped
and counted as a discard. After a core reset or a BIST run no packet is open, so beats are dropped
until one with ``in_first`` arrives. Dropped beats never enter the buffer or the window table.

Buffer after admission
----------------------

A kept beat moves from the port register into the next of six slots one cycle after it was taken.
A slot holds the payload, the header and ``last`` (631 bits), so the header is stored once, beside
its payload, while only its origin, sequence number and predecessor test pass through the window
stages. Each slot has its own clock gate, opened only in the cycle that writes it, and the head slot
is selected by a one-hot read pointer. The port register stays ungated because it takes the ports.

``in_ready`` follows the fill level, which counts the beat in the port register, the slots in use
after the current edge and the beat that may be taken in the current cycle. ``in_ready`` rises only
while that count is below six. The buffer therefore never refuses a beat that was taken, whatever a
slice does, and the window pipeline never stalls.

At one beat per cycle a beat stays from its acceptance (edge 0) until the steering register takes
it (edge 4 for a first beat, edge 5 for the second), so four beats are held after every edge. Five
slots are the least that keep ``in_ready`` high at the line rate. The sixth slot absorbs a packet
start delayed by one cycle at the line rate, and about eight cycles without a start at one
single-beat header every two cycles, before ``in_ready`` falls.

Window table
------------

Entry and macros
~~~~~~~~~~~~~~~~

An entry holds the origin's edge (14 bits) and a 64-bit bitmap. Bit ``i`` stands for the sequence
number inside the window ``edge`` to ``edge + 63`` whose low six bits are ``i``, so the bit of an
arrival is chosen by its own sequence number and not by its distance from the edge. The bit of the
edge itself is always clear. After initialization every entry is zero.

The 78-bit entry spans two macros, and origin bit 11 picks one of two banks. Each macro sits in its
own wrapper with its own march engine.

.. list-table:: Window table macros
   :header-rows: 1

   * - Wrapper
     - Origins
     - Entry bits
     - ``STATUS.BIST_MAP`` bit
   * - ``u_window.u_ram0``
     - 0 to 2,047
     - bitmap bits 38 to 0
     - 16
   * - ``u_window.u_ram1``
     - 0 to 2,047
     - edge and bitmap bits 63 to 39
     - 17
   * - ``u_window.u_ram2``
     - 2,048 to 4,095
     - bitmap bits 38 to 0
     - 18
   * - ``u_window.u_ram3``
     - 2,048 to 4,095
     - edge and bitmap bits 63 to 39
     - 19

The address is origin bits 10 to 0. A wrapper's port multiplexer is selected by its register
``bist_active``, which is set by the start pulse and cleared when the engine reports done. The
``bist`` timing mode holds it by case analysis.

Schedule and bypass
~~~~~~~~~~~~~~~~~~~

A header taken at edge ``a`` is read at edge ``a + 1`` and, if recorded, written at edge ``a + 4``.
Headers are taken on one parity of the cycle only, so every read falls on the other parity from
every write, and the single port of each macro serves both. A header is read in the bank of its
origin, and the bank not addressed stays disabled.

When the read data of a header arrives, the header taken two cycles before it is in the update
register and is not yet written. If both have the same origin, the entry comes from the update
register instead of the macro. The select is registered one cycle ahead, from the origins of the
header in the port register and of the one in classification. A header taken four or more cycles
after another of its origin reads after that write and needs no bypass. The update register holds
the entry as left by its header, recorded or not, so the bypass also serves a header that follows a
refused one.

Classification and update
~~~~~~~~~~~~~~~~~~~~~~~~~

Classification (edge 2) computes ``d = (seq - edge) mod 2^14`` from the entry and reads the arrival
bit at ``seq[5:0]``. The outcomes are those of the section Classification. The predecessor test
uses an equivalent form that keeps it off the read data's path: inside the window,
``(pred - edge) mod 2^14 < d`` holds exactly when ``u = (seq - pred) mod 2^14`` lies between 1 and
``d``. ``u`` is formed at edge 1 from the header alone, and edge 2 only compares its low six bits
with those of ``d``.

The update (edge 3) takes the admission decision and builds the next entry. A recorded arrival away
from the edge sets its bit. An arrival at the edge sets its bit, then looks for the first clear bit
above it, up to bit 63 and then from bit 0, clears the run of set bits that it passes, and moves
the edge to that clear bit. When all 64 bits are set the edge moves by 64 and the bitmap becomes
zero. The search is an increment of the bitmap, so the edge moves by any amount in one cycle without
a shifter. The new edge goes to the result queue with the packet.

Initialization writes zero to all four macros at once, one address per cycle, 2,048 cycles after a
core reset and after every BIST run.

Admission
---------

``u_admit`` counts, for each slice, the credited packets in use. The count rises when a credited
packet is admitted and falls on each ``ret_credit`` pulse, which is registered on arrival at the
top. ``CONFIG.CREDIT_LIMIT`` is taken from the register block directly, with values above 24 taken
as 24. Whether the slice of a header has a credit is registered at edge 2 from the count after that
edge, so the decision at edge 3 sees every admission and return up to the cycle before its own.
Headers are at least two cycles apart, so no admission is missed.

An arrival whose predecessor has not passed is recorded and marked ``arr_credited`` only if its
slice has a credit. Otherwise it is refused like an arrival beyond the window. Both kinds of refusal
load the NACK register (``nack_valid``, ``nack_origin``, ``nack_seq``) at edge 3. Headers reach
that stage in order of acceptance and at least two cycles apart, so NACKs leave in that order and no
faster. The register takes ``rst_n`` directly as well as the unit reset, so ``nack_valid`` falls in
the first cycle of a core reset.

Steering and hold
-----------------

Each header gives one result at edge 3 (kept or dropped, credited, new edge), which ``u_steer``
queues in acceptance order. The queue has six places, one for each packet that the buffer can hold.

A packet starts when its result is queued and all its beats are in the buffer. A dropped packet
then leaves the buffer at one beat per cycle without a valid bit. A kept packet starts only while
the hold register of its slice is low, and its second beat always follows in the next cycle. A
slice therefore never sees a gap inside a packet, and after the edge at which its ``ret_hold``
register rises it receives at most three more beats, which are the beat already in the steering
register and the two beats of a packet started at that edge.

Packets leave in acceptance order from one shared queue, so a slice that holds also stops the
packets behind its own for other slices. The buffer keeps taking beats until it is full, and a hold
by one slice delays the others by no more than the time that its own packet waits at the head.
Every entry that can make a slice hold drains without further arrivals, so the shared order cannot
deadlock.

The steering register drives both row buses. Its data and header are shared by the two rows, and
only the valid bits differ.

.. list-table:: Arrival valid bits
   :header-rows: 1

   * - Slice of the packet
     - Row
     - ``arr_valid`` of the row's west slice
   * - 0
     - north (``u_slice0``)
     - ``2'b01``
   * - 1
     - north (``u_slice0``, passed on to ``u_slice1``)
     - ``2'b10``
   * - 2
     - south (``u_slice2``)
     - ``2'b01``
   * - 3
     - south (``u_slice2``, passed on to ``u_slice3``)
     - ``2'b10``

The payload, ``arr_first`` and ``arr_last`` load through one clock gate for every beat sent, and
the header with ``arr_credited`` and ``arr_edge`` through a second one for first beats only, so the
header stays steady over a two-beat packet.

Latency
-------

.. list-table:: Early commit, header accepted at edge 0
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - 0
     - port register ``beat_*``
     - ingress
   * - 1
     - ``lookup_*``, macro takes the read, payload into its slot
     - window, buffer
   * - 2
     - ``class_*``, arrival bit and predecessor test
     - window
   * - 3
     - ``update_*``, result queue, NACK register
     - window, admission
   * - 4
     - steering register ``arr_*``
     - steering
   * - 5
     - slice input register
     - slice
   * - 6
     - park-or-commit decision
     - slice
   * - 7
     - slice commit register
     - slice
   * - 8
     - merge input
     - merge
   * - 9
     - merge output, ``cm_valid`` rises
     - merge

``cm_valid`` rises at edge 9 when the steering register is free at edge 4, one edge inside the
limit of 10. A header that waits one cycle for its read slot is counted from the edge that accepts
it, so the wait does not count.

Core control
------------

Sequence
~~~~~~~~

.. list-table:: Core states
   :header-rows: 1

   * - State
     - Length
     - What happens
   * - ``RESET``
     - while ``rst_n`` is low
     - Everything in the core is reset, ``STATUS.INIT`` reads 1.
   * - ``INIT``
     - 2,048 cycles
     - Zero is written to every table address, ``in_ready`` is low.
   * - ``RUN``
     - until a BIST start
     - Normal operation. ``CTRL`` writes are taken only here.
   * - ``BIST_WAIT``
     - until the merge is idle
     - ``stop`` to the merge, ``in_ready`` low.
   * - ``BIST_FLUSH``
     - 6 cycles
     - Units, slices and merge reset for 4 cycles, then 2 cycles to settle.
   * - ``BIST_START``
     - 1 cycle
     - ``bist_start`` to the four window wrappers and to both rows of slices.
   * - ``BIST_RUN``
     - until every engine is done
     - Waits at least 8 cycles, then for every busy bit to fall.

``BIST_RUN`` and ``RESET`` both lead to ``INIT``, and ``INIT`` leads to ``RUN``. A slice must raise
``ret_bist_busy`` within eight cycles of its ``bist_start`` pulse and hold it until its engines are
done, because the top reads the busy bits only from the ninth cycle on.

The idle signal of the merge is taken from the second cycle of ``BIST_WAIT`` on, so the packet in
progress finishes and ``cm_valid`` is never withdrawn. While the core waits, ``in_ready`` stays low
and the slices keep working. A BIST start clears ``CTRL.OPEN`` and ``STATUS.BIST_DONE`` at once.
When the last engine ends, ``STATUS.BIST_BUSY`` falls and ``STATUS.INIT`` rises in the same cycle,
and ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_MAP`` show the result. Software must wait for ``INIT``
to fall before it writes ``CTRL``, as after a core reset.

Resets
~~~~~~

``rst_n`` is synchronous to ``clk`` and feeds the core control directly. Large units take a
registered copy one cycle later, and the few registers whose behaviour the ports show take the port
as well.

.. list-table:: Core resets
   :header-rows: 1

   * - Reset
     - Source
     - Units
     - Asserted by
   * - ``rst_n``
     - port
     - core control, counters, ``nack_valid``, read-slot parity
     - core reset
   * - ``unit_rst_n``
     - register
     - ingress, buffer, window, admission, steering
     - core reset, BIST flush
   * - ``slice_rst_n[r]``
     - register for each row
     - west slice, and east slice through ``rst_n_fwd``
     - core reset, BIST flush
   * - ``merge_rst_n``
     - ``rst_n`` and a flush register
     - merge
     - core reset, BIST flush
   * - ``core_reset``
     - register
     - register block (``STATUS.CORE_RESET``)
     - core reset, BIST flush

``in_ready`` is registered from the next core state, which follows ``rst_n`` directly, so it falls
at the first edge of a core reset. The counters survive a BIST run because they take the core
reset alone.

Control register
~~~~~~~~~~~~~~~~

``ctrl_write`` from the register block lasts two ``clk`` cycles, and its rising edge is taken as one
write. A write in ``RUN`` sets ``CTRL.OPEN`` to bit 0, clears the counters for one cycle when bit 2
is set, and starts a BIST run when bit 1 is set, in which case ``OPEN`` is cleared whatever bit 0
holds. Writes in any other state are ignored.

Events
------

.. list-table:: Counter events from the top's units
   :header-rows: 1

   * - Event
     - Source
     - Raised for
   * - ``evt_arrival``
     - ingress
     - a header taken while ``CTRL.OPEN`` is high
   * - ``evt_discard``
     - ingress
     - a header taken while closed, or a beat taken outside a packet
   * - ``evt_stall``
     - ingress
     - a cycle in ``RUN`` with ``in_valid`` high and ``in_ready`` low
   * - ``evt_nack_window``
     - admission
     - a header beyond the window
   * - ``evt_nack_credit``
     - admission
     - a header refused for lack of a credit
   * - ``evt_duplicate``
     - admission
     - a duplicate header
   * - ``evt_park``
     - slices, registered in the top
     - one bit for each slice's ``ret_park``

Stalls are not counted in any state but ``RUN``, so a BIST run counts none, like a core reset.
Early commits and drains come from the merge.

Slice array and scan
--------------------

Row ``r`` holds slices ``2r`` (west) and ``2r + 1`` (east). The west slice takes the row's arrival
bus and passes it to the east slice, and the east slice carries both commit buses to the merge,
its own as merge input ``2r + 1`` and its neighbour's as input ``2r``. The merge's credits reach the
east slice as ``{west, east}``, and the east slice passes the west one on through
``cmt_credit_fwd``. The east slice's returns enter the west slice's ``ret_*_in`` pins, and the west
slice's returns reach the top. The top ties the west column's ``cmt_fwd_in_*`` and the east
column's ``ret_*_in``, ``ret_bist_fail_in`` and ``scan_ret`` low.

``scan_in[8r+7:8r]`` enters the west slice of row ``r``, whose bits 3 to 0 are its own chains and
bits 7 to 4 those of the east slice, and ``scan_out`` returns the same way. This matches the chain
numbers of the chapter Interface with no reordering. ``scan_out[23:16]`` is tied low in the RTL,
because the top's own chains are stitched in the layout.

Sizes
-----

.. list-table:: Flip-flops of the top's own units, from the RTL
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Derivation
   * - port register
     - 633
     - 512 payload, 118 header, first, last, valid
   * - buffer slots
     - 3,786
     - 6 x 631
   * - steering register
     - 651
     - 512 payload, 118 header, credited, 14-bit edge, first, last, 4 valid
   * - window stages
     - 238
     - 37 at edge 1, 110 at edge 2, 91 at edge 3
   * - result queue
     - 96
     - 6 x 16
   * - march engines and selects
     - 112
     - 4 x 28
