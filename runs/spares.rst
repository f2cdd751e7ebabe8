Spare cells
===========

Release 1.2 had no spare cells at either level, so a logic fault found after the masks are made
would have cost every base layer of the die. Release 1.3 places groups of spare gates, one scan flop
and tie cells at both levels (``flow/spares.tcl``), sized and spread for the changes that the design
would need: a few gates in the slice's decide, queue or commit logic, and up to about 40 gates and
four flops in one region of the top. The groups, their pattern and protection are described in
``doc/floorplan.rst`` and ``doc/floorplan_top.rst`` (section Spare cells). Figures below are from the
working build of the release's flow (slice ``final.def`` of 17:39, top ``final.def`` of 17:45),
measured by ``scripts/spares.py measure`` and ``make cell-growth``; release 1.2's from its layout
rebuilt from ``2f01e68`` on this machine.

Mix and counts
--------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice, per group
     - Slice, all
     - Top, per group
     - Top, all
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 138
     - 2
     - 156
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 138
     - 2
     - 156
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 138
     - 2
     - 156
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 69
     - 1
     - 78
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 69
     - 1
     - 78
   * - ``AO22x1_ASAP7_75t_R``
     - 0
     - 0
     - 1
     - 78
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 69
     - 1
     - 78
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - 69
     - 1
     - 78
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 69
     - 1
     - 78
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 69
     - 1
     - 78
   * - ``TIEHIx1_ASAP7_75t_R``
     - 0
     - 0
     - 1
     - 78
   * - Groups, cells
     - 12 cells
     - 69 groups, 828 cells
     - 14 cells
     - 78 groups, 1,092 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Spare area
     - 94.6 um2
     - 120.5 um2
   * - Share of the standard-cell area (taps, fill, macros and slices left out)
     - 1.47%
     - 1.20%
   * - Leakage of the spares, typical corner, tied states
     - 257.9 nW (182.0 of it the LVT buffers)
     - 298.2 nW
   * - Groups on the dense lattice, the regular one, beside a far register
     - 52, 15, 2 (17 points without room)
     - 26, 46, 6 (88 points without room, most inside the slices and macros)
   * - Farthest register of the core logic from a whole group
     - 28.7 um (``u_entries.gen_entry[2].fields[125]``), median 8.7 um
     - 38.9 um (``u_merge.g_slice[1].g_slot[0].slot_beat[410]``), median 15.5 um
   * - Farthest in the regions of expected change
     - decide 21.3, queue 20.2, commit 18.4 um
     - register block 16.3, core control 38.8, admission 20.3, ingress 28.6, counters 18.9 um
   * - Spare flops by chain
     - 27, 20, 12, 10 on chains 0 to 3 (2,700, 2,700, 2,700 and 2,698 flops)
     - 30, 15, 15, 2, 0, 4, 12 on chains 16 to 22 (2,776 each, 2,770), none on chain 23

The distance of a register to a group is the largest Manhattan distance from its centre to a cell
of that group, and a register's reach is that distance to its nearest group. Every spare flop of
the top hangs on ``clk``: the register block's 80% box is too small to hold a point of the 15 um
lattice, so no group took ``reg_clk``, and a change that needs a register in the register block's
own clock domain has no spare flop there. This is listed in the README.

Placement and global route against release 1.2
----------------------------------------------

The groups go in after the first placement by wire length, fixed, and the timing-driven placement
then works round them.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - Placement, wire length after timing-driven placement
     - 381,153 um
     - 384,100 um
     - 716,304 um
     - 733,606 um
   * - Placement, legalization displacement, mean and largest
     - 0.5, 30.9 um
     - 0.5, 30.8 um
     - 0.2, 58.3 um
     - 0.3, 59.4 um
   * - Placement, setup at SS (flow)
     - +23.5 ps
     - +1.1 ps
     - +20.3 ps
     - +28.2 ps
   * - Placement, cells (spares included)
     - 32,391
     - 33,000
     - 42,480
     - 43,489
   * - Global route, gcell edges over capacity
     - 0
     - 0
     - 0
     - 0
   * - Global route, wire length
     - 550,135 um
     - 553,965 um
     - 996,067 um
     - 1,024,440 um
   * - Global route, setup at SS (flow)
     - +12.2 ps
     - +15.0 ps
     - +18.0 ps
     - +34.5 ps
   * - Global route, clock latency at SS
     - 189.9 to 255.5 ps
     - 189.4 to 257.2 ps
     - 232.1 to 530.1 ps
     - 250.4 to 560.3 ps
   * - Final, setup and hold (flow)
     - +38.8 ps, +5.3 ps
     - +33.0 ps, +5.1 ps
     - +15.1 ps, +5.2 ps
     - +45.8 ps, +5.1 ps
   * - Final, placed cells without spares (``make cell-growth``)
     - 33,393
     - 33,383
     - 45,060
     - 45,229
   * - Final, hold buffers
     - 855
     - 892
     - 1,053
     - 1,440

The slice's worst path at placement, +1.1 ps, is an input path from ``cmt_credit[0]`` through the
queue's count logic, which the clock-tree stage repairs (+47.0 ps there). The first placement of the
slice with spares stopped on ``scan_en``. The timing-driven placement had rebuffered it with 500
buffers and inverter pairs, so the step that expected one port buffer found two. The flow now removes
every buffer and inverter of that tree and rebuilds it by the fanout limit (``flow/rob_slice/place.tcl``),
which also took 200 cells off the placed slice. The chain check of ``make slice-check`` then stopped
on a scan link through a ``CKINVDC`` of the logic, and traces those too.

The top's clock tree came out about 18 to 30 ps later at the slow corner. It now reaches spare flops
in groups placed where no logic stands (the north-west corner over the window macros), a likely
cause that no run without those flops has confirmed.
Its hold buffers rose from 1,053 to 1,440: 891 on ``in_data`` (811 in release 1.2) and 273 new ones
on the window macros' write data behind NAND2 gates, whose macros hang on other clock leaves than in
release 1.2. So the top's own cells without spares are 45,229 against release 1.2's 45,060, a missed
target of this release (``signoff/pending``). A top with its ``scan_en`` tree rebuilt as in the
slice gave 45,218 cells and +9.6 ps of setup, under the +15 ps target, and was dropped. A lattice
that leaves out the empty corner, or spare flops kept off the tree there, was not tried.

.. image:: ../doc/images/spares_slice.png
   :alt: placed slice with its spare groups highlighted

.. image:: ../doc/images/spares_top.png
   :alt: placed top with its spare groups highlighted

The pictures are the placed slice and top with the spare groups highlighted, drawn by ``make
spares-pictures`` (``scripts/spares_picture.tcl``).

Checks
------

Every stage of both flows checks that each group is whole, of its cells, fixed, and its gates
unloaded and dont_touch (``check_spares`` in ``flow/spares.tcl``), and stops otherwise. ``make
handoff`` writes the list of each level's spares from its final DEF and checks it against the DEF;
``make handoff-bad`` shows the check refusing a gate input moved off its tie net, a gate output
given a load, a flop's data input on a signal net, a flop taken off its chain, and a spare missing
from the list. The gate-level scan flush of both routed netlists runs the longer chains (``make
gatesim``).
