Slice floorplan
===============

The slice is a rectangle of 127.488 x 129.6 um with its core 0.54 um inside the die on every side.
Arrivals enter on the west edge and commits leave on the east edge. The two payload macros stand on
the south edge with their pins facing north into the slice, and the logic fills the rest of the core
at a starting utilization of 56%. The same slice is placed four times in orientation R0, so every
size below is chosen to land on the grids that the top shares with it.

Outline
-------

The slice is sized from its synthesis, which gives 35,668 cells, of which 13,022 are flip-flops and
40 clock gates. The flip-flops are far more than the 7,800 first estimated, because the arrival
queue holds 4,664 bits and the dependency matrix 1,024. The floorplan works the width out from the
netlist that it reads, so the starting utilization stays at 56% while the design changes.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard-cell area after synthesis
     - 6,077 um2
     - 9,189 um2 less the two macros
   * - Standard-cell area at the start of placement
     - 7,104 um2
     - with each flop swapped for its scan twin (0.073 um2 more for the smallest size), taps left out
   * - Macros with their halos, inside the core
     - 3,538 um2
     - two of 48.8 x 36.25 um, clipped by the core edges that they stand on
   * - Core area at 56%
     - 16,223 um2
     - 7,104 / 0.56 + 3,538
   * - Core height
     - 128.52 um
     - 15 height steps of 8.64 um, less the two margins
   * - Die width
     - 127.488 um
     - 16,223 / 128.52 with the margins, rounded up to the 0.192 um grid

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
slice. Over the macros the pins are on M6 alone. The pin plan takes 53% of the free tracks.

.. list-table:: Bands, from south to north
   :header-rows: 1

   * - Band
     - Span
     - West edge
     - East edge
   * - Arrival
     - 1.6 to 58.7 um
     - ``arr_data``, the framing and control bits, ``rst_n``, ``test_mode``, ``scan_en``,
       ``bist_start``, ``scan_in``, ``scan_out``, then the arrival header
     - the ``arr_fwd_*`` partners, ``scan_fwd``, ``scan_ret`` and the forwarded controls
   * - Commit
     - 58.8 to 128.0 um
     - ``clk``, the returns, ``cmt_credit_fwd``, then ``cmt_fwd_in_*``, header first and data last
     - the partners, and each ``cmt_fwd_out_*`` next to its ``cmt_*``

Each pass-through is one buffer that synthesis left between the two ports. It is fixed in the row of
its input pin, at the first free site from that edge, and kept as it is by the later steps. Where a
macro fills the row at the edge, the buffer stands in the channel between the two macros. The long
wire then runs straight across on the pin's own layer.

Macros
------

The payload macros are turned a quarter turn clockwise (R270, pins on the north edge), so that their
pin edges face the datapath above them and neither pin edge of the slice. The west macro
(``u_payload_high``) stands in the south-west corner of the core and the east macro
(``u_payload_low``) in the south-east corner. Each is moved by less than one M5 pitch so that its
pins sit on M5 tracks and are reached by straight vertical wires. The halo is 2 um at the sides and
3 um at the pin edge, where rows are cut by the tap insertion. The 32.7 um between the macros keeps
28.7 um of rows, which hold the pass-through buffers of the rows that the macros cover.

Because the macros block M1 to M4, only M6 crosses them. The arrival band's data pins sit over the
macros on M6, and the M4 tracks there carry no pins.

Compare logic
-------------

The compare logic is found by query: the cells that the entry fields (``u_entries.gen_entry*fields*``)
and the arrival queue (``u_queue.*``) both feed, and that feed the dependency and decision registers.
These are 5,606 cells of 725 um2. They form a group without a region, so that the floorplan check
finds them in the DEF. The compare logic settles in the north-east half of the slice, interleaved
with the entry registers that feed it. On an earlier netlist of the same design, a fence around it
with the edges left free of pins along its span cost 75 to 145 ps of setup slack after placement and
left 23,000 to 34,000 tracks of congestion, because every entry register then had to reach into the
fence. The pass-through buffers therefore
stay out of the compare logic by standing at the edges, and the pass-through wires cross it on M4 and
M6.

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
   * - M5
     - vertical straps
     - 0.12 um
     - 4.32 um
     - VDD and VSS 2.16 um apart, joined to M1 by stacked vias
   * - M6
     - horizontal straps
     - 0.288 um
     - 8.64 um
     - VDD and VSS 4.32 um apart, 2.0 um above the core edge; these are the supply pins

The M6 pitch is the height step, so the straps keep the same offset from the slice edges whatever
the number of steps. The macros' M4 supply stripes run north to south once the macros are turned, so
they are joined to the M6 straps above them by stacked vias through M5. The grid has no M2 straps,
because the compare logic needs the M2 tracks, and M2 straps are added only if the slice's IR drop
check asks for them.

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
row, inside the kit's limit of 30 um. The rows between the macros are 28.7 um long and get taps at
both ends.

Scan
----

After the floorplan every flip-flop is swapped for the scan flop of the same drive, which has the
same inverted output, so each chain inverts at every stage. No scan flop has an asynchronous reset,
and the design has none. Scan enable pins are tied to ``scan_en``, whose buffer tree is built with a
fanout limit of 24 during placement.

After a first placement by wire length the flops are cut into four horizontal strips of equal count,
one chain each. A chain runs east along the lower half of its strip and back west along the upper
half, in columns of 3 um, so it begins and ends near the west edge that carries ``scan_in`` and
``scan_out``. The last flop drives ``scan_out[k]`` through a buffer, and the tie cells that the
netlist had there are removed. Every flop is clocked from ``clk``, so no chain mixes clocks.

Placement
---------

Placement runs at the slow corner with the functional constraints: a global placement by wire
length, the scan stitch, a timing-driven global placement that starts from those places, design
repair and detailed placement. The seed and the thread count are fixed, and a repeated run gives the
same database byte for byte.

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
     - inside the core and fixed, pins facing into the slice and on M5 tracks, halos free of cells
   * - Pins
     - on the edge that the specification names, on M4 or M6 tracks, pairs at one height and layer,
       at most 55% of the east edge's tracks
   * - Pass-through buffers
     - fixed in the row of their input pin, none in the span that holds 80% of the compare logic
   * - Scan
     - four chains from ``scan_in[k]`` to ``scan_out[k]`` holding every scan flop once, lengths within
       four flops, every scan enable from ``scan_en`` through buffers or inverter pairs, one clock
   * - Layers
     - routing up to M6, supply pins on M6, grid wires on M1, M5 and M6 only
