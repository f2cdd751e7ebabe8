Accumulate reorder buffer
=========================

.. This file is being written. The sections below fix the partition boundary that the top and the
   slice are built against.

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

Top units
---------

The merge, the register block and the counters are separate units of the top with these ports.

.. code-block:: systemverilog

   module rob_merge import rob_pkg::*; (
     input  logic clk,
     input  logic rst_n,                                   // core reset or BIST flush, synchronous, active low
     input  logic test_mode,                               // opens the slots' clock gates
     input  logic [3:0] slice_valid,                        // slice k's commit bus, straight from its cmt_* pins
     input  logic [3:0] slice_first,
     input  logic [3:0] slice_last,
     input  logic [3:0] slice_drained,
     input  logic [3:0][DATA_BITS-1:0] slice_data,
     input  logic [3:0][ORIGIN_BITS-1:0] slice_origin,
     input  logic [3:0][SEQ_BITS-1:0] slice_seq,
     input  logic [3:0][SEQ_BITS-1:0] slice_pred,
     input  logic [3:0] slice_pred_valid,
     input  logic [3:0][LINE_BITS-1:0] slice_line,
     input  logic [3:0][MASK_BITS-1:0] slice_mask,
     input  logic [3:0][OPCODE_BITS-1:0] slice_opcode,
     output logic [3:0] slice_credit,                       // from a register: one pulse per beat that left slice k's input buffer
     input  logic stop,                                     // start no new packet on cm_
     output logic idle,                                     // cm_valid low and no packet part-way out
     output logic cm_valid,
     input  logic cm_ready,
     output logic cm_first,
     output logic cm_last,
     output logic [DATA_BITS-1:0] cm_data,
     output logic [ORIGIN_BITS-1:0] cm_origin,
     output logic [SEQ_BITS-1:0] cm_seq,
     output logic [SEQ_BITS-1:0] cm_pred,
     output logic cm_pred_valid,
     output logic [LINE_BITS-1:0] cm_line,
     output logic [MASK_BITS-1:0] cm_mask,
     output logic [OPCODE_BITS-1:0] cm_opcode,
     output logic evt_early_commit,                         // one pulse when the last beat of a packet that was not drained transfers
     output logic evt_drain                                 // the same for a drained packet
   );

   module rob_regs (
     input  logic reg_clk,
     input  logic reg_rst_n,
     // the top's axil_* ports, widths as doc/interface.rst
     input  logic axil_awvalid, output logic axil_awready, input logic [11:0] axil_awaddr,
     input  logic axil_wvalid, output logic axil_wready, input logic [31:0] axil_wdata, input logic [3:0] axil_wstrb,
     output logic axil_bvalid, input logic axil_bready, output logic [1:0] axil_bresp,
     input  logic axil_arvalid, output logic axil_arready, input logic [11:0] axil_araddr,
     output logic axil_rvalid, input logic axil_rready, output logic [31:0] axil_rdata, output logic [1:0] axil_rresp,
     output logic ctrl_write,                               // reg_clk register: high for exactly one reg_clk cycle per accepted CTRL write
     output logic [2:0] ctrl_wdata,                         // CTRL bits 2..0 of that write, held with ctrl_write
     output logic [5:0] credit_limit,                       // CONFIG.CREDIT_LIMIT, a reg_clk register, reset value 32
     input  logic core_reset,                               // clk-domain register: high for at least two clk cycles for each core reset or BIST start
     input  logic status_init,
     input  logic status_bist_busy,
     input  logic status_bist_done,
     input  logic status_bist_fail,
     input  logic [11:0] status_bist_map,
     input  logic ctrl_open,
     input  logic [9*32-1:0] counters                       // clk-domain registers; counter n (address 0x010 + 4n) at [32n+31:32n]
   );

   module rob_counters (
     input  logic clk,
     input  logic rst_n,                                    // the core reset alone (not the BIST flush): counters survive BIST
     input  logic clear,                                    // one clk pulse per COUNT_CLEAR write
     input  logic evt_arrival,
     input  logic evt_early_commit,
     input  logic [3:0] evt_park,                           // one bit per slice, several can pulse together
     input  logic evt_drain,
     input  logic evt_nack_window,
     input  logic evt_nack_credit,
     input  logic evt_duplicate,
     input  logic evt_stall,
     input  logic evt_discard,
     output logic [9*32-1:0] counters                       // order: ARRIVALS, EARLY_COMMITS, PARKS, DRAINS, NACK_WINDOW, NACK_CREDIT, DUPLICATES, STALLS, DISCARDS
   );

clk and reg_clk are one synchronous pair: reg_clk = clk / 2 with rising edges aligned, so signals cross between them directly, with no synchronizer, and are timed as ordinary paths. A reg_clk-domain level is seen by clk-domain logic for two clk cycles, so clk-domain logic turns `ctrl_write` into a single pulse by edge detection (that is done in rob_core_ctrl, owned by the top's engineer). A clk-domain event that the reg_clk domain must see is held for at least two clk cycles.
