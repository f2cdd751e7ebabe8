Runs
====

One row for each run that decided something. Slack is the worst at the slow corner with 5% OCV and
26 ps of uncertainty; hold is the worst over the slow and fast corners. Figures that rest on the
SRAMs' typical-only Liberty are estimates. Each record below the table gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and netlist
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - slice, 32 entries; top, ungated merge
     - synthesis
     - +2 / 0 (slice, estimate)
     -
     -
     -
     - 34,025 and 51,583 cells
     - :doc:`first_synthesis`
   * - slice fence
     - slice, 32 entries
     - placement
     - 75 to 145 below the unfenced runs
     -
     - 23,000 to 34,000 tracks short
     -
     - 127.5 x 129.6 um
     - :doc:`slice_compare_fence`
   * - slice placed
     - slice, 32 entries, 35,668 cells
     - placement
     - +4.7 / 0
     -
     - 0
     -
     - 127.5 x 129.6 um, 55.9% start
     - :doc:`slice_compare_fence`
   * - top scan budget
     - top, ungated merge, slices placed
     - placement, flat timing
     - -48.6 / -104.2, then +52.8 / 0
     -
     - 0
     -
     - 442.0 x 282.7 um
     - :doc:`top_scan_budget`
   * - slice routed
     - slice, 24 entries, 27,903 cells
     - routed GDS, whole sign-off
     - +32.5 / 0 (sign-off)
     - +5.3
     - 0
     - 0
     - 107.9 x 129.6 um, 56.0% start
     - :doc:`slice_first_route`
   * - slice sign-off
     - slice, 24 entries, 27,901 cells
     - whole sign-off, PASS
     - +32.5 / 0
     - +5.3
     - 0
     - 0
     - 33,392 cells placed
     - :doc:`slice_signoff`
   * - top routed
     - top with four slices, 52,514 top cells
     - routed GDS, sign-off of slack and electrical
     - +28.1 / 0 (flat)
     - +2.0 (flat, FF)
     - 0
     - 0 (router); 26 slew pins over the limit
     - 410.7 x 282.7 um
     - :doc:`slice_edge_drive`
   * - slice edge drive
     - slice 35,948 cells, top 57,955 cells (flow counts)
     - routed GDS of both levels, flat timing
     - +1.0 / 0 (flat)
     - +6.8 (flat, FF)
     - 0
     - 0 (router); no slew pin over the limit in the flow
     - 410.7 x 282.7 um
     - :doc:`slice_edge_drive`
   * - top sign-off, first
     - top 51,122 cells (flow count) with four slices
     - whole sign-off, FAIL (structure, ir, clocks)
     - +18.6 / 0 (sign-off)
     - +3.7
     - 0
     - 0; IR 3.2% against 1.6%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - slice sign-off, second
     - slice 36,486 cells (flow count)
     - whole sign-off, PASS
     - +25.0 / 0 (sign-off)
     - +11.3
     - 0
     - 0
     - 107.9 x 129.6 um, 56.5% start
     - :doc:`slice_signoff`
   * - top sign-off, second
     - top 52,730 cells (flow count) with four slices
     - whole sign-off, FAIL (ir, VSS)
     - +25.0 / 0 (sign-off)
     - +5.9
     - 0
     - 0; IR VDD 1.13%, VSS 2.06% against 1.6%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - slice sign-off, third
     - slice 36,486 cells (flow count), fed at the paired M7 straps
     - whole sign-off, PASS
     - +25.0 / 0 (sign-off)
     - +11.3
     - 0
     - 0; IR 0.555% / 0.539%
     - 107.9 x 129.6 um, 56.5% start
     - :doc:`slice_signoff`
   * - top sign-off, third
     - top 51,635 cells (flow count), paired M7 straps
     - whole sign-off, FAIL (electrical, one slew pin; stale pending row)
     - +19.2 / 0 (sign-off)
     - +6.0
     - 0
     - 0; IR VDD 1.08%, VSS 1.19%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - top sign-off, fourth
     - top 51,636 cells (flow count), ECO stage
     - whole sign-off, PASS
     - +19.3 / 0 (sign-off)
     - +6.0
     - 0
     - 0; IR VDD 1.08%, VSS 1.19%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - window columns
     - top, window macros paired by half, 52,545 top cells
     - routed GDS, flow timing
     - +2.4 / 0 (flow)
     - +5.3 (flow, FF)
     - 0
     - 0 (router)
     - 410.7 x 282.7 um
     - :doc:`window_columns`
   * - partition model
     - top at ``eec4bd1``, slice views against flat
     - timing of both, every corner
     - boundary classes agree within 5.3
     -
     -
     -
     -
     - :doc:`partition_model`
   * - cell growth
     - top and slice, synthesis to routing
     - every stage counted
     -
     -
     -
     -
     - top 33,841 to 53,842 cells
     - :doc:`cell_growth`
   * - BIST with faulty macros
     - RTL of ``19a55cb``, bench with fault models
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     - :doc:`bist_faults`
   * - top sign-off, fifth
     - top 52,545 cells (flow count), window columns
     - whole sign-off, PASS
     - +10.9 / 0 (sign-off)
     - +5.2
     - 0
     - 0; IR VDD 1.08%, VSS 1.08%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - release 1.0, clean build
     - both levels from a clean clone of ``fd6fbeb``
     - ``make signoff``, 17 of 17 steps, release bars
     - +10.9 / 0 (sign-off)
     - +5.2
     - 0
     - 0; IR worst 2.05% at 1.25x
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - area recovery, trials A to P
     - top, copies of the scripts of this work
     - placement to detailed routing, one change each
     - see the record
     -
     - 0 to 35 gcell edges
     -
     - 42,721 to 56,764 cells at global routing
     - :doc:`area_recovery`
   * - top sign-off, sixth (area recovery)
     - top 44,803 placed cells, layout of ``fcb1a7d``
     - whole sign-off, stopped after ``sdc``: FAIL gatesim, equiv, rtl, clocks
     - passed
     - passed
     - 0
     - 0
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - top sign-off, seventh (area recovery)
     - top 45,010 placed cells, layout of ``61f3db2``
     - whole sign-off, PASS, ``--record``
     - +24.1 / 0 (sign-off)
     - +2.7
     - 0
     - 0; IR VDD 1.08%, VSS 1.08%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - release 1.1, clean build
     - both levels from a clean clone of ``86d0117``
     - ``make signoff``, 17 of 17 steps, release bars
     - +24.1 / 0 (sign-off)
     - +2.7
     - 0
     - 0; IR worst 2.05% at 1.25x
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - top sign-off, eighth (hold ECO)
     - top 45,145 placed cells, layout of ``b3f3169``
     - whole sign-off, PASS, ``--record``
     - +25.8 / 0 (sign-off)
     - +5.4
     - 0
     - 0; IR VDD 1.08%, VSS 1.08%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - release 1.1.1, clean build
     - both levels from a clean clone of ``298edfe``
     - ``make signoff``, 17 of 17 steps, release bars
     - +25.8 / 0 (sign-off)
     - +5.4
     - 0
     - 0; IR worst 2.05% at 1.25x
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - slice sign-off, release 1.2 (first)
     - slice, first layout of the new flow
     - whole sign-off, FAIL (``electrical``: no port buffer before ``arr_data[157]``'s logic)
     - not kept
     - +4.89 (FF)
     - not kept
     - not kept
     - 107.9 x 129.6 um
     - :doc:`slice_signoff`
   * - slice sign-off, release 1.2
     - slice 33,393 placed cells, flow of ``fa2f36e``
     - whole sign-off, PASS, ``--record`` (twice)
     - +41.2 / 0 (sign-off)
     - +5.7
     - 0
     - 0; IR VDD 0.55%, VSS 0.54%
     - 107.9 x 129.6 um
     - :doc:`slice_signoff`
   * - top sign-off, release 1.2
     - top 45,060 placed cells on the new slice
     - whole sign-off, FAIL twice (``port_buffers`` on ``cm_ready``, ``levels``), then PASS, ``--record``
     - +15.2 / 0 (sign-off)
     - +5.0
     - 0
     - 0; IR VDD 1.07%, VSS 1.07%
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - release 1.2, clean build
     - both levels from a clean clone of ``2f01e68``
     - ``make signoff``, 17 of 17 steps, release bars
     - +15.2 / 0 (sign-off)
     - +5.0
     - 0
     - 0; IR worst 2.03% at 1.25x
     - 410.7 x 282.7 um
     - :doc:`top_signoff`
   * - release 1.2 budgets against flat timing
     - release 1.2's layout rebuilt from ``2f01e68``
     - ``make slice-budgets``
     - -
     - -
     - -
     - 11 inputs before their budget
     - -
     - :doc:`slice_input_budgets`
   * - spare cells, working build
     - slice with 69 spare groups, top with 78
     - routed, both levels signed off with ``--record``
     - +34.9 / 0 (slice), +52.1 / 0 (top)
     - +5.3 (slice), +5.2 (top)
     - 0
     - 0; IR top grid 1.08%
     - slice 6,413.2 um2, top's own 10,069.3 um2
     - :doc:`spares`, :doc:`top_signoff`
   * - release 1.3 layout, slice port bounds at 0
     - both levels from a clean clone of ``338df51`` (layout digests equal to release 1.3's)
     - ``signoff --only sdc`` on the slice, PASS; ``make signoff``, 20 of 20 steps, release bars
     - +34.9 / 0 (slice), +52.1 / 0 (top)
     - +5.3 (slice), +5.2 (top)
     - 0
     - 0; IR top grid 1.08%
     - slice 6,413.2 um2, top's own 10,069.3 um2
     - :doc:`slice_signoff`
