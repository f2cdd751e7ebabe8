Slice floorplan
===============

The slice is a rectangle of 107.904 x 129.6 um with its core 0.54 um inside the die on every side.
Arrivals enter on the west edge and commits leave on the east edge. The two payload macros stand in
the south corners with their pin edges facing each other across a channel, and the logic fills the
rest of the core at a starting utilization of 56%. The same slice is placed four times in
orientation R0, so every size below is chosen to land on the grids that the top shares with it.

Outline
-------

The slice is sized from its synthesis, which gives 27,903 cells with 24 entries, of which 10,729 are
flip-flops and 32 clock gates. The flip-flops are more than the 7,800 first estimated, because the
six slots of the arrival queue hold 3,882 of them and the 24 entries 3,576. The floorplan works the
width out from the netlist that it reads, so the starting utilization stays at 56% while the design
changes.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard-cell area after synthesis
     - 4,841 um2
     - 7,953 um2 less the two macros
   * - Standard-cell area at the start of placement
     - 5,700 um2
     - with each flop swapped for its scan twin (0.073 um2 more for the smallest size), taps left out
   * - Macros with their halos, inside the core
     - 3,538 um2
     - two of 36.25 x 48.8 um, clipped by the core edges that they stand on
   * - Core area at 56%
     - 13,717 um2
     - 5,700 / 0.56 + 3,538
   * - Core height
     - 128.52 um
     - 15 height steps of 8.64 um, less the two margins
   * - Die width
     - 107.904 um
     - 13,717 / 128.52 with the margins, rounded up to the 0.192 um grid

The height follows from the pins. The east edge carries 1,937 pins and the west edge 1,318. M4
offers 20.8 tracks per micron of edge and M6 15.6, so half of the tracks take the east edge's pins in
106 um. The next height step, 129.6 um, puts 41% of the M4 and M6 tracks of the east edge to use.
Slice origins, widths and heights are multiples of 0.192 um, the common pitch of the M4 to M7
tracks, and heights are whole steps of 8.64 um, the common multiple of that grid and the 0.27 um row.

Pins
----

Every pin is on M4 or M6, on a routing track, and at the edge that the specification names for it
(section Partition boundary). Two pins that meet across a channel stand at the same height and on the
same layer, so that the top joins them with a straight wire. A pin on the east edge meets the west
pin of its east neighbour as follows.

.. list-table:: Pins that meet across the channel
   :header-rows: 1

   * - East pin
     - West pin at the same height
   * - ``arr_fwd_*``
     - ``arr_*``
   * - ``rst_n_fwd``, ``test_mode_fwd``, ``scan_en_fwd``, ``bist_start_fwd``
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_start``
   * - ``scan_fwd[i]``, ``scan_ret[i]``
     - ``scan_in[i]``, ``scan_out[i]``
   * - ``cmt_*`` other than the two below
     - ``cmt_fwd_in_*``
   * - ``cmt_credit[i]``
     - ``cmt_credit_fwd[i]``
   * - ``ret_credit_in``, ``ret_hold_in``, ``ret_park_in``, ``ret_bist_busy_in``
     - bit 0 of ``ret_credit``, ``ret_hold``, ``ret_park``, ``ret_bist_busy``
   * - ``ret_bist_fail_in[i]``
     - ``ret_bist_fail[i]``
   * - ``cmt_fwd_out_*``
     - none; each stands on the slot above its ``cmt_*`` pin

Both edges use the same slots, which are taken evenly from the free tracks: every M6 track at least
one track clear of an M6 strap, and every M4 track above the macros, where M4 runs clear across the
slice. Over the macros the pins are on M6 alone. The pin plan takes 57% of the free tracks.

.. list-table:: Bands, from south to north
   :header-rows: 1

   * - Band
     - Span
     - West edge
     - East edge
   * - Arrival
     - 1.6 to 63.7 um
     - ``arr_data``, the framing and control bits, ``rst_n``, ``test_mode``, ``scan_en``,
       ``bist_start``, ``scan_in``, ``scan_out``, then the arrival header
     - the ``arr_fwd_*`` partners, ``scan_fwd``, ``scan_ret`` and the forwarded controls
   * - Commit
     - 63.8 to 128.0 um
     - ``clk``, the returns, ``cmt_credit_fwd``, then ``cmt_fwd_in_*``, header first and data last
     - the partners, and each ``cmt_fwd_out_*`` next to its ``cmt_*``

Each pass-through is one buffer that synthesis left between the two ports. It is fixed in the row of
its input pin, at the first free site from that edge, and kept as it is by the later steps. Where a
macro fills the row at the edge, the buffer stands in the channel between the two macros. The long
wire then runs straight across on the pin's own layer. Synthesis drives ``rst_n_fwd`` from the
slice's own reset tree, so the floorplan gives it a buffer of its own from ``rst_n``, and the reset
tree keeps the old net under the name ``rst_n_fwd_local``.

Macros
------

The payload macros keep the kit's orientation, the west one mirrored (``u_payload_high`` in MY in
the south-west corner of the core, ``u_payload_low`` in R0 in the south-east corner), so that both
pin edges face the channel between them and neither pin edge of the slice. The macro pins are M4
stubs on consecutive M4 tracks, 48 nm apart, and the router reaches them only along M4. Each macro
is therefore raised by less than one M4 pitch (36 nm) so that an M4 track runs through the middle of
every pin. Turned a quarter turn, the same pins would stand side by side on
the north edge and each would need a via from M5 at 48 nm spacing, which the cut rules do not
allow, so that orientation is not used.

The halo is 3 um at the sides, which gives the pins room to fan out along M4 before they climb, and
2 um at the top and bottom. The channel between the macros is 40.3 um wide and holds 34.3 um of
rows, which take the pass-through buffers of the rows that the macros cover and the logic that
writes and reads the payload.

Because the macros block M1 to M4, only M5 and M6 cross them. The arrival band's data pins sit over
the macros on M6, and the M4 tracks there carry no pins.

Compare logic
-------------

The compare logic is found by query: the cells that the entry fields (``u_entries.gen_entry*fields*``)
and the arrival queue (``u_queue.*``) both feed, and that feed the dependency and decision registers.
These are 3,459 cells of 461 um2. They form a group without a region, so that the floorplan check
finds them in the DEF. The compare logic settles in the north-east half of the slice, interleaved
with the entry registers that feed it. On an earlier netlist of the same design, a fence around it
with the edges left free of pins along its span cost 75 to 145 ps of setup slack after placement and
left 23,000 to 34,000 tracks of congestion, because every entry register then had to reach into the
fence. The pass-through buffers therefore stay out of the compare logic by standing at the edges,
and the pass-through wires cross it on M4 and M6.

Power grid
----------

.. list-table:: Supply layers
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
     - Notes
   * - M1
     - rails along the rows
     - 0.018 um
     - 0.27 um
     - the cells' own supply pins
   * - M2
     - rails over the M1 rails
     - 0.018 um
     - 0.27 um
     - joined to M1 along the rows and to M5 where the straps cross
   * - M5
     - vertical straps
     - 0.12 um
     - 4.32 um
     - VDD and VSS 2.16 um apart, joined to M2 by stacked vias, and over the macros to their M4
       supply stripes
   * - M6
     - horizontal straps
     - 0.288 um
     - 8.64 um
     - VDD and VSS 4.32 um apart, 2.0 um above the core edge; these are the supply pins

The M6 pitch is the height step, so the straps keep the same offset from the slice edges whatever
the number of steps. The macros' M4 supply stripes run east to west like the M6 straps, so a grid of
its own over each macro adds M5 straps at the core's pitch and joins them to the stripes below and
the straps above. That grid reaches 1 um beyond the macro, short of the rows, because with the full
halo the rail next to each macro got no via from the core straps.

The M2 rails take the one M2 track of each row that lies on the rail, and no other, because the
compare logic needs the M2 tracks. They are there because a via stack straight from the M1 rails to
M5 ends in short M2 pads without the end cap that the design rules ask of a V1 whose corner comes
within 30 nm of another. In the first routed layout the router's vias beside those stacks broke
that rule (V1.S.3) 100 times in the 36 of 143 windows that the deck checked. Wider M2 straps are
added only if the slice's IR drop check asks for them.

The top owns M7, which runs north to south over the slices and crosses every M6 strap. Current
enters a slice only at those crossings, so the slice's own drop analysis is fed there. The top's M7
pitch must divide the slice width plus the channel, so that its straps cross each of the four slices
at the same places.

Routing layers
--------------

Signals route on M2 to M6 and clock trunks on M4 to M6. Nothing of the slice is above M6.

Taps
----

``TAPCELL_ASAP7_75t_R`` stands at both ends of every row piece and between them at steps worked out
from a distance of 25 um, offset in alternate rows. No cell is more than 25 um from a tap in its own
row, inside the kit's limit of 30 um. The rows in the channel between the macros get taps at both
ends and between them like the others.

Scan
----

After the floorplan every flip-flop is swapped for the scan flop of the same drive, which has the
same inverted output, so each chain inverts at every stage. No scan flop has an asynchronous reset,
and the design has none. Scan enable pins are tied to ``scan_en``, whose buffer tree is built with a
fanout limit of 24 during placement.

After a first placement by wire length the flops are cut into four horizontal strips of equal count,
one chain each. A chain runs east along the lower half of its strip and back west along the upper
half, so it begins and ends near the west edge that carries ``scan_in`` and ``scan_out``. Each half
is cut into tiles 20 um wide. Within a tile the chain takes the flops of one clock gate after the
other, and the flops of one gate in columns of 3 um. A link between two gated branches meets up to
40 ps of skew at the fast corner, and in the first layout nearly every link that missed hold by the
margin was such a link, while links within a branch met it. Grouping by gate cut the links between
branches from 7,400 to 620 of 10,560 for about 10 mm more scan wire (26 mm in all, measured between
cell centres), and at the same hold margin of 10 ps it cut the hold buffers of the clock tree step
from 6,300 to about 2,000. The last flop drives ``scan_out[k]`` through a buffer, and the
tie cells that the netlist had there are removed. Every flop is clocked from ``clk``, so no chain
mixes clocks.

Once the clock tree stands the chains are stitched again in the order of its leaves, with their
ports, count and equal shares kept (the top's script, ``flow/scan_leaves.tcl``). The flops of a
leaf follow each other, and the leaves follow a serpentine of 20 um tiles. 349 links remain
between leaves, and 9 hold buffers on scan links (1,002 in release 1.1.1).

Spare cells
-----------

The slice carries spare cells, so that a fault found after the masks are made can be mended on the
metal and via layers alone. A change in the slice is expected to be a few gates in the decide, queue
or commit logic, so one group holds what such a change takes:

.. list-table:: One spare group of the slice
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - any small function, with the inverters
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - a term of a select or enable
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compare and count logic
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - a wire across the slice
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register, the design's scan flop
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every input of the group

The gates and the flop are RVT like the logic and the buffer LVT like the repair buffers, so no
spare is SLVT and the SLVT share does not rise. Every gate input and the flop's data input are tied
to the group's own tie cell, and the gate outputs are left open. The flop's clock pin hangs on
``clk`` and its enable on ``scan_en``, so the clock tree reaches it and the scan stitching puts it on
a chain like any other flop, and a change that takes it needs no clock route and keeps it testable.

The groups are placed once the first placement by wire length stands, on a lattice of 16 um over
the core and of 10 um inside the box that holds 80% of the cells of ``u_decide``, ``u_queue`` and
``u_commit`` in each direction. The box of the compare logic takes none. A group goes into the free
run of a row nearest its point, within 4 um, clear of macros, taps and the fixed pass-through
buffers, and a point without such room is dropped. A group is then added beside any register still
farther than 30 um from a whole group. The release layout has
69 groups (52 on the dense lattice, 15 on the regular one, 2 beside far registers), 828 cells of
94.6 um2, 1.47% of the slice's standard-cell area, with 258 nW of leakage at the typical corner. No
register of the slice is farther than 28.7 um from a whole group (median 8.7 um), and none in
decide, queue or commit farther than 21.3 um (``runs/spares.rst``).

Every spare is fixed in place. The gates, tie cells and tie nets are dont_touch. The flops are not,
since the clock tree builder and the scan stitching must connect them, and every stage of the flow
checks that each group is whole, fixed, unloaded and of its cells.

Placement
---------

Placement runs at the slow corner with the functional constraints: a global placement by wire
length, the scan stitch, a timing-driven global placement that starts from those places, design
repair and detailed placement. The seed and the thread count are fixed, and a repeated run gives the
same database byte for byte.

Clock tree
----------

The tree is built from ``BUFx12f_ASAP7_75t_L`` alone, root and branches, with clock wires priced at
M5's resistance, where the trunks run, rather than at the platform's average of the stack. Its skew
is bounded at 30 ps, which keeps every register near the mean arrival at both corners, as the port
budgets require of the port registers (5% of the period, 43 ps). The 32 clock gates stay single
cells on the tree, and the branches behind them are balanced against the ungated registers. The
payload macros hang on the register tree like any flop. The tree has about 445 buffers and a depth of 5
to 7, and its latency is about 210 ps at the slow corner and 120 ps at the fast one.

Once the tree stands, the constraints are read again, so that the port delays count from the mean
clock arrival. Timing is then repaired at the slow and fast corners together, setup and hold in
one call, to +25 ps of setup and 5 ps of hold, with the delay cells ``HB3xp67`` and ``HB4xp67`` and
no padding of ends that meet the hold margin. The arrival inputs ``arr_*`` are held untouched until
the routed extraction, where the clock arrivals are known: each register input behind them then
gets one chain of delay cells (``HB1xp67`` to ``HB4xp67``) of the delay that it lacks, counted from
the minimum input delay that the top delivers (Constraints, section Slice port budgets). The inputs
of the payload macros need 50 ps of hold and take most of the other hold cells.

Routing
-------

The global route runs after the tree, timing is repaired on its estimates, and the changed nets are
routed again. Every port that switches needs a buffer of its own, while synthesis and the
repairs wire some inputs straight into gates. Each input that meets a gate therefore gets one
``BUFx2_ASAP7_75t_SL`` in front of those gates before the repairs, which time it and may not remove
it, and the same step after the repairs finds any gate hung on an input since (76 inputs before, none
after, in the current layout). Inserted only after the repairs, these buffers cost one input path
24 ps of setup at the global route. The stage stops if
the router's last congestion table shows any overflow, and its list of crowded gcells is kept with
the reports. The kit's LEF carries no antenna rules and the kit has no diode
cell, so the antenna check after global routing finds nothing to repair and would stop the flow if
it did. Detailed routing runs from fresh guides and must end without violations. Every extraction
runs OpenROAD's extractor with the kit's via resistances, as sign-off does (``flow/extract.tcl``).
After routing the held inputs get their delay cells, timing is repaired once more on the extracted
wires, and an ECO stage mends any input past its slew limit, any register input short of hold, and
any input that meets logic without a buffer, routing only the nets that it changed.

Fill and layout
---------------

Every gap in the rows is filled with ``FILLER`` and ``FILLERxp5`` cells of all three threshold
flavours, because a gap takes the implant of the cells beside it. Decap cells are not used after
routing, since their metal can break spacing to the wires. The supplies are connected again, and
the final database, DEF and netlist are written before the parasitics are extracted, because
extraction drops the router's patches. Timing is then reported at both corners on the extracted
wires.

The GDS is streamed from the final DEF with KLayout. Every cell takes its layout from the kit's GDS
of its flavour, and every via and wire from the DEF with the platform's layer map. The LEF paths are
given in full, because the technology file would look for them beside the DEF and lose the vias
with only a warning. The kit has no layout for the payload macros, so they stay empty cells, which
sign-off treats as black boxes.

Checks
------

The floorplan check reads the floorplan and placed DEF files and the flow settings.

.. list-table:: Floorplan check
   :header-rows: 1

   * - Item
     - Rule
   * - Die
     - origin at zero, sides on the 0.192 um grid, height a whole number of 8.64 um steps
   * - Starting utilization
     - 56% within one point, scan flops in, taps out, over the core less the macros and halos
   * - Macros
     - inside the core and fixed, pins facing the channel between them and on M4 tracks, halos free
       of cells
   * - Pins
     - on the edge that the specification names, on M4 or M6 tracks, pairs at one height and layer,
       at most 55% of the east edge's tracks
   * - Pass-through buffers
     - fixed in the row of their input pin, none in the span that holds 80% of the compare logic
   * - Scan
     - four chains from ``scan_in[k]`` to ``scan_out[k]`` holding every scan flop once, lengths within
       four flops, every scan enable from ``scan_en`` through buffers or inverter pairs, one clock
   * - Layers
     - routing up to M6, supply pins on M6, grid wires on M1, M2, M5 and M6 only
