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

The slice outline is read from the slice's abstract, which comes from the slice's own flow. At
123.456 x 129.6 um (643 grid steps by 15 height steps) the array is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Rule
   * - Channel between the rows
     - 6.144
     - least multiple of 0.192 from 6 um
   * - M7 strap pitch
     - 9.984
     - slice width plus channel is a whole number of strap pitches, pitch between 9 and 13 um
   * - Channel between the columns
     - 6.336
     - narrowest from 6 um that meets the rule above (13 pitches of 9.984 um)
   * - Slice pitch, west to east
     - 129.792
     - slice width plus channel
   * - Slice pitch, south to north
     - 135.744
     - slice height plus channel
   * - Array
     - 253.248 x 265.344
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
across the channel at the same height, so the nets between two slices are marked do-not-touch
before placement. They stay straight wires across the channel, without buffers. Rows in the channel
between the columns are narrower than 14 um and are removed, so no cell is placed there.

West strip
----------

The west strip holds, from the west edge inwards, the ingress column, the four window macros
(``fakeram7_2048x39``, 20.33 x 166.6 um, pins on the left edge in R0) and the steering column. The
macros stand upright in two mirrored pairs. The first macro of each pair is mirrored (MY) so that
its pin edge faces east, towards the logic column between it and its partner, whose pins face west.
The two pairs stand back to back, 0.432 um apart, with no pins between them.

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - x from the west edge
   * - Ingress column (ingress registers and the buffer after admission)
     - 16.2
     - 0
   * - Window macro 0, MY
     - 20.33
     - 16.2
   * - Logic column of pair 0
     - 16.2
     - 36.53
   * - Window macro 1, R0
     - 20.33
     - 52.704
   * - Window macro 2, MY
     - 20.33
     - 73.44
   * - Logic column of pair 1
     - 16.2
     - 93.77
   * - Window macro 3, R0
     - 20.33
     - 109.998
   * - Steering column
     - 16.2
     - 130.33
   * - West strip
     - 146.552
     -

The macros are taken in name order. Their x positions are rounded down to the 0.054 um site, and
their common y position (56.16) centres them on the array, rounded down to 2.16 um so that their M4
pins stay on tracks and their edges on the rows. Each logic column is 16.2 um wide, so that 14 um
of rows remain after the 1.08 um halos on both sides. Narrower row pieces beside a macro would get
no tap cell.

The strip is 1.1 um from the array, well inside the 10 um limit. South of the macros the strip holds
54 um of full-width rows, where the register block, the counters and the BIST control are placed
next to the south-edge pins, and north of them 58 um more.

East strip and margins
----------------------

The east strip is the 41.088 um from the array to the die edge, of which 39.5 um are rows after the
halo and the core margin. It holds the merge, whose input buffers take four beats of about 634
bits for each slice, some 10,800 registers with the output register. At about 0.29 um2 a register
and half as much again for their multiplexers, the merge needs some 4,700 um2, about 42% of the
strip's 11,100 um2 of rows.

Rows of one height step (8.64 um) run north and south of the array. They carry the wires and
repeaters that pass between the two strips outside the slices.

Die
---

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die, west to east
     - 147.648 + 253.248 + 1.08 + 40, rounded up to the grid: 441.984
   * - Die, south to north
     - 8.64 + 265.344 + 8.64, rounded up to a row: 282.69
   * - Core
     - die less 0.54 on every side
   * - Rows for the top's own cells
     - about 37,100 um2

The core stands 0.54 um inside the die so that the outermost rails, and the straps that end on them,
stay inside the die.

At the first synthesis of the current RTL the top's own cells take about 8,000 um2 (51,600 cells,
16,900 of them registers), and about 9,000 um2 after placement and repair, which is 24% of the
rows. The requirement of 56% applies to the partitions. The top's width is set by the four window
macros and their logic columns, and its height by the slice array, so the top's rows are not
filled to that figure.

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
slice the top has M7 alone, which runs north to south.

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
     - 9.984, VSS half a pitch from VDD
     - whole die, over the slices
   * - M8
     - east to west
     - 1.6
     - 10.0, VSS half a pitch from VDD
     - whole die
   * - M9
     - north to south
     - 1.6
     - 10.0, VSS half a pitch from VDD
     - whole die

M8 and M9 carry power only. The first VDD strap on M7 lies a quarter pitch east of the array's west
edge, so no strap runs along a slice edge. Vias between M6 and M7 and between M7 and M8 are placed
with a cut pitch of 0.078 um, and between M8 and M9 with 0.114 um, because the default via arrays
above M6 break the cut spacing rules. The window macros connect their M4 rails to the M5 straps
that cross them. A slice takes its supply from the M7 straps onto its own M6 straps, through a
macro grid that adds only those vias, so current enters a slice only at these crossings.

The specification's limit of 3% of the supply at 1.25 times the peak power is 2.4% at the peak
power, shared as 1.6% for the top grid and 0.8% inside a slice.

Bumps
-----

Supply enters through bumps on a 50 um pitch in both directions, VDD and VSS alternating in a
checkerboard over the whole block. On a die of 441.984 x 282.69 um they form 8 columns by 5 rows,
40 bumps in all. The first bump is at (45.888, 41.28), which centres them on the die and on the
grid. The bump at column i and row j is VDD when i + j is even.

The M8 and M9 straps are offset so that every bump lies midway between a VDD and a VSS strap on
each layer. A 16 um pad then covers two straps of its own net, 2.5 um and 7.5 um from its centre,
and the floorplan stops if a bump covers fewer than two.

The floorplan writes three files beside the database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bumps.tsv``
     - net and centre of each bump
   * - ``power_sources.toml``
     - the top's feed points for sign-off, one on each M9 strap of the bump's net under each pad
   * - ``slice_power_sources.toml``
     - the slice's feed points for its own IR check, at every crossing of a top M7 strap with a
       slice M6 strap of the same net, in the slice's coordinates

Rows and taps
-------------

Tap cells are placed every 25 um along each row, within the 30 um that sign-off allows for ASAP7.
Rows keep 1.08 um from every macro and slice, and row pieces narrower than 14 um are dropped,
because the tap placer leaves such pieces beside a macro without a tap.

Placement
---------

The top is placed timing-driven at the slow corner in the functional mode, with each slice
represented by the Liberty view written from its placed database without input drivers. The target
density is 0.60 and the placer's seed is fixed, so runs repeat exactly. Design rules are repaired
after global placement, then setup timing, each followed by detailed placement. A global route at
the end of placement reports congestion.

Checks in the floorplan
-----------------------

The floorplan stops with an error when any of the following holds:

- there are not exactly four slices and four window macros,
- a slice is not named ``u_slice0`` to ``u_slice3``,
- the slice outline is off the 0.192 um grid or the 8.64 um height step,
- no M7 strap pitch allows a channel of 10 um or less,
- a port matches none of the edge patterns,
- a bump covers fewer than two straps of its net,
- no M7 strap crosses a slice M6 strap of either net.

Both supply nets are checked for connectivity after the grid is built.
