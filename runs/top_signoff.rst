Top sign-off
============

First whole run
---------------

The top routed with the slices of commit ``f6fe463`` and the flow of ``408c60d`` was run whole
(``signoff run signoff/rob_top.toml --record``) after the slice's own run had passed. It took 52
minutes with 12 jobs and ended::

    FAIL  structure    4 of 6 items passed, 78 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
            fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[10] and 25 more
    PASS  slack        54 of 54 items passed, 1439 s
    FAIL  ir           0 of 2 items passed, 2128 s
            fail drop/VDD: 3.187 % (at most 1.6), 22.3 mV at u_slice2 (201.594, 75.98)
            fail drop/VSS: 3.1894 % (at most 1.6), 22.3 mV at u_slice2 (201.594, 71.66)
    PASS  drc          3 of 3 items passed, 2709 s
    FAIL  clocks       21 of 24 items passed, 3097 s
            fail slew/func/TT: 71.094 ps (at most 60), u_window.u_ram0.u_march.address[3]$_DFFE_PP_/CLK; 41 of 19405 pins over
    SIGNOFF FAIL rob_top (not signed off): 27 passed; failed: structure, ir, clocks; not applicable: frozen, antenna, faults, record

Everything else passed: electrical (the slew misses of :doc:`slice_edge_drive` are gone), LVS,
routing, equivalence, the gate-level simulation, bench, coverage, mutants, crossings, power
(141.2 mW for the workload at the typical corner) and levels, which found the slice's run PASS on
the same GDS and RTL. DRC ran on 244 of the die's 1,218 windows, and the window macros were taken as
their LEF pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +18.6 ps (``u_regs.ctrl_write`` to ``u_core_ctrl.core_reset``)
   * - Hold slack
     - +3.7 ps
   * - Clock skew at the port registers, SS
     - 30.1 ps (at most 42.65)
   * - Power of the workload
     - 141.2 mW
   * - Cells of every level
     - 140,204
   * - Lines and branches covered
     - 99.5%, 99.3%
   * - Mutants caught
     - 29 of 30, 19 of 20

Causes and fixes:

- structure. The register port answers every access with OKAY, and ignores address bits 1 and 0
  and write data above bit 5, as the interface chapter states. Both lists went into the top's
  configuration under ``[[allow]]`` with that reason (commit ``a6efaae``).
- ir. The drop was 3.2% against the top grid's 1.6%. The top's own cells read up to 19.3 mV
  (2.75%) even 20 um from a bump, and the average drop was 1.7%, so the fault is the grid as a
  whole and not one spot. M8 and M9 have 0.4 ohm a square like the layers below them, and the mesh
  had 1.6 um straps of each net every 10 um. Each bump also fed only one point on each of its two
  straps, which crowds the current on the thin strap beside the bump. The mesh now has straps of
  the widest allowed 2 um every 5 um for each net, and each bump feeds every 2 um along the three
  straps under its 16 um pad.
- clocks. One leaf net of 44 registers in the window table's BIST engine reached 71 ps of clock
  slew at the typical corner. The tree builder now has a slew limit at the register clock pins.

Second whole run
----------------

With the three fixes, the top was routed again (commit ``8767906``, feed points renewed in
``1f9aec2``) and run whole with ``--record`` after the slice's run of ``f6fe463``. It took 71
minutes with 10 jobs, beside a CI step on the slice. Structure, clocks and every other check
passed; the drop on VSS did not::

    PASS  structure    7 of 7 items passed, 95 s
    PASS  slack        54 of 54 items passed, 1898 s
    FAIL  ir           1 of 2 items passed, 2265 s
            fail drop/VSS: 2.0599 % (at most 1.6), 14.4 mV at u_slice3 (315.642, 71.66)
    PASS  clocks       24 of 24 items passed, 3667 s
    PASS  drc          3 of 3 items passed, 3746 s
    SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - IR drop VDD / VSS, 1x peak power
     - 3.19% / 3.19%
     - 1.13% / 2.06% (limit 1.6%)
   * - IR drop at the slice instances, VSS, top grid and inside (``make targets``)
     - not measured
     - 2.60 to 2.64% (limit 2.4%)
   * - Register clock pins over the 60 ps slew limit, TT
     - 41
     - 0
   * - Setup slack, SS
     - +18.6 ps
     - +25.0 ps
   * - Hold slack
     - +3.7 ps
     - +5.9 ps
   * - Power of the workload
     - 141.2 mW
     - 141.8 mW

VDD now meets the top grid's share, and VSS fell from 3.19% to 2.06%. The slices read 0.8 to 0.9%
on VDD and 2.0 to 2.1% on VSS, while the top's own cells read 1.13% and 1.52%, so VSS reaches the
slices worse than VDD does. The cause is not yet found. The slice's own IR check has 120 VSS feed
points at the M7 crossings against 135 for VDD, which alone does not explain a factor of two. The
miss stands in ``signoff/pending`` with its figure.
