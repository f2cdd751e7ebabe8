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

Cause of the VSS drop
---------------------

The drop analysis gives a slice one current node per supply net and joins it to the middle of each
of the slice's fifteen M6 pins of that net, so a slice's current enters the top's grid at the
slice's centre line. In the second run the top's VDD M7 straps passed 0.22 um from that line, but
its VSS straps stood half a pitch away, 6.1 and 6.6 um on either side. About 2.3 mA a pin then ran
along a 0.288 um M6 pin of 0.38 ohm a square to the nearest VSS strap: some 4 ohm, or 9 to 10 mV,
which is the difference between the two nets at the slices. The M7 straps now stand in pairs, VDD
and VSS 0.96 um apart, with one pair over the middle of each slice column (commit ``5492f13``). The
strap pitch and the number of straps are unchanged; the slice's feed points moved with them and its
own run was made again (:doc:`slice_signoff`, third run).

Third whole run
---------------

The top was routed again at ``5492f13`` and run whole with ``--record`` after the slice's third
run. It took 56 minutes with 10 jobs. The drop now passes on both nets; the pending row for VSS,
which the run still read, made ``ir`` fail for having nothing under it, and one new slew miss
failed ``electrical``::

    FAIL  electrical   10 of 19 items passed, 1660 s
            fail slew/func/SS: 1 pins over; worst rebuffer1743/A 0.4092 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 1665 s
    PASS  drc          3 of 3 items passed, 2934 s
    PASS  clocks       24 of 24 items passed, 3196 s
    FAIL  ir           2 of 3 items passed, 3335 s
            fail pending/drop/VSS: nothing fails under the pending row rob_top:ir:drop/VSS: remove the row
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, faults, record

The same six slew items failed in ``shift`` and ``bist`` on the same pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - IR drop VDD / VSS, 1x peak power
     - 1.13% / 2.06%
     - 1.08% / 1.19% (limit 1.6%)
   * - IR drop at the slice instances, top grid and inside (``make targets``)
     - VSS 2.60 to 2.64%
     - VDD 1.50 to 1.64%, VSS 1.59 to 1.62% (limit 2.4%)
   * - Setup slack, SS
     - +25.0 ps
     - +19.2 ps (``cm_ready`` to ``u_merge.out_beat[416]``)
   * - Hold slack
     - +5.9 ps
     - +6.0 ps
   * - Power of the workload
     - 141.8 mW
     - 141.1 mW

The ``make targets`` figures of this column come from a run of ``signoff run --only ir`` on the same
layout, which gave the same two drops.

``rebuffer1743/A`` sat at the end of a 264 um wire that the detailed route took round the crowded
north-east corner, from the east strip up to five merge registers of slice 3 in the north margin;
the repair on extraction had started and ended with it. The flow's own report at the route stage
listed the pin, but no make rule read it. A scripted ECO stage on the routed database now buffers
each such input halfway from its driver, routes only the changed nets, and stops make unless no
limit is past (commit ``eec4bd1``): here two wires of 57 and 56 um.

Fed the same routed database with a copy of the SDC that adds ``set_max_capacitance 2`` on the
design, the stage stopped with an error that lists the drivers over that limit, as it should.

Fourth whole run
----------------

With the ECO stage in the flow and the stale pending row taken out, the top was routed again at
``eec4bd1`` (the route itself unchanged, one buffer added by the ECO) and run whole with
``--record`` after the slice's third run. It took 60 minutes with 10 jobs and passed::

    PASS  electrical   19 of 19 items passed, 1765 s
    PASS  slack        54 of 54 items passed, 1774 s
    PASS  ir           2 of 2 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 3052 s
    PASS  clocks       24 of 24 items passed, 3485 s
    PASS  routing      6 of 6 items passed, 3559 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, faults, record

Levels found the slice's third run PASS on the same GDS and RTL. DRC ran on 244 of the die's 1,218
windows, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
   * - Setup slack, SS
     - +19.3 ps (``cm_ready`` to ``u_merge.out_beat[416]``)
   * - Hold slack
     - +6.0 ps
   * - Worst slew, SS
     - 258.8 ps at ``u_merge.g_slice[1].g_slot[3].slot_beat[131]`` (limit 320)
   * - Port register skew, SS, ``clk`` / ``reg_clk``
     - 17.0 ps (limit 42.65) / 0.7 ps (limit 85.3)
   * - Register clock slew, TT
     - 39.7 ps (limit 60)
   * - IR drop VDD / VSS, 1x peak power
     - 1.08% / 1.19% (limit 1.6%)
   * - IR drop at the slice instances, top grid and inside (``make targets``)
     - VDD 1.50 to 1.64%, VSS 1.59 to 1.62% (limit 2.4%)
   * - Power of the workload, typical corner
     - 141.1 mW
   * - Placed cells of the top, flow count
     - 51,636
   * - Lines and branches covered
     - 99.5%, 99.3%
   * - Mutants caught
     - 29 of 30, 19 of 20

Flat timing of the same layout with its four slices (``make flat-timing``): setup +14.4 ps at the
slow corner, hold +6.6 ps at the slow, +4.0 ps at the fast and +10.8 ps at the typical corner. The
gate-level scan flush and reset check passed again on the routed netlists (24 of 24 chains and 24
of 24 outputs at the top, 12 of 12 and 52 of 52 in the slice), and their four faulty copies were
caught. ``make targets`` passed 29 figures with one reported only.

Rebuild from a clean clone
--------------------------

``make signoff`` on a clean clone of ``7d16946`` with an empty build folder rebuilt both levels to
GDS in 35 minutes (slice 261 s, its views 115 s, top 1,675 s with synthesis). Apart from their
header lines, the final DEFs of the slice and of the top and both feed-point files equal, byte for
byte, those of the build that the runs above signed off; the ECO stage again buffered
``rebuffer1743/A`` alone.

In the same run, flat timing and the gate-level checks passed, but ``make gatesim-bad`` reported 0
of 4 faulty copies caught: in the empty environment its sub-make had no ``FLOW_HOME``, so each
copy failed for a missing cell model instead of its fault. With the variable passed on (commit
``862e78b``), the same empty environment catches 4 of 4.

The clean run's whole sign-off of the slice then gave SIGNOFF PASS (36 minutes at 8 jobs) with the
same figures as the slice's third run; its ``lock`` check was not applicable there, since that
clone has no lock to compare. The top's sign-off of that run had not ended when this record was
written.

Fifth whole run
---------------

The layout of the window columns (``runs/window_columns.rst``), built at ``5726f5d`` on a new
machine with an empty build folder, was run whole with ``--record`` after a whole run of the
slice with the bench of the faulty macros (``runs/bist_faults.rst``), which passed with the
slice's recorded figures. The top's run took 47 minutes with 10 jobs and passed::

    PASS  gatesim      24 of 24 items passed, 881 s
    PASS  electrical   19 of 19 items passed, 1471 s
    PASS  slack        54 of 54 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 2138 s
    PASS  clocks       24 of 24 items passed, 2579 s
    PASS  routing      6 of 6 items passed, 2737 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, faults, record

The flow's final report and flat timing gave the same figures as the build of that layout on the
earlier machine (flow setup +2.35 ps, hold +5.26 ps, 52,545 cells; flat setup +5.1 ps at the slow
corner), so the rebuild was taken as identical. The record was renewed in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - Setup slack, SS
     - +19.3 ps (``cm_ready`` to ``u_merge.out_beat[416]``)
     - +10.9 ps (``u_steer.arr_data[63]`` to ``u_slice1/arr_data[63]``)
   * - Hold slack
     - +6.0 ps
     - +5.2 ps (FF, ``axil_wdata[1]`` to ``u_regs.write_data[1]``)
   * - Worst slew, SS
     - 258.8 ps (limit 320)
     - 190.7 ps at ``u_slice3/arr_data[66]`` (limit 310.2)
   * - Port register skew, SS, ``clk`` / ``reg_clk``
     - 17.0 ps / 0.7 ps
     - 35.2 ps (limit 42.65) / 0.6 ps (limit 85.3)
   * - Register clock slew, TT
     - 39.7 ps
     - 41.0 ps (limit 60)
   * - IR drop VDD / VSS, 1x peak power
     - 1.08% / 1.19%
     - 1.08% / 1.08% (limit 1.6%)
   * - IR drop at the slice instances (``make targets``)
     - VDD 1.50 to 1.64%, VSS 1.59 to 1.62%
     - VDD 1.50 to 1.64%, VSS 1.59 to 1.62% (limit 2.4%)
   * - Power of the workload, typical corner
     - 141.1 mW
     - 140.7 mW
   * - Wire length
     - 896,589 um
     - 866,140 um
   * - Placed cells of the top, flow count
     - 51,636
     - 52,545

The worst setup path is now the pass-through from the steering registers into ``u_slice1``, which
the window columns moved up (``runs/window_columns.rst``). The port register skew of ``clk`` grew
from 17.0 to 35.2 ps, at ``u_merge.out_beat[477]``, 35 ps behind the mean arrival, and stays
within its limit. Flat timing of the layout gave setup +5.1 ps and hold +25.1 ps at the slow
corner, +5.2 ps hold at the fast one and setup +126.0 ps and hold +14.2 ps at the typical one.

Release 1.0
-----------

``make signoff`` ran on a clean clone of ``fd6fbeb`` with an empty build folder, in an empty
environment (``env -i`` with only ``PATH``, an empty ``HOME`` and ``TMPDIR=/tmp``), on 15 cores.
Its sign-off runs take the release bars. Every step passed in 5,732 s (96 minutes)::

    PASS slice-gds (153 s)
    PASS slice-check (8 s)
    PASS slice-views (59 s)
    PASS top-gds (622 s)
    PASS flat-timing (48 s)
    PASS gatesim (26 s)
    PASS gatesim-bad (28 s)
    PASS signoff-slice (1242 s)
    PASS signoff-top (3088 s)
    PASS targets (142 s)
    PASS targets-bad (20 s)
    PASS handoff (111 s)
    PASS handoff-bad (28 s)
    PASS clock-skew (44 s)
    PASS clock-skew-bad (0 s)
    PASS ir-maps (25 s)
    PASS ir-maps-bad (88 s)
    17 passed, 0 failed

The verdict lines of the two sign-off runs, both with ``--release`` and 8 jobs::

    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults

The clone lay beside the lock, so the ``lock`` check ran at both levels and passed, and the
``record`` check found every main figure within 2% of ``runs/signoff.csv`` (18 figures of the
slice, 17 of the top), so no figure moved and nothing was recorded. The final DEFs of the slice
and of the top equal, byte for byte, those of the fifth run's build. The figures are those of the
fifth run: setup +10.9 ps and hold +5.2 ps at the top, +25.0 ps and +11.3 ps in the slice, IR
1.08% and 1.08% on the top grid, 140.7 mW. The gate-level check of both levels ran the bench with
its eight faulty BIST runs on the synthesized and final netlists (24 of 24 items at the top).

The hand-off passed its 19 checks and refused its eight spoiled copies. Flat timing, the clock
skew (``reg_clk`` may lag ``clk`` by 10.9 ps and lead it by 68.0 ps) and the IR maps (worst 2.05%
at 1.25 times the peak power, ``u_slice0`` on VDD) gave the figures of the working build; the GDS
files differ from it only in their time stamps.

CI (``.ci/run``) ran on another clean clone of the same commit at the same time and passed 8 of 8
steps.

Area recovery, sixth run
------------------------

The first layout of the area recovery (``runs/area_recovery.rst``) was run whole with ``--record``
at 12 jobs. Its first start, on the layout of ``eed5cc7``, was stopped within minutes, when the
project's own scan flush (``make scan-flush-top``) found 19,389 of the top's 19,405 scan flops on
the chains: the chains stitched after the clock tree had left out 16 flops that the repairs had
sized to ``SDFHx4``. With that mended (``b5164cd``) and the ingress delay cells aimed 2 ps past
the hold margin (``fcb1a7d``), the layout held 44,803 placed cells and the run reported::

    FAIL  gatesim      13 of 24 items passed, 401 s
            fail final/test=workload: ... payload of commit beat 0 of origin 1511 seq 3 differs from the beat received
    FAIL  equiv        4 of 6 items passed, 408 s
            fail registers: 2 of 19405 registers' next states differ from the synthesised netlist: u_merge.out_beat[448], u_regs.axil_rdata[31]
    FAIL  rtl          4 of 6 items passed, 544 s
    FAIL  clocks       19 of 24 items passed, 1634 s
            fail port_skew/func/SS/clk: 0.045045 ns (at most 0.04265), u_ingress.beat_data[394]$_DFF_P_/CLK at 0.4452, mean 0.4903; 102 of 1729 port registers over
            fail slew/func/TT: 61.924 ps (at most 60), u_window.u_ram2.bist_active$_SDFFE_PP0P_/CLK; 6 of 19405 pins over

The gate-level runs failed only on the final netlist, and every other check that had ended passed
(slack, electrical, DRC, LVS, placement, mutants, coverage, bench). The run was stopped after
``sdc``; IR drop, power, goals, levels and record did not run. Causes and fixes (``61f3db2``):

- equiv, rtl, gatesim. The walk back from ``scan_out[23]`` to the end of its chain passed through
  the inverter that gives ``u_regs.axil_rdata[31]`` its output, which the repairs had put in front
  of the scan-out buffer, and the new stitching moved that inverter's input. A chain's end now
  moves only cells that serve the chain alone.
- port_skew. The ingress registers' leaves, driven one buffer nearer the clock root, stood 45.0 ps
  before the mean at SS on the routed extraction, where the clock stage's estimate had read 22. The
  step is gone (trial K of the area recovery).
- slew. Two window macros hung on one leaf of the clock tree. A leaf now takes one macro at most.

Area recovery, seventh run
--------------------------

The layout of ``61f3db2`` (45,010 placed cells of the top's own logic) was run whole with
``--record`` at 13 jobs, after the slice's run with the release bars had passed again on the same
slice (``SIGNOFF PASS rob_slice: 30 passed``, +25.0 ps and +11.3 ps, the figures of release 1.0).
It ended::

    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, faults, record

``record`` wrote 15 figures to ``runs/signoff.csv`` (commit ``86d0117``). Levels found the slice's
run PASS on the same GDS and RTL. DRC ran on 244 of the die's 1,218 windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (fifth run)
     - This run
   * - Setup slack, SS
     - +10.9 ps
     - +24.1 ps (``rst_n`` to ``u_core_ctrl.open``)
   * - Hold slack, FF / SS / TT
     - +5.2 / +24.6 / +13.8 ps
     - +2.7 / +21.6 / +12.7 ps (worst: the scan link from
       ``u_merge.g_slice[3].g_slot[3].slot_beat[196]`` to ``u_merge.g_slice[1].g_slot[1].slot_beat[246]``)
   * - Placed cells, cell area
     - 53,842, 10,887.2 um2
     - 45,010, 10,002.8 um2
   * - Power of the workload, typical corner
     - 140.7 mW
     - 139.7 mW
   * - IR drop of the top grid, VDD / VSS
     - 1.08% / 1.08%
     - 1.08% / 1.08%
   * - Port-register skew of ``clk``, SS
     - 35.2 ps
     - 33.4 ps
   * - Mutants, coverage
     - 29 of 30, 19 of 20; 99.7%, 99.6%
     - the same

The hold target of release 1.1 (+5 ps at the top) is missed: the 11 ends under 5 ps are scan
links between registers under different clock gates (``runs/area_recovery.rst``, Targets). On the
same build the project's own steps gave: flat timing +24.9 ps setup at SS, +22.1 ps and +5.0 ps
hold at SS and FF, +10.3 ps at TT; ``make gatesim`` 24 of 24 chains and 24 of 24 outputs at the
top, 12 of 12 and 52 of 52 in the slice; ``make handoff`` 19 of 19 checks; ``make clock-skew``
``reg_clk`` later by up to 25.9 ps and earlier by up to 52.4 ps; ``make ir-maps`` worst 2.05% at
1.25 times the peak power (``u_slice0``, VDD); ``make targets`` 29 of 29 figures.

Release 1.1
-----------

Release 1.1 is commit ``86d0117``. A clean clone of it beside the lock, with an empty build folder
and an empty environment (``env -i PATH=... HOME=$(mktemp -d) TMPDIR=/tmp make signoff
SIGNOFF_JOBS=12 THREADS=8``), passed every step in 3,458 s (58 minutes)::

    PASS slice-gds (126 s)
    PASS slice-check (6 s)
    PASS slice-views (38 s)
    PASS top-gds (261 s)
    PASS flat-timing (24 s)
    PASS gatesim (17 s)
    PASS gatesim-bad (21 s)
    PASS signoff-slice (737 s)
    PASS signoff-top (1927 s)
    PASS targets (116 s)
    PASS targets-bad (21 s)
    PASS handoff (48 s)
    PASS handoff-bad (17 s)
    PASS clock-skew (25 s)
    PASS clock-skew-bad (0 s)
    PASS ir-maps (17 s)
    PASS ir-maps-bad (56 s)
    17 passed, 0 failed

The verdict lines of the two sign-off runs, both with ``--release`` and 12 jobs::

    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults

The ``lock`` check ran at both levels and passed, and ``record`` found the top's 17 main figures
within 2% of ``runs/signoff.csv``, which the seventh run had written. The final DEFs of the slice
and of the top equal, byte for byte, those of the working build that the seventh run judged, and
the run's figures are the same: setup +24.1 ps and hold +2.7 ps at the top, +25.0 ps and +11.3 ps
in the slice, 10,002.8 um2 of cells, 139.7 mW. The gate-level scan flush and reset check passed
(24 of 24 chains and 24 of 24 outputs at the top, 12 of 12 and 52 of 52 in the slice) and caught
their 4 faulty copies; the hand-off passed its 19 checks and refused its 8 spoiled copies; the
clock skew allowed is 25.9 ps later and 52.4 ps earlier; the IR maps give 2.05% at worst at 1.25
times the peak power; ``make targets`` passed 29 figures.

CI (``.ci/run``) ran on another clean clone of ``86d0117`` at the same time and passed 8 of 8 steps
in 586 s.

Hold ECO, eighth run
--------------------

The layout of ``b3f3169`` (release 1.1 with the ECO stage's hold step, ``runs/area_recovery.rst``,
Hold at the top: 135 ``HB1xp67``, 45,145 placed cells) was run whole with ``--record`` at 11 jobs,
on the slice of release 1.1. It ended::

    PASS  slack        54 of 54 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 1415 s
    PASS  clocks       24 of 24 items passed, 1719 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, faults, record

``record`` wrote 15 figures to ``runs/signoff.csv`` (commit ``298edfe``). The four goals that
``signoff/rob_top.toml`` adds for release 1.1's targets passed: setup 0.025843 ns (at least 0.015),
hold 0.005405 ns (at least 0.005), cell area 10,011 um2 (at most 10,887), power 139.68 mW (at most
140.7). The project's own row in ``signoff/pending`` drew no remark from the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run (release 1.1)
     - This run
   * - Setup slack, SS
     - +24.1 ps
     - +25.8 ps (``rst_n`` to ``u_core_ctrl.open``)
   * - Hold slack, FF / SS / TT
     - +2.7 / +21.6 / +12.7 ps
     - +5.4 / +23.4 / +10.8 ps (worst at FF and TT: ``cm_ready`` to ``u_merge.buffer_full[2][1]``)
   * - Placed cells, cell area
     - 45,010, 10,002.8 um2
     - 45,145, 10,010.7 um2
   * - Power of the workload, typical corner
     - 139.7 mW
     - 139.7 mW
   * - IR drop of the top grid, VDD / VSS
     - 1.08% / 1.08%
     - 1.08% / 1.08%
   * - Port-register skew of ``clk``, SS
     - 33.4 ps
     - 33.4 ps

On the same build ``make flat-timing`` gave setup +26.3 ps at SS, hold +23.6 ps at SS, +5.1 ps at
FF and +10.4 ps at TT. A first layout with the scan step alone (134 cells, one round) had given
flat hold +4.9 ps at FF on ``cm_ready`` to ``u_merge.out_beat[23]``, which the flow read at 4.76
ps; its sign-off run was stopped once the ECO stage took a second round for such inputs, and is not
counted.

Release 1.1.1
-------------

Release 1.1.1 is commit ``298edfe``. A clean clone of it beside the lock, with an empty build
folder and an empty environment (``env -i PATH=... HOME=$(mktemp -d) TMPDIR=/tmp make signoff
SIGNOFF_JOBS=12 THREADS=8``), passed every step in 3,540 s (59 minutes)::

    PASS slice-gds (96 s)
    PASS slice-check (5 s)
    PASS slice-views (39 s)
    PASS top-gds (265 s)
    PASS flat-timing (26 s)
    PASS gatesim (15 s)
    PASS gatesim-bad (21 s)
    PASS signoff-slice (726 s)
    PASS signoff-top (2001 s)
    PASS targets (127 s)
    PASS targets-bad (24 s)
    PASS handoff (59 s)
    PASS handoff-bad (23 s)
    PASS clock-skew (29 s)
    PASS clock-skew-bad (1 s)
    PASS ir-maps (19 s)
    PASS ir-maps-bad (63 s)
    17 passed, 0 failed

The verdict lines of the two sign-off runs, both with ``--release`` and 12 jobs::

    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults

The ``lock`` check ran at both levels and passed; ``record`` found the top's 17 figures within its
bounds of ``runs/signoff.csv``, which the eighth run had written; ``goals`` passed 7 of 7 at the top.
``signoff/pending`` held its one row of the project's own, and the release bars passed with it. The
final DEFs of the slice and of the top equal, byte for byte, those of the working build that the
eighth run judged, and the run's figures are the same: setup +25.8 ps and hold +5.4 ps at the top,
+25.0 ps and +11.3 ps in the slice, 10,010.7 um2 of cells, 139.7 mW. Flat timing gave setup
+26.3 ps at SS and hold +23.6 ps (SS), +5.1 ps (FF), +10.4 ps (TT). The gate-level scan flush and
reset check passed (24 of 24 chains and 24 of 24 outputs at the top, 12 of 12 and 52 of 52 in the
slice) and caught their 4 faulty copies; the hand-off passed its 19 checks, its timing models
within -2.2 to +2.2 ps of the timing they were written from, and refused its 8 spoiled copies; the
clock skew allowed is 25.9 ps later and 52.4 ps earlier; the IR maps give 2.05% at worst at 1.25
times the peak power (``u_slice0``, VDD), top grid 1.17% / 1.13%; ``make targets`` passed 29
figures (SLVT share of the top's own cells 7.7%, 3,469 of 45,145).

CI (``.ci/run``) ran on another clean clone of ``298edfe`` at the same time and passed 8 of 8 steps
in 563 s.

Release 1.2 working build
-------------------------

The top was built again on the slice of release 1.2 (``runs/slice_recovery.rst``), with the flow's
extraction now that of sign-off (``runs/extraction.rst``), and run whole with ``--record``. The
first run, beside the slice's, failed two checks::

    FAIL  electrical   18 of 19 items passed, 1060 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cm_ready
    FAIL  levels       0 of 1 items passed, 0 s
            fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'

The timing repairs had rebuilt two gates onto ``cm_ready``'s net past its port buffer; the ECO
stage now puts a port buffer in front of such gates (one, here). The levels check wants the slice's
own run to have judged the slice's GDS before the top's run starts. A second run of the rebuilt top
passed every check but levels again, because the slice's GDS had been streamed anew (same DEF, a
new time stamp in the GDS) after the slice's run; its power figure, which adds the slices' own
runs only when levels passes, read 42.8 mW, the top's own logic alone. Neither run's record was
kept. The slice was then run again on the GDS as it stands, and the top after it, with
``--record``: SIGNOFF PASS rob_top, 30 checks passed, goals 7 of 7. The working build's reports
were not kept (the machine was replaced before they were copied); the figures that the run wrote
to ``runs/signoff.csv`` are these, and the clean build of the release commit (section Release 1.2)
gives the verdict lines and the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2 working build
   * - Setup slack, SS
     - +25.8 ps
     - +15.24 ps (``u_regs.ctrl_write``, ``reg_clk``, to ``u_core_ctrl.core_reset``)
   * - Hold slack, worst corner
     - +5.4 ps (FF)
     - +5.03 ps (FF)
   * - Cell area of the top's own cells
     - 10,010.7 um2
     - 9,946.3 um2
   * - Power of the workload, typical corner, block
     - 139.7 mW
     - 137.9 mW
   * - Timed endpoints
     - 127,160
     - 127,160
   * - Wire length
     - 879,198 um
     - 861,658 um

Release 1.2
-----------

Release 1.2 is commit ``2f01e68``. A clean clone of it beside the lock, with an empty build folder
and an empty environment (``env -i PATH=... HOME=$(mktemp -d) TMPDIR=/tmp make signoff
SIGNOFF_JOBS=12 THREADS=8``), passed every step in 4,115 s (69 minutes), on a machine that had
been replaced since the working build, so nothing was reused::

    PASS slice-gds (192 s)
    PASS slice-check (6 s)
    PASS slice-views (75 s)
    PASS top-gds (398 s)
    PASS flat-timing (38 s)
    PASS gatesim (17 s)
    PASS gatesim-bad (22 s)
    PASS signoff-slice (767 s)
    PASS signoff-top (2253 s)
    PASS targets (133 s)
    PASS targets-bad (23 s)
    PASS handoff (55 s)
    PASS handoff-bad (26 s)
    PASS clock-skew (33 s)
    PASS clock-skew-bad (0 s)
    PASS ir-maps (17 s)
    PASS ir-maps-bad (60 s)
    17 passed, 0 failed

The verdict lines of the two sign-off runs, both with ``--release`` and 12 jobs::

    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults

The ``lock`` check ran at both levels and passed; ``record`` found the slice's 18 and the top's 17
figures within their bounds of ``runs/signoff.csv``, which the working build's runs had written;
``goals`` passed 6 of 6 at the slice and 9 of 9 at the top (the top's placed-cell and power goals
judged here for the first time); ``levels`` passed, the top's run using the slice GDS that the
slice's run had judged. ``signoff/pending`` held its one row of the project's own. Figures: slice
setup +41.2 ps at SS and hold +5.7 ps at FF, 33,393 placed cells, 6,344.3 um2, 23.77 mW; top setup
+15.24 ps and hold +5.03 ps, 9,946.3 um2, block 137.88 mW, IR of the top grid 1.07% on each rail
at 1x. Flat timing gave setup +15.1 ps at SS and hold +22.5 ps (SS), +5.2 ps (FF), +13.2 ps (TT),
setup +177.4 ps at FF and +130.0 ps at TT. The gate-level scan flush and reset check passed (24 of
24 chains and 24 of 24 outputs at the top, 12 of 12 and 52 of 52 in the slice) and caught their 4
faulty copies; the hand-off passed its 19 checks, its timing models within -3.0 to +2.4 ps of the
timing they were written from, and refused its 8 spoiled copies; the clock skew allowed is
15.1 ps later (setup from ``reg_clk`` into ``u_core_ctrl.core_reset`` at SS) and 55.8 ps earlier
(hold into ``u_core_ctrl.count_clear`` at FF); the IR maps give 2.03% at worst at 1.25 times the
peak power (``u_slice0``, VDD), top grid 1.25% / 1.31%; ``make targets`` passed 29 figures, one
more reported only (SLVT share 5.9% in the slice, 5.8% of the top's own cells, 5.9% in the block). The
layout picture that ``make top-picture-doc`` drew from this build is byte-equal to
``doc/images/rob_top.png``; the IR maps in ``doc/images`` are this build's.

``slice_inputs.txt`` of this build's flat timing shows two of the slice's input budgets not
delivered (``rst_n`` and ``u_slice2``'s scan inputs, ``runs/slice_input_budgets.rst``, On the
release layout), with hold met on those paths.

CI (``.ci/run``) ran on another clean clone of ``2f01e68`` at the same time and passed 8 of 8 steps
in 676 s (the top's function checks 487 s, the slice's early check 462 s).

Release 1.3 working build
-------------------------

The top was built again with spare cells (``runs/spares.rst``) on the slice of release 1.3, whose
views carry its input budgets (``runs/slice_input_budgets.rst``, Release 1.3), and run whole with
``--record`` at 14 jobs after the slice's own run on the same GDS (2,070 s)::

    PASS  slack        54 of 54 items passed, 857 s
    PASS  sdc          30 of 30 items passed, 1758 s
    PASS  ir           2 of 2 items passed, 1882 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, faults, record

A first slice run was stopped, because the slice's GDS had not been streamed from the new DEF. The
top's configuration dropped its ``placed_cells`` goal: its target of release 1.3 is missed (45,229
placed cells of its own without the spares, ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 working build
   * - Setup slack, SS
     - +15.24 ps
     - +52.1 ps
   * - Hold slack, worst corner
     - +5.03 ps (FF)
     - +5.15 ps
   * - Placed cells (spares included), cell area of the top's own cells
     - 45,060, 9,946.3 um2
     - 46,321, 10,069.3 um2
   * - Power of the workload, typical corner, block
     - 137.9 mW
     - 138.7 mW
   * - IR drop of the top grid at 1x, VDD / VSS
     - 1.07% / 1.07%
     - 1.08% / 1.08%
   * - Port-register skew of ``clk``, SS
     - 22.7 ps
     - 24.5 ps
   * - Timed endpoints, wire length
     - 127,160, 861,658 um
     - 127,394, 880,247 um

Release 1.3
-----------

Release 1.3 is commit ``827a303``. A clean clone of it, with an empty build folder and an empty
environment (``env -i PATH=... HOME=$(mktemp -d) make signoff SIGNOFF_JOBS=12 THREADS=8``), passed
every step in 4,476 s (75 minutes), beside a CI run of another clean clone::

    PASS slice-gds (244 s)
    PASS slice-check (7 s)
    PASS slice-views (104 s)
    PASS top-gds (442 s)
    PASS flat-timing (39 s)
    PASS slice-budgets (0 s)
    PASS slice-budgets-bad (0 s)
    PASS gatesim (21 s)
    PASS gatesim-bad (27 s)
    PASS signoff-slice (824 s)
    PASS signoff-top (2407 s)
    PASS targets (127 s)
    PASS targets-bad (21 s)
    PASS handoff (67 s)
    PASS handoff-bad (44 s)
    PASS clock-skew (30 s)
    PASS clock-skew-bad (0 s)
    PASS ir-maps (17 s)
    PASS ir-maps-bad (55 s)
    19 passed, 0 failed

The verdict lines of the two sign-off runs, both with ``--release`` and 12 jobs::

    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults

``lock`` passed at both levels, ``record`` found the slice's 18 and the top's 17 figures within their
bounds of ``runs/signoff.csv``, ``goals`` passed 6 of 6 and 8 of 8, and ``levels`` passed. The top's
figures as recorded: setup +52.1 ps, hold +5.2 ps, 10,069 um2, 138.68 mW. ``make slice-budgets``
found no input before its budget, the scan flush ran 10,798 flops on the slice's chains and 62,675
on the top's, and the hand-off passed 21 of 21 checks with 13 of 13 spoiled copies refused.

Both final DEFs are byte-equal to the working build's. The digest of each final GDS by layer
(``scripts/layout_digest.py``, added after the release commit and run on the clean build's GDS
files) equals the working build's on every layer and on the placements, and is kept in
``runs/layout_digest/rob_slice.txt`` (34 layers, 541,594 shapes) and
``runs/layout_digest/rob_top.txt`` (47 layers, 1,333,193 shapes), as the start that a change of
release 1.3's metal layers is compared with. CI (``.ci/run``) on a clean clone of ``827a303`` passed
8 of 8 steps in 620 s.
