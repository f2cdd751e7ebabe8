Slice edge drive
================

The first sign-off of the routed top (``--only slack,electrical``, layout of commit ``673f9c1``)
passed slack and failed electrical on 26 pins over the 320 ps slew limit at the slow corner::

    u_slice1/cmt_fwd_out_mask[14]           0.320000    0.351147   -0.031147 (VIOLATED)
    u_slice3/arr_origin[6]                  0.296516    0.322668   -0.026152 (VIOLATED)
    u_slice1/scan_in[0]                     0.295670    0.320045   -0.024375 (VIOLATED)

Every one lay on a net that leaves a slice. A pass-through buffer stands beside its input pin at
one edge of the slice and was a BUFx2 marked do-not-touch together with its output net, so it drove
106 um of wire to the pin on the far edge. The slice alone saw that wire and 2 fF, and met its
limits. In the block the same net goes on through the channel into the neighbour, and neither
level could repair it. Logic outputs had the same fault where their driver sat far from the pin.

Port buffers alone (a second top run) made it worse, 52 pins with the worst at 534 ps on an enable
of a merge clock gate, and that path missed setup by 2.2 ps. Flat timing of the same layout missed
by 14.8 ps on ``scan_out[15]``, whose chain leaves through an east slice's pass-through. With the
pass-through buffers sized up to BUFx4f, the top's global route still read 371 ps at
``u_slice1/arr_line[42]``, because the wire, not the driver, set the edge, and the resizer left the
output slew unrepaired behind a do-not-touch driver.

The fix, in the slice: BUFx4f for every pass-through buffer, a repeater on every net longer than
40 um that ends on an output pin (1,301 nets), buffers on the other ports, and a bound of 160 ps on
the output slew in the SDC. A first build put the repeaters halfway, which is inside the compare
logic. They now stand four fifths of the way to the pin, and the floorplan check holds them out of
the compare logic's span as it does the pass-through buffers. On a copy of the placed DEF with one
repeater moved to the middle, that check fails::

    FAIL feedthroughs clear: 1 of 2600 pass-through buffers and repeaters in the span of the compare logic (27.3, 88.0) to (81.4, 124.2) um, which holds 80% of its 3485 cells in each direction
 The hold margin went from 10 to 20 ps, since the
fast corner lost 12 ps of hold on input paths between the global route and the extracted wires.
The top now repairs setup with a 15 ps margin, because flat timing had read 16 ps worse than the
flow against the slices' views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``673f9c1``)
     - After (slice ``f6fe463``, top ``8767906``)
   * - Slice cells, flow's final count
     - 33,390
     - 36,486
   * - Slice slack in the flow, setup SS / hold FF
     - +27.0 / +0.2 ps
     - +21.6 / +10.1 ps
   * - Top pins over the slew limit
     - 26 (sign-off, slow corner)
     - 0 (sign-off, :doc:`top_signoff`)
   * - Top slack in the flow, setup SS / hold FF
     - not kept
     - +22.2 / +6.0 ps
   * - Flat timing, setup SS / hold SS / hold FF
     - +28.1 / +18.5 / +2.0 ps
     - +26.4 / +18.0 / +3.9 ps

The top of ``408c60d``, between the two, read +1.0 ps of flat setup on the port path to
``scan_out[5]`` in ``func`` mode, with 10% of the period left outside.
