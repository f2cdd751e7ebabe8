First routed slice
==================

The slice (24 entries, 27,903 cells after synthesis) was taken from placement to GDS and through a
whole sign-off run (``signoff run signoff/rob_slice.toml``). Three faults of the first attempts
decided the flow as it now stands.

Scan links between clock-gate branches. The first clock tree brought 6,338 hold buffers, up to the
repair's cap. Of the 1,628 scan inputs under the hold margin, 1,623 were links between flops on
different clock gates, which see up to 40 ps of skew at the fast corner. The stitch now takes one
gate's flops after another within 20 um tiles. Links across branches fell from 7,414 to 621 of
10,563, and the hold buffers to about 2,000, for about 10 mm more scan wire.

Payload macro pins. With the macros turned by 270 degrees, detailed routing left 25,730
violations, and 1,042 macro pins had no access point: the pins are M4 stubs 48 nm apart that can be
reached only along M4. The macros now stand upright (west MY, east R0) with their pin edges facing
the channel between them, raised 36 nm onto an M4 track. Detailed routing then finished with no
violation.

Via spacing. The first whole sign-off failed DRC rule V1.S.3 with 100 markers, where vias stacked
from the M1 rails to the M5 straps ended on short M2 pads. M2 rails over the M1 rails cleared it. The
same run failed the electrical check on 22 inputs without a buffer; 76 inputs that drive a gate
directly now get one before the global-route repair.

.. list-table:: Slice stages of the final build
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - Router violations
   * - placement
     - 30,021
     - +27.6 (slow only)
     - (ideal clock)
     - 0
     -
   * - clock tree
     - 32,449
     - +20.0 / +183.7
     - +21.4 / +10.0
     -
     -
   * - global route
     - 33,390
     - -0.6 / +175.2
     - +12.7 / +5.7
     - 0
     -
   * - routed, extracted
     - 33,390
     - +27.0 / +192.6
     - +6.3 / +0.2
     - 0
     - 0

The sign-off run passed routing, DRC (on 36 of the die's 143 windows), LVS, clocks (skew 20.7 ps,
port skew 9.7 ps, latency 204 ps at SS), electrical, grid, placement, macros, equivalence, rtl,
crossings and structure. Register-to-register setup was +32.5 ps at SS and hold +5.3 ps at FF. It
failed slack on 1,299 pass-through outputs (-179.8 ps at SS), because the input delay counts from
the registers' clock arrival once the tree is built while the output end of the path delay has no
clock. The constraints now add that arrival to the pass-through bound. The function checks and IR
did not run, because the slice's configuration lacked the window table's model that the top's bench
needs; that entry has been added.

.. image:: ../doc/images/rob_slice.png
   :width: 280

The routed slice, drawn by ``make slice-picture`` (``scripts/picture.tcl``) and reduced in size.
