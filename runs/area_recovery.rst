Area recovery of the top (release 1.1)
======================================

Release 1.0 (``fd6fbeb``) placed 53,842 cells of the top's own logic, 20,151 more than synthesis
gave it, and its top sign-off read +10.9 ps of setup slack. This record follows each cause of the
growth found in that layout to its fix, with the counts before and after and the worst paths. The
"before" figures come from the release 1.0 build (``make cell-growth`` on its final DEF, the top's
fifth whole sign-off and the flow's logs), the "after" figures from the build of commit
``86d0117``, whose whole top sign-off is the seventh run of ``runs/top_signoff.rst``. Release
1.1.1 (``298edfe``) adds to release 1.1 only the hold step of the ECO stage (Hold at the top,
below); its figures come from the eighth run. Trial runs are listed apart at the end; each changed
one thing against the scripts named there, and none of them was signed off whole.

The slice is unchanged: no cause lay in it. Its views, GDS and sign-off figures are those of
release 1.0.

Cells by cause
--------------

``make cell-growth``, placed cells of the top's own logic at the final stage (macros, taps, end
caps and fill left out, as sign-off's ``placed_cells`` counts them):

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.0
     - Release 1.1
     - Release 1.1.1
   * - Synthesized cells
     - 33,691
     - 33,258
     - 33,258
   * - Port buffers
     - 1,390
     - 1,418
     - 1,418
   * - Tie cells
     - 1,304
     - 87
     - 87
   * - Scan
     - 900
     - 1,070
     - 1,070
   * - Design repair in timing-driven placement
     - 5,069
     - 4,283
     - 4,283
   * - Slew, capacitance and fanout repair
     - 3,913
     - 593
     - 593
   * - Timing repair
     - 760
     - 1,709
     - 1,709
   * - Clock tree
     - 1,337
     - 1,419
     - 1,419
   * - Hold buffers
     - 5,478
     - 1,173
     - 1,308
   * - ECO stage
     - 0
     - 0
     - 0
   * - Placed cells
     - 53,842
     - 45,010
     - 45,145

The scan class grew by 170 cells: the buffer tree of ``scan_en``, which the repair builds at
placement for its fanout limit of 24, follows the placement. The clock tree holds 3 buffers in
front of slice clock pins. Timing repair rose by 949 cells: without the crosstalk cures the nets into
the slices get no sharper drivers from the slew repair, and the setup repair at placement and at
the clock tree buffers the late ones among them instead. The target of 45,000 placed cells is
missed by 10 in release 1.1 and by 145 in release 1.1.1, whose ECO stage adds 135 hold cells
(Targets, below).

Hold buffers
------------

Case (release 1.0)
  5,478 hold buffers. Read back on the release layout by the chain each one sits on: 2,828 on the
  ingress inputs ``in_*`` into their port registers, 1,474 on scan links, 798 on other register
  data inputs (the largest group on ``u_slice3``'s commit outputs into the merge slots), 361 on the
  slices' and macros' input pins and 17 on other ports.

Scan links. The chains were stitched after the first global placement, before any clock tree
existed, so consecutive flops often hung on different leaf nets. On the release layout the 3,611
links between flops of two leaf nets held 1,475 hold buffers and the 15,786 links within a leaf
net held 6. A link between leaves meets the skew of the two leaves and the derates of the branches
that they do not share; within a leaf, the common path covers both flops.

  Fix: once the tree stands, the chains are stitched again (``flow/rob_top/scan_leaves.tcl``), the
  flops of each leaf net one after the other, leaves along the serpentine of 20 um tiles that the
  first stitching uses. Chain count, clocks, ports and equal shares stay. Links between leaves fall
  to about 920, and repair buffers that drove only SI pins go.

Ingress inputs. The port budgets count from the reference register nearest the mean clock arrival,
and hold on ``in_*`` sets that register's early (derated) arrival against the port register's late
one. On some 300 ps of clock path at the fast corner the derates alone take about 28 ps, and the 8
ps of hold uncertainty and the register's hold time come on top, so every ingress input needs one
delay stage of roughly 40 ps whatever the port buffer does. The release layout gave each bit four
BUFx4 (about 68 ps): the repair ran on estimates from before detailed routing, when the ingress
registers read later against the mean than the routed extraction found them, and sign-off's fast
corner then read at least 32.5 ps of hold slack on every ``in_data`` bit (40.8 ps on
``in_data[100]``), about two buffers too many.

  Fix, two parts:

  - The nets from ``in_*`` through the port buffers to the ingress registers are held untouched
    until detailed routing, and their hold is repaired once, on the extraction: each register input
    that lacks hold gets the delay cells that give what it lacks at both corners, the smallest cell
    that covers it or the largest and then again (``ingress_hold_choices`` in
    ``flow/rob_top/setup.tcl``, delays from the kit's RVT Liberty at 10 ps and 0.72 fF).
  - The kit's delay cells ``HB3xp67`` and ``HB4xp67`` serve hold repair from the clock tree on (the
    flow's list of cells not to use bars them by the pattern ``*xp*``). ``HB4xp67`` gives about 42
    ps at the fast corner in the area of a ``BUFx4``, which gives 17. With ``HB1xp67`` and
    ``HB2xp67`` free as well, the repair took ``HB1xp67`` for two thirds of its cells.

Slices' commit outputs. The tree builder counts the slices by the insertion delay of their views
and left one slice's clock pin early within its skew bound: in a layout of this flow without the
fix (trial E, at global routing), ``u_slice3/clk`` came 31 ps before ``u_slice0/clk`` at the slow
corner and 15 ps at the fast one. The arrival paths that reach ``u_slice3`` through ``u_slice2``'s
pass-through had 2.6 ps of setup slack and its commit outputs 151 ps, and these outputs took 577
hold buffers into the merge slots.

  Fix: buffers of the tree's own cell go in front of each slice's clock pin while each brings it
  nearer the latest of the four (``flow/rob_top/clock.tcl``).

Padding. The repair also kept slack beyond the 5 ps hold margin at ends that met it. After
routing it put 863 hold buffers on ends of which one missed the margin (trial I), and before
routing about 1,000 more (trials I and J). Ends that meet the margin now get nothing beyond it; the
margin itself is unchanged.

After (release 1.1): 1,173 hold cells, 115 of them before detailed routing. Read back the same
way: 1,056 on the ingress inputs (629 register inputs, each with one or two delay cells: 556
``HB4xp67``, 67 ``HB3xp67``, 5 ``HB2xp67`` and 428 ``HB1xp67``, most of the last as the second
cell of an input), 61 on scan links, all of them on the 906 links between leaves (none on the 18,452
links within a leaf), 20 on other register data inputs, 30 on the slices' and macros' input pins
and 6 on other ports. Most ingress inputs lack more than one ``HB4xp67`` gives at the fast corner,
so they take a second, small cell; moving their registers earlier on the clock tree to spare it
broke the port-register skew limit (trial K).

After (release 1.1.1): 1,308 hold cells, the 1,173 above and 135 ``HB1xp67`` of the ECO stage, 134
on scan links and one on ``u_merge.out_beat[23]/D`` (Hold at the top, below).

Slew repair
-----------

Case (release 1.0)
  3,913 cells of slew, capacitance and fanout repair, most of them from the third and fourth rounds
  of the repair after detailed routing, which buffered 2,749 nets and took the flow's setup slack
  from +10.5 to +2.4 ps.

Cause. These rounds did not serve the Liberty or SDC limits that sign-off applies (``electrical``:
slew, capacitance and fanout, 296 to 320 ps on the slices' inputs at the slow corner). The
place-and-route tool tagged 2,663 nets "into or over blocks that need sharper edges" and aimed them
at 113 ps, its own cure against crosstalk from neighbouring wires; at the end it still listed 2,752
slice pins over that aim, most of them on the straight nets between slices that no buffer may
touch. Sign-off has no crosstalk check, and the layout before the window columns had undone the
third round and passed.

Fix. The tool's crosstalk cures are off from placement on (``crosstalk_cures_off``,
``tools/pnr_top_hooks.tcl``), and slew and load are repaired at global routing against the
limits that sign-off applies, 10% of each limit kept in hand for detailed routing
(``flow/rob_top/global_route.tcl``), so that the repair after routing finds nothing left. A
trial that kept the cures until detailed routing (trial F) reached 56,764 cells at global routing.

After: 593 cells of slew, capacitance and fanout repair, 17 of them added at global routing. The
repair after detailed routing found no pin over a limit in its first extraction (``5_route`` log),
kept its first round, and the ECO stage found no slew, capacitance or fanout violation to mend.
The flow's setup slack after routing is +26.2 ps at the slow corner.

Design repair at placement
--------------------------

Case (release 1.0)
  5,069 buffers of the design repair in timing-driven placement; in the layout before it, 1,660 on
  the steering register's arrival buses to slices 0 and 2, 2,062 on the east slices' commit buses
  into the merge and 920 on the ingress registers' fanout into the buffer after admission.

Causes. The steering register is one register that feeds the west pins of both rows (``u_slice0``
in the north row at y 146 to 208 um, ``u_slice2`` in the south row at y 10 to 72 um), so no place
is next to both. The merge's slot registers of each slice follow their output bit, and the commit
ports ``cm_*`` spread over 200 um of the east edge, so each slice's slots spread over the strip's
whole height: the slot registers of slices 0 and 1 (north row) lay between y 43 and 266 um, those
of slices 2 and 3 (south row) between 39 and 257 um.

Three ways to place these drivers by their data flow were tried, and none was kept:

- the steering registers in a region of the steering column between the two rows (trial A): the
  arrival buses of both rows converged on the region, global routing at placement was 1,413 tracks
  short, and placement took 699 more cells;
- the merge slots of each row in their half of the east strip (trial B): the placer keeps all other
  cells out of a region, so the slots' multiplexers went west of the array, and placement ended
  2,547 ps short of setup;
- the commit ports between the two rows' commit pins, y 141 to 205 um (trial C): placement took
  1,694 more cells and lost 30 ps of setup.

A copy of the steering register for each row would stand next to its row, but it is an RTL change
after freeze, and a trial of it (trial D) placed 796 more cells, 647 of them the new registers, with
no gain at global routing. The design repair at placement falls with the other fixes (the row
channel below, the slew repair at global routing) to the figure in the table. The case stays open
as far as these two buses go: their repair buffers are listed below by the chain that they sit on.

Row channel. The channel between the two rows of slices is the top's only way across the array on
the horizontal layers. In trials of this work, merge registers placed in it left 13 to 35 gcell
edges over capacity at its mouth in the east strip after global routing (trials E and G). A soft
placement blockage now keeps the global placement out of the channel and leaves it to the repeaters
(``flow/rob_top/place.tcl``).

After: 4,283 buffers of design repair at placement. Read back by the start of each buffer chain on
the final layout (``make cell-growth``), the two buses still take the most: 1,597 on the steering
register's outputs (929 directly, 668 behind an inverter or buffer) against 1,660 in the layout
before the window columns, and 2,042 on the east slices' commit outputs into the merge against
2,062; the ingress registers' fanout into the buffer takes 718 against 920. The steering registers
stand where they stood: ``u_steer.arr_data`` between x 58.7 and 142.9 um and y 35.8 and 205.3 um
(10th and 90th percentiles), most of them in the south rows. This case stays open (README, Open).

The placed picture, release 1.0 on the left and release 1.1 on the right (``make top-picture`` on
each build, joined with ``convert +append``; ``doc/images/area_recovery_place.png``), shows the
channel between the rows: in release 1.0 merge cells filled its east half, in release 1.1 it is
empty.

.. image:: ../doc/images/area_recovery_place.png
   :width: 100%

Tie cells
---------

Case (release 1.0)
  1,304 tie cells: synthesis leaves one ``TIELOx1`` for the 1,300 tied inputs of the slices (the
  west slices' ``cmt_fwd_in_*`` and the east slices' returns), and the repair gave each pin a
  buffer behind it.

Fix. One tie cell serves up to 16 tied pins within 4 um of each other along a slice edge, and its
net is kept, since the repair gives each tied pin of a block a driver of its own otherwise: with
ties of four pins it still added 970 buffers (trial H), and the tool's own tie sharing merged 3 of
1,300 (trial H). The pins of a slice edge stand about 0.1 um apart, so a tie cell drives 16 pins of
1.1 fF each over some 1.6 um, 18 fF against the cell's 46 fF limit, and no pin switches. 87 tie
cells remain.

Worst setup path
----------------

Case (release 1.0)
  ``u_steer.arr_data[63]`` to ``u_slice1/arr_data[63]`` through ``u_slice0``'s pass-through, from a
  steering register at x = 40.6 um in the south rows, +10.9 ps at the top's sign-off and +5.1 ps in
  flat timing at SS.

After: the path from the steering registers into ``u_slice1`` has +90.5 ps of setup slack at SS
in the top's sign-off (``u_steer.arr_data[168]`` to ``u_slice1/arr_data[168]``), against +10.9 ps,
with the steering registers where they were. The flow after routing no longer adds the late rounds
of buffers that loaded these nets, and the slices' clock pins are balanced. The top's worst setup
path is now ``rst_n`` to ``u_core_ctrl.open``, +24.1 ps, whose input budget is half a period.
Flat timing gives +24.9 ps at SS. No RTL change was needed for it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target of release 1.1
     - Release 1.0
     - Release 1.1
     - Release 1.1.1
     - Verdict (release 1.1.1)
   * - Placed cells of the top's own logic at most 45,000
     - 53,842
     - 45,010
     - 45,145
     - missed by 145, listed in ``signoff/pending``
   * - Hold buffers of the top at most 2,000
     - 5,478
     - 1,173
     - 1,308
     - met
   * - Setup at SS: top sign-off at least +15 ps, flat at least +10 ps
     - +10.9 ps, +5.1 ps
     - +24.1 ps, +24.9 ps
     - +25.8 ps, +26.3 ps
     - met
   * - Hold at SS and FF not below +5 ps, top sign-off and flat
     - +5.2 ps; flat +25.1 (SS), +5.2 (FF)
     - +2.7 ps (FF), +21.6 ps (SS); flat +22.1 (SS), +5.0 (FF)
     - +5.4 ps (FF), +23.4 ps (SS); flat +23.6 (SS), +5.1 (FF)
     - met
   * - Cell area of the top's own cells and power of the peak workload do not rise
     - 10,887.2 um2, 140.7 mW
     - 10,002.8 um2, 139.7 mW
     - 10,010.7 um2, 139.7 mW
     - met

Release 1.1.1's figures are those of the top's eighth whole sign-off (``runs/top_signoff.rst``)
and of ``make flat-timing`` and ``make cell-growth`` on the same build. The top's sign-off now
checks the targets of setup, hold, cell area and power as goals of ``signoff/rob_top.toml``.

Placed cells. The best layout of this work, with the ingress registers' leaves one buffer nearer the
clock root, held 44,803 cells and failed the port-register skew limit (trial K). Without it release
1.1 holds 45,010, and release 1.1.1 135 more for hold; the two buses of the design repair (1,597 and
2,042 buffers) are what limits it, and the three placements by data flow tried against them
(trials A to C) and a copy of the steering register for each row (trial D) cost more than they
saved. A buffer tree for ``scan_en`` by location did not hold against the placer's own repair
(trials O and P). Trial O also shows how far the count moves with the placement's starting point
alone: 286 cells, twice the miss, for a change that left no trace in the final netlist. After these
attempts the target stays missed, with its best figure and its limit, in ``signoff/pending`` (a row
of the project's own, which the sign-off command does not judge).

Hold at the top. Release 1.1's sign-off read 11 scan links below 5 ps at the fast corner, down to
2.7 ps, all between registers under different clock gates (merge slots, the buffer after
admission, the steering register). The flow's timing read them at 5 ps and more: on the worst,
10.6 ps, on its own extraction and on an exact one alike, and sign-off's clock reached the
capturing register 7.6 ps later against the launching one. The cause of that difference was not
found in the flow's timer; the fix allows for it. Release 1.2 found it in the extraction and took
the allowance out (``runs/extraction.rst``). A session with the fast corner alone loaded (on
release 1.1's routed database, its own extraction) read the same 134 scan links under 13 ps, with the
same slacks, as the two-corner session, and 10.65 ps on the worst, so mixing corners in one session
is not the cause.

  Fix (release 1.1.1, ``flow/rob_top/eco.tcl``): the ECO stage after detailed routing gives each
  register input short of hold at either corner one delay cell of the delay that it lacks, from the
  table of the ingress cells, in front of the pin: scan inputs short of 13 ps (the 5 ps margin and
  8 ps for the difference above), other inputs short of the 5 ps margin. A cell goes in only where
  the input's setup slack keeps the 15 ps setup margin beyond the cell's slow delay; otherwise, or
  for a port short of hold, the stage stops (seen to stop with the setup margin raised to 500 ps,
  on ``u_merge.out_beat[23]/D`` with 129.9 ps of setup slack). Rounds repeat on each new
  extraction, at most three, since a round's routing moves clock arrivals a little.

  Counts: round 1 put 134 ``HB1xp67`` on scan links (trial N); after it the flow read ``cm_ready``
  to ``u_merge.out_beat[23]`` at 4.76 ps and flat timing at 4.87 ps at the fast corner, so round 2
  gave that input one more. Round 3 found nothing left. 1,308 hold cells, 45,145 placed cells.

  Worst paths after: the top's sign-off reads +5.4 ps of hold at FF, on ``cm_ready`` to
  ``u_merge.buffer_full[2][1]``, +23.4 ps at SS and +10.8 ps at TT (the report names only the
  worst end of each corner); setup +25.8 ps (``rst_n`` to ``u_core_ctrl.open``). Flat timing reads hold +5.1 ps at FF.

Trial runs
----------

Each trial changed one thing against the scripts named, and ran from the stage that the change
touched on copies of the build folder, to global routing or to detailed routing, with 3 to 14
threads. None was signed off whole: trial N ran the slack check alone before it went into release
1.1.1, and a whole sign-off of trial O was stopped once its tree was found gone.

The trials ran as this work went on, so each names the scripts that it changed: S1 is release 1.0
with the crosstalk cures off, tie cells of 16 pins whose nets were not kept, scan links by leaf and
``HB1xp67`` to ``HB4xp67`` for hold; S2 adds ``HB3xp67`` and ``HB4xp67`` alone, the ingress hold
held to the extraction and slew repair at global routing; S3 adds the row-channel blockage, the
slices' clock step and kept tie nets. Cell counts are the flow's stage counts, which leave the tie
cells out; "placed cells" are those of ``scripts/cell_growth.py``, which count them.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Trial
     - Change, and what it ran against
     - Result
   * - A
     - S1 with the steering registers ``u_steer.arr_*`` (651) in a region of the steering column
       between the two rows (x 130.4 to 146.5 um, y 72 to 146 um)
     - Placement 43,570 cells against 42,871 without the region, and the router's estimate at
       placement 1,413 tracks short on 944 gcell edges against none. Dropped.
   * - B
     - As A, with the merge slots of slices 0 and 1 in the north half of the east strip and those
       of slices 2 and 3 in the south half, as regions
     - The placer kept all other cells out of the two regions, which covered the strip, so the
       merge's multiplexers went west of the array. The setup repair at placement started from
       -2,547 ps, and the run was stopped.
   * - C
     - S3 with the commit ports ``cm_*`` in y 140.8 to 204.5 um of the east edge, midway between
       the two rows' commit pins, against the ports over the whole edge
     - Placement 44,415 cells (timing repair 2,899) against 42,721 (1,307), setup +18.6 ps
       against +48.7 ps. Dropped.
   * - D
     - S2 with an RTL change: one copy of the steering register for each row (``rob_steer.sv``,
       ``rob_top.sv``)
     - Placement 43,667 cells (647 of them the new registers) against 42,871. At global routing
       46,370 cells and +23.0 ps of setup, against 46,930 cells and -185.8 ps for S2 without the
       copy (a run whose setup repair left a 267 ps wire on a merge path) and 45,917 cells and
       +4.1 ps for S2 with ``HB1xp67`` and ``HB2xp67`` free. Not taken further: an RTL change
       after freeze, and the fixes that followed reached the cell target without it.
   * - E
     - S1 without the region of trial A, and no blockage in the row channel
     - 20 to 35 gcell edges over capacity after global routing in three runs (S1 and S2), all at
       the mouth of the channel between the rows in the east strip (x 367.7 to 368.8 um, y 138.5
       to 144.2 um), among merge registers placed in the channel. The soft blockage followed: no
       overflow since.
   * - F
     - ``eed5cc7`` with the crosstalk cures on until detailed routing and the later leaf first in
       the scan order (trial L)
     - 56,764 cells at global routing against 45,721 for the same scripts with the cures off.
   * - G
     - S1 with hold repair only from global routing, none at the clock tree
     - 1,670 hold buffers on ``in_*`` at global routing against 1,112 with repair at both stages.
       Dropped; the ingress hold now waits for the extraction.
   * - H
     - Tie cells of four pins without their nets kept; and, separately, the tool's own tie sharing
       (``share_tie_cells -max_fanout 16 -dont_touch_loads`` after one tie cell for each pin)
     - The repair added 970 buffers behind 327 tie cells. The tool's sharing merged 3 of 1,300 tie
       cells. The nets are now kept.
   * - I
     - ``eed5cc7`` with padding of ends that meet the hold margin at every stage and the later
       leaf first in the scan order (trial L)
     - The repair after routing added 863 hold buffers where one end missed the margin by 2 ps.
   * - J
     - As I, without padding at the clock tree and global routing as well
     - 45,968 placed cells after routing against 47,798, hold buffers 1,243 against 3,201, flow
       setup +18.5 ps against +31.4 ps.
   * - K
     - ``fcb1a7d``: the leaf nets that drive ingress registers alone driven from their parent's
       input, one buffer nearer the clock root, so that the ingress inputs lack less hold
     - 44,803 placed cells against about 45,250 without the step (trial runs of the same kind:
       45,141 against 45,596), but the whole sign-off run of that layout failed ``port_skew`` at
       SS: an ingress register 45.0 ps before the mean against the limit of 42.65 ps, 102 port
       registers over. The clock stage's estimate had put them 22 ps before it. Dropped.
   * - L
     - S3 with the later leaf first in the scan order within a 20 um tile, against leaves by
       position
     - 124 fewer hold buffers at global routing, but the clock-tree stage's setup repair ended at
       -33.3 ps against +8.1 ps, and global routing added 756 timing-repair buffers against 59.
       Dropped.
   * - M
     - S3 without kept tie nets, with ``HB1xp67`` and ``HB2xp67`` free for hold as well
     - The repair took ``HB1xp67`` (12 to 18 ps at the fast corner) for 1,985 of 2,811 hold cells
       after routing. Dropped.
   * - N
     - ``86d0117`` with the ECO stage (``flow/rob_top/eco.tcl``) also giving each SI pin whose hold
       in the flow falls short of 13 ps (the 5 ps margin and 8 ps) at either corner one delay cell,
       chosen from the table of the ingress cells, in front of the pin, routed incrementally with
       the stage's slew buffers
     - 134 ``HB1xp67`` on scan links, 45,144 placed cells, flow hold +4.8 ps at FF and setup
       +23.6 ps at SS. ``signoff run --only slack`` of that layout: setup +25.8 ps, hold +5.4 ps.
       Not in release 1.1; taken into release 1.1.1 with a second round for other inputs (Hold at
       the top).
   * - O
     - ``298edfe`` with a buffer tree for ``scan_en`` built by location after the scan chains are
       stitched and before the timing-driven placement: SE pins split in two across the longer
       side of their box until no group holds more than 32, a ``BUFx4f`` at each group's centre,
       and the same again, 16 to a ``BUFx8``, over the buffers (648 buffers in three levels). The
       release's final database has ``scan_en`` through up to 20 levels of some 960 buffers and
       inverters with fanouts of 1 to 64, built by the repair inside the timing-driven placement.
     - None of the 648 buffers survived the timing-driven placement, whose repair took them out
       and built its own tree again (up to 20 levels on the final database). 44,859 placed cells
       (scan class 981, hold cells 1,168), flow setup +34.5 ps at SS, flat timing setup +26.4 ps
       and hold +6.4 ps at FF. The cells saved do not come from the tree, which is gone, but from
       the placement's changed starting point; not taken, since it fixes no cause.
   * - P
     - As O, with the tree's buffers and nets kept untouched through the timing-driven placement
       and freed after it
     - 615 of the 648 buffers reached the final database, but the flow's counts rose: 45,533 cells
       without tie cells at the final stage against 45,058 in the release, and the clock-tree stage
       ended its setup repair at -18.3 ps at SS. Dropped.

Not run or not checked
----------------------

- The layers of the long nets over the slices were not set: over a slice the top has M7 alone,
  and with the crosstalk cures off no repair sought a faster layer for them.
- The slice was not rebuilt in releases 1.1 and 1.1.1; its 4,096 hold buffers (2,370 on its
  arrival inputs, 1,002 on scan links, ``runs/cell_growth.rst``) have the same kinds of cause as
  the top's, and release 1.2 takes them up (``runs/slice_recovery.rst``).
- The trial runs were not signed off whole (trial N only by the slack check alone, before it went
  into release 1.1.1), and trials A to E
  ran on the flow of the early scripts S1 and S2; their figures compare each with its own
  reference run, not with release 1.1.
- No crosstalk analysis was run at any level: sign-off has none, and the tool's own estimate
  (which set the 113 ps aim of the cures) is not kept in this flow.
