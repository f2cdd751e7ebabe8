Integration notes
=================

The block is a hard macro, ``rob_top``, placed once for each of the NIC's two ports. Everything
that integration reads is built by ``make`` from this repository and checked as it is written.
Figures in this chapter name the run that gave them; those that rest on the SRAMs' views are
estimates (section Estimates).

Views
-----

``make handoff`` writes every view from the routed databases into ``build/handoff``, and ``make
signoff`` runs it after both sign-off runs. Each view has a check of its own, written to
``build/handoff/checks``, and ``MANIFEST.txt`` lists every file with its size, digest and the
script that wrote it. ``make handoff-bad`` gives each check a copy of its view with one fault in it,
and passes only when every check refuses its copy.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents, and what its check compares
   * - ``rob_top/rob_top.gds``
     - The merged GDS, slices included; the SRAMs are empty cells. Every port has a label on its
       pin shapes, as the routed DEF places them.
   * - ``rob_top/rob_top.lef``
     - Abstract: 1,455 signal pins on the west (M4, M6), east (M4, M6) and south (M5, M7) edges;
       obstructions over M1 to M7; the M8 and M9 supply straps as the pins of ``VDD`` and ``VSS``.
       Each pin equals the routed DEF's port in edge, layer and shape.
   * - ``rob_top/rob_top_{slow,typical,fast}.lib``
     - Timing model at each corner, with both clocks and an arc for every timed port, written
       from the block timed flat. Its setup and clock-to-output figures agree with the flat
       timing of the routed block within 8 ps (1% of the period); the differences seen lie between
       -3.0 and +2.4 ps (``make handoff`` of the layout of release 1.2; -2.2 to +2.2 ps in
       releases 1.1 and 1.1.1, -4.9 to +6.4 ps in release 1.0).
   * - ``rob_top/rob_top.v``, ``rob_top_flat.v``
     - Netlist with the slice's module, and flat. Each links against the kit's cells and the
       SRAMs with no black box; the top's own module links against the slice's LEF and Liberty.
   * - ``rob_top/rob_top.spef``
     - Parasitics of the top's own nets, every port included. The slice's are in
       ``rob_slice/rob_slice.spef``, read with ``read_spef -path`` for each instance.
   * - ``rob_top/rob_top_{func,shift,bist}.sdc``
     - The constraints of each mode as integration reads them, with port delays counted from a
       named register pin. Read back alone, each gives every port the slack of the project's
       constraints within 0.01 ps.
   * - ``rob_slice/rob_slice.lef``, ``rob_slice_{slow,typical,fast}.lib``
     - The partition abstract and timing model, as the top's own flow reads them, with the
       slice's netlist, SPEF and GDS.

The kit has one set of extraction rules, so the parasitics of every corner are the same file; the
slice's check confirms that its three extractions differ only in the numbering of inner nodes.
The model's error on the paths that cross a slice's edge is in ``runs/partition_model.rst``.

Clocks
------

``clk`` and ``reg_clk`` must come from one source, with ``reg_clk`` divided by two and its rising
edges aligned with those of ``clk`` at the block's pins. The block times paths between them as
synchronous and has no synchronizer between them. Both pins are on the south edge.

``make clock-skew`` times the paths between the two clocks, each way, in the flat timing of the
routed block at every corner (``scripts/clock_skew.tcl``, ``scripts/clock_skew.py``). A late
``reg_clk`` helps the setup of paths from ``clk`` and the hold of paths into ``clk``, and hurts the
other two, so the allowed skew is the least of the matching slacks:

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` at its pin, against ``clk``
     - Allowed
     - Set by
   * - Later
     - 34.1 ps
     - hold from ``clk`` to ``reg_clk``, fast corner (into ``u_regs.axil_rdata[17]``)
   * - Earlier
     - 36.0 ps
     - hold from ``reg_clk`` to ``clk``, fast corner (into ``u_core_ctrl.open``)

These figures come on top of the SDC's clock uncertainty (26 ps for setup, 8 ps for hold), which
the slacks have already paid, and hold for the layout of release 1.3 (``build/rob_top/skew``).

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
reopens the ingress as after a core reset. A run takes about 22,600 cycles of ``clk``, set by the
2,048-word window macros. ``BIST_MAP`` names each failing macro by its own bit (bits 19 to 16 for
window macros 3 to 0, bit 20 + 2k + j for payload macro j of slice k), and a later BIST start runs
every engine again.

Test
----

Scan has 24 chains: 16 through the slices, seven in the top on ``clk`` and one in the top on
``reg_clk``. Shift runs at 200 MHz with ``scan_en`` high. ``test_mode`` holds every clock gate open
and must be high during scan and low in functional operation.

Slice budgets
-------------

The four slices are hardened with a minimum input delay of 16 ps on ``arr_*`` and 0 on every other
input, counted from the mean clock arrival at the slice's registers (``doc/constraints.rst``,
section Slice port budgets). A top that reaches a slice pin earlier than its budget leaves the
slice's own sign-off optimistic there. The slice's Liberty views carry each budget as a floor on
the input's hold check against ``clk``, so a top timed with these views holds the budgets by its
own hold repair, and ``make slice-budgets`` checks every input of the four placements at every
corner against them in flat timing. On release 1.3's layout the earliest arrivals over the four placements, all at the fast
corner, are 35.7 ps on ``arr_*`` (budget 16 ps), 67.6 ps on ``cmt_credit``, 63.6 ps on ``rst_n``, 37.2 ps
on ``bist_start`` and 7.1 ps on the scan inputs of ``u_slice2`` (``make slice-budgets``). The budgets bind only inside the block: the
block's own ports are timed by its hand-off views.

Spare cells
-----------

Both levels carry spare cells for a change on the metal and via layers alone: groups of two-input
NAND and NOR gates, inverters, an AOI21/OAI21 pair, an XOR2 (and an AO22 at the top), a BUFx4f, one
scan flop and tie cells, with every gate input tied low and every gate output unloaded
(``doc/floorplan.rst`` and ``doc/floorplan_top.rst``, section Spare cells). The spare flops hang on
the clock tree and sit on the scan chains with their data inputs tied. ``make handoff`` writes the
list of each level's spares from its final DEF, with each cell's location, group, tie nets and, for
a flop, its clock leaf and chain place: ``build/handoff/rob_top/rob_top_spares.tsv`` and
``build/handoff/rob_slice/rob_slice_spares.tsv``. The slice has 69 groups (828 cells, 1.47% of its standard-cell area), and the top
78 groups (1,092 cells, 1.20%). Every spare flop of the top hangs on ``clk``, so a change that needs
a register in the ``reg_clk`` domain has none (``runs/spares.rst``).

Physical
--------

The block is a rectangle of 410.688 x 282.69 um with its signal pins on the west (ingress, NACK),
east (commit) and south (AXI4-Lite, test, clocks, resets) edges, on M4 and M6 at the sides and M5
and M7 at the south. It routes signals on M1 to M7 and uses M8 and M9 for power only; the abstract
obstructs M1 to M7 over the whole block and gives the M8 and M9 straps as supply pins, so the chip
may route over the block on M8 and M9 between those straps and nowhere below them. The block needs
no halo of its own: its pins lie on the die edge, and the chip's wires reach them from outside on
the pins' layers.

The block was built and signed off in orientation R0 (``N``), and its four slices stand in R0
inside it. Nothing inside the block depends on the orientation, but the bump pattern does: in a
mirrored placement the checkerboard of VDD and VSS bumps is mirrored too, so the chip's bump array
must follow it, and only R0 has been analysed for IR drop.

Supply
------

Supply enters through 40 bumps on a 50 um pitch in both directions, 8 columns by 5 rows, VDD and
VSS alternating in a checkerboard (20 of each). The first bump is at (30.336, 41.28) um from the
block's origin, and the bump at column i and row j is VDD when i + j is even; the floorplan writes
all 40 to ``build/rob_top/bumps.tsv``. The M9 mesh lies under them, with each bump midway between a
VDD and a VSS strap.

At the peak workload, the bench run ``workload`` at the typical corner, the block draws 137.9 mW
from 0.7 V, 197 mA, or about 9.9 mA for each VDD bump (release 1.1.1: 139.7 mW; release 1.0:
140.7 mW). The IR figures are taken at 1.25 times that power, 246 mA, or 12.3 mA a bump. The SRAMs are charged at the specification's 4 mW and 3 mW each
(section Estimates).

IR drop
-------

``make ir-maps`` reads the static IR results of the two sign-off runs, the top's fed at the bumps
and the slice's fed at the crossings of the top's M7 straps with its own M6 straps, and scales them
to 1.25 times the peak power, since a static drop is linear in the current. A slice instance's drop
is the top grid's drop where it feeds that instance plus the slice's own drop. The maps, one CSV for
each rail and instance, two pictures of the whole block and the table are written to
``build/handoff/ir_maps``. ``make ir-maps-bad`` feeds the script spoiled copies of the results
(a missing log, a garbled line, a slice fed too low, a missing point, another workload's power)
and passes only when each is refused.

.. list-table::
   :header-rows: 1

   * - Rail
     - Instance
     - Top grid (mV)
     - Inside the slice (mV)
     - Drop (mV)
     - Of 0.7 V
   * - VDD
     - ``rob_top``'s own grid
     - 8.73
     -
     - 8.73
     - 1.25%
   * - VDD
     - ``u_slice0`` to ``u_slice3``
     - 8.17 to 9.35
     - 4.85
     - 13.02 to 14.20
     - 1.86 to 2.03%
   * - VSS
     - ``rob_top``'s own grid
     - 9.14
     -
     - 9.14
     - 1.31%
   * - VSS
     - ``u_slice0`` to ``u_slice3``
     - 9.10 to 9.35
     - 4.72
     - 13.82 to 14.06
     - 1.97 to 2.01%

Every instance is within the limit of 3% (21.0 mV) on both rails, with the worst at ``u_slice0`` on
VDD, 2.03%, under its low payload macro. The figures are from the sign-off runs of the clean build
of release 1.2 (``runs/top_signoff.rst``, section Release 1.2), and ``doc/images/ir_vdd.png`` and
``ir_vss.png`` are their maps; release 1.1.1 gave 2.05% at worst.

Estimates
---------

The SRAM macros come with a typical Liberty view only, which the sign-off derates twice as hard as
the cells at the slow and fast corners. Every figure of a path that starts or ends at a macro pin is
therefore an estimate. No port arc of either Liberty view runs through a macro (their checks count
none at any corner), so the views' figures do not rest on the macros; the block's internal slack
does where its worst paths start at a macro's read data. The macros carry no power model, so the IR
analysis charges 4 mW to each 64 x 256 macro and 3 mW to each 2,048 x 39 macro, as the
specification directs, and the supply current and IR figures are estimates to that extent. The
macros' layout is not in the GDS: they are empty cells, checked by their LEF pins alone.
