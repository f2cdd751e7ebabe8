Accumulate reorder buffer
=========================

The block receives the remote accumulates of one 400 Gb/s NIC port after adaptive routing has
reordered them, and releases them to the host atomic unit so that accumulates of one origin whose
ranges overlap land in origin order. An accumulate that overlaps nothing older, and whose
predecessor has arrived, is released at once. It is built in ASAP7 at 853 ps (1.171875 GHz) and is
placed twice per die. What is seen at its ports and registers is specified in :doc:`interface`.
This document is the plan of the implementation: levels, clocks, data flow and sizes. The units
are described in :doc:`top`, :doc:`slice` and :doc:`merge`, the floorplans in :doc:`floorplan`
and :doc:`floorplan_top`, and the constraints in :doc:`constraints`.

.. toctree::
   :maxdepth: 1

   interface
   top
   slice
   merge
   floorplan
   floorplan_top
   constraints
   models
   verification
   design_review
   integration
   release_notes

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Macros
   * - Partition
     - ``rob_slice``
     - four times, orientation R0, in a 2 x 2 array
     - two fakeram7_64x256 (the payload of the parked entries)
   * - Top
     - ``rob_top``
     - once
     - four fakeram7_2048x39 (the window table)

The top's own logic lies in a west strip (ingress, window table, admission, steering, NACK,
registers, BIST control) and an east strip (the merge and the commit pins). Data flows from west
to east through the slice array.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 853 ps
     - The core: every slice and most of the top.
   * - ``reg_clk``
     - 1,706 ps
     - The AXI4-Lite register block.

``reg_clk`` is ``clk`` divided by two outside the block, with rising edges aligned at the ports.
The two clocks are timed as one synchronous pair, so signals cross between them directly, with no
synchronizer. A level in the ``reg_clk`` domain is seen by ``clk`` logic for two cycles, so a
register write reaches the core as a level that the core turns into one pulse by edge detection.
An event of the core that the register block must see is held for at least two ``clk`` cycles.

The timing modes are ``func``, ``shift`` (both clocks at 5 ns with ``scan_en`` high) and ``bist``
(as ``func``, with the select register ``bist_active`` of every macro wrapper held at 1). Every
flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

Data flow and latency
---------------------

A header accepted at edge 0 is read from the window table at edge 1, classified at edge 2 and
recorded at edge 3, where admission is decided. The steering register sends it on its row bus at
edge 4. The slice takes it at edge 5, decides between commit and park at edge 6 and drives its
commit bus at edge 7. The merge takes the beat at edge 8 and drives ``cm_*`` at edge 9, one cycle
inside the 10 that an early commit is allowed. The payload waits once, in the buffer after
admission, while its header passes the window stages. :doc:`top` gives the stage contents.

Sizes
-----

The number of parked entries of a slice, ``ENTRIES``, was set from the first synthesis of the slice
to come nearest the planned 26,000 cells.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Slice cells at the first synthesis
     - Registers
   * - 32
     - 32,960
     - 12,661
   * - 24 (chosen)
     - 27,084
     - 10,723

The merge holds ``MERGE_DEPTH`` beats for each slice. A beat's credit returns to its slice four
cycles after the slice sent it, and a two-beat packet needs one credit more, so five slots keep one
slice at one beat a cycle (:doc:`merge`).

The top's own logic is planned at 34,000 cells. The flip-flops below are those of the frozen RTL,
every register kept, and the other cells are counted at the rate per bit that the synthesis of that
RTL gives for each structure. The flip-flops have an inverted output only, so a register bit that
leaves for a port or a slice pin takes one inverter. The merge is the largest part. Each of its
slots has a clock gate of its own, so a slot bit needs no hold multiplexer, but each bit of the
output register selects from all twenty slots.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
     - Derivation
   * - Merge input buffers
     - 12,660
     - 12,700
     - 4 slices x 5 beats x 633 bits, and 20 clock gates
   * - Merge output register
     - 633
     - 7,750
     - one-hot select of 20 slots at about 10 gates a bit, and 633 inverters to ``cm_*``
   * - Merge control
     - 74
     - 300
     - full bits, ring pointers, grant, credits and events
   * - Ingress port register
     - 640
     - 700
     - 633 port bits and the framing state
   * - Buffer after admission
     - 3,801
     - 4,500
     - 6 x 631 bits and 15 of control, 6 clock gates
   * - Steering
     - 770
     - 4,300
     - head select of 6 slots at about 4 gates a bit, result queue, steering register, and an
       inverter for each bit of the arrival buses
   * - Window table logic
     - 238
     - 1,200
     - classification, update and bypass, and the macros' port logic
   * - Admission, core control, register block
     - 172
     - 850
     - credit counts, reset and BIST sequence, AXI4-Lite slave
   * - Counters
     - 305
     - 1,100
     - nine 32-bit counters and their registered events
   * - BIST control
     - 112
     - 600
     - four march engines and their selects
   * - Top's own logic
     - 19,405
     - 34,000
     -

The synthesis of the frozen RTL (``make synth-top``) gives 33,841 cells and 19,405 registers. The
layout adds about a third as many cells again for scan, port buffers, tie cells, design and timing
repair, the clock trees and hold, so the top of release 1.2 holds 45,060 placed cells (release
1.1.1: 45,145, release 1.1: 45,010); release 1.0 held 53,842 (``runs/cell_growth.rst``,
``runs/area_recovery.rst``). The slice's 27,901 synthesized cells become 33,393 placed cells in
release 1.2 (36,488 before, ``runs/slice_recovery.rst``).

The outlines below are those of the built floorplans. The slice's width follows from its
synthesized cells, scan flops included, at 56% of the core clear of its two macros and their halos.
The top's outline follows from the slice array and the strips on either side of it
(:doc:`floorplan_top`), so its own cells fill less of its free core.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Cells at the start
     - Starting utilization
   * - ``rob_slice``
     - 107.904 x 129.600
     - 13,984
     - 5,757 um2 in 10,187 um2 clear of the macros
     - 56.5%
   * - ``rob_top``
     - 410.688 x 282.690, slice array 221.952 x 265.344
     - 116,097
     - 8,766 um2 in 42,155 um2 clear of the slices and macros
     - 20.8%

The figures come from ``make targets`` on the floorplans of commit ``f6fe463``.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``19a55cb``, the last change being the reset of the commit stream's
framing bits that the gate-level reset check called for. A later change needs a reason from a
report, a review or a failing test, and is recorded in :doc:`design_review` or ``runs/``.

Partition boundary
------------------

Each of the four ``rob_slice`` instances is identical and is placed in orientation R0. Slice ``k``
serves the origins with ``origin[1:0] == k``. Slices 0 and 1 form the north row and slices 2 and 3
the south row, with slices 0 and 2 in the west column. Data enters a slice on its west edge and
leaves on its east edge. A slice in the west column passes the row's arrival bus through to its
east neighbour, and a slice in the east column passes its west neighbour's commit bus through to
the merge. Returns to the top run the other way. Every pass-through is a buffered wire with no
register, and a bus that is meant for the slice itself or for its neighbour carries one valid bit
for each, so that a slice takes bit 0 and forwards bit 1 as its neighbour's bit 0. The parameters
below live in ``rob_pkg``, and the slice is instantiated without parameter overrides.

.. list-table:: Package parameters
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``ENTRIES``
     - 24
     - Parked entries per slice.
   * - ``MERGE_DEPTH``
     - 5
     - Beats of the merge's input buffer for each slice, and the slice's commit credits.
   * - ``SLICE_CHAINS``
     - 4
     - Scan chains of one slice.

.. list-table:: Slice ports, west edge
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rst_n``
     - 1
     - in
     - Slice reset, active low, synchronous, driven from a register of the top. Low during a core
       reset and during the flush that starts a BIST run.
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - As the top's ports.
   * - ``bist_start``
     - 1
     - in
     - One-cycle pulse that starts the slice's two BIST engines.
   * - ``arr_valid``
     - 2
     - in
     - Bit 0: the beat on the arrival bus is for this slice. Bit 1: it is for the east neighbour.
   * - ``arr_first``, ``arr_last``
     - 1 each
     - in
     - Packet framing. The beats of one packet come in consecutive cycles.
   * - ``arr_data``
     - 512
     - in
     - Payload beat.
   * - ``arr_origin``, ``arr_seq``, ``arr_pred``, ``arr_pred_valid``, ``arr_line``, ``arr_mask``,
       ``arr_opcode``
     - 12, 14, 14, 1, 57, 16, 4
     - in
     - Header, valid with ``arr_first``.
   * - ``arr_credited``
     - 1
     - in
     - The packet was admitted against a credit. Valid with ``arr_first``.
   * - ``arr_edge``
     - 14
     - in
     - The edge of the packet's origin after the packet was recorded. Valid with ``arr_first``.
   * - ``cmt_fwd_in_*``
     - as ``cmt_*``
     - in
     - The west neighbour's commit bus. Tied low at the west column.
   * - ``scan_in``
     - 8
     - in
     - Bits 3 to 0: this slice's chains. Bits 7 to 4: the east neighbour's.
   * - ``scan_out``
     - 8
     - out
     - Bits 3 to 0: this slice's chains. Bits 7 to 4: ``scan_ret`` from the east edge.
   * - ``ret_credit``
     - 2
     - out
     - Bit 0: one-cycle pulse when a credited entry of this slice leaves (the last beat of the
       packet is issued). Bit 1: ``ret_credit_in``.
   * - ``ret_hold``
     - 2
     - out
     - Bit 0: this slice asks the top to start no new packet. Bit 1: ``ret_hold_in``.
   * - ``ret_park``
     - 2
     - out
     - Bit 0: one-cycle pulse for each packet parked. Bit 1: ``ret_park_in``.
   * - ``ret_bist_busy``
     - 2
     - out
     - Bit 0: this slice's BIST engines are running. Bit 1: ``ret_bist_busy_in``.
   * - ``ret_bist_fail``
     - 4
     - out
     - Bits 1 and 0: this slice's payload macros 1 and 0 failed in the last run. Bits 3 and 2:
       ``ret_bist_fail_in``.
   * - ``cmt_credit_fwd``
     - 2
     - out
     - ``{1'b0, cmt_credit[1]}``.

.. list-table:: Slice ports, east edge
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``arr_fwd_valid``
     - 2
     - out
     - ``{1'b0, arr_valid[1]}``.
   * - ``arr_fwd_*``
     - as ``arr_*``
     - out
     - The arrival bus, passed through.
   * - ``rst_n_fwd``, ``test_mode_fwd``, ``scan_en_fwd``, ``bist_start_fwd``
     - 1 each
     - out
     - Passed through.
   * - ``scan_fwd``
     - 4
     - out
     - ``scan_in[7:4]``.
   * - ``scan_ret``
     - 4
     - in
     - The east neighbour's ``scan_out[3:0]``. Tied low at the east column.
   * - ``cmt_valid``, ``cmt_first``, ``cmt_last``, ``cmt_drained``, ``cmt_data``, ``cmt_origin``,
       ``cmt_seq``, ``cmt_pred``, ``cmt_pred_valid``, ``cmt_line``, ``cmt_mask``, ``cmt_opcode``
     - 1, 1, 1, 1, 512, 12, 14, 14, 1, 57, 16, 4
     - out
     - This slice's commit bus, driven from the slice's commit register. ``cmt_drained`` marks a
       packet that was parked. Every beat carries the header, and the beats of one packet follow
       in consecutive cycles.
   * - ``cmt_fwd_out_*``
     - as ``cmt_*``
     - out
     - ``cmt_fwd_in_*`` passed through.
   * - ``cmt_credit``
     - 2
     - in
     - Bit 0: one-cycle pulse from the merge for each beat of this slice that left its input
       buffer. Bit 1: the same for the west neighbour.
   * - ``ret_credit_in``, ``ret_hold_in``, ``ret_park_in``, ``ret_bist_busy_in``
     - 1 each
     - in
     - Bit 0 of the east neighbour's return outputs. Tied low at the east column.
   * - ``ret_bist_fail_in``
     - 2
     - in
     - Bits 1 and 0 of the east neighbour's ``ret_bist_fail``. Tied low at the east column.

The clock ``clk`` enters each slice on its own pin from the top's clock tree.

Flow control across the boundary:

- Arrivals. The top samples ``ret_hold`` into a register every cycle, and starts a new packet for a
  slice only while that register is low. It always sends the rest of a packet that it has started.
  After the edge at which a slice's ``ret_hold`` register rises, at most three more beats reach
  that slice, and the slice must take them.
- Commits. A slice starts with ``MERGE_DEPTH`` credits, spends one for each beat that it sends,
  and regains one for each pulse on ``cmt_credit[0]``. It sends a packet's first beat only when it
  holds a credit for every beat of the packet.
- Admission credits. The top keeps a count of credited entries in use for each slice. It raises
  the count when it admits a credited packet and lowers it on each ``ret_credit`` pulse.


Power
-----

The static IR-drop limit is 3% of the supply per rail at 1.25 times the peak workload's power.
Drop is linear in current, so this is 2.4% at the simulated power, shared as 1.6% for the top's
grid and 0.8% inside a slice, since the two add. In the block, current enters a slice's M6 straps
only where the top's M7 straps cross them, so the slice's own IR analysis is fed at those crossing
points. The SRAM models carry no power, so 4 mW is counted for each fakeram7_64x256 and 3 mW for
each fakeram7_2048x39.
