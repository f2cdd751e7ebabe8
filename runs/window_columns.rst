Window macro columns
====================

The four window macros stand in two mirrored pairs in the top's west strip, each pair around a
16.2 um logic column that its pins face (Floorplan of the top, West strip). In the layout of
``eec4bd1`` both columns were empty. The 1.08 um halos and the site grid left row pieces of 13.99
and 14.04 um, and the tap step dropped every row piece under 14.1 um. The macros were also paired
in name order, ``u_ram0`` with ``u_ram1`` and ``u_ram2`` with ``u_ram3``, which is one bank to a
pair. The two banks share their write data and address, and their read data meet in one bank
multiplexer (Top-level logic, Window table), so the logic behind the pins of one pair was wired to
the other pair as well, and it was placed north and south of the macros and in the steering column.

Fix
---

Two changes to the floorplan, both in ``flow/rob_top/floorplan.tcl`` and ``setup.tcl``:

- The tap step keeps row pieces of 10 um and more (``least_row``). The two columns keep 626 rows
  each, with a tap at each end of every row, and the 3.98 um pieces of the channel between the
  slice columns are still dropped. Die and strips are unchanged.
- A pair takes one half of both banks: ``u_ram0`` with ``u_ram2`` (low 39 bits) and ``u_ram1``
  with ``u_ram3`` (high 39 bits). The pair's shared write data and its bank multiplexer then belong
  in its own column.

Before and after
----------------

``make window-report`` (``scripts/window_report.tcl``) reads the placed and the routed database.
It counts the cells in each column (taps and fill left out), measures from each macro signal pin
to the farthest cell on its net, and times the paths into and out of the macros at the slow corner
with the flow's parasitics. The "before" figures are from a rebuild of ``eec4bd1`` whose final DEF
equals the signed-off one; the "after" figures are from the layout of this change. The picture
``doc/images/window_columns.png`` shows the west strip at placement, before on the left and after
on the right.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Rows in the two columns
     - none
     - 626 and 626
   * - Cells in the low-half and high-half columns, routed
     - 0 and 0
     - 2,077 and 2,176 (256 and 368 um2, 9.5% and 13.6% of the column area)
   * - Farthest cell from a macro pin, ``u_ram0`` to ``u_ram3``, routed (um)
     - 101, 111, 90, 96
     - 63, 49, 51, 62
   * - Mean of the farthest cell over the 91 signal pins, routed (um)
     - 41, 48, 44, 40
     - 13, 13, 12, 18
   * - Worst setup slack from the macros' read data, placed / routed (ps)
     - +85.8 / +40.1
     - +31.9 / +62.1
   * - Worst setup slack into the macros' pins, placed / routed (ps)
     - +136.1 / +195.4
     - +138.7 / +156.8
   * - Worst setup slack of the top, flow, routed, slow corner (ps)
     - +14.4
     - +2.4
   * - Worst hold slack of the top, flow, routed, fast corner (ps)
     - +6.3
     - +5.3
   * - Cells of the top, flow count, routed
     - 50,339
     - 52,545

The columns now hold the bank multiplexers and the write-data logic of their halves, and the
classification logic sits between them. The mean wire from a macro pin to its farthest cell is a
third of what it was, and the read path from the macros gained 22 ps after routing. The columns are
no fuller than that logic makes them, because the classification and update logic reads both halves
and stays between the two columns.

The top's worst setup path moved elsewhere. After routing it runs from a steering register placed
in the south rows of the west strip, at x = 40.6 um, through six repeaters and the pass-through of
``u_slice0`` into ``u_slice1`` (+2.4 ps in the flow's timing). The next paths end in the merge in
the east strip. Neither lies in the window logic, and both classes are timed in the sign-off run of
this layout (``runs/top_signoff.rst``, fifth run).

Not checked
-----------

The columns were not narrowed to give back area, since the die is set by the outline goal and
the column width by the macros' pin access. The picture shows placement only; the routed figures
come from the report.
