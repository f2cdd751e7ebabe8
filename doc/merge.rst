Commit merge and register block
===============================

The merge (``rob_merge``) collects the commit streams of the four slices and drives the commit
port on the east edge. The register block (``rob_regs``) is the AXI4-Lite slave on ``reg_clk``,
and the counters (``rob_counters``) count the block's events in the core domain. Their ports are
listed in the section Top units. The register map and the behaviour seen at the ports are those
of the chapter Interface.

Merge
-----

Input buffers
~~~~~~~~~~~~~

Each slice has its own input buffer, a ring of ``MERGE_DEPTH`` slots. A slot holds one commit
beat of 633 bits: the 512-bit payload, the 118 bits of header, ``first``, ``last`` and
``drained``. Every beat carries the header, so a slot never depends on another.

The slots are written straight from the slice's commit bus, which comes from the slice's commit
register (edge 7 of the latency budget). A beat is written into the slot under the ring's write
pointer at the edge that follows (edge 8), whatever the state of the output. The write enable of
a slot is the slice's valid bit and a registered pointer bit, so nothing from the output side lies
on the long wires of the commit bus. A full bit per slot and a one-hot read pointer mark the
oldest beat of each ring.

Credits
~~~~~~~

A slice sends a beat only against a credit. It starts with ``MERGE_DEPTH`` credits, spends one
for each beat, and sends the first beat of a packet only when it holds a credit for every beat of
that packet. The beats of a packet therefore arrive in consecutive cycles, and a ring never
overflows.

``slice_credit[k]`` is a register that is high for one cycle for each beat that leaves the ring of
slice ``k``. It rises at the edge at which the beat is loaded into the output register.

Arbitration
~~~~~~~~~~~

The grant is decided from registers alone: the full bits of the rings, the packet state and the
round-robin pointer. ``cm_ready`` does not take part in the choice, and only decides whether the
output register loads.

When no packet is part-way out, the grant goes to the first slice in round-robin order whose ring
holds a beat, starting with the slice after the one that started the last packet. Once a first
beat without ``last`` has been loaded, only that slice is granted until its ``last`` beat has been
loaded, so the beats of one packet leave in consecutive transfers. A slice whose next beat has not
arrived yet holds the output idle rather than let another packet in.

While ``stop`` is high, no new packet is granted. A packet that is part-way out is finished.
``idle`` is high when ``cm_valid`` is low and no packet is part-way out.

Output
~~~~~~

The output register drives ``cm_valid`` and every ``cm_`` field (edge 9). It loads when
``cm_valid`` is low or ``cm_ready`` is high, and otherwise holds the beat unchanged. Its input is
a one-hot AND-OR over the twenty slots (four rings of ``MERGE_DEPTH`` = 5), selected by the grant and each ring's read pointer. The
register is a port register, so it is not clock gated.

A beat that reaches an empty ring while the output register is empty or transferring is on
``cm_`` one cycle after it was written into its slot. With ``cm_ready`` high the merge sends one
beat per cycle, from one slice or from several, with no idle cycle between packets.

``evt_early_commit`` and ``evt_drain`` are registers that pulse for one cycle after the ``last``
beat of a packet transfers on the commit port, chosen by the packet's ``drained`` bit.

Buffer depth
~~~~~~~~~~~~

The depth is set by the credit loop of a single slice. A credit spent by a beat at the slice's
commit register (edge 7) returns as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - The slice's commit register sends the beat and spends the credit.
   * - 1
     - The beat is written into its slot.
   * - 2
     - The beat is loaded into the output register, and ``slice_credit`` rises.
   * - 3
     - The slice's credit counter counts the pulse.
   * - 4
     - The commit register can send a beat on the returned credit.

A slice whose credit counter is registered before its send decision therefore has a loop of four
cycles. A slice that adds the pulse on ``cmt_credit[0]`` into the send decision of the cycle in
which it arrives can send at edge 3, a loop of three cycles. One beat per cycle needs as many
credits as the loop is long. A two-beat packet also needs the credit of its second beat one cycle
early, so the depth for full rate is the loop length for one-beat packets and one more for
two-beat packets. The rates that follow from the credit rule for one slice that sends packets of a
single length with ``cm_ready`` high are these.

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - Loop of 4, one beat
     - Loop of 4, two beats
     - Loop of 3, one beat
     - Loop of 3, two beats
   * - 3
     - 75%
     - 50%
     - 100%
     - 67%
   * - 4
     - 100%
     - 80%
     - 100%
     - 100%
   * - 5
     - 100%
     - 100%
     - 100%
     - 100%

With ``MERGE_DEPTH`` of 4, one slice sustains one beat per cycle for packets of one and two beats
only when it counts a credit pulse in the cycle in which the pulse arrives. A depth of 3 is enough
for one-beat packets alone, and is not used because two-beat packets of one origin would then run
at two thirds of the beat rate.

The merge holds 20 x 633 = 12,660 bits in its rings and 634 in the output register (the
``drained`` bit of the beat on the port is kept for the event outputs). Each slot holds its value
through a load enable. Without a clock gate per slot, every ring bit needs a hold multiplexer of
its own, which roughly doubles the cell count of the rings.

Reset
~~~~~

While ``rst_n`` is low, every ring is emptied, ``cm_valid`` and ``slice_credit`` are low, ``idle``
is high and the round-robin pointer returns to slice 0. A beat on the port when the reset starts
is dropped with its packet. ``rst_n`` is low during a core reset and during the flush
that starts a BIST run.

The slices restart with ``MERGE_DEPTH`` credits, so they must leave reset at the same edge as the
merge or later. A slice that sent a beat while the merge was still in reset would lose that credit
for good.

Counters
--------

The nine counters are 32 bits wide, count in the ``clk`` domain and wrap. They are ordered as in
the register map, from ``ARRIVALS`` to ``DISCARDS``. The event inputs and ``clear`` are registered
in the counter block before they are added, because the merge's events come from the east strip.
Every count therefore follows its event by one cycle. ``PARKS`` adds the number of bits set on
``evt_park`` in the cycle, so several slices can park in the same cycle.

A ``clear`` pulse sets every counter to zero. An event presented in the same cycle as the pulse is
not counted, and events from the next cycle on are. ``rst_n`` of the counters is the core reset
alone, so the counters keep their values through a BIST run.

Register block
--------------

AXI4-Lite handling
~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time, and the write and read sides run independently
of each other. Every ready and valid output and ``axil_rdata`` is a register on ``reg_clk``.
``axil_bresp`` and ``axil_rresp`` are tied to OKAY.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - Write address and write data taken
     - Any edge with the channel's valid and ready high. The two channels are taken in either
       order or at the same edge, and each ready falls once its channel has been taken.
   * - Write performed, ``axil_bvalid`` rises
     - The first edge after both channels have been taken.
   * - ``axil_awready`` and ``axil_wready`` rise again
     - The edge at which the response is taken.
   * - Read address taken, ``axil_rdata`` loaded, ``axil_rvalid`` rises
     - The same edge. ``axil_arready`` falls.
   * - ``axil_arready`` rises again
     - The edge at which the read data is taken.

A write therefore takes at least three cycles and a read at least two. The address is decoded
when it is taken, and a write with ``axil_wstrb`` other than ``4'b1111`` or to an unmapped address
gets its response without changing anything.

A read returns the register contents at the edge at which its address is taken. A write changes
its register at the edge at which ``axil_bvalid`` rises. A read of a register that is being
written therefore returns the old value when its address is taken at that edge or earlier, and
the new value when it is taken later. When ``core_reset`` is high in the cycle in which a write of
1 to ``STATUS.CORE_RESET`` is performed, the bit stays set.

Clock domains
~~~~~~~~~~~~~

``reg_clk`` is ``clk`` divided by two with rising edges aligned, and the two are timed as one
synchronous pair. Signals cross between the domains directly, without synchronizers, and a path
from ``clk`` to ``reg_clk`` is timed over one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Rule
   * - ``credit_limit``
     - register to core
     - The ``CONFIG`` register, read by the admission logic directly.
   * - ``ctrl_write``, ``ctrl_wdata``
     - register to core
     - ``ctrl_write`` is high for one ``reg_clk`` cycle per CTRL write, which is two ``clk``
       cycles, so the core acts on its rising edge. ``ctrl_wdata`` is the held write data and
       stays unchanged while ``ctrl_write`` is high.
   * - ``core_reset``
     - core to register
     - High for at least two ``clk`` cycles, so at least one ``reg_clk`` edge sees it.
   * - ``status_*``, ``ctrl_open``, ``counters``
     - core to register
     - Sampled into ``axil_rdata`` at the edge at which the read address is taken.

Because reads take the core registers directly, a read during a core reset returns what those
registers hold in reset. The counters and ``CTRL.OPEN`` are then zero, as the register map
requires.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Merge
     - Counters
     - Register block
   * - ``rst_n``, core reset
     - Emptied
     - Zeroed
     - ``STATUS.CORE_RESET`` set through ``core_reset``
   * - BIST flush
     - Emptied
     - Kept
     - ``STATUS.CORE_RESET`` set through ``core_reset``
   * - ``reg_rst_n``
     - Not affected
     - Not affected
     - Access in progress abandoned, ``CONFIG`` to 24, ``STATUS.CORE_RESET`` cleared,
       ``ctrl_write`` low

While ``reg_rst_n`` is low, ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``
and ``axil_rvalid`` are low from the first ``reg_clk`` edge of the reset. The ready outputs rise at
the first edge at which ``reg_rst_n`` is high. An access offered in the first cycle after the
reset is therefore taken at the following edge. ``credit_limit`` is 24 from the first edge of the
reset, so the core runs on the default while the register block is in reset. A core reset alone
does not touch ``CONFIG``.
