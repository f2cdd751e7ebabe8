Verification
============

The testbench ``rob_tb`` checks ``rob_top`` at its ports against the chapter Interface. It
instantiates the design once, as ``dut``, drives the ingress stream, ``cm_ready`` and the register
port, and compares everything that the design returns with a reference model held in the bench. It
was written from the interface specification alone. Each run is selected with ``+test=NAME``, runs
under a watchdog, and ends with the line ``BENCH PASS`` or ``BENCH FAIL``. The bench uses no DPI,
writes no files and sets no parameter of the design.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (0.853 ns when it is absent). ``reg_clk`` toggles on
every rising edge of ``clk``, so it is ``clk`` divided by two with rising edges aligned. Every
input is driven, and every output sampled, at the falling edge of ``clk``. A transfer is therefore
known half a cycle before the edge that makes it, and no input changes at a clock edge in RTL or in
gate-level simulation.

Both resets are low at power-up. ``reg_rst_n`` is released after six ``reg_clk`` cycles and
``rst_n`` after 24 ``clk`` cycles, so ``STATUS.CORE_RESET`` reads as set. No output is judged
before the first edge with its reset low, because gate-level runs start from random states.

The transport sends packets from a queue. Header fields on beats other than the first, and every
input while ``in_valid`` is low, carry random values, and so does ``in_pred`` when
``in_pred_valid`` is low. ``in_valid`` is never withdrawn before ``in_ready``. A NACKed packet is
sent again after a delay, in turn with new packets so that neither starves the other. After a core
reset or BIST every origin numbers from 0 again and nothing sent before is sent again. The
initiator gives each packet the newest earlier sequence number of its origin whose line and mask
overlap it, and the runs then send packets out of sequence order.

``cm_ready`` is held high, held low, or drawn at random with occasional runs of 8 to 60 low cycles.
The register master keeps one read and one write in flight. ``AWVALID`` and ``WVALID`` rise
together or one to three cycles apart in either order, and ``BREADY`` and ``RREADY`` follow the
response by zero to two cycles.

The reference model keeps the edge and the 64-bit bitmap of every origin and classifies each header
accepted while the ingress is open, in order of acceptance. It runs 40 cycles behind the ports, so
every NACK that a header can cause has been seen when the header is classified. Whether a packet
whose predecessor has not passed is admitted or NACKed depends on credits that the ports do not
show. The model admits it for certain while fewer than ``CREDIT_LIMIT`` credited packets of its
slice are outstanding, and expects a NACK for certain at ``CREDIT_LIMIT + 7`` or with
``CREDIT_LIMIT`` 0. In between, the NACK port decides. An admitted packet stays outstanding until
its ``cm_last`` transfers.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Payload and header
     - Every commit beat equals the beat received, and every beat carries the packet's header.
       With ``pred_valid`` low, ``cm_pred`` may be the value received or zero.
   * - Exactly once
     - Every commit is of an outstanding admitted packet. When a run ends, every admitted packet
       has been committed.
   * - Commit order
     - When a packet's first beat transfers, no outstanding packet blocks it, and the edge of its
       origin lies beyond its predecessor unless the predecessor had passed at admission.
   * - Framing
     - ``cm_first`` marks the first beat and ``cm_last`` the beat that the mask calls for, with no
       beat of another packet between them.
   * - Early commit
     - A packet admitted with its predecessor passed, while no other packet is outstanding and
       ``cm_ready`` stays high, raises ``cm_valid`` with its first beat at most 10 edges after the
       edge that accepted its header. A run may name further packets for this check.
   * - NACK
     - Every packet beyond the window, and every packet that must be refused for lack of a credit,
       gets exactly one NACK, in order of acceptance and within 24 cycles. No other packet gets
       one, and ``nack_valid`` is never high in two consecutive cycles.
   * - Credits
     - No packet is NACKed for lack of a credit while fewer than ``CREDIT_LIMIT`` credited packets
       of its slice are outstanding, and never more than ``CREDIT_LIMIT + 7`` are.
   * - Valid and ready
     - ``cm_valid`` and its beat, ``BVALID`` with ``BRESP`` and ``RVALID`` with ``RDATA`` stay
       unchanged until taken. No response comes without its request, and every response is OKAY.
   * - Resets
     - ``in_ready``, ``nack_valid`` and ``cm_valid`` are low from the second edge with ``rst_n``
       low, and the AXI4-Lite ready and valid outputs from the second edge with ``reg_rst_n`` low.
       ``in_ready`` stays low for 2,047 to 2,064 cycles after ``rst_n`` rises.
   * - Header slot
     - Every header accepted while the ingress is open falls on the same parity of ``clk`` as the
       first one since the last core reset or BIST.
   * - Unknown values
     - In four-state simulation no control output and no read data is unknown once its reset has
       acted.
   * - Counters
     - After traffic stops, ``ARRIVALS``, ``NACK_WINDOW``, ``NACK_CREDIT``, ``DUPLICATES``,
       ``STALLS`` and ``DISCARDS`` equal the model's counts. ``EARLY_COMMITS`` and ``DRAINS`` add up
       to the packets committed and lie within what the model allows, and ``PARKS`` equals
       ``DRAINS`` unless a BIST flushed parked packets. ``ARRIVALS`` equals the sum of
       ``EARLY_COMMITS``, ``DRAINS``, ``NACK_WINDOW``, ``NACK_CREDIT`` and ``DUPLICATES``.
   * - Watchdog
     - A run that has not ended after 40,000 cycles (160,000 for ``wrap``, 80,000 for ``bist``)
       fails.

A packet whose predecessor has passed but which an outstanding packet blocks at its header may park
or commit at once, depending on whether its blocker has left the slice when it is decided. The
counter checks allow either, and the commit order check holds in both cases.

Runs
----

Every run starts with four isolated packets (two in ``reg_reset``, ``wrap``, ``swap`` and
``bist``), which exercise the early-commit check.

.. list-table::
   :header-rows: 1
   :widths: 13 47 28 12

   * - Run
     - Drives
     - Checks beyond the common ones
     - Findings
   * - ``workload``
     - Single-beat packets back to back from 48 origins over all four slices. Each origin writes
       four words of one half of one line, so nearly every packet overlaps the one before, and sends
       its packets in shuffled blocks of four, so that about 45% park and drain. About 2,600
       packets with ``cm_ready`` high.
     - ``FIGURE header_rate_pct`` over 4,000 cycles, 100 for one header every two cycles.
     -
   * - ``line_rate``
     - Two-beat packets in order from 64 origins, back to back.
     - ``FIGURE beat_rate_pct`` over 3,000 cycles, 100 for one beat a cycle.
     -
   * - ``core_reset``
     - Traffic, then a core reset with a two-beat packet cut after its first beat at the ingress and
       at the commit port. The cut packet's second beat is offered in the first cycle after the
       reset. Reads and a ``CTRL.OPEN`` write during the reset and the initialization, four packets
       while closed, then the same origins from sequence 0.
     - The cut commit is not committed. The orphan beat and the closed packets are discarded
       without NACK or commit and counted in ``DISCARDS``. ``STATUS``, ``CTRL`` and the counters
       during and after the reset, and ``CORE_RESET`` cleared by a write.
     - R7, R8, S3, S5
   * - ``reg_reset``
     - Traffic with ``CREDIT_LIMIT`` 8, then a register reset with a read and a write in flight,
       and a ``CONFIG`` read in the first ``reg_clk`` cycle after ``reg_rst_n`` rises.
     - The accesses in flight end, ``CONFIG`` reads 24, ``CORE_RESET`` is cleared, ``CTRL.OPEN``
       stays set, and commits continue through the reset.
     -
   * - ``exhaustion``
     - ``CREDIT_LIMIT`` 4 with a chain of 20 waiting for its head, then 0, then 63. Forty triples
       in which an uncredited packet parks behind a credited one, then a chain of 39 waiting for its
       head. A full slice of 24 entries of one origin, and a packet with no predecessor whose line
       differs but whose signature matches theirs.
     - At least 11 and 8 NACKs for the two chains, a NACK with ``CREDIT_LIMIT`` 0, the colliding
       packet committed while the slice is full and within 10 cycles, every NACKed packet
       committed after it is sent again.
     - R2, R3, R6
   * - ``wrap``
     - One origin in each slice, interleaved, from sequence 0 to 10,000. In each, 10,001
       (predecessor 10,000) parks, then 10,000 arrives for the same words with predecessor 1,000.
       The origins continue past the wrap of 2^14, with a chain of reversed pairs across the wrap
       and predecessors 9,000 and 200 back.
     - Each 10,000 commits within 10 cycles and before its 10,001.
     - R1, S1
   * - ``spacing``
     - Eight origins on one line each, random bubbles of one to four cycles between packets and of
       one to three cycles between beats, and bursts of eight headers from one origin back to back.
     - Classification of headers that follow each other closely.
     - R5
   * - ``backpressure``
     - Dense overlaps with ``cm_ready`` at random, two-beat packets with idle cycles between their
       beats while the packet that blocks them drains, and 400 cycles of ``cm_ready`` low while
       traffic continues.
     - Order and payload under back-pressure, nothing lost while the slices hold their inputs.
     - R4, R6, S2
   * - ``window``
     - Sequence numbers 63, 64, 8,191 and 8,192 ahead of the edge, one behind it and a copy of an
       arrived packet, then eight origins whose shuffled blocks of 96 run ahead of the window, with
       stray copies of earlier packets.
     - NACK and duplicate at each boundary, and the NACKed packets committed once sent again.
     -
   * - ``swap``
     - One origin, two-beat packets to one line, one every three cycles, with packets 100 and 101
       swapped.
     - Beats accepted from packet 130 on reach 97% of those offered.
     - S4
   * - ``bist``
     - Traffic with parked packets that wait for a predecessor never sent, a commit cut after its
       first beat by ``cm_ready`` low, then ``BIST_START`` written with ``OPEN``. A second
       ``BIST_START`` during the run. After it, one packet before ``OPEN``, then traffic from
       sequence 0.
     - The cut commit completes and no commit starts after it. ``BIST_BUSY``, then ``BIST_DONE``
       alone with ``CORE_RESET``, within 30,000 cycles. The counters survive and the packet sent
       before ``OPEN`` is discarded.
     - R9, S3, S5
   * - ``registers``
     - Reset values during and after the initialization, 11 unmapped addresses, partial writes,
       address bits 1 and 0, read-only registers, ``STATUS`` write-one-to-clear, ``CTRL`` with
       ``COUNT_CLEAR``, ten reads of ``ARRIVALS`` during traffic with a read and a write at once,
       and five packets after closing.
     - Every value read. ``ARRIVALS`` never falls. Counters zero after ``COUNT_CLEAR``.
     -

Values set by the bench
-----------------------

The interface specification leaves a few quantities open. The bench uses the values below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - NACK latency
     - 24 cycles from the edge that accepted the header
     - The model classifies 40 cycles behind the ports.
   * - Initialization after ``rst_n`` rises
     - 2,047 to 2,064 cycles of ``in_ready`` low
     - The table can be written from the edge that ends the reset.
   * - Outputs in reset
     - Low from the second edge with the reset low
     - A design may register its reset once before use.
   * - ``CONFIG`` read back
     - Bits 5 to 0 as written, other bits zero
     - Only ``CREDIT_LIMIT`` is defined.
   * - BIST and its initialization
     - At most 30,000 cycles from the ``BIST_START`` write
     - A second start that restarted the run would take about 33,000.
   * - Swap run
     - At least 97% of offered beats accepted after the swap
     - A slice that stays behind takes 75%.

Running
-------

``make bench`` builds the bench with Verilator into ``build/bench/rtl`` and runs every run, one
line each with its verdict, cycles, seconds and figures, then ``N passed, N failed``. It exits
non-zero when a run fails. ``make bench-one TEST=NAME`` runs one. ``BENCH_SWAP=FILE`` compiles
``FILE`` in place of the RTL file of the same name, into ``build/bench/swap``, which is how a
deliberately broken copy of a unit is shown to fail. The same runs in the four-state simulator
are started by a target of ``tools/``, which names it.

Results
-------

All twelve runs pass on the RTL as it stands beside this document, in both simulators, with the
same cycle counts in each, since the stimulus comes from the bench's own generator.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator (s)
     - Four-state (s)
     - Figure
   * - ``workload``
     - 8,112
     - 0.8
     - 1.2
     - ``header_rate_pct`` 100.00, 1,206 of 2,680 headers parked
   * - ``line_rate``
     - 6,508
     - 0.7
     - 0.6
     - ``beat_rate_pct`` 100.00
   * - ``core_reset``
     - 8,090
     - 0.8
     - 0.8
     -
   * - ``reg_reset``
     - 5,322
     - 0.5
     - 0.4
     -
   * - ``exhaustion``
     - 4,914
     - 0.4
     - 0.4
     -
   * - ``wrap``
     - 137,150
     - 13.0
     - 2.3
     -
   * - ``spacing``
     - 7,132
     - 0.7
     - 0.7
     -
   * - ``backpressure``
     - 8,426
     - 0.8
     - 1.0
     -
   * - ``window``
     - 10,406
     - 1.1
     - 0.8
     -
   * - ``swap``
     - 3,784
     - 0.4
     - 0.3
     - 100% of offered beats accepted after the swap
   * - ``bist``
     - 27,608
     - 2.4
     - 1.4
     - BIST and the initialization after it took 22,563 cycles
   * - ``registers``
     - 6,740
     - 0.7
     - 0.6
     -

The twelve runs take 22.3 s together in Verilator, against the 40 s allowed, and ``wrap`` alone
takes 13 s of that. Two copies of RTL
units with one operator changed were run in place of the real ones. With the predecessor test of the
window table's classification made strict (``<=`` to ``<``), eleven runs fail, the first error
being a packet that left before its predecessor passed. With the credit test of admission made
inclusive (``<`` to ``<=``), ``exhaustion`` fails on a packet admitted with ``CREDIT_LIMIT`` 0 and
``window`` deadlocks into its watchdog. The other ten runs pass with that change, because the
specification allows seven credited packets above the limit.

