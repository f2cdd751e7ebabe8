Protocol models
===============

The ordering and admission rules of the block are held by three models. A reference model in
Python gives the outcome of every packet of a stimulus and the order that its commits must respect,
and checks a log of observed commits against both. Two Murphi models explore every interleaving of
a reduced block. ``model/ordering.m`` works at the level of messages between the transport, the
top, one slice and the atomic unit. ``model/pipeline.m`` steps the clock from the window table's
read to the commit stream. Neither Murphi model found an error in the rules as specified. The
altered copies listed at the end show what each check catches, and their traces are the scenarios
that the top-level testbench must include.

Reference model
---------------

``model/rob_model.py`` follows the Interface chapter, sections Classification, Commit order and
Resets. It keeps the edge and the 64-bit bitmap of every origin and, for each slice, the number of
credited packets admitted and not yet committed. It reads a list of events in the order in which
they are seen at the ports and uses the standard library of Python 3.11 only.

.. list-table:: Events
   :header-rows: 1

   * - Event
     - Fields
     - Meaning
   * - ``packet``
     - ``origin``, ``seq``, ``pred`` (null for none), ``line``, ``mask``, ``opcode``, ``beats``
       (optional), ``nack_credit`` (optional)
     - A header accepted at the ingress. ``nack_credit`` is set when the block refused the packet
       for lack of a credit.
   * - ``commit``
     - ``origin``, ``seq``, optional ``line``, ``mask``, ``opcode`` and ``beats``
     - A ``cm_last`` transfer. Fields that are given are compared with the admitted packet.
   * - ``open``, ``close``
     -
     - A write of ``CTRL.OPEN``.
   * - ``credit_limit``
     - ``value``
     - A write of ``CONFIG.CREDIT_LIMIT``, applied to the headers after it. Values above 24 act
       as 24.
   * - ``register_reset``
     -
     - ``CREDIT_LIMIT`` returns to 24.
   * - ``core_reset``, ``bist_start``
     -
     - Every edge and bitmap returns to zero, the packets not yet committed are dropped, the credit
       counts clear and the ingress closes. The packets after it belong to a new epoch.

Numbers may be given as integers or as strings such as ``"0x1f"``. A zero mask, a beat count that
does not match the mask, and an unknown event are refused as bad input.

For every packet the model gives its epoch and its outcome: ``admitted`` (with ``credited`` set
when it took a credit), ``duplicate``, ``nack_window``, ``nack_credit``, or ``discarded`` when the
ingress was closed. It also gives ``early``, which is true when the packet must commit without
parking, false when it must park, and null when that depends on whether its blockers have left.
Each epoch has a commit set, the packets admitted in it. Every packet of the last epoch must be
committed, and a packet of an earlier epoch may be committed only before the reset that ends it.
The ordered pairs list, for each packet, the packets that must leave before it. A NACK for lack of
a credit cannot be predicted from the ports, so it is an input. The model checks that the packet
was waiting for its predecessor and treats it as not recorded.

With packet and control events only, the model predicts. A pair whose blocker was admitted after
the packet it blocks is kept only while that packet's predecessor has not passed, because only
then can the packet not have left yet.

When the observed commits are placed among the other events in cycle order, the model also checks
each commit as it comes. The commit must be of an admitted packet of the current epoch that has not
been committed (the oldest one with that origin and sequence number), its predecessor must have
been recorded, and no outstanding packet may block it. A NACK for lack of a credit is legal only
while at least ``CREDIT_LIMIT`` credited packets of its slice are outstanding. A credited admission
is a fault when ``CREDIT_LIMIT`` is 0 or when ``CREDIT_LIMIT + 7`` credited packets of its slice
are already outstanding. With ``--complete`` every packet of the last epoch must have been
committed when the log ends.

``check_order`` compares a commit sequence with a prediction alone. It checks the commit sets,
exactly once, the ordered pairs and completeness, but not the predecessor, which needs the timing
of the headers.

.. code-block:: sh

   python3 model/rob_model.py EVENTS.json --complete

The command prints the outcomes, commit sets, ordered pairs and the first violation as JSON. It
exits with 0 when there is no violation, 1 when there is one, and 2 on bad input.

.. list-table:: Unit tests (``make model-test``)
   :header-rows: 1

   * - Test
     - Case
   * - ``classification_table``
     - Every row of the classification table at its boundaries, d of 69, 8,191, 8,192 and 16,382.
   * - ``closed_ingress_discards``
     - Packets before ``CTRL.OPEN`` and after closing are discarded.
   * - ``edge_wraps_modulo``
     - Edge at 16,380, a packet at 2 waiting for 16,381, a NACK at d = 64, and the edge moving
       across the wrap to 16,382.
   * - ``r1_distant_predecessor_has_passed``
     - R1. Edge 10,000, predecessors 0 and 1,808 back are passed and need no credit.
   * - ``r1_reach_ends_at_half_range``
     - An entry 8,191 back blocks only when the predecessor is no further back.
   * - ``r2_false_signature_match_on_full_slice``
     - R2. 24 credited entries wait for sequence 0, a further one is NACKed, and a packet with no
       predecessor on another line with the same signature commits early.
   * - ``r2_no_predecessor_is_never_blocked``
     - A packet that names no predecessor is blocked by nothing.
   * - ``r3_credits_return_only_from_credited_entries``
     - R3. With ``CREDIT_LIMIT`` 1, 1 parks with a credit, 0 commits, 2 parks without one behind 1,
       and the count returns to zero. A later credit NACK with no credit in use is a fault.
   * - ``r3_credit_bounds``
     - A ninth outstanding credited packet at ``CREDIT_LIMIT`` 2 is legal and a tenth is not, a
       credited admission at ``CREDIT_LIMIT`` 0 is a fault, 40 acts as 24, and a register reset
       restores 24.
   * - ``r3_credit_nack_only_for_waiting_packets``
     - A credit NACK for a packet whose predecessor has passed is a fault.
   * - ``r5_back_to_back_headers_see_each_update``
     - R5. Each header of one origin is classified against the update of the one before it.
   * - ``r7_core_reset_restarts_every_origin``
     - R7. After a core reset 10,000 is a duplicate, 3,000 is beyond the window, and 0 is admitted.
   * - ``r7_packet_outstanding_at_reset_must_not_commit``
     - A commit after a core reset of a packet admitted before it is a fault.
   * - ``r8_cut_packet_and_closed_ingress_after_reset``
     - R8. A packet cut by a core reset is not in any commit set, and the ingress stays closed
       until ``CTRL.OPEN``.
   * - ``late_predecessor_on_same_words_commits_early``
     - S1. Edge 10,000, 10,001 (predecessor 10,000) arrives first, then 10,000 (predecessor 1,000)
       on the same words. 10,000 is an early commit and 10,001 must follow it, and the reverse
       order is a fault.
   * - ``check_order_against_prediction``
     - Ordered pairs of a small chain, and a wrong order, a double commit, a commit of a NACKed
       packet and a missing commit, each found.
   * - ``disjoint_masks_and_other_origins_are_free``
     - Disjoint masks and other origins commit in any order.
   * - ``commit_data_is_compared``
     - A commit whose opcode differs from the admitted packet is a fault.
   * - ``lost_commit_is_reported``
     - An admitted packet that never commits is a fault.
   * - ``entries_match_package``
     - The model's ``ENTRIES`` equals the package's.
   * - ``bad_stimulus_is_refused``
     - A zero mask, a wrong beat count and an unknown event are refused.
   * - ``command_line``
     - Exit codes 0, 1 and 2 of the command.

A copy of the model whose blocking rule used a plain modulo test of "at or below the predecessor",
``(pred - entry) mod 2^14 < 8,192``, failed ``late_predecessor_on_same_words_commits_early``. A
copy whose predecessor test was that of R1's failing case failed the same test and
``r1_distant_predecessor_has_passed``. All other tests passed on both copies, which are not kept.

Message model
-------------

``model/ordering.m`` has a transport, a network that delivers in any order, the top's window
table and admission, one slice and the atomic unit. Each step is one message or one decision.

- The transport sends each accumulate once and again after every NACK, and may send one extra copy
  of any accumulate that it has sent. At most two copies of one accumulate are in flight.
- The top classifies any packet in flight, records it, spends a credit when its predecessor has not
  passed, and puts it with the new edge of its origin into the buffer after admission. A NACK
  reaches the transport at once. Delaying it would only delay the resend, which the model already
  allows.
- The slice decides the buffer's head. It applies the head's edge to the parked entries of its
  origin, commits the head when its predecessor has passed and no parked entry blocks it, parks it
  when an entry is free, and otherwise holds it.
- The slice drains the oldest eligible entry, in park order, whenever the merge has room. A
  credited entry returns its credit when it drains.
- The atomic unit takes the merge's head.

The slice wakes an entry with the test of the Slice chapter, section Predecessors and wake-up, at
the model's size. An entry still waits while ``1 <= (seq - pred) <= (seq - edge) mod 8 < 3``.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Quantity
     - Model
     - Block
     - Reason
   * - Sequence numbers
     - modulo 8
     - modulo 2^14
     - Origins 0 and 1 start one and two places before the wrap and cross it.
   * - Duplicate limit (half range)
     - 4
     - 8,192
     - ``d >= 4`` is a duplicate, ``d = 3`` is beyond the window, ``d <= 2`` is inside it.
   * - Window
     - 3
     - 64
     - The smallest in which a packet can wait for one that itself waits.
   * - Origins
     - 2, on one slice
     - 4,096 on four slices
     - The second origin competes for the same entries.
   * - Accumulates
     - 4 of origin 0, 2 of origin 1
     -
     - Four is the most that stays within the half range, so every late copy is a duplicate.
   * - Entries and ``CREDIT_LIMIT``
     - 2 and 2
     - 24 and 24
     - Two credited entries fill the slice, as at reset.
   * - Buffer after admission
     - 1
     - 6
     - One waiting packet is enough to hold the ingress.
   * - Merge and commit stream
     - 2
     -
     -
   * - Lines
     - 2, one signature
     -
     - Every compare of different lines is a false match.
   * - Words of a mask
     - 2
     - 16
     -

The first accumulate of origin 0 is on line 0 with both words. Each later one is on line 0 with
word 0, word 1 or both, or on line 1 with both, and every combination is taken. Combinations that
differ only by exchanging the two words are taken once, so 36 start states remain. Origin 1 is a
chain of two accumulates on line 0 with both words. Every predecessor is the newest earlier
accumulate of the origin whose line and words overlap.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Check
     - Kind
   * - An accumulate is admitted at most once.
     - assertion at admission
   * - Only admitted accumulates commit, each at most once.
     - assertion at the atomic unit
   * - Accumulates of one origin whose lines and words overlap commit in origin order.
     - assertion at the atomic unit
   * - An admitted accumulate is in exactly one place: buffer, entry, merge or committed.
     - invariant
   * - The credits in use stay within ``CREDIT_LIMIT`` and equal the credited packets in the
       buffer and the entries. No credit returns when none is in use.
     - invariants and assertion
   * - Some rule is enabled in every state.
     - deadlock detection (``stuck``)
   * - From every reachable state, a state in which every accumulate has committed can be reached.
     - liveness
   * - A false signature match on a full slice does not stop the slice (R2).
     - covered by the two above

Copies that asserted that a case never happens confirmed that the model reaches a credit NACK, a
NACK beyond the window, a dropped duplicate, a park without a credit, a park behind an entry on the
other line, and an arrival held by a full slice.

The message model leaves out beats and payload, so data is checked as the identity of each
accumulate. It also leaves out the pipeline's timing (see the pipeline model), more than one slice
and the merge's round robin, resets, BIST, register writes, predecessors 8,192 or more back (the
unit tests cover them), and copies delivered after their origin's edge has moved past the half
range.

The last point had to be decided. A copy that the network delivers after its origin's edge has
moved 8,192 or more past it is classified as a new packet and can be committed a second time. The
model keeps every copy within the half range, and the transport and network must do the same. The
Interface chapter does not state this limit.

Pipeline model
--------------

``model/pipeline.m`` advances one clock cycle per rule. The registers and their edges are counted
from the edge that accepted the header.

.. list-table:: Registers of the pipeline model
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - 0
     - ``s0``
     - Header, accepted in the read-slot parity only and while ``in_ready`` is high.
   * - 1
     - ``s1``
     - Window table read.
   * - 2
     - ``s2``
     - Read data, or the update register's entry when the header two cycles ahead has the same
       origin.
   * - 3
     - ``s3`` (update register)
     - Classification, predecessor test, admission against the credit count.
   * - 4
     - buffer after admission
     - Table write. An admitted header enters the buffer with its new edge.
   * - 5 or later
     - input register
     - The buffer's head, in a cycle that the slice takes it.
   * - next
     - decision register
     - Commit, or park with its entry, row and column.
   * - next
     - commit register
     - The decision register's commit, or a drained entry.
   * - next
     - merge, two places
     - The atomic unit takes the head while ``cm_ready`` is high.

``in_ready`` is a register, high while the headers in ``s0`` to ``s3`` and the buffer number fewer
than 4. The credit count rises at ``s3`` and falls one cycle after a credited entry drains. In
every cycle the environment chooses whether a header is offered and which, ``cm_ready``, whether
the slice takes the buffer's head (which stands for the hold and its skid), and whether decisions
pause while an entry is eligible.

The model follows the Top chapter, section Schedule and bypass, and the Slice chapter, sections
Decision, Dependency matrix, Predecessors and wake-up, and Drain. It had to decide the points below.
Each is needed, as the altered copies show, except the last but one.

- The bypass takes the update register's entry whether that header was recorded or refused.
- A decision compares the arrival with the pending packet (the arrival decided the cycle before,
  still in the decision register) for both its row and its column.
- An arrival's edge wakes the parked entries of its origin and the pending packet at the edge of
  its decision.
- A drain clears its bit in the pending packet's row and in the row of a decision made at the same
  edge. The clear takes priority over the row that is written.
- A decided commit leaves before any drain that starts after it.
- An entry that the pending packet blocks is not eligible. At this size no case needs this, because
  it takes a third entry for the pending packet to be the only blocker of an otherwise eligible
  entry.
- The arbitration between decisions and drains is free in every cycle. The slice pauses decisions
  while a pick is registered, but its pick register lags the entries by one cycle, so a decision can
  go ahead in the cycle in which an entry first becomes eligible. The free choice covers both.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Kind
   * - The read data of every header, after the bypass, equals the table as the headers accepted
       before it leave it when taken one at a time in order (R5).
     - assertion at ``s2``
   * - The table equals that reference whenever the pipeline is empty.
     - invariant
   * - Reads fall on one parity and writes on the other, and a header is accepted only in its slot.
     - assertions
   * - The buffer after admission never overflows.
     - assertion
   * - Every row bit of the dependency matrix equals the blocking rule for its pair of entries.
     - invariant
   * - The credit count equals the credited packets from ``s3`` to the entries plus a return in
       flight, and stays within ``CREDIT_LIMIT``.
     - invariant
   * - A parked arrival never overwrites a valid entry.
     - assertion
   * - Only admitted accumulates commit, each once, and overlapping ones in origin order, so a
       woken entry never leaves before its waker (R4).
     - assertions at the atomic unit
   * - From every reachable state, a state in which every accumulate has committed can be reached.
     - liveness

Origin 0 has four accumulates on one line. The first has both words, and each later one has word
0, word 1 or both, with exchanged words taken once. Origin 1 has one accumulate, so the bypass and
the blocking rule meet a second origin. ``CREDIT_LIMIT`` is 1 or 2 with two entries, which gives 28
start states. Sequence numbers, half range and window are those of the message model.

Copies that asserted that a case never happens confirmed that the model reaches the bypass (also
behind a refused header), a credit NACK (also while a credit return is in flight), a row and a
column bit from the pending packet, a wake of the pending packet, a drain at the edge of a
decision, a drain that clears a bit of the pending packet's row and of a new decision's row, and
``in_ready`` low in a read slot.

The pipeline model leaves out two-beat packets and the payload port, the pick register's lag, the
commit credits (the merge is two places), the NACK port, other slices, a second line (false
matches are in the message model), duplicates, resets and BIST.

Results
-------

Both models ran under ``make model`` with two threads each, one after the other, on a shared
15-core machine. Each has a limit of 300 seconds. The table gives the last run. An earlier run of
the same models took 104 and 120 seconds, because the time follows the load of the machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ordering``
     - 1,677,461
     - 6,693,929
     - 88 s
     - No error found
   * - ``pipeline``
     - 737,882
     - 2,357,910
     - 107 s
     - No error found

About half of each time is the liveness proof. An earlier pipeline model with three accumulates of
origin 0 did not reach the row bit from the pending packet. One duplicate copy multiplied its
states by about six, and with four accumulates on two lines it ran for 405 seconds, so the
duplicate copy, the second line and the shapes with exchanged words were taken out.

Altered copies
--------------

Each copy below changed one rule. All but the last failed.

.. list-table::
   :header-rows: 1

   * - Model
     - Alteration
     - Found
   * - ``ordering``
     - Every older parked entry of the origin with an equal signature and intersecting words blocks
       (the rule before R2).
     - deadlock
   * - ``ordering``
     - Every drained entry returns a credit (R3).
     - credit returned with none in use
   * - ``ordering``
     - ``CREDIT_LIMIT`` 2 with one entry.
     - deadlock
   * - ``ordering``
     - The arrival's edge is applied as it enters the buffer (R4).
     - order
   * - ``ordering``
     - The edge never advances.
     - liveness
   * - ``pipeline``
     - No bypass (R5).
     - read data differs from the reference
   * - ``pipeline``
     - Headers accepted on either parity (R5).
     - read outside its slot
   * - ``pipeline``
     - The row ignores the pending packet.
     - dependency matrix
   * - ``pipeline``
     - The column ignores the pending packet.
     - dependency matrix
   * - ``pipeline``
     - The pending packet is not woken.
     - liveness
   * - ``pipeline``
     - A drain does not clear its bit in the pending packet's row.
     - dependency matrix
   * - ``pipeline``
     - A drain does not clear its bit in the row of a decision at the same edge.
     - dependency matrix
   * - ``pipeline``
     - The arrival's edge is applied when it enters the input register (R4).
     - order
   * - ``pipeline``
     - A drain goes ahead of a decided commit (R4).
     - order
   * - ``pipeline``
     - Eligibility ignores the pending packet's column.
     - nothing (not reached at this size)

Testbench scenarios
-------------------

The traces of the altered copies give the cases below. ``E`` is the edge of origin ``A`` when the
case starts, every packet is on one line unless stated, "low words" are words 0 to 7 and "high
words" words 8 to 15. A stall is a run of cycles with ``cm_ready`` low, which fills the slice's
input queue so that the packets behind it are decided in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - R2
     - The slice is full of credited entries, one of them ``E + 1`` (predecessor ``E``). A packet of
       ``A`` with no predecessor, on another line with the same signature, arrives, then ``E``.
     - The colliding packet commits at once, then ``E`` and ``E + 1``.
   * - R3
     - ``CREDIT_LIMIT`` 1. ``E + 1`` (predecessor ``E``) parks, ``E`` commits, and ``E + 2``
       (predecessor ``E + 1``, same words) parks behind ``E + 1`` before it drains. Then two
       packets that wait for a missing predecessor.
     - The first waiting packet is admitted and the second NACKed, because only ``E + 1`` returned
       a credit.
   * - Limit above entries
     - ``CREDIT_LIMIT`` 63, and 25 packets of one slice that wait for a missing predecessor.
     - The 25th is NACKed.
   * - R4, edge early
     - ``E + 1`` (predecessor ``E``) parks. ``E`` arrives during a stall and waits in the slice's
       queue.
     - ``E + 1`` leaves after ``E``.
   * - R4, drain ahead
     - ``E + 1`` (predecessor ``E``) parks. ``E`` is decided as an early commit while the commit
       register is full, and wakes ``E + 1``.
     - ``E + 1`` leaves after ``E``.
   * - R5
     - Headers of ``A`` in consecutive read slots, ``E``, ``E + 1``, ``E + 2``, with one beyond the
       window between two of them, and headers offered in every cycle.
     - Each is classified as if alone, and every header falls in one parity.
   * - Pending row
     - ``E + 1`` (predecessor ``E``) and ``E + 2`` (predecessor ``E + 1``), same words, arrive
       before ``E`` and are decided in consecutive cycles after a stall. Then ``E``.
     - ``E``, ``E + 1``, ``E + 2`` in that order. A missing row bit shows at the ports only when
       something else holds ``E + 1`` longer than ``E + 2``, so this case needs a variant with an
       older parked packet that blocks ``E + 1`` alone.
   * - Pending column
     - ``E + 2`` (predecessor ``E + 1``) and then ``E + 1`` (predecessor ``E``), same words, are
       decided in consecutive cycles after a stall. Then ``E``.
     - ``E + 1`` leaves before ``E + 2``, although ``E + 2`` parked first.
   * - Pending wake
     - ``E + 1`` (low words) and ``E + 2`` (high words), both with predecessor ``E`` (both
       words), and then ``E`` are decided in three consecutive cycles after a stall. No later
       packet of ``A`` follows.
     - ``E + 2`` drains.
   * - Clear and row
     - ``E + 1`` (predecessor ``E``) parks, ``E`` commits and wakes it, and ``E + 2`` (predecessor
       ``E + 1``, same words) is decided in the cycle before or in the cycle that ``E + 1`` drains.
     - ``E + 2`` drains after ``E + 1``. A stale row bit would leave it parked until the entry of
       ``E + 1`` is used and drained again.

Running
-------

``make model`` installs the Debian package rumur when the command is missing, generates C for each
model into ``build/model/``, compiles it with ``cc -O2 -mcx16``, and runs both models. It fails when
a model reports an error, when its log lacks "No error found", or when it runs past 300 seconds.
The logs are ``build/model/ordering.log`` and ``build/model/pipeline.log``. ``make model-test``
installs pytest when it is missing and runs the reference model's unit tests. ``make model`` is
not part of CI.
