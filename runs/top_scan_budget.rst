Top placement and the scan port budgets
=======================================

The first placement of the top (old top netlist, 51,583 cells, slice views from the slice's placed
database) missed setup by 48.6 ps (TNS -104.2 ps), and flat timing by 46.3 ps. Every failing path
ended at ``scan_out[7:4]``: the end of slice 1's chain runs through slice 0's pass-through to the
south edge, and the scan ports then had half a period outside the block.

Scan ports are timed only in the functional timing of the layout, and the shift clock is 5 ns, so
their budget was cut to a tenth of the period in the constraints. The next placement met timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup WNS / TNS
     - Flat setup WNS / TNS
   * - scan ports at half a period
     - -48.6 / -104.2 ps
     - -46.3 / -106.5 ps
   * - scan ports at a tenth of a period
     - +52.8 / 0 ps
     - -2.0 / -7.8 ps (inside the slices)

Global routing of the second run had no overflow. Not run on this netlist: scan at the top, the
clock tree and routing.
