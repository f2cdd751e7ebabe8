Design review
=============

The architecture plan was reviewed against the requirements alone, and every finding is a case
that fails under the plan as it stood. The plan and the specification were corrected for each one.
The last column names the testbench run (``+test=NAME``), model or flow run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A predecessor 8,192 or more back (sequence 10,000 with predecessor 0 at edge 10,000) was read
       as not passed, parked for ever, and every later arrival of the origin was NACKed.
     - high
     - The predecessor has not passed exactly when ``(pred - edge) mod 2^14 < (seq - edge) mod 2^14``,
       with the edge before the update.
     - ``wrap``, model unit tests
   * - R2
     - A false signature match on a full slice: 32 entries of one origin wait for sequence 0, a
       packet with no predecessor matches their signature, must park, finds no entry, and holds the
       input in front of sequence 0.
     - high
     - A packet is blocked only by entries of its origin at or below its own predecessor, and never
       when it names none.
     - ``exhaustion``, ``ordering`` model
   * - R3
     - Credits drift upwards when an uncredited entry parked behind a credited one also returns a
       credit, until a burst over-admits.
     - high
     - Entries carry a credited bit, and only credited entries return a credit. A slice that must
       park with no free entry holds its input.
     - ``exhaustion``, ``ordering`` model
   * - R4
     - A woken entry overtakes the packet that woke it, because the waker waits behind another packet
       or the edge is applied before the waker parks.
     - high
     - The edge is applied in the arrival's own decision cycle, decided packets leave in decision
       order, and drains pause decisions rather than reorder them.
     - ``backpressure``, ``pipeline`` model
   * - R5
     - Header A at cycle 0 and header B at cycle 3 both need the window table's port at edge 4.
     - high
     - Headers are accepted only in the read-slot parity, and writes fall on the other parity.
     - ``spacing``, ``pipeline`` model
   * - R6
     - Beats already past ``in_ready`` are lost when a slice holds its input, because the window
       stages cannot stall.
     - medium
     - A buffer after admission holds every accepted beat, and ``in_ready`` follows its fill level.
     - ``backpressure``, ``exhaustion``
   * - R7
     - A core reset zeroes every edge while origins keep counting, so later packets are taken as
       duplicates or NACKed for ever.
     - high
     - A core reset is a connection reset for every origin, stated as an integration rule, with a
       sticky status bit.
     - ``core_reset``
   * - R8
     - A core reset between two beats turns the second beat into a header, and leaves the commit
       port part-way through a packet.
     - medium
     - ``in_first`` and ``cm_first`` frame packets, and the ingress discards beats until a first
       beat after a core reset.
     - ``core_reset``
   * - R9
     - BIST overwrites the payload of parked entries and the window table.
     - medium
     - Starting BIST does what a core reset does, and BIST ends with the table initialization.
     - ``bist``
   * - R10
     - A 100 x 100 um slice starts at 67% utilization once the scan flops and the macros' halos are
       counted.
     - high
     - The slice is sized from its first synthesis.
     - Floorplan check in CI
   * - R11
     - A gated branch on a port register adds 30 to 45 ps against the 43 ps limit on port
       registers' clock arrival.
     - high
     - Port registers use load enables or one gate for each port group.
     - Sign-off clocks check (not yet run)
   * - R12
     - The slice's IR check fed at every M6 pin misses about 1% of drop that arises between the
       top's M7 crossings.
     - medium
     - The slice's IR check is fed at the M7 crossing points.
     - Slice IR run (not yet run)
   * - R13
     - Five 632-bit window stages and the merge buffers put the top at 25,000 to 30,000 cells.
     - medium
     - The payload is held once, in the buffer after admission, and the top is counted at its first
       synthesis.
     - First synthesis
   * - R14
     - A 106 um row pitch puts one row of slices off the M4 and M6 tracks.
     - low
     - Slice origins, pitch and pins lie on the 0.192 um grid, and slice heights step by 8.64 um.
     - Floorplan check in CI

Findings of the second reading
------------------------------

A second reading of the plan and the requirements, with nothing run, gave five more cases. Each has
a directed testbench case that runs on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Edge 10,000. Packet 10,001 (predecessor 10,000) parks. Packet 10,000 then arrives for the
       same words with predecessor 1,000. Tested as "at or below its own predecessor" modulo
       2^14, parked entry 10,001 counts as older than 1,000, so 10,000 parks behind it and each
       blocks the other for ever.
     - high
     - Ages are measured back from the blocked packet: an entry blocks it only when
       ``(seq - entry) mod 2^14`` lies between ``(seq - pred) mod 2^14`` and 8,191. The same rule
       fills the dependency matrix.
     - ``wrap``, model unit test
   * - S2
     - A parked two-beat packet becomes eligible when its blocker drains while its second beat has
       not yet arrived (``in_valid`` low between beats), and drains a stale second word.
     - high
     - The top passes a packet to its slice only once all its beats are in the buffer after
       admission, and then in consecutive cycles. A slice entry is also eligible only once all its
       beats are written.
     - ``backpressure``
   * - S3
     - After a core reset ``in_ready`` rises by itself, and packets that the transport sent before
       the reset are accepted at edge 0 and later taken for duplicates of the restarted origin's
       new packets.
     - high
     - After a core reset or BIST, the ingress accepts and discards whole packets until
       ``CTRL.OPEN`` is written. The transport flushes its old packets before that write.
     - ``core_reset``, ``bist``
   * - S4
     - One origin sends two-beat packets to one line at one packet every three cycles with one
       swapped pair. Every later packet parks behind the one before it, each costing four cycles
       of the payload port, and the slice stays at 75% of line rate.
     - medium
     - An eligible entry drains ahead of new decisions at packet boundaries, so the swapped packet
       leaves at once and later packets commit directly.
     - ``swap``
   * - S5
     - A core reset or BIST start cuts a commit after its first beat, and it is not defined whether
       the packet counts as committed. BIST also withdrew ``cm_valid`` before ``cm_ready``.
     - medium
     - A packet is committed only when its ``cm_last`` beat transfers, and the atomic unit drops an
       unfinished packet at the next ``cm_first``. BIST waits until the packet in progress has
       completed.
     - ``core_reset``, ``bist``

Findings on the landed design
-----------------------------

A reading of the repository after both levels were signed off gave four more cases (L1 to L4).
Each is fixed at its cause, with a run record, or answered where it did not hold. A reading of
release 1.0's layout (``fd6fbeb``) for the cells that the layout adds to the top and for its setup
margin gave five more (L5 to L9), taken up for release 1.1. The whole sign-off of release 1.1's
layout gave one more (L10), fixed in release 1.1.1. A reading of release 1.1.1's slice for the cells
that its layout adds, and of the difference between the flow's timing and sign-off's, gave four
more (L11 to L14), taken up for release 1.2. A reading of release 1.2's flat timing against the
slice's budgets, and of the layout against what a change after tape-out would need, gave three more
(L15 to L17), taken up for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Every run uses SRAM models that hold their data, so no run sets ``BIST_FAIL`` or
       ``BIST_MAP``. A march engine that misses a faulty cell, a map that names the wrong macro,
       or an engine that keeps ``busy`` after its run and is not restarted by the next
       ``BIST_START`` (the surviving mutant of ``rob_march.sv`` line 130) passes every run.
     - high
     - The macro models take a stuck bit or an aliased address at any one macro, and ``bist`` runs
       BIST eight more times with faulty macros, each macro with both kinds. The RTL passed them
       unchanged. The mutant does not hold as a case: the flush before every BIST start resets the
       window engines, so a kept ``busy`` changes no output, and it stays listed as equivalent.
     - ``bist`` on the RTL and in the sign-off's ``gatesim`` of both levels,
       ``runs/bist_faults.rst``
   * - L2
     - The two 16.2 um logic columns between the window macros of a pair held no rows, since the
       tap step dropped row pieces under 14.1 um. The window logic sat north and south of the
       macros and reached their pins across the empty columns, up to 111 um away.
     - medium
     - Row pieces of 10 um and more keep their rows, and each pair takes one half of both banks,
       so its column holds that half's bank multiplexer and write data. The mean wire from a macro
       pin to its farthest cell falls from 41 to 48 um to 12 to 18 um.
     - ``make window-report``, ``runs/window_columns.rst``
   * - L3
     - The top's sign-off with the slices' Liberty views read +19.3 ps of setup and flat timing
       +14.4 ps, and no record compared the two on the paths across a slice boundary, so the
       error of the hand-off views was not known.
     - medium
     - The classes of boundary path agree within 5.3 ps. The larger gaps on the top's ports came
       from the port budgets' reference, which flat timing took from every register, the slices'
       included. Flat timing now counts from the top's own registers, as the sign-off does. The
       views are unchanged.
     - ``make boundary-timing``, ``make flat-timing``, ``runs/partition_model.rst``
   * - L4
     - The top's own logic was planned at 16,000 cells against 33,841 after synthesis and 51,636
       after routing, and nothing broke the growth down.
     - low
     - The Sizes section plans 34,000 cells from the frozen RTL. The growth is counted by cause at
       every stage. The one cause found to be large and avoidable, hold buffers on ``in_*`` behind
       a minimum input delay of 0, rests on a locked port limit and stays.
     - ``make cell-growth``, ``runs/cell_growth.rst``
   * - L5
     - 5,478 hold buffers in the top: 2,828 on the ingress inputs ``in_*``, four ``BUFx4`` a bit
       where sign-off found two too many, and 1,474 on scan links, all but 6 of them on the 3,611
       links between flops of two clock-tree leaves.
     - medium
     - Scan chains are stitched again after the clock tree, leaf by leaf. The ingress paths keep
       their hold until the routed extraction and then get the delay cells that each lacks, and
       ``HB3xp67`` and ``HB4xp67`` serve hold repair. Each slice's clock pin is delayed to the latest of the four,
       and the repair pads no end beyond the hold margin. The hold margin and the locked minimum
       input delay of 0 stay. 1,173 hold cells remain in release 1.1, 1,308 in release 1.1.1
       (L10).
     - ``make cell-growth``, ``runs/area_recovery.rst`` (Hold buffers, Targets)
   * - L6
     - 3,913 cells of slew repair, most from late rounds of the repair after detailed routing that
       buffered 2,749 nets for edges of 113 ps and took the flow's setup slack from +10.5 to
       +2.4 ps.
     - medium
     - Those rounds served the tool's own crosstalk cures, not the Liberty and SDC limits that
       sign-off applies: the cures are off, and slew and load are repaired at global routing
       against those limits. The repair after routing finds none left.
     - ``make cell-growth``, sign-off ``electrical``, ``runs/area_recovery.rst`` (Slew repair)
   * - L7
     - 5,069 buffers of design repair at placement, mostly on nets that reach both rows of slices
       from one strip.
     - low
     - Three placements by data flow (regions for the steering register, regions for the merge
       slots, commit ports between the rows) cost more than they saved and were dropped, and a copy
       of the steering register for each row is an RTL change that the targets did not need. A
       soft blockage keeps cells out of the channel between the rows. The count falls with the
       other fixes but the two buses stay the largest groups.
     - ``runs/area_recovery.rst`` (Design repair at placement, trials A to D)
   * - L8
     - 1,304 tie cells, one for each tied pin of the slices' unused edge inputs.
     - low
     - One tie cell serves up to 16 pins within 4 um along a slice edge, about 18 fF against its
       46 fF limit, and its net is kept from the repair that would give each pin a driver: 87 tie
       cells.
     - ``make cell-growth``, sign-off ``electrical``
   * - L9
     - The top's worst setup path ran from a steering register placed at x = 40.6 um in the south
       rows through six repeaters and ``u_slice0``'s pass-through into ``u_slice1``: +10.9 ps at
       sign-off, +5.1 ps in flat timing.
     - medium
     - With the repair's late rounds gone and the slices' clock pins balanced, the path has
       +90.5 ps at the top's sign-off, with the steering registers where they were; the worst
       setup path is now ``rst_n`` to ``u_core_ctrl.open``, +24.1 ps, and flat timing +24.9 ps.
     - sign-off ``slack``, ``make flat-timing``, ``runs/area_recovery.rst`` (Worst setup path)
   * - L10
     - Release 1.1's top sign-off read +2.7 ps of hold at the fast corner, under the release's
       +5 ps target, on 11 scan links between registers under different clock gates, which the
       flow's own timing read at 5 ps and more (10.6 ps on the worst).
     - medium
     - The ECO stage after detailed routing gives each register input short of hold one delay
       cell of the delay it lacks: scan inputs short of the margin plus 8 ps, for the 7.6 ps by
       which sign-off read the capturing clock later, and other inputs short of the margin, in
       rounds on each new extraction. 135 ``HB1xp67``; the top's sign-off reads +5.4 ps at FF and
       flat timing +5.1 ps.
     - sign-off ``slack`` and ``goals`` (eighth top run), ``make flat-timing``,
       ``runs/area_recovery.rst`` (Hold at the top)
   * - L11
     - The slice's constraints set a minimum input delay of 0 on every input, so each input register
       found inside the slice its whole hold time and its clock branch's derates, although the
       top's registers drive these pins through a clock-to-output delay and wire. 2,370 hold
       buffers stood on the arrival inputs, up to five on a bit (``arr_data[430]``: 70 ps of
       buffers where 42.4 ps were needed, 30.1 ps of slack at FF).
     - medium
     - Minimum input delays drawn from the earliest arrival that flat timing gives each group in
       all four placements and at every corner, less 10 ps (``arr_*`` 16 ps, ``cmt_credit`` 50,
       ``rst_n`` 59, ``bist_start`` 25). Inputs driven by a neighbour slice keep 0. The arrival
       inputs are held until the routed extraction and get one delay cell chain each there.
       715 hold cells on the arrival inputs. On the release layout the top delivers the budgets
       of ``arr_*``, ``cmt_credit`` and ``bist_start``, not that of ``rst_n`` (40.4 ps at
       ``u_slice2``), nor 0 on ``u_slice2``'s scan inputs (-5.6 ps); hold is met on those paths
       (83.5 and 35.3 ps at FF). Both misses are taken up in L15 and L16.
     - ``make flat-timing`` (``slice_inputs.txt``), slice sign-off ``sdc`` and ``slack``,
       ``runs/slice_input_budgets.rst``, ``runs/slice_recovery.rst``
   * - L12
     - The slice's chains were stitched before its clock tree existed, so consecutive flops hung
       on different leaves; 1,002 hold buffers stood on scan links.
     - medium
     - The chains are stitched again by leaf once the tree stands, with the top's script, their
       count, ports and equal shares kept. 349 links between leaves, 9 hold buffers on scan links.
     - ``make gatesim`` (scan flush of both netlists), ``runs/slice_recovery.rst``
   * - L13
     - Release 1.1.1's ECO gave each scan input 8 ps beyond the hold margin for a difference of up
       to 7.6 ps between the flow's timing and sign-off's on cross-gate scan links, whose cause
       was not known.
     - medium
     - The cause is the extraction: the tool's own engine and sign-off's lump a long clock net's
       coupling differently (13.0 against 19.4 ps on one net). The flow now extracts as sign-off
       does, reads the same SPEF, and the allowance is gone at both levels. What remains between
       the two timers on the same extraction (the input delays' reference register, 0.06 ps, and
       0.06 ps more on the clock port's driver) is measured and held, with 0.1 ps, in the ECO.
     - ``runs/extraction.rst``; sign-off ``slack`` of both levels
   * - L14
     - 1,791 design-repair buffers at the slice's placement were not read by their nets.
     - low
     - Read by the start of their chains: one group (307 buffers, the commit data mux to the
       commit register at the east pin edge) is caused by where a cell stands; the others serve
       high-fanout nets across the block. No change was made (the register would carry the same
       distance on its output to the edge).
     - ``make cell-growth``, ``runs/slice_recovery.rst`` (Design repair at placement)
   * - L15
     - Release 1.2's top delivered ``rst_n`` to ``u_slice2`` at 40.4 ps and to ``u_slice0`` at
       52.8 ps at the fast corner, against a budget of 59 ps, so the slice's own sign-off read those
       paths up to 18.6 ps later than the block drives them. The budget had been drawn from one
       layout's arrival less 10 ps, the slice did not need it (hold slack +30.6 ps from the pin
       with 0), and the top's hold repair did not know it, because the slice's timing views hold no
       input delay. No check compared the arrivals with the budgets.
     - medium
     - Budgets only where the slice needs them: ``arr_*`` keeps 16 ps, ``cmt_credit``, ``rst_n``
       and ``bist_start`` take 0. The views carry each input's budget as a floor on its hold check,
       so the top's hold repair and sign-off hold it at every pin. ``make slice-budgets`` fails on
       any input of the four placements before its budget at any corner, and fails on release
       1.2's files with 11 inputs.
     - ``make slice-budgets`` in ``make signoff``, ``make slice-budgets-bad``,
       ``runs/slice_input_budgets.rst`` (Release 1.3)
   * - L16
     - Release 1.2's top drove all eight scan inputs of ``u_slice2`` straight from its ``scan_in``
       ports, 5.6 ps before the slice's mean clock arrival at the fast corner on ``scan_in[7]``,
       against the default budget of 0. The slice's view asked no more than 72.6 ps before the mean,
       so nothing was repaired.
     - low
     - The views carry the budget of 0 as well, and the top's hold repair puts delay cells on those
       paths: the top now carries four hold buffers from its ``scan_in`` ports into
       ``u_slice2`` (``make cell-growth``), and flat timing gives that slice's scan inputs +7.1 ps at the
       fast corner (``scan_in[4]``).
     - ``make slice-budgets``, top sign-off ``slack``, ``runs/slice_input_budgets.rst``
   * - L17
     - Neither level had spare cells, so any logic fault found after the masks are made would need
       every base layer of the die again.
     - high
     - Groups of spare gates, one scan flop and tie cells on a regular lattice at both levels,
       denser over the logic where changes are expected, with a group added next to any register
       left farther than 30 um (slice) or 40 um (top) from a whole group at placement. The flops
       hang on the clock tree and the scan chains, the gates are tied and unloaded, and both lists
       are hand-off views with their check. The slice has 69 groups (828 cells, 94.6 um2, 1.47% of its
       standard-cell area) and the top 78 (1,092 cells, 120.5 um2, 1.20%); no register is farther than
       28.7 um (slice) or 38.9 um (top) from a whole group. Every spare flop of the top hangs on
       ``clk``, and the top's own placed cells rose to 45,229 without the spares, a listed miss.
     - ``make handoff`` (spare lists), ``make handoff-bad``, ``make cell-growth``,
       ``runs/spares.rst``, doc/floorplan.rst and doc/floorplan_top.rst (Spare cells)

