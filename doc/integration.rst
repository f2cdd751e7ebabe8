Integration notes
=================

The block is a hard macro, ``rob_top``, placed once for each of the NIC's two ports. It is handed
over as GDS, an abstract LEF, Liberty views for the slow, typical and fast corners, a netlist, SPEF
and the SDC of each mode, all built by ``make`` from this repository.

Clocks
------

``clk`` and ``reg_clk`` must come from one source, with ``reg_clk`` divided by two and its rising
edges aligned with those of ``clk`` at the block's pins. The block times paths between them as
synchronous and has no synchronizer between them, so a skew between the two pins beyond the
uncertainty of the SDC is not allowed. Both pins are on the south edge.

Resets
------

Both resets are synchronous and active low, and each must be held for at least four cycles of its
own clock. At power-up both are applied. After ``rst_n`` rises the block initializes its window
table for 2,048 cycles (``STATUS.INIT``), and then accepts and discards packets until ``CTRL.OPEN``
is written.

A core reset, and a BIST run, is a connection reset for every origin. Before software writes
``CTRL.OPEN`` it must have the transport drop every packet sent before the reset, restart each
origin at sequence 0 and resend every accumulate that was not committed. ``STATUS.CORE_RESET``
records that such a reset happened, and only a register reset or a write of 1 clears it.

A register reset alone leaves the core running and returns ``CONFIG`` to its default.

Receive pipeline and transport
------------------------------

The ingress stream must frame packets with ``in_first`` and ``in_last`` and send one beat for each
line half that the mask touches, lower half first. Every NACK must be answered by sending the packet
again. Duplicates are dropped silently. The receive pipeline sits next to the west edge: the
ingress and NACK ports have 341 ps and 384 ps of the cycle outside the block.

Atomic unit
-----------

The atomic unit must apply a commit packet only when its ``cm_last`` beat has transferred, and must
discard a packet that is followed by ``cm_first`` before its ``cm_last``, which happens only across
a core reset. The commit ports have 427 ps of the cycle outside the block, because the unit lies
across the die.

Memory BIST
-----------

BIST is started by writing ``CTRL.BIST_START``. It waits for the commit packet in progress, acts as
a core reset, tests all twelve macros, and initializes the window table. Software waits for
``STATUS.BIST_BUSY`` and then ``STATUS.INIT`` to fall, reads ``BIST_FAIL`` and ``BIST_MAP``, and
reopens the ingress as after a core reset.

Test
----

Scan has 24 chains: 16 through the slices, seven in the top on ``clk`` and one in the top on
``reg_clk``. Shift runs at 200 MHz with ``scan_en`` high. ``test_mode`` holds every clock gate open
and must be high during scan and low in functional operation.

Physical
--------

The block is a rectangle with its signal pins on the west (ingress, NACK), east (commit) and south
(AXI4-Lite, test, clocks, resets) edges. It routes signals on M1 to M7 and uses M8 and M9 for power
only. Supply enters through bumps on a 50 um pitch with VDD and VSS alternating over the whole
block, and the block's M9 mesh lies under them. The bump coordinates used for its IR analysis are
written by the floorplan step.
