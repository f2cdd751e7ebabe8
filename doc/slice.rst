Slice
=====

A slice decides for each arrival of its origins whether it leaves at once or parks, keeps up to
``ENTRIES`` parked packets with their payload, and drains them when their predecessors have passed
and nothing older blocks them. It also carries the feedthroughs of the partition boundary, which
are plain wires and are listed with the slice's ports in the section Partition boundary. The rules
that the slice implements are those of the Interface chapter, sections Classification, Commit order,
Resets and Memory BIST.

The slice is split into five units below ``rob_slice``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rob_slice_queue``
     - Input register, input queue, head header register, ``ret_hold[0]``.
   * - ``rob_slice_decide``
     - Arrival terms, compare against the pending packet, park or commit, decision register.
   * - ``rob_slice_entries``
     - Entry fields, one ``rob_slice_match`` per entry, dependency matrix, park order, drain pick,
       drained header, ``ret_credit[0]``.
   * - ``rob_slice_commit``
     - Commit credits, drain control, commit register.
   * - ``rob_payload_ram``
     - One payload macro with its BIST engine (``rob_march``). The slice holds two.

Pipeline
--------

An early commit with no contention passes three registers of the slice. The edges are counted from
the edge that accepted the header at the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Notes
   * - 5
     - Input register and head header register
     - Both take the arrival bus. The head header register holds the header of the beat at the
       head of the queue, so the decision starts from a flop.
   * - 6
     - Decision register
     - Beat, header, outcome, and the entry chosen for a park.
   * - 7
     - Commit register
     - Drives ``cmt_*``. It takes either the decision register or the payload read data.

A parked beat is written into the payload macros at the edge after the decision register took it.
A drained beat is read at the edge after the drain starts and reaches the commit register one edge
later. Drain latency is not bounded. It depends on the predecessor and on the entries ahead in park
order.

Input queue and hold
--------------------

Every beat with ``arr_valid[0]`` set is taken into the input register. In the next cycle it is decided
if the queue is empty and the decision stage takes it, and otherwise it moves into the queue. The
queue has ``HOLD_LEVEL + 3`` slots, and ``ret_hold[0]`` is registered high when the beats waiting
after the coming edge (queue plus input register) reach ``HOLD_LEVEL``. Because the top may send
three more beats after that edge, the waiting beats never exceed ``HOLD_LEVEL + 3``, which is the
slot count, so no beat is lost.

``HOLD_LEVEL`` is 3, from the worst normal pause. A drain pauses decisions for one cycle per
beat, and a two-beat drain at a packet boundary can meet two arriving beats. In the one-origin case
of two-beat packets to one line at one packet every three cycles, with one swapped pair, the queue
then holds two waiting beats at its peak, so a level of 3 keeps ``ret_hold[0]`` low. With traffic
in order at one beat per cycle a beat never waits. ``ret_hold[0]`` therefore rises only when the
slice stalls for longer, which happens when commit credits run out, when drains follow each other,
or when a packet must park and no entry is free.

The queue holds 6 slots of 647 bits (beat, framing and header), and the input register is a seventh.
Each slot has its own clock gate, enabled by the input register's valid bit and the write pointer.
A beat that is decided straight from the input register is still copied into the free slot, which
keeps the gate enable free of the decision.

Parked entries
--------------

An entry holds the fields below. Fields that depend only on the packet are computed at the
decision and stored, so the compare needs no arithmetic on them.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``origin``, ``seq``, ``pred``, ``pred_valid``
     - 12, 14, 14, 1
     - As received.
   * - ``line``, ``mask``, ``opcode``
     - 57, 16, 4
     - As received.
   * - ``signature``
     - 20
     - ``line_signature(line)``.
   * - ``two_beats``
     - 1
     - The packet has two beats.
   * - ``credited``
     - 1
     - The packet was admitted against a credit, so its drain returns one.
   * - ``none``
     - 1
     - No packet can block this one, because it has no predecessor or the predecessor is more
       than 8,191 back.
   * - ``wraps``, ``from_zero``
     - 1, 1
     - Shape of the interval of blocking sequence numbers (see Decision).
   * - ``wait_distance``
     - 6
     - ``seq - pred`` when it lies from 1 to 63 and ``pred_valid`` is set, else 0.
   * - ``passed``
     - 1
     - The predecessor has passed. Sticky.
   * - ``written``
     - 1
     - Every beat is in the payload macros.
   * - ``parked``, ``draining``
     - 1, 1
     - The entry is in use, and its two-beat drain has started.

The fixed fields (149 bits) sit behind one clock gate per entry, which opens only in the cycle the
entry is written. The state bits change at other times and are not gated. Only ``parked`` and
``draining`` are reset.

Decision
--------

The decision compares the head arrival ``A`` with every parked entry and with the arrival decided
in the previous cycle, if that one parked. The latter is still in the decision register and is
written into its entry at the next edge. It is called the pending packet. Whether an entry ``E``
blocks ``A`` follows the rule of the Interface chapter, section Commit order. The same rule with
the roles swapped finds the entries that ``A`` blocks.

The age condition is evaluated as an interval test. It holds exactly when ``E.seq`` lies in the
circular interval from ``A.seq + 8193`` up to ``A.pred``. The interval is empty when ``none`` is
set. Its lower bound is tested as ``E.seq > (A.seq ^ 2^13)``, which is true for every ``E.seq`` when
``A.seq ^ 2^13`` is ``2^14 - 1`` (``from_zero``). The interval wraps past zero when
``A.seq ^ 2^13 >= A.pred`` (``wraps``), and then either bound suffices. Each direction therefore
costs two 14-bit magnitude comparisons against values held in registers, with no subtractor in the
decision path. The arrival's flags are computed from the head header register in parallel with the
comparisons, and the entry's flags are stored.

``A`` commits when ``arr_credited`` was low, so its predecessor had passed, and nothing blocks it.
Otherwise it parks. The outcome drives only a few flops: the decision register's kind, the packet
state for a second beat, ``ret_park[0]``, and the late credit spend. Everything else the decision
changes is written from registered vectors one edge later.

A first beat is taken by the decision stage only when all of the following hold:

- no drain is wanted or running,
- the commit credits cover every beat of the packet,
- an entry is free, or the beat was evaluated in the previous cycle and commits.

The last condition is needed only when the slice is full. A first beat is then held for one cycle
and taken in the next one if it commits, which keeps the decision outcome out of the queue's take
signal. The outcome cannot turn from commit to park while the beat waits, because no other packet
is decided meanwhile and drains only remove blockers. A second beat is always taken in the cycle
after its first beat and follows the first beat's outcome.

Dependency matrix
-----------------

Row ``i`` of the ``ENTRIES`` x ``ENTRIES`` matrix holds the entries that entry ``i`` waits for. The
compare results of each decision are registered as a row (the entries that block ``A``, and the
pending packet if it blocks ``A``) and a column (the entries that ``A`` blocks, and the pending
packet if ``A`` blocks it). When ``A`` parks, its entry is written together with this row and
column at the edge after its decision. Until then, an entry that ``A`` blocks is kept out of the
drain by a mask in its eligibility, which is taken from the registered column.

A drained entry clears its column at the edge at which its last beat is read, and leaves the
compare set at the same edge. Decisions are paused in the cycles before, so no packet is ever
compared against an entry that is half drained. A clear takes priority over a row written at the
same edge. Because every park writes its whole row and column, and a free entry's column is always
clear, the matrix has no reset.

Predecessors and wake-up
------------------------

An arrival's ``arr_edge`` is applied at the edge of its own decision to every parked entry of its
origin and to the pending packet, whether the arrival commits or parks, and never earlier. An entry
still waits while ``1 <= wait_distance <= (seq - edge) mod 2^14 < 64``. The upper bits of
``seq - edge`` are compared for equality with the edge's upper bits or those plus one, so this test
needs a 7-bit subtractor only. When it no longer holds, ``passed`` is set. An entry that parked
with ``arr_credited`` low starts with ``passed`` set.

An entry is eligible when it is parked, written, passed, not draining, its row is empty, and the
pending packet does not block it. The oldest eligible entry is picked in park order and
registered. A wake-up by an arrival decided in cycle ``d`` makes the entry eligible in cycle
``d + 1``, and its drain can start in cycle ``d + 2``. An entry woken by an arrival therefore leaves
after that arrival.

Park order is kept in a triangle of ``ENTRIES * (ENTRIES - 1) / 2`` bits, one per pair of entries,
written when an entry is written. The oldest eligible entry is the one that no other eligible entry
precedes.

Drain
-----

A drain starts between packets. When a pick is registered and the decision stage is not inside a
packet, decisions pause. The drain starts in the first such cycle in which the commit credits cover
the entry's beats and the decision register holds no park write, because the payload macros have a
single port. The first read is issued at the edge that ends that cycle, and a second beat is read
at the next edge. Decisions pause for one cycle per drained beat, so the drained beats follow the
packets decided before them on the commit bus without a gap, and the packets decided after them
follow without a gap too. No drain starts in the cycle after another one started, because the pick
register lags the entries by a cycle.

At the edge of the last read the entry is freed, its column is cleared, and a credited entry
registers a pulse on ``ret_credit[0]``. The commit register marks drained beats with
``cmt_drained``. The header of a drained beat is taken from the entry through an AND-OR tree per
bit, selected by a one-hot register loaded when the drain starts.

This priority keeps one origin at line rate when it sends two-beat packets to one line at one
packet every three cycles with a single swapped pair. The swapped packet is woken by its
predecessor, drains before the next packet is decided, and the packets after it commit at once.
Were decisions given priority instead, every later packet would park behind the swapped one.

Commit credits
--------------

The slice starts with ``MERGE_DEPTH`` credits, spends one for each beat it sends, and regains one
for each pulse on ``cmt_credit[0]``, which counts in the cycle it arrives. A packet's first beat is
decided only when the credits cover all its beats, and a drain starts only when they cover all the
entry's beats. The spend of a decision is taken off the count one cycle late, and the next decision
sees the count less that spend, which keeps the outcome off the counter.

A credit spent at a decision can be used again four cycles later if the merge's pulse reaches the
slice in the cycle after the beat is offered on ``cmt_*``. Two-beat packets from one slice then run
at one beat per cycle with four credits. If the pulse comes one cycle later, the loop is five cycles
and such a stream runs at four fifths of line rate.

Payload layout
--------------

Entry ``i`` keeps its first beat at address ``{i, 0}`` and its second at ``{i, 1}`` of both macros,
so 32 entries fill the 64 words. Macro 0 (``u_payload_low``) holds data bits 255 to 0 and macro 1
(``u_payload_high``) bits 511 to 256. A one-beat packet uses only address ``{i, 0}``, whichever half
of the line its beat carries. Park writes come from the decision register and drain reads from the
drain control, and the two never meet on the port. Read data goes straight into the commit
register, without a register after ``rd_out``.

Clock gating
------------

Every gate is a ``rob_clock_gate`` (``ICGx1_ASAP7_75t_R``), and ``test_mode`` holds all of them
open. Registers that take or drive the slice's ports are not gated. They use load enables or load
every cycle.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - Entry fields
     - 32
     - The decision register writes the entry.
   * - Queue slots
     - 6
     - The input register holds a beat and the write pointer selects the slot.
   * - Decision register, beat
     - 1
     - The queue has a head beat.
   * - Decision register, header
     - 1
     - The head beat is a first beat.

The input register, the head header register, the commit register and the return registers are
ungated, because sign-off holds port registers within 5% of the period of their mean clock arrival.

Memory BIST
-----------

Each payload macro has its own ``rob_march`` engine, which runs March C- with the all-zero and
all-one backgrounds: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1
down, read 1 and write 0 down, read 0. That is ten operations per word, one per cycle, so a run over
64 words takes 643 cycles including the read checks. Each read is compared in two registered steps,
first as 16-bit groups and then as one bit, which keeps the 256-bit comparison off the macro's
output path. ``done`` and ``fail`` hold until the next start or reset, and a start while the engine
runs is ignored.

``bist_start`` starts both engines. ``ret_bist_busy[0]`` is the registered OR of their busy bits,
and ``ret_bist_fail[1:0]`` are the fail bits of macros 1 and 0. The top resets the slice before it
pulses ``bist_start``, so no parked packet survives a BIST run.

The select between the engine and the slice at the macro's pins is the register ``bist_active`` in
each wrapper (``u_payload_low.bist_active`` and ``u_payload_high.bist_active`` below
``rob_slice``). It is set by ``bist_start`` and cleared one cycle after the engine reports done. It
is the select in every mode and is held by case analysis in the ``bist`` timing mode.

Resets
------

``rst_n`` is used directly, without a register in the slice, and ``rst_n_fwd`` is the pin passed
on. Only control state is reset: valid bits, pointers and counts of the queue, ``ret_hold[0]``, the
decision register's kind and packet state, ``parked`` and ``draining`` of each entry, the pick's
valid bit, the drain control, the commit credits, the commit register's valid and framing bits, the
return registers, and the BIST engines and selects. Payload, headers, entry fields, the matrix and
the park order are not reset. Every one of them is written before it is read.

Sizes
-----

The registers of a slice at ``ENTRIES`` = 32 follow from the fields above.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Derivation
   * - Input register, queue, head header
     - 4,664
     - 7 x 647 + 135
   * - Entry fields
     - 4,768
     - 32 x 149
   * - Dependency matrix
     - 1,024
     - 32 x 32
   * - Park order
     - 496
     - 32 x 31 / 2
   * - Entry state, compare vectors, pending entry, pick, drain select
     - 300
     - 4 x 32 + 2 x 32 + 37 + 39 + 32
   * - Decision register
     - about 670
     - 514 beat bits, 149 header bits, outcome and packet state
   * - Commit register, credits, drain control
     - about 650
     - 512 + 118 header bits and framing
   * - BIST engines and returns
     - about 80
     - two engines of 36

Synthesis of the slice at 853 ps gives 12,661 registers and about 33,000 cells. That is above the
26,000 cells estimated for a slice. The input queue accounts for 4,664 registers and about 3,000
cells of logic, the dependency matrix and park order for 1,520 registers with their update and pick
logic, and the 33 comparators for about 200 cells each. With ``ENTRIES`` at 24 the same synthesis
gives 10,723 registers and about 27,000 cells. These figures rest on the synthesis estimate of wires
and clock tree and on the payload macro's typical-only timing model, so they are estimates until
the slice has been placed and routed.
