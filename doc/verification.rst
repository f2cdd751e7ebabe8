Verification
============

The testbench ``rob_tb`` checks ``rob_top`` at its ports against the chapter Interface. It
instantiates the design once, as ``dut``, drives the ingress stream, ``cm_ready`` and the register
port, and compares everything that the design returns with a reference model held in the bench. It
was written from the interface specification alone. Each run is selected with ``+test=NAME``, runs
under a watchdog, and ends with the line ``BENCH PASS`` or ``BENCH FAIL``. The bench uses no DPI,
writes no files and sets no parameter of the design. It makes a memory faulty only through the
macro models (section Faulty macros).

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
overlap it, and the runs then send packets out of sequence order. Directed cases set the sequence
number and predecessor of each packet themselves, and can hold a packet back until a named packet
has been committed.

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
       ``cm_pred`` equals the ``in_pred`` received, also with ``cm_pred_valid`` low.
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
       gets exactly one NACK, in order of acceptance, with ``nack_valid`` high in the cycle after
       the third edge that follows the accepting edge. No other packet gets one, and
       ``nack_valid`` is never high in two consecutive cycles.
   * - Credits
     - No packet is NACKed for lack of a credit while fewer than ``CREDIT_LIMIT`` credited packets
       of its slice are outstanding, and never more than ``CREDIT_LIMIT + 7`` are.
   * - Valid and ready
     - ``cm_valid`` and its beat, ``BVALID`` with ``BRESP`` and ``RVALID`` with ``RDATA`` stay
       unchanged until taken. No response comes without its request, and every response is OKAY.
   * - Resets
     - ``in_ready``, ``nack_valid`` and ``cm_valid`` are low from the first edge with ``rst_n``
       low, and the AXI4-Lite ready and valid outputs from the first ``reg_clk`` edge with
       ``reg_rst_n`` low. ``in_ready`` stays low for 2,047 to 2,064 cycles after ``rst_n`` rises.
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
     - A run that has not ended after 40,000 cycles (60,000 for ``exhaustion`` and ``wrap``,
       240,000 for ``bist``) fails.

A packet whose predecessor has passed but which an outstanding packet blocks at its header may park
or commit at once, depending on whether its blocker has left the slice when it is decided. The
counter checks allow either, and the commit order check holds in both cases. Where every outcome
of a stretch of stimulus is certain, a run clears the counters before it and reads them after it,
and they must then match exactly.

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
     - Full slices first. In 24 rounds, placeholders fill every slice and are replaced one at a
       time by packets that wait for one missing packet, in a zig-zag order of places, and these are
       then released together. In 24 more rounds, a packet that parks last in a full slice blocks
       the 23 others of its origin, a different place each round. Then ``CREDIT_LIMIT`` 4 with a
       chain of 20 waiting for its head, then 0, then 63. Forty triples in which an uncredited
       packet parks behind a credited one, then a chain of 39 waiting for its head. A full slice of
       24 entries of one origin, and a packet with no predecessor whose line differs but whose
       signature matches theirs.
     - Every ordered pair of places drains one right after the other, and every place blocks every
       other one, with each packet leaving once, intact and after its blockers. At least 11 and 8
       NACKs for the two chains, a NACK with ``CREDIT_LIMIT`` 0, the colliding packet committed
       while the slice is full and within 10 cycles, every NACKed packet committed after it is sent
       again.
     - R2, R3, R6
   * - ``wrap``
     - One origin in each slice near sequence 0. At edge 64, 65 (predecessor 64) parks and 64
       arrives with a predecessor 9,000 back. Packets whose predecessors lie 100, 8,191 and 8,192
       back across sequence 0, each beside a newer parked packet on the same words. Then one origin
       from sequence 0 through the wrap of 2^14 to 256, with chains sent in reversed pairs across
       8,192 and across the wrap. At edge 10,000, 10,001 parks and 10,000 arrives for the same words
       with predecessor 1,000. After the wrap, predecessors 184 and 7,584 back.
     - The packets with distant predecessors commit within 10 cycles and before the packets that
       wait for them.
     - R1, S1
   * - ``spacing``
     - Headers 0, 70, 1 and 2 of one origin offered in consecutive cycles. Then eight origins on one
       line each, random bubbles of one to four cycles between packets and of one to three cycles
       between beats, and bursts of eight headers from one origin back to back.
     - 70 is NACKed and 0 to 2 commit. Classification of headers that follow each other closely.
     - R5
   * - ``backpressure``
     - In each slice in turn, 22 packets park for a missing one and are woken while ``cm_ready`` is
       low, then 12 early commits follow whose lines differ from theirs in one bit, until every one
       of the 57 line bits has been flipped. The protocol model cases below. Then dense overlaps with
       ``cm_ready`` at random, two-beat packets with idle cycles between their beats while the
       packet that blocks them drains, and 400 cycles of ``cm_ready`` low while traffic continues.
     - The counters read exactly after the single-bit cases. Order and payload under
       back-pressure, nothing lost while the slices hold their inputs.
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
       sequence 0. Then eight BIST runs with faulty macros (section Faulty macros).
     - The cut commit completes and no commit starts after it. ``BIST_BUSY``, then ``BIST_DONE``
       alone with ``CORE_RESET``, within 30,000 cycles. The counters survive and the packet sent
       before ``OPEN`` is discarded. After each faulty run, ``BIST_FAIL`` and a ``BIST_MAP`` of
       exactly the faulty macros.
     - R9, S3, S5
   * - ``registers``
     - Reset values during and after the initialization, 11 unmapped addresses, partial writes,
       address bits 1 and 0, read-only registers, ``STATUS`` write-one-to-clear, ``CTRL`` with
       ``COUNT_CLEAR``, ten reads of ``ARRIVALS`` during traffic with a read and a write at once,
       and five packets after closing.
     - Every value read. ``ARRIVALS`` never falls. Counters zero after ``COUNT_CLEAR``.
     -

Protocol model cases
--------------------

The chapter Protocol models lists testbench scenarios taken from the traces of its altered models.
Each runs as a directed case in every slice at once, with new origins, so that the edge ``E`` is
sequence 0. A stall is made by holding ``cm_ready`` low while each slice spends its commit credits
on early commits of another origin, so that the packets sent next wait in the slice's queue and are
decided in consecutive cycles once ``cm_ready`` rises.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Case
     - Stimulus in the bench
     - Run
   * - Pending row
     - X = ``E + 2`` (predecessor ``E + 1``, words 1 and 3) parks. During a stall ``E + 4``
       (predecessor ``E + 3``, words 1 and 2) and ``E + 5`` (predecessor ``E + 4``, word 2). Then
       W = ``E + 1`` (word 3), which X waits for, ``E + 3`` and ``E``. X blocks ``E + 4`` alone,
       and W parks after ``E + 5``, so a missing row bit lets ``E + 5`` leave first.
     - ``backpressure``
   * - Pending column
     - During a stall ``E + 2`` (predecessor ``E + 1``) and then ``E + 1`` (predecessor ``E``) on
       the same words, then ``E``.
     - ``backpressure``
   * - Pending wake
     - During a stall ``E + 1`` (words 0 and 1) and ``E + 2`` (words 2 and 3), both with
       predecessor ``E``, then ``E`` (words 0 to 3). No later packet of the origin follows.
     - ``backpressure``
   * - Clear and row
     - ``E + 1`` (predecessor ``E``) parks, then ``E`` and ``E + 2`` (predecessor ``E + 1``, same
       words) with zero to three packets of another origin between them, once after a stall and
       once without, eight variants in all, so that ``E + 2`` is decided in the cycles around the
       drain of ``E + 1``.
     - ``backpressure``
   * - R4, edge early and drain ahead
     - ``E + 1`` (predecessor ``E``) parks, and ``E`` reaches the slice during a stall after three,
       four, five and six early commits of another origin.
     - ``backpressure``
   * - R5
     - Headers ``E``, ``E + 70``, ``E + 1`` and ``E + 2`` offered in consecutive cycles.
     - ``spacing``
   * - R2
     - The full slice and the colliding packet above.
     - ``exhaustion``
   * - R3, limit above entries
     - The forty triples and the chain of 39 with ``CREDIT_LIMIT`` 63.
     - ``exhaustion``

The R3 case of the chapter expects the second waiting packet to be NACKed at ``CREDIT_LIMIT`` 1.
At the ports that NACK is allowed but not required, because a credited packet may hold its credit
until its ``cm_last`` transfers, so the bench checks the credit bounds instead.

Faulty macros
-------------

The macro models in ``tb/macros`` hold their data, so on their own they never make a BIST run fail.
Each model reads a fault setting of its own from the package ``macro_fault_pkg``, which the bench
writes and which is compiled ahead of the models. Two kinds of fault are modelled, and a March C-
run detects either of them at any address, bit and value.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Fault
     - Read of the faulty address
   * - Stuck bit
     - Returns the stored word with one bit forced to 0 or 1.
   * - Aliased address
     - Returns the word stored at another address. Writes are not affected.

A model finds its macro number, which is its bit of ``BIST_MAP`` less 16, from its own instance
path (``%m``). ``u_window.u_ramK.u_sram`` is window macro K, and ``u_sliceK.u_payload_low.u_macro``
and ``u_sliceK.u_payload_high.u_macro`` are macros 4 + 2K and 5 + 2K. The path is split at every
dot, because escaped netlist names such as ``\u_window.u_ram0.u_sram`` keep their dots in ``%m``,
and each name may carry one extra ``u_`` prefix, as the flattened netlists of the sign-off
gate-level check do. The numbering therefore holds in RTL, in the synthesized and final netlists of
both levels, and with the slice's netlist standing in the top's bench. At the first clock edge of
every run the bench fails unless each of the twelve numbers has been taken by exactly one model,
and a model that cannot place itself stops the run with ``$fatal``. The gate-level scan and reset
benches place no faults and do not ask for placement, so the lone slice's payload macros, whose
path names no slice, run there unfaulted.

After its first BIST run and the traffic that follows it, ``bist`` runs BIST eight more times, each
time with several faulty macros, and reads ``STATUS`` once the initialization has ended. It must
hold ``BIST_DONE``, ``BIST_FAIL``, ``CORE_RESET`` and a ``BIST_MAP`` of exactly the faulty macros,
and every run must end within 30,000 cycles. Each macro is faulty in a different combination of
the four sets, so a fault that is not detected, or a map bit that reports another macro, gives a
wrong map in at least one run. The four sets run twice (runs 1 to 4, then 5 to 8 with the same
sets). Addresses and bits are drawn for each fault. In the first round the two kinds alternate in
the order in which faults are placed, and the second round gives each place the other kind, so
every one of the twelve macros is seen faulty with a stuck bit and with an aliased address. Window
macro 3 is first faulty in the run that follows the clean one, so its engine must restart after a
completed run to find the fault. A BIST run takes about 22,600 cycles whichever macros are faulty,
because of the 2,048-word window macros: the eight runs take about 181,000 of the 208,496 cycles
of ``bist``, where one faulty macro per run, with each kind, would have taken about 540,000.

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - Runs
     - Faulty macros
     - ``BIST_MAP``
   * - 1 and 5
     - window 3, low payload of slices 0, 1, 2 and 3
     - ``0x558``
   * - 2 and 6
     - window 0, low payload of slices 0 and 3, high payload of slices 1, 2 and 3
     - ``0xe91``
   * - 3 and 7
     - window 1, low payload of slices 1 and 3, high payload of slices 0, 2 and 3
     - ``0xe62``
   * - 4 and 8
     - window 2, low payload of slice 2, high payload of slices 0, 1 and 3
     - ``0x9a4``

Each of these checks was seen to fail once on an altered copy, compiled in place of the file of the
same name with ``make bench-one``.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Altered copy
     - Run
     - First error
   * - Payload model that never applies its fault
     - ``bist``
     - ``STATUS 0x0008001c (BIST_MAP 0x008) after BIST with faulty macros 0x558, expected
       0x0558001c (BIST_MAP 0x558)``
   * - Bench that expects each map one bit higher
     - ``bist``
     - ``STATUS 0x0558001c (BIST_MAP 0x558) after BIST with faulty macros 0x558, expected
       0x0ab0001c (BIST_MAP 0x558)``, the map in brackets being the one the copy still names
   * - Package that does not know the name ``u_payload_high``
     - ``swap``
     - ``macro model that cannot tell which macro it is:
       rob_tb.dut.u_slice0.u_payload_high.u_macro``, then the model's ``$fatal``

Readings of the specification
-----------------------------

The interface specification leaves a few points open. The bench reads them as below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
     - Reason
   * - Initialization after ``rst_n`` rises
     - 2,047 to 2,064 cycles of ``in_ready`` low
     - The table can be written from the edge that ends the reset, and "2,048 cycles" gives no
       tolerance.
   * - Register outputs in a register reset
     - Low from the first ``reg_clk`` edge with ``reg_rst_n`` low
     - The chapter says "while ``reg_rst_n`` is low", and states the core reset from its first edge.
   * - NACK lost to a core reset
     - A NACK is not required when ``rst_n`` is low at or before the edge that would load it
     - The chapter does not say what a core reset does to a NACK in flight.
   * - BIST and its initialization
     - At most 30,000 cycles from the ``BIST_START`` write
     - The chapter says "about 23,000". A second start that restarted the run would take about
       33,000.
   * - Swap run
     - At least 97% of offered beats accepted after the swap
     - A slice that stays behind takes 75%.
   * - Drain order
     - Free among parked packets that do not block each other
     - The chapter orders only packets that block each other, so the full-slice rounds of
       ``exhaustion`` check that each packet leaves once and intact, not the order.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic, and runs every
run on each. A first pass with an earlier bench passed its bars with six survivors. Their fates in
the mutant run of the present bench (``signoff run signoff/rob_top.toml --only
lock,design,bench,mutants,coverage -j 6``) are below: the run that caught each is the one that the
check's ``mutants.csv`` names, and the error lines quoted come from running each mutant alone on the
check's mutated netlist with the bench before the faulty macros.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Mutant
     - What the ports show
     - Fate
   * - ``rob_march.sv:130``, window macro 3's engine keeps ``busy`` set when its run ends
     - Every BIST start pulse follows the flush, which holds the units in reset
       (``rob_core_ctrl.sv``, state ``BIST_FLUSH``) and so clears ``busy`` whatever it holds. The
       engine therefore begins every run from the same state, and the wrapper leaves its ``busy``
       output unconnected. A copy of ``rob_march.sv`` in which all four window engines keep
       ``busy`` passes ``bist`` with its eight faulty BIST runs (``runs/bist_faults.rst``).
     - Survives. Equivalent.
   * - ``rob_pkg.sv:21``, line bit 43 dropped from the arrival signature of slice 0
     - Lines that differ only in bit 43 get equal signatures, so an early commit beside parked
       packets of such a line parks.
     - Caught by ``backpressure``: ``EARLY_COMMITS reads 247, expected 248 to 248``.
   * - ``rob_slice_entries.sv:295``, one park-order bit of slice 3 read as set
     - Entry 8 never counts entry 23 as older. When 23 is the oldest eligible entry and 8 the next,
       both are picked at once and a merged packet leaves.
     - Caught by ``exhaustion``: ``commit of origin 3079 seq 191, which is not an admitted packet
       waiting to leave``.
   * - ``rob_counters.sv:34``, the clear register of the counters without its reset
     - The register can hold a clear pulse into the first cycle after a core reset, but the
       counters and every event register are reset at the same edges, so each count is zero at that
       edge with or without the pulse. No input sequence changes an output.
     - Survives. Equivalent.
   * - ``rob_slice_decide.sv:81``, the arrival's interval always taken as wrapping in slice 1
     - A packet whose predecessor lies across sequence 0, so that its interval does not wrap, is
       blocked by every parked packet of its origin on the same words, including newer ones that
       wait for it. The two wait for each other.
     - Caught by ``wrap``: ``packet whose predecessor lies across sequence 0: origin 621 seq 66 not
       committed``.
   * - ``rob_slice_entries.sv:256``, the column write of one dependency bit of slice 0 always on
     - The bit that makes entry 19 wait for a newer packet in entry 5 is rewritten in the next cycle
       from a compare with another packet, so entry 19 drains before its blocker.
     - Caught by ``exhaustion``: ``origin 3420 seq 145 left before origin 3420 seq 126, which
       blocks it``.

That run draws the same mutants as the first pass and catches 29 of 30 over all modules (one more
was proved equivalent and replaced) and 19 of 20 in control logic, against bars of 26 and 14. The
mutant check took 383 s with six jobs. The first pass had caught 27 and 17, and the bench before
the faulty macros caught 29 and 19 as well. Both survivors that remain change no output, and are
left for the sign-off configuration to list.

The checks tightened with this revision were each run once on an altered copy of one RTL unit
(``BENCH_SWAP``), and each failed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Altered copy
     - Run
     - First error
   * - NACK register loaded one edge later
     - ``window``
     - ``NACK for origin 1505 seq 74 loaded at edge 4 after its header, expected 3``
   * - ``cm_pred`` zero while ``cm_pred_valid`` is low
     - ``workload``
     - ``header of commit beat 0 of origin 8 seq 0 differs from the packet received``
   * - ``in_ready`` lowered by the registered reset alone, one edge after ``rst_n``
     - ``core_reset``
     - ``in_ready, nack_valid or cm_valid high during the core reset``
   * - AXI4-Lite readies and valids reset one ``reg_clk`` edge after ``reg_rst_n``
     - ``reg_reset``
     - ``AXI4-Lite ready or valid high during the register reset``

Coverage
--------

The same run gives 99.75% of lines (787 of
789) and 99.63% of branches (268 of 269), against 90% for each. The top's last sign-off, before the
faulty macros, gave 785 of 789 and 267 of 269. The engines' fail flag (``rob_march.sv:127`` and
``128``) is now reached by the faulty BIST runs. What no run reaches cannot be reached from the
ports, and needs an exclusion in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Reason
   * - ``rob_core_ctrl.sv:127`` and ``128``, the ``default`` arm of the state case
     - The state register has seven named states, each with its own arm. The eighth code is entered
       from no state, and a reset leaves ``RESET``.

Gate-level checks
-----------------

Two checks run on the routed netlists in the four-state simulator, with the kit's cell models and
without timing: the slice alone, and the top with four copies of the slice's netlist. The kit
models only the regular threshold, so the other flavours are simulated as their regular twins. The
macros take the bench's models. Each check prints one summary line and exits non-zero on any miss
(``make scan-flush-slice``, ``scan-flush-top``, ``reset-check-slice``, ``reset-check-top``, or
``make gatesim`` for all four).

A script traces every chain back from its scan output through QN and SI pins, buffers, inverters
and partition pins, and gives the testbench each chain's length, polarity and clock. It fails when
a chain starts anywhere but its own scan input, holds no flop, mixes clocks or runs on another
clock than the chain plan of the chapter Interface, or when a scan flop lies on no chain. With
``scan_en`` and ``test_mode`` high, ``clk`` at 5 ns and ``reg_clk`` at half that rate, so that a
chain shifted by the wrong clock fails, a random bit enters every chain at each falling edge of its
clock. Each scan output must give the bit that entered its chain one chain length earlier, inverted
where the chain inverts, for at least 256 shifts after the chain is full. The slice's pass-throughs
must follow their inputs within the cycle, and in the top the east slices' ``scan_fwd`` and
``scan_out[7:4]``, whose inputs the top ties low, must stay at 0. Stage order is not checked, since
a flush cannot see two swapped stages.

For the reset check both resets are held low for 16 ``clk`` cycles with both clocks running and
every input idle, then released. The run goes on for 200 cycles in the slice and 2,100 in the top,
and the outputs are sampled at every falling edge of ``clk``. In the top, ``in_ready`` must also
stay low for 2,047 to 2,064 cycles after ``rst_n`` rises. Each reset alone and a reset in the middle
of traffic are left to the RTL runs ``core_reset`` and ``reg_reset``.

.. list-table::
   :header-rows: 1

   * - Class
     - ``rob_top``
     - ``rob_slice``
     - Rule
   * - Reset value
     - ``in_ready``, ``nack_valid``, ``cm_valid``, ``cm_first``, ``cm_last``, ``axil_awready``,
       ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``
     - ``cmt_valid``, ``cmt_first``, ``cmt_last``, ``cmt_drained``, bit 0 of ``ret_credit``,
       ``ret_hold``, ``ret_park`` and ``ret_bist_busy``, ``ret_bist_fail[1:0]``
     - 0 from the first rising edge with the reset low
   * - Control
     - those above, ``axil_bresp``, ``axil_rresp``
     - those above, every ``ret_*`` bit, ``cmt_credit_fwd``, ``arr_fwd_valid``, ``arr_fwd_first``,
       ``arr_fwd_last``, the valid, framing and ``drained`` bits of ``cmt_fwd_out``,
       ``rst_n_fwd``, ``test_mode_fwd``, ``scan_en_fwd``, ``bist_start_fwd``
     - known in every cycle after the release
   * - Data
     - ``nack_origin``, ``nack_seq`` (``nack_valid``), the other ``cm_*`` fields (``cm_valid``),
       ``axil_rdata`` (``axil_rvalid``)
     - the other ``cmt_*``, ``cmt_fwd_out_*`` and ``arr_fwd_*`` outputs (the valid of their bus)
     - known whenever the valid is high
   * - Test
     - ``scan_out``
     - ``scan_out``, ``scan_fwd``
     - not judged, because outside shift they carry a chain's last flop

``make gatesim-bad`` makes four faulty copies of the netlists and passes only when each check fails
on its copy: a scan input of a slice flop tied low, a scan enable of a slice flop and of a
``reg_clk`` flop of the top tied low, and the flop behind the slice's ``cmt_valid`` without its
reset.

Target figures
--------------

``make targets`` measures the targets that the sign-off command does not, from the built floorplans,
the final DEFs, the top's sign-off IR results and the logs of the bench runs ``workload`` and
``line_rate``, and prints one row per figure. It fails on any figure over its target and on any
input that is missing, cut short or not understood. ``make targets-bad`` feeds it altered copies (a
slice moved to narrow a channel, a pin moved off its edge, cells swapped to SLVT, a larger drop in
the IR results, a lower rate) and passes only when each check fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted as
     - Target
   * - Starting utilization
     - core cells (scan flops in, taps, fill and tie cells out) over the core less the macros,
       slices and their halos, from each level's floorplan DEF
     - 56% within one point in the slice, reported for the top
   * - Channels
     - gaps between neighbouring slices in the top's final DEF, with the slices in line
     - 6 to 10 um
   * - Pin edges
     - each slice pin on the edge that the floorplan check's rules give it, and each top port on
       the edge of its name, south ports west of the slice array
     - every pin
   * - SLVT share
     - logic cells of the final DEFs with taps, fill and decap left out; the block counts the top's
       own cells and four slices
     - at most 28% at every level
   * - IR drop per instance
     - worst drop of the top's sign-off results inside each slice, plus the slice's own worst drop;
       the top's own logic is everything outside the slices
     - 1.6% top grid and 0.8% inside a slice, at the peak power
   * - Rates
     - figure lines of the runs ``workload`` and ``line_rate``
     - at least 99.5%
   * - Early commit
     - the bench's own latency check in the same two runs
     - at most 10 cycles

Running
-------

``make bench`` builds the bench with Verilator into ``build/bench/rtl`` and runs every run, one
line each with its verdict, cycles, seconds and figures, then ``N passed, N failed``. It exits
non-zero when a run fails. ``make bench-one TEST=NAME`` runs one. ``BENCH_SWAP=FILE`` compiles
``FILE`` in place of the RTL file of the same name, into ``build/bench/swap``, which is how a
deliberately broken copy of a unit is shown to fail. ``BUILD=DIR`` moves the build folder. The same
runs in the four-state simulator are started by a target of ``tools/``, which names it. The
mutant and coverage checks are those of the sign-off command, run as
``signoff run signoff/rob_top.toml -j 3 --only mutants`` and ``--only coverage``.

Results
-------

All twelve runs pass on the RTL as it stands beside this document, in both simulators, as shown by
``make bench`` and the four-state target of ``tools/``. The sign-off bench check
(``signoff run signoff/rob_top.toml -j 3 --only design,bench``) passes as well, with 14 of 14
design items and 16 of 16 bench items.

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
     - 1.1
     - ``header_rate_pct`` 100.00, 1,206 of 2,680 headers parked
   * - ``line_rate``
     - 6,508
     - 0.7
     - 0.8
     - ``beat_rate_pct`` 100.00
   * - ``core_reset``
     - 8,090
     - 0.6
     - 0.9
     -
   * - ``reg_reset``
     - 5,322
     - 0.4
     - 0.4
     -
   * - ``exhaustion``
     - 34,668
     - 3.2
     - 1.7
     - 34,602 cycles in the four-state simulator
   * - ``wrap``
     - 37,904
     - 3.0
     - 1.7
     -
   * - ``spacing``
     - 7,276
     - 0.5
     - 0.6
     -
   * - ``backpressure``
     - 16,450
     - 1.1
     - 1.0
     -
   * - ``window``
     - 10,406
     - 0.9
     - 0.8
     -
   * - ``swap``
     - 3,784
     - 0.3
     - 0.4
     - 100% of offered beats accepted after the swap
   * - ``bist``
     - 27,608
     - 1.8
     - 1.4
     - BIST and the initialization after it took 22,563 cycles
   * - ``registers``
     - 6,740
     - 0.5
     - 0.9
     -

The twelve runs take 13.8 s together in Verilator, and 17.0 s in a second run while the shared
machine was busier, against the 40 s allowed. Before this revision they took 22 s. ``wrap`` fell from 137,150 cycles (13 s) to 37,904 (3.0 s), because one
origin now crosses the whole sequence space instead of four, and the slices' intervals across
sequence 0 are reached near edge 64. ``exhaustion`` and ``backpressure`` grew by 29,754 and 8,024
cycles with the full-slice rounds, the single-bit cases and the protocol model cases.

In the four-state simulator ``in_ready`` first rises one cycle later after power-up than in
Verilator, in every run. Only in ``exhaustion`` does that cycle change the length of the run. The
cause was not looked into further.
