Cell growth from synthesis to routing
=====================================

The top's own logic has 33,841 cells after synthesis and 51,636 placed cells after routing, and the
slice 27,901 and 36,488. The counts below break that growth down by cause, stage by stage, for the
signed-off builds: the top of commit ``eec4bd1`` (its fourth whole sign-off) and the slice routed at
``f6fe463``. They come from ``make cell-growth`` (``scripts/cell_growth.py``), which reads the
synthesized netlist and every stage DEF, names the cause of each instance by a rule on its name and
cell type, and fails unless the causes add up to the DEF's own count of components. Placed cells
leave out the macros, taps, end caps and fill, as sign-off's ``placed_cells`` does. The flow's own
stage line also leaves out the tie cells, so it reads 36,486 for the slice and 50,339 for the top.

By the time the counts were taken, the top's build folder held the floorplan and placement of a
later build. These two stages were made again from the scripts of ``eec4bd1`` on two threads. They
repeat the signed-off counts (41,084 and 52,835 components, the same port, tie and repair counts,
and +30.7 ps of setup slack), and every instance of the signed-off clock-tree DEF that the clock stage
did not add is in the new placement DEF. The later stages are the signed-off DEFs, and the final DEF
is the one that sign-off read.

Rules
-----

Each instance takes the first rule that fits. A cell that no rule fits is counted as unclassified,
and none was.

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
   * - Synthesized cells
     - name found in the synthesized netlist
   * - Taps and end caps, fillers
     - master ``TAPCELL_*``, or ``FILLER*`` and ``DECAP*``
   * - Port buffers
     - ``input<n>`` and ``output<n>`` (``buffer_ports``), ``port_buffer<n>`` (buffers in front of
       gates on slice inputs), ``<port>_pass``
   * - Output repeaters
     - ``repeater<n>`` (slice outputs longer than 40 um)
   * - Tie cells
     - a tie master not in the netlist, and buffers driven by a tie cell
   * - Clock tree
     - ``clkbuf_*``, ``clkload*``, ``reg_clk_delay<n>``
   * - Hold buffers
     - ``hold<n>``
   * - ECO stage
     - ``eco_slew<n>``
   * - Scan
     - ``scan_out_buffer_<n>``, and added buffers on the tree of the port ``scan_en``
   * - Design repair in timing-driven placement
     - ``rebuffer<n>`` numbered below the first port buffer, since instance numbers count up
       through the flow and the port buffers follow the timing-driven placement
   * - Slew, capacitance and fanout repair
     - ``load_slew<n>``, ``max_length<n>``
   * - Timing repair
     - ``rebuffer<n>`` from the first port buffer on, ``remap<n>``

Top
---

.. list-table:: Cells of ``rob_top`` by cause and stage
   :header-rows: 1

   * - Cause
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Route
     - ECO
     - Final
   * - Synthesized cells
     - 33,841
     - 33,841
     - 33,756
     - 33,693
     - 33,693
     - 33,693
     - 33,693
     - 33,693
   * - Port buffers
     - 0
     - 0
     - 1,397
     - 1,397
     - 1,397
     - 1,397
     - 1,397
     - 1,397
   * - Tie cells
     - 0
     - 0
     - 1,304
     - 1,304
     - 1,304
     - 1,304
     - 1,304
     - 1,304
   * - Scan
     - 0
     - 0
     - 835
     - 840
     - 840
     - 840
     - 840
     - 840
   * - Design repair in timing-driven placement
     - 0
     - 0
     - 6,648
     - 5,326
     - 5,326
     - 5,326
     - 5,326
     - 5,326
   * - Slew, capacitance and fanout repair
     - 0
     - 0
     - 925
     - 829
     - 829
     - 829
     - 829
     - 829
   * - Timing repair
     - 0
     - 0
     - 727
     - 706
     - 706
     - 706
     - 706
     - 706
   * - Clock tree
     - 0
     - 0
     - 0
     - 1,351
     - 1,351
     - 1,354
     - 1,354
     - 1,354
   * - Hold buffers
     - 0
     - 0
     - 0
     - 3,476
     - 6,183
     - 6,186
     - 6,186
     - 6,186
   * - ECO stage
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - Placed cells
     - 33,841
     - 33,841
     - 45,592
     - 48,922
     - 51,629
     - 51,635
     - 51,636
     - 51,636
   * - Taps and end caps
     - 0
     - 7,235
     - 7,235
     - 7,235
     - 7,235
     - 7,235
     - 7,235
     - 7,235
   * - Fillers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 885,348

Of the 17,795 cells that the layout adds, hold buffers are the largest share (6,186), and most of
them sit on two kinds of path. 3,345 delay the ingress inputs ``in_*`` into the port register, in the
ingress column at the west edge (x from 0.6 to 23.7 um), and 1,472 sit on scan links, 1,156 of them
between merge registers in the east strip. The design repair, timing repair and slew repair add
6,861 cells. The largest groups serve nets that reach both rows of slices from one strip: the
steering register's arrival buses to the west pins of slices 0 and 2 (1,660 buffers), the east
slices' commit buses into the merge (2,062), and the ingress port register's fanout into the buffer
after admission (920). The pins of the two rows lie 135.7 um apart. Port buffers (675 inputs and 722
outputs), the tie cells of the slices' unused inputs (one per pin of the west column's
``cmt_fwd_in_*`` and the east column's returns), the clock trees (1,328 buffers and 26 delay buffers
of ``reg_clk``) and the buffer tree of ``scan_en`` make up most of the rest.

Wires between the west and east strips cost little. Of the placed cells at the final stage, 2,380 lie
outside the two strips, in the margins north and south of the array and between the partitions,
and of these 302 are repair buffers, 236 hold buffers and 120 clock buffers. The other 1,636 are
synthesized cells that the placer put in the margins.

Top after the window-column change
----------------------------------

The layout of the window-column change (``runs/window_columns.rst``) was counted the same way
(``make cell-growth`` on its build). It ends at 53,842 placed cells, 2,206 more than the signed-off
layout.

.. list-table::
   :header-rows: 1

   * - Cause
     - Signed-off layout, final
     - Window-column layout, final
   * - Synthesized cells
     - 33,693
     - 33,691
   * - Port buffers and tie cells
     - 1,397 and 1,304
     - 1,390 and 1,304
   * - Scan
     - 840
     - 900
   * - Design repair in timing-driven placement
     - 5,326
     - 5,069
   * - Slew, capacitance and fanout repair
     - 829
     - 3,913
   * - Timing repair
     - 706
     - 760
   * - Clock tree
     - 1,354
     - 1,337
   * - Hold buffers
     - 6,186
     - 5,478
   * - ECO stage
     - 1
     - 0
   * - Placed cells
     - 51,636
     - 53,842

The difference lies in the detailed-route stage, whose repair on the extraction runs in rounds and
undoes a round that brings a violation or loses a met check. In both layouts the second round was
kept with some 7,900 pins at or over the sharper slew targets of nets that run into or over the
slices (7,876 and 8,018). The signed-off layout undid the third round, which cost 98 ps of setup.
The new layout kept its third and fourth rounds, which buffered 2,749 nets, brought those pins to
zero and took the setup slack from +10.5 to +2.4 ps (the route stage's log). Placement and the clock tree added 708 fewer hold buffers than before.

Slice
-----

.. list-table:: Cells of ``rob_slice`` by cause and stage
   :header-rows: 1

   * - Cause
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Route
     - Final
   * - Synthesized cells
     - 27,901
     - 27,901
     - 27,701
     - 27,462
     - 27,462
     - 27,462
     - 27,462
   * - Port buffers
     - 0
     - 1
     - 651
     - 651
     - 689
     - 689
     - 689
   * - Output repeaters
     - 0
     - 0
     - 1,301
     - 1,301
     - 1,301
     - 1,301
     - 1,301
   * - Tie cells
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - Scan
     - 0
     - 0
     - 488
     - 477
     - 477
     - 477
     - 477
   * - Design repair in timing-driven placement
     - 0
     - 0
     - 2,249
     - 1,791
     - 1,791
     - 1,791
     - 1,791
   * - Slew, capacitance and fanout repair
     - 0
     - 0
     - 2
     - 1
     - 1
     - 1
     - 1
   * - Timing repair
     - 0
     - 0
     - 0
     - 225
     - 225
     - 225
     - 225
   * - Clock tree
     - 0
     - 0
     - 0
     - 445
     - 445
     - 445
     - 445
   * - Hold buffers
     - 0
     - 0
     - 0
     - 3,626
     - 4,096
     - 4,096
     - 4,096
   * - Placed cells
     - 27,901
     - 27,902
     - 32,393
     - 35,980
     - 36,488
     - 36,488
     - 36,488
   * - Taps and end caps
     - 0
     - 1,637
     - 1,637
     - 1,637
     - 1,637
     - 1,637
     - 1,637
   * - Fillers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 126,551

The slice adds 8,587 cells. Hold buffers are again the largest share (4,096): 2,370 delay the
arrival inputs ``arr_*`` and 1,002 sit on scan links. The output repeaters and the port buffers
(1,990 together) are the edge drive of ``runs/slice_edge_drive.rst``. Of the 439 synthesized cells
that go, 318 are inverters that the repairs removed, and most of the rest are gates that the timing
repair rebuilt.

Hold on the ingress inputs
--------------------------

Every input budget counts from the register whose clock arrival lies nearest the mean, which at the
top is a merge register in the east strip. The port register's own clock path parts from it at the
clock root, and the timer gives the reference its early and the port register its late arrival, with
no credit for the common path. On the routed database (``report_checks -path_delay min -from
in_data[100] -format full_clock_expanded`` at the fast corner, on ``5_eco`` with its extraction) the
port buffer alone leaves the path 35.6 ps short::

    259.4   reference clock, u_merge.g_slice[0].g_slot[3].slot_beat[616]/CLK
    273.6   after input11254 (port buffer)
    341.6   data arrival, after four hold buffers of 17 ps
    296.5   u_ingress.beat_data[100]/CLK
    309.2   data required, with 8 ps of uncertainty and 4.7 ps of hold time

The hold repair builds the 35.6 ps from BUFx4 and BUFx2 cells of 14 to 17 ps each, since the
pattern ``*xp*_ASAP7*`` in the flow's list of cells not to use also bars the kit's delay cells
``HB1xp67`` to ``HB4xp67``. The slice's arrival inputs, whose budgets count the same way, take
2,370 hold buffers.

Trial runs
----------

Each change below was made alone in a copy of the scripts of ``eec4bd1``, and the flow was run from
the signed-off placement (or floorplan, where the change acts before placement) up to global routing
on two threads. The unchanged run repeats the signed-off global route exactly. Nothing was routed in
detail or signed off.

.. list-table::
   :header-rows: 1

   * - Change
     - Hold buffers
     - Placed cells
     - Cell area (um2)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - none
     - 6,183
     - 51,629
     - 10,727.1
     - +9.9
     - +5.7
   * - delay cells ``HB1xp67`` to ``HB4xp67`` allowed in the clock-tree and global-route stages
     - 5,017
     - 51,734
     - 10,613.7
     - +22.5
     - +7.5
   * - minimum input delay of ``in_*`` 40 ps instead of 0
     - 4,014
     - 49,492
     - 10,563.2
     - -21.5
     - +5.7
   * - scan tiles of 40 um instead of 20 um
     - 8,310
     - 54,086
     - 11,008.6
     - +31.5
     - +5.9

The delay cells save 1,166 hold buffers, but the clock-tree stage's setup repair then removed only
108 of the placement's buffers against 1,450, so the count does not fall. They save 113 um2 and
gain 12.6 ps of setup slack. A minimum input delay of 40 ps on ``in_*`` removes 2,169 hold buffers
and 2,137 placed cells, and the hold buffers on ``in_data`` fall from 2,715 to 1,082, so a larger
value would remove more. The same run left the path from ``rst_n`` to
``u_core_ctrl.status_bist_busy`` 21.5 ps short at global routing. That path does not pass the
changed ports, and it was not followed further. Larger scan tiles moved the whole placement and
raised the hold buffers on ``in_*`` from 3,345 to 4,774, so that run says nothing about the scan
links alone. A
fanout limit of 48 instead of 24 on ``scan_en`` gave the same placement DEF, so the 840 cells of its
tree are set by the slew and load limits and not by the fanout limit.

The minimum input delay of ``in_*`` is a port limit of the specification and of the sign-off
configuration, so the only change that cut the count here needs those limits changed first. Not
checked: detailed routing, extraction and sign-off of any trial run, and whether the rest of the
delay that each ingress bit needs can come from the driver outside the block.

Release 1.1
-----------

The counts above are those of release 1.0 and the layouts before it. Release 1.1 took up their
causes (``runs/area_recovery.rst``): the hold on ``in_*`` turned out not to rest on the minimum
input delay alone but on estimates that misplaced the ingress registers against the mean clock
arrival, on buffers of 17 ps where a delay cell gives 42, and on scan links between clock-tree
leaves; the top holds 45,010 placed cells with 1,173 hold cells and 87 tie cells.
Release 1.1.1 adds 135 delay cells for hold in the ECO stage: 45,145 placed cells with 1,308 hold
cells.
