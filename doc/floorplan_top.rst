Floorplan of the top
====================

The top ``rob_top`` is a rectangle that holds the four ``rob_slice`` partitions in a 2 x 2 array,
all in orientation R0, with the top's own logic in a strip on each side of the array. Data enters
on the west edge, crosses the west strip (ingress, window table, admission and steering), passes
through the slices from west to east, and leaves through the merge in the east strip on the east
edge. Slices 0 and 1 form the north row and slices 2 and 3 the south row, with slices 0 and 2 in
the west column, as the specification's partition boundary requires.

The floorplan script derives every size below from the slice outline, the window macro and a few
settings of the top's flow, so that a new slice outline moves the array, the strips and the die
without edits. Sizes are in micrometres.

Grids
-----

Every slice origin, the slice pitch and the die width lie on 0.192 um, the least common multiple
of the M4 and M5 track pitch (0.048 um) and the M6 and M7 track pitch (0.064 um). A slice pin that
sits on a track in one slice then sits on the same track in all four, and in the top. The slice
height and the margins north and south of the array step by 8.64 um, which is a whole number of
0.27 um rows as well as of 0.192 um.

Slice array
-----------

The slice outline is read from the slice's abstract. At 107.904 x 129.6 um (562 grid steps by 15
height steps) the array is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Rule
   * - Channel between the rows
     - 6.144
     - least multiple of 0.192 from 6 um
   * - M7 strap pitch
     - 12.672
     - slice width plus channel is a whole number of strap pitches, pitch between 9 and 13 um
   * - Channel between the columns
     - 6.144
     - narrowest from 6 um that meets the rule above (9 pitches of 12.672 um)
   * - Slice pitch, west to east
     - 114.048
     - slice width plus channel
   * - Slice pitch, south to north
     - 135.744
     - slice height plus channel
   * - Array
     - 221.952 x 265.344
     - two slices and one channel each way
   * - Array origin
     - (147.648, 8.64)
     - west strip plus the 1.08 um halo, rounded up to the grid, and one height step

Both channels stay under the 10 um limit. Because the slice pitch is a whole number of M7 pitches,
the top's M7 straps cross each slice at the same places, and the slices' M6 straps meet them at the
same points in all four placements. Pitches under 9 um would take too many of the M7 tracks that
the top has over a slice, and pitches over 13 um would feed the slices' M6 straps at too few
points.

A west slice passes the row's arrival bus and its control and scan signals to its east neighbour,
and an east slice returns its neighbour's commits, credits and status. These pins face each other
across the channel at the same height, so the 2,606 nets between two slices are marked do-not-touch
before placement. They stay straight wires across the channel, without buffers. Rows in the channel
between the columns are narrower than 10 um and are removed, so no cell is placed there.

West strip
----------

The west strip holds, from the west edge inwards, the ingress column, the four window macros
(``fakeram7_2048x39``, 20.33 x 166.6 um, pins on the left edge in R0) and the steering column. The
macros stand upright in two mirrored pairs. The first macro of each pair is mirrored (MY) so that
its pin edge faces east, towards the logic column between it and its partner, whose pins face west.
The two pairs stand back to back, 0.432 um apart, with no pins between them.

Window macro m holds half m[0] of each entry of bank m[1] (Top-level logic, Window table). A
pair therefore takes one half of both banks: ``u_ram0`` and ``u_ram2`` the low 39 bits, ``u_ram1``
and ``u_ram3`` the high 39 bits. The two macros of a pair share their write data and address, and
their read data meet in one bank multiplexer, so the logic that serves a pair's pins is placed in
its column.

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - x from the west edge
   * - Ingress column (ingress registers and the buffer after admission)
     - 16.2
     - 0
   * - ``u_ram0`` (bank 0, low half), MY
     - 20.33
     - 16.2
   * - Logic column of the low half
     - 16.2
     - 36.53
   * - ``u_ram2`` (bank 1, low half), R0
     - 20.33
     - 52.704
   * - ``u_ram1`` (bank 0, high half), MY
     - 20.33
     - 73.44
   * - Logic column of the high half
     - 16.2
     - 93.77
   * - ``u_ram3`` (bank 1, high half), R0
     - 20.33
     - 109.998
   * - Steering column
     - 16.2
     - 130.33
   * - West strip
     - 146.552
     -

The macros' x positions are rounded down to the 0.054 um site, and their common y position (56.16)
centres them on the array, rounded down to 2.16 um so that their M4 pins stay on tracks and their
edges on the rows. Each logic column is 16.2 um wide. Between the macros of a pair, the site grid
and the 1.08 um halos leave row pieces of 13.99 and 14.04 um. The tap placer keeps row pieces of
10 um and more, so these pieces keep their rows, with a tap at each end, while the 3.98 um pieces
in the channel between the slice columns are dropped.

The strip is 1.1 um from the array, well inside the 10 um limit. South of the macros the strip holds
54 um of full-width rows, where the register block, the counters and the BIST control are placed
next to the south-edge pins, and north of them 58 um more.

East strip and margins
----------------------

The east strip is the 41.088 um from the array to the die edge, of which 39.5 um are rows after the
halo and the core margin. It holds the merge, whose input buffers take five beats of 633 bits for
each slice, 12,660 registers, and 634 more in the output register. At about 0.29 um2 a register and
half as much again for their multiplexers, the merge needs some 5,800 um2, about 52% of the strip's
11,100 um2 of rows.

Rows of one height step (8.64 um) run north and south of the array. They carry the wires and
repeaters that pass between the two strips outside the slices.

Die
---

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die, west to east
     - 147.648 + 221.952 + 1.08 + 40, rounded up to the grid: 410.688
   * - Die, south to north
     - 8.64 + 265.344 + 8.64, rounded up to a row: 282.69
   * - Core
     - die less 0.54 on every side
   * - Rows for the top's own cells
     - 36,555 um2

The core stands 0.54 um inside the die so that the outermost rails, and the straps that end on them,
stay inside the die.

At the first synthesis of the current RTL the top's own logic has about 33,850 cells, 19,405 of them
registers. With the scan flops swapped in, a buffer at each port and the design repaired at
placement, it takes about 42,800 cells and 9,500 um2, which is 26% of the rows, and about 45,100
cells and 10,000 um2 once the clock trees and the hold cells are in (releases 1.1.1 and 1.2,
``runs/area_recovery.rst``). The requirement of 56% applies to the
partitions. The top's width is set by the four window macros and their logic columns, and its height
by the slice array, so the top's rows are not filled to that figure.

Pins
----

Pins are placed by the pin placer within these edges, on the layers given. Ports are selected by
name pattern, and the floorplan stops if a port matches none of them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``in_*``, ``nack_*``
     - M4, M6
   * - East
     - ``cm_*``
     - M4, M6
   * - South, x from 0 to 146.552
     - ``axil_*``, ``scan_*``, ``test_mode``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - M5, M7

South pins are kept under the west strip, where the register block, the resets and the clock roots
sit, so that no south pin lies under a slice. Pins stay 2 um from the die corners and two tracks
apart.

The top routes on M2 to M7, clocks on M4 to M7. The slices' abstracts block M1 to M6, so over a
slice the top has M7 alone, which runs north to south. Wires between the strips therefore cross
the array horizontally only in the channel between the rows and in the margins. The channel's rows
carry a soft placement blockage: the global placement leaves them empty, and only the repeaters
and hold cells that the repairs add later may stand there. Merge registers placed in the channel
left its mouth at the east strip over capacity in global routing (``runs/area_recovery.rst``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Extent
   * - M1, M2
     - east to west
     - 0.018
     - rails on every row
     - strips and margins
   * - M5
     - north to south
     - 0.12
     - 5.4
     - strips and margins, over the window macros
   * - M6
     - east to west
     - 0.288
     - 5.4
     - strips and margins
   * - M7
     - north to south
     - 0.544
     - 12.672, VSS 0.96 um east of VDD
     - whole die, over the slices
   * - M8
     - east to west
     - 1.4
     - 5.0, VSS half a pitch from VDD
     - whole die
   * - M9
     - north to south
     - 1.4
     - 5.0, VSS half a pitch from VDD
     - whole die

M8 and M9 carry power only. They have the same 0.4 ohm a square as the layers below, so their
straps are as wide as the 1 um spacing of wide metal allows at this pitch. With 1.6 um straps every
10 um the top's first sign-off read 3.2% of drop (``runs/top_signoff.rst``). On M7 the VDD and VSS straps stand in pairs, 0.96 um apart centre to centre,
and one pair sits over the middle of each slice column. The top's drop analysis takes a slice's
current in at the middle of each of its M6 pins, so each net needs a strap near that line: with VSS
straps half a pitch from VDD, the middle of each VSS pin lay 6.3 um from a VSS strap along a
0.288 um pin, and the second whole sign-off read 2.06% on VSS against 1.13% on VDD
(``runs/top_signoff.rst``). No strap runs along a slice edge. Vias between M6 and M7 and between M7 and M8 are placed
with a cut pitch of 0.078 um, and between M8 and M9 with 0.114 um, because the default via arrays
above M6 break the cut spacing rules. The window macros connect their M4 rails to the M5 straps
that cross them. A slice takes its supply from the M7 straps onto its own M6 straps, through a
macro grid that adds only those vias, so current enters a slice only at these crossings.

The strips' M1, M2, M5 and M6 straps stop 1.08 um short of the slices. The slices' pins take nearly
every M4 and M6 track along their west and east edges, and with a pair of M5 straps in the 1.1 um
gap in front of them, global routing found one track too few beside slice 2.

The specification's limit of 3% of the supply at 1.25 times the peak power is 2.4% at the peak
power, shared as 1.6% for the top grid and 0.8% inside a slice.

Bumps
-----

Supply enters through bumps on a 50 um pitch in both directions, VDD and VSS alternating in a
checkerboard over the whole block. On a die of 410.688 x 282.69 um they form 8 columns by 5 rows,
40 bumps in all. The first bump is at (30.336, 41.28), which centres them on the die and on the
grid. The bump at column i and row j is VDD when i + j is even.

The M8 and M9 straps are offset so that every bump lies midway between a VDD and a VSS strap on
each layer. A 16 um pad then covers three straps of its own net, and the floorplan stops if a bump
covers fewer than two. The pad meets each of them over its whole height, so a feed point is placed
every 2 um along each strap under the pad, 27 for each bump.

The floorplan writes three files beside the database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bumps.tsv``
     - net and centre of each bump
   * - ``power_sources.toml``
     - the top's feed points for sign-off, every 2 um along each M9 strap of the bump's net under
       each pad
   * - ``slice_power_sources.toml``
     - the slice's feed points for its own IR check, at every crossing of a top M7 strap with a
       slice M6 strap of the same net, in the slice's coordinates

Rows and taps
-------------

Tap cells are placed every 25 um along each row, within the 30 um that sign-off allows for ASAP7.
Rows keep 1.08 um from every macro and slice, and row pieces narrower than 10 um are dropped,
because the tap placer leaves such pieces beside a macro without a tap.

Placement
---------

The top is placed timing-driven at the slow corner, with each slice represented by its views. The
target density is 0.60 and the placer's seed is fixed, so runs repeat exactly. A first placement by
wire length gives the order of the scan chains, and the stitched netlist is then placed again from
where its cells stand.

Every port gets a buffer of its own, since sign-off asks for a buffer at each port that switches.
Design rules are repaired next, then setup timing, each followed by detailed placement. A global
route at the end of placement reports congestion.

Spare cells
-----------

The top carries spare cells for a change on the metal and via layers alone. The change to plan for is
up to about 40 gates and four flops in one region (the register block, the core control, admission
and classification, or the counters), with the drive to reach a wire across that region. One group
holds two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each of ``AOI21x1``, ``OAI21x1``,
``AO22x1`` (a multiplexer with one inverter) and ``XOR2x1``, a ``BUFx4f``, the design's scan flop
``SDFHx1`` and a ``TIELOx1`` and ``TIEHIx1``, 14 cells of 1.55 um2, so four groups within reach of
a region serve such a change. The gates and the flop are RVT, the buffer LVT, and no spare is SLVT.
Every gate input and the flop's data input are tied to the group's ``TIELO``, the ``TIEHI`` is a
spare constant, and the gate outputs are left open. The flop hangs on the clock tree and on a scan
chain: on ``reg_clk`` where the group stands on the register block's lattice, and otherwise on the
clock of the nearest register.

The groups are placed after the first placement by wire length, on a lattice of 30 um over the core
and of 15 um inside the box that holds 80% of the cells of ``u_regs``, ``u_core_ctrl``,
``u_admit`` with ``u_ingress``, and ``u_counters`` in each direction, each in the free run of a row
nearest its point within 4 um, clear of the slices, the window macros, taps and fixed cells. A
group is then added beside any register still farther than 40 um from a whole group. The tie cells
that the top shares among the slices' unused inputs leave the spare ties alone.
The release layout has 78 groups (26 on the dense lattice, 46 on the regular one, 6 beside far
registers), 1,092 cells of 120.5 um2, 1.20% of the top's standard-cell area, with 298 nW of leakage
at the typical corner. No register of the top is farther than 38.9 um from a whole group (median
15.5 um), the core control's farthest 38.8 um and the register block's 16.3 um. The register
block's box holds no point of the dense lattice, so every spare flop of this layout hangs on ``clk``
(``runs/spares.rst``).

Slice views
-----------

The top sees each slice through views written from the slice's routed database: an abstract, one
Liberty model for each corner and the slice's extracted parasitics. Each corner is written in a
session of its own, because with several corners loaded every model takes the slow corner's
clock-to-output, which hides hold misses at the top. The models are written from the slice's
constraints without their input drivers, because the top gives the real ones. A model written with
the drivers came out byte-identical (``runs/partition_model.rst``). A model carries the
slice's clock insertion delay, about 210 ps at the slow corner and 130 ps at the fast one, which the
top's clock tree balances against.

Scan chains
-----------

Every register of the top is swapped for its scan twin once the floorplan is built. The chains are
stitched after a first placement by wire length, and the placement is then done again, timing
driven, from where the cells stand. Chains never mix clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 16 to 22
     - ``clk``
     - 2,764 each
   * - 23
     - ``reg_clk``
     - 57

The flip-flops of one clock are ordered along a serpentine of 20 um tiles, up one column of tiles
and down the next, and cut into chains of equal length. Within a tile the flip-flops of one clock
gate follow each other, because a link from one gated branch to another sees their skew at the fast
corner and mostly costs a hold buffer. Each chain ends in a buffer at its last flip-flop. The
netlist's tie-offs of ``scan_out[23:16]`` are removed when the ports are driven by their chains.
``scan_en`` gets a buffer tree with a fanout of at most 24 at each stage. The top has no
synchronizer, so no chain can end on one.

The layout is timed in the constraints' ``flow`` mode, in which ``scan_en`` and ``test_mode`` are
left free. The shift paths are then timed at the functional period, and their hold is repaired
with every other path.

Clock tree
----------

The tree of ``clk`` reaches the registers of both strips and the clock pins of the four slices,
whose models give the insertion delay to their own registers. It is balanced so that the slices'
registers and the top's arrive together, about 485 ps after the port at the slow corner. The skew
bound of 30 ps keeps every register of a port path within 5% of the period of the mean arrival at
every corner. Clock gates are not copied, so each gate stays one cell on the tree. The trunks are
estimated on M5 while the tree is built. They get no non-default rule: with double spacing the
global routes of the long trunks went round the slices and the window macros, and the registers'
arrivals spread by 40 ps more.

The window macros are taken off the clock net while the tree is built, because the tree builder
would put them on a tree of their own with the slices, clocked far ahead of the registers that they
talk to. Each is then hung on the leaf net of the nearest ungated register.

The tree of ``reg_clk`` has 57 registers and needs two levels, so it would arrive some 390 ps ahead
of ``clk``. Since the two clocks leave their ports on the same edge and are timed as one pair, a
chain of the same buffers as the ``clk`` tree is put in at the root of ``reg_clk`` until its
registers' mean arrival at the slow corner is within half a buffer of that of ``clk``. Buffers of
the same kind make the delay scale from corner to corner as the ``clk`` tree does. Smaller buffers
left ``reg_clk`` 40 ps early at the fast corner. The routed ``clk`` tree comes out later than the
estimate at placement, so after detailed routing whole buffers of the chain are added or removed
again to the nearest match on the extracted wires, and the changed nets are routed again.

Once the tree stands, the constraints are read again, so that the port delays count from the
registers' mean clock arrival. Setup and hold are repaired in one call with the slow and fast
corners both loaded, with a hold margin of 5 ps. Repaired apart, the setup changes that cost hold
slack were undone, and the arrival buses of the east slices stayed 90 ps short.

Routing
-------

Global routing repairs setup and hold once more on its own estimates and routes the changed nets
again. It must end with no gcell over capacity. The kit has no diode cell and its LEF no antenna
rules, so antennas are repaired by bridges only, and any violation that the check reports stops the
flow. Detailed routing must end with no violation. Hold at the fast corner reads some 12 ps worse
on the extracted wires than on the global routes, so the routed design is repaired once more on
its own extraction.

An ECO stage follows on the routed database (``flow/eco.tcl``, shared with the slice). It extracts
the wires again and puts a buffer halfway between driver and load in front of each input that is
past its slew limit, a delay cell in front of each register input short of hold at either corner,
and a port buffer between any input and the logic that the repairs rebuilt onto its net; only the
new cells are legalised, and only the nets that changed are routed again, in rounds on each new
extraction. It stops the flow unless no slew, capacitance or fanout limit is past on the new
extraction and the router reports no violation. The third whole sign-off of the top found one such
input, at the end of a 264 um wire that the detailed route had taken round the north-east corner
(``runs/top_signoff.rst``).

Every extraction of the flow runs OpenROAD's extractor on the design written as DEF, with the kit's
via resistances on the cut layers, as sign-off does (``flow/extract.tcl``). The place-and-route
tool's own extractor read a long clock net 6.4 ps faster than sign-off's (``runs/extraction.rst``).

The final step fills the rows with filler cells of every threshold flavour, since a gap takes the
implant of the cells beside it, connects every supply pin and checks the wiring. The final database
and its DEF are written before the parasitics are extracted, because the extraction drops the
router's patches. M8 and M9 get the extraction rules' resistance first, since the platform gives
them none.

The GDS is streamed from the final DEF with KLayout. The kit's cells come from their own GDS and
each slice from the slice's routed GDS. A cell already drawn is never filled twice, because a
slice's GDS holds its own copies of the kit's cells. The window macros have no layout in the kit and
stay empty cells.

Flat timing
-----------

The routed top and its four routed slices are timed as one netlist, gate by gate, at the slow, fast
and typical corners, each level with its own extracted parasitics (the slices' by instance path).
Setup and hold must have no negative slack at any corner, and a timed net without parasitics fails
the run. At placement the same run uses the placement's estimates and the slow corner, and only
its setup counts.

Checks in the flow
------------------

The floorplan stops with an error when any of the following holds:

- there are not exactly four slices and four window macros,
- a slice is not named ``u_slice0`` to ``u_slice3``,
- the slice outline is off the 0.192 um grid or the 8.64 um height step,
- no M7 strap pitch allows a channel of 10 um or less,
- a port matches none of the edge patterns,
- a bump covers fewer than two straps of its net,
- the slice's M6 supply pins do not share one middle line, or the M7 pair step is off the grid,
- no M7 strap crosses a slice M6 strap of either net,
- a register has no scan twin.

Both supply nets are checked for connectivity after the grid is built. The scan stitch stops when a
flip-flop hangs on a clock that has no chains, when a clock has no flip-flops, or when a chain input
already drives a pin. The clock tree stops when a window macro is clocked by anything but ``clk``.
Global and detailed routing stop a stage on any overflow in the router's last congestion table, a
missing table, any router violation or antenna violation, the ECO stage on any pin past a limit,
and the final step on any wiring fault.
The GDS stops when a used cell other than a window macro has no layout.
