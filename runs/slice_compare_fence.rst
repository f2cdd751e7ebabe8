Slice placement with and without a fence over the compare logic
================================================================

The plan keeps the pass-through bands out of the comparators and their reduction trees. The first
slice placements (32 entries, 34,025 cells) tried this with a fence around the compare logic and
the band of edge rows along its span left free for the pass-through buffers. The compare logic was
found by tracing from its registers.

With the fence, worst setup slack after placement was 75 to 145 ps worse than without it, and global
routing was 23,000 to 34,000 tracks short, because the comparators were packed into a smaller area
than their wiring needs. Without the fence, slack was +4 to +13 ps with no overflow.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup slack
     - Global route
   * - compare logic fenced
     - 75 to 145 ps below the unfenced runs
     - 23,000 to 34,000 tracks short
   * - pass-through buffers fixed at the edges, no fence
     - +4 to +13 ps
     - no overflow

The flow therefore fixes the 1,300 pass-through buffers in the row of their pins at the slice's
edges and keeps them out of the box that holds 80% of the compare cells, which the floorplan check
confirms, but lets the pass-through wires cross the compare logic on M4 and M6. This departs from
the plan, and the floorplan chapter says so.
