Slice recovery
==============

Release 1.1.1's slice held 36,488 placed cells, 8,587 more than synthesis gave, and 4,096 of them
were hold buffers. The slice stands four times in the block, so release 1.2 takes up the slice's
layout flow as release 1.1 took up the top's (``runs/area_recovery.rst``). Counts come from
``scripts/cell_growth.py`` (``make cell-growth``) on the stage DEFs of release 1.1.1's build and of
the working build at commit ``fa2f36e``; timing of the new slice is on the extraction that sign-off
reads (``runs/extraction.rst``).

.. list-table::
   :header-rows: 1

   * - Cause, final stage
     - Release 1.1.1
     - Release 1.2 candidate
   * - Synthesized cells
     - 27,462
     - 27,484
   * - Hold buffers
     - 4,096
     - 855
   * - Port buffers
     - 689
     - 788
   * - Output repeaters
     - 1,301
     - 1,301
   * - Design repair in timing-driven placement
     - 1,791
     - 1,700
   * - Timing repair
     - 225
     - 225
   * - Clock tree
     - 445
     - 445
   * - Scan (chain-end buffers and the ``scan_en`` tree)
     - 477
     - 593
   * - Placed cells
     - 36,488
     - 33,393
   * - Cell area (flow, um2)
     - 6,604.6
     - 6,344.2

Arrival inputs
--------------

On release 1.1.1's routed slice the hold path from ``arr_data[430]`` at the fast corner counted
from the reference register's clock at 109.5 ps, with a minimum input delay of 0, against the
capturing register's clock at 136.4 ps, 8 ps of uncertainty and 7.5 ps of hold time: 42.4 ps to
cover. Five buffers (three BUFx2, two BUFx4) gave 70 ps, and the path kept 30.1 ps of slack. The
repair before routing had aimed at a 20 ps margin on estimates that placed the capturing clock
later than the extraction did. 2,370 hold buffers stood on the arrival inputs in all.

Two changes act on it. The slice's constraints now take a minimum input delay on the inputs that
the top's registers drive, drawn from the earliest arrival that flat timing gives them in the block
(``runs/slice_input_budgets.rst``): 16 ps on ``arr_*``. And the arrival inputs' nets are held
untouched from the clock tree on, as the top's ingress inputs are, and get one chain of delay cells
each on the routed extraction, of the delay that they lack (``held_input_choices``): on the
candidate 647 register inputs took 292 ``HB1xp67``, 231 ``HB2xp67`` and 124 ``HB3xp67``, one cell
each. A register that hangs on the port's own net and meets hold gets the smallest cell all the
same, since sign-off wants a buffer between a port and any logic. A first build without that rule
failed sign-off's ``port_buffers`` check on ``arr_data[157]``; a second one that gave every such
input a port buffer at global routing instead passed it but took 375 more cells.

Scan links
----------

The chains are now stitched again once the clock tree stands, in the order of its leaves
(``flow/scan_leaves.tcl``, shared with the top), with the four chains, their ports and equal shares
kept: 2,683, 2,683, 2,683 and 2,680 flops, 349 links between leaves. Hold buffers on scan links
went from 1,002 to 9. The gate-level scan flush of both netlists is the check (``make gatesim``).

Margins
-------

Hold is repaired to 5 ps with the delay cells ``HB3xp67`` and ``HB4xp67`` from the clock tree on
and no padding for ends that meet it, where release 1.1.1 repaired to 20 ps with buffers; the 20 ps
allowed for the flow's extraction, which the flow now shares with sign-off. An ECO stage after
routing (``flow/eco.tcl``, shared with the top) mends what is left on sign-off's extraction. Setup
is repaired to sign-off's +25 ps target at every stage: repaired to 5 ps, a build read +24.3 ps on
an input path from ``cmt_credit[0]``.

Design repair at placement
--------------------------

The 1,926 repair buffers of the candidate were read by the start of their chains, and each of the
seven largest groups traced to its nets (driver, buffers on its tree, final loads, and the driver's
distance from its loads' centroid; a scripted reading of the final and placed DEFs):

.. list-table::
   :header-rows: 1

   * - Group
     - Buffers
     - Nets served
     - Cause
   * - logic, ``AO32``
     - 307
     - 160 nets from the commit data mux to ``u_commit.cmt_data``, two buffers each, 47 to 84 um
     - placement: the mux stands beside the payload macros' read pins, the register at the east
       pin edge beside its output port
   * - register in ``u_commit``
     - 246
     - ``read_valid`` (37 buffers, 578 loads); about 200 ``cmt_data`` registers to their output
       buffer and their scan successor
     - fanout; the two loads of a ``cmt_data`` register lie apart
   * - register in ``u_queue``
     - 210
     - ``read_select[0]`` and ``[3]`` (20 each, some 470 loads), the rebuilt select (30, 952)
     - fanout across the block
   * - register in ``u_queue``, through an inverter
     - 174
     - the inverted ``read_select`` nets (26, 20, 15, 12 buffers, up to 562 loads)
     - fanout across the block
   * - register in ``u_entries``
     - 150
     - ``drain_select[0]`` to ``[19]`` (6 to 12 each, 106 to 127 loads)
     - fanout across the compare logic
   * - register in ``u_decide``
     - 149
     - some 105 nets of 1 or 2 buffers and 12 to 36 loads
     - local fanout
   * - register in ``u_commit``, through an inverter
     - 102
     - inverted ``read_valid`` (30 and 18 buffers), 19 inverters into output ports
     - fanout, and the output ports

1,485 of these buffers already stood at placement. Only the first group is caused by where a cell
stands, and there the mux sits a median 6 um from the macro pins that feed it, so the long wire
would move onto its inputs if it moved. The register, drawn to its output port, is the cell that
could move, but its output then carries the same distance to the east edge, whose drive
``runs/slice_edge_drive.rst`` sets. No change was made for this group in release 1.2, and no
placement trial was run; the other groups are buffer trees that a high fanout across the block
needs wherever the driver stands.
