Slice input budgets
===================

Release 1.1.1's slice constraints set a minimum input delay of 0 on every input, counted from the
slice registers' mean clock arrival, so each input register found inside the slice its whole hold
time, the 8 ps of hold uncertainty and the derates of its own clock branch. The slice carried 2,370
hold buffers on its arrival inputs ``arr_*``, up to five on a bit (``arr_data[430]``: three BUFx2
and two BUFx4 in front of ``u_queue.input_data[430]``). In the block these pins are driven by
registers of the top on the same balanced tree, through a clock-to-output delay and wire, so the
data reach them well after that mean.

Earliest arrivals
-----------------

Flat timing of the routed block (``make flat-timing``, ``scripts/flat_timing.tcl``) now writes
``slice_inputs.txt`` at each corner: for each input of each of the four slices, the earliest data
arrival (rise or fall) against the mean clock arrival at that slice's own registers. On release
1.1.1's layout the smallest over the four placements and the three corners were (all at the fast
corner; ps):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Driven by
     - Earliest
     - Where
     - Budget
   * - ``arr_*``
     - ``u_steer`` registers, and the west slice's pass-through for an east slice
     - 26.3
     - ``u_slice2`` ``arr_line[21]``
     - 16
   * - ``cmt_credit``
     - ``u_merge.slice_credit`` registers, and the east slice's pass-through for a west slice
     - 60.1
     - ``u_slice3`` ``cmt_credit[1]``
     - 50
   * - ``rst_n``
     - ``u_core_ctrl.slice_rst_n``, and the pass-through
     - 69.1
     - ``u_slice0``
     - 59
   * - ``bist_start``
     - ``u_core_ctrl.slice_bist_start``, and the pass-through
     - 35.9
     - ``u_slice0``
     - 25
   * - ``cmt_fwd_in_*``
     - the west slice's ``cmt_*`` outputs
     - 42.6
     - ``u_slice3``
     - 0
   * - ``ret_*_in``
     - the east slice's ``ret_*`` outputs
     - 89.5
     - ``u_slice0``
     - 0
   * - ``scan_in``, ``scan_ret``
     - top scan chains, the neighbour's chains
     - 8.2
     - ``u_slice2`` ``scan_in[3]``
     - 0

Each budget is the earliest arrival less a margin of 10 ps, rounded down to a whole ps
(``constraints/rob_slice.sdc``). The top is placed and routed again on each new slice, so an
input's earliest arrival moves with the top's layout; the margin covers that move, and flat timing
of the block at every corner is the check that the top delivers the budgets. The top's own hold
repair times the slices' views, whose hold checks at these pins follow from the budgets, so a pin
that the new top reached too early would get its delay at the top. ``signoff/rob_slice.toml``
bounds each group's minimum input delay at its budget (``[[timing.port]]``).

Per-port budgets were not used. On release 1.1.1's layout the 512 bits of ``arr_data`` arrived
between 25 and 125 ps after the mean, by their route from the steering register, which changes with
every layout of the top.

Inputs driven by another slice keep 0. A first version of these budgets took ``cmt_fwd_in_*`` to 32 ps
and ``ret_*_in`` to 79 ps from the same table. On the layout built with it, flat timing read
``u_slice0`` ``ret_bist_fail_in[1]`` at 61.0 ps: those pins are driven by the neighbour slice's own
registers, whose outputs are held only to the slice's minimum output delay of 0, and release
1.1.1's arrivals there came from the neighbour's hold padding (a 20 ps margin), which the new slice
no longer has. Flat hold stayed at +5.0 ps on that layout, but the budget had no basis, and was
taken back.

On an intermediate layout
-------------------------

A layout built on these budgets before the release's last changes to the top's ECO stage
(``make flat-timing`` on the working build; that build is not kept) read, smallest over the four
placements and three corners:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Budget
     - Earliest
     - Where
   * - ``arr_*``
     - 16
     - 27.9
     - ``u_slice0`` ``arr_line[47]``, fast
   * - ``cmt_credit``
     - 50
     - 69.1
     - ``u_slice3`` ``cmt_credit[1]``, fast
   * - ``rst_n``
     - 59
     - 71.9
     - ``u_slice0``, fast
   * - ``bist_start``
     - 25
     - 33.2
     - ``u_slice0``, fast

The inputs driven by another slice arrived no earlier than 48.4 ps (``cmt_fwd_in_*``) and 55.0 ps
(``ret_*_in``) after the mean, and the scan inputs 6.3 ps.

On the release layout
---------------------

The clean build of release 1.2 (commit ``2f01e68``, ``runs/top_signoff.rst``, section Release 1.2)
wrote ``build/rob_top/flat/{slow,fast,typical}/slice_inputs.txt``. The smallest over the four
placements, all at the fast corner (ps; read from those files with a one-line awk filter over the
fifth column, grouped as in the table):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Budget
     - Earliest
     - Where
     - Held
   * - ``arr_*``
     - 16
     - 24.7
     - ``u_slice0`` ``arr_data[419]``
     - yes
   * - ``cmt_credit``
     - 50
     - 69.3
     - ``u_slice3`` ``cmt_credit[1]``
     - yes
   * - ``rst_n``
     - 59
     - 40.4
     - ``u_slice2`` (``u_slice0``: 52.8)
     - no, 18.6 ps short
   * - ``bist_start``
     - 25
     - 32.8
     - ``u_slice2``
     - yes
   * - ``cmt_fwd_in_*``
     - 0
     - 54.9
     - ``u_slice1`` ``cmt_fwd_in_data[7]``
     - yes
   * - ``ret_*_in``
     - 0
     - 56.8
     - ``u_slice2`` ``ret_hold_in``
     - yes
   * - ``scan_in``
     - 0
     - -5.6
     - ``u_slice2`` ``scan_in[7]`` (``scan_in[1]``: -5.4)
     - no, 5.6 ps short
   * - ``scan_ret``
     - 0
     - 48.0
     - ``u_slice2`` ``scan_ret[0]``
     - yes

The minimum-delay paths through the two misses, reported at the fast corner on the same flat
netlists and extraction as ``scripts/flat_timing.tcl`` reads them (``report_checks -path_delay min
-through``, a scratch script, not committed):

- ``u_slice2/rst_n``: from ``u_core_ctrl.slice_rst_n[1]`` (``SDFHx2_ASAP7_75t_SL``, clocked at
  267.0 ps, 23.5 ps before ``u_slice2``'s mean of 290.5 ps) through one ``INVx2`` into the pin at
  330.9 ps; the path goes on through the slice's reset inverters to ``u_commit.credits[0]``, with
  hold met by 83.5 ps. ``u_slice0/rst_n`` has hold met by 94.5 ps.
- ``u_slice2/scan_in[1]``: from the top's input port ``scan_in[9]``, whose minimum input delay of 0
  counts from the top's reference register at 286.0 ps, 4.5 ps before ``u_slice2``'s mean, wired
  straight to the slice pin; hold at ``u_entries.gen_entry[17].fields[63]`` is met by 35.3 ps.

So no path fails, and flat timing met hold at +5.2 ps (fast), +22.5 ps (slow) and +13.2 ps
(typical), but the slice's own sign-off reads the paths from ``rst_n`` up to 18.6 ps, and from the
scan inputs up to 5.6 ps, later than the block delivers them. The 10 ps margin did not cover the
top's move on ``rst_n``: release 1.1.1's top reached it no earlier than 69.1 ps, at least 28.7 ps
later at ``u_slice2`` and 16.3 ps later at ``u_slice0``. Flat timing checks the
hold slack of every path in the block, not the arrivals against the budgets, so the miss was found
only by reading ``slice_inputs.txt``. Not done, and open: a check that fails when any input
arrives before its budget, with the top's flow holding the budgets (or the two budgets drawn again
with a margin that covers such moves, and the slice rebuilt on them).

Release 1.3: budgets by need, held by the top
---------------------------------------------

No check compared what the top delivers with the budgets, and the top's hold repair did not know
them: the timing views that the router writes from the slice give each input a hold check from the
slice's own paths alone, without its minimum input delay. In release 1.2's fast view that check asked
``rst_n`` for an arrival no earlier than 67.3 ps before the mean, and ``scan_in[1]`` 72.6 ps before
it (``rob_slice_fast_budgets_report.txt`` of the views step, first clock-transition row), so the
top's repair saw nothing to mend on either.

The check. ``make slice-budgets`` (``scripts/slice_budgets.py``) reads the minimum input delays from
``constraints/rob_slice.sdc`` (the default of ``-min 0 [all_inputs -no_clocks]``, then the pairs of
``input_budgets`` in order), and the earliest arrival of every input of the four placements at each
corner from ``slice_inputs.txt``, and fails on any input before its budget. ``make signoff`` runs it
after flat timing, and ``make slice-budgets-bad`` shows it failing on an arrival moved 100 ps early
and on constraints with a minimum input delay that it does not read. On release 1.2's files (layout
rebuilt from ``2f01e68`` on this machine, flat timing identical to the clean build's) it fails with
11 inputs:

.. code-block:: text

   fast rst_n 40.4 59 u_slice2 rst_n  BELOW BUDGET
   fast scan_in -5.6 0 u_slice2 scan_in[7]  BELOW BUDGET
   typical rst_n 57.5 59 u_slice2 rst_n  BELOW BUDGET
   miss fast u_slice0 rst_n 52.8 < 59
   miss fast u_slice2 rst_n 40.4 < 59
   miss fast u_slice2 scan_in[0] -5.3 < 0
   ...
   miss fast u_slice2 scan_in[7] -5.6 < 0
   miss typical u_slice2 rst_n 57.5 < 59
   slice budgets: 11 inputs before their budget over 3 corners and 4 slices

So the misses were wider than the two that a reading of the fast table had found: ``rst_n`` of
``u_slice0`` at the fast corner and of ``u_slice2`` at the typical one, and all eight scan inputs of
``u_slice2``.

The need. A budget moves hold from the slice into the top, so an input needs one only where its
own path from the pin would take hold cells. Release 1.2's routed slice, timed with a minimum input
delay of 0 on every input (a scratch session on its final database and extraction), gave:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Hold slack at 0, fast (ps)
     - At 0, slow (ps)
     - Endpoint
     - Budget 1.2
     - Budget 1.3
   * - ``arr_*``
     - -7.1
     - -4.3
     - ``u_queue.input_data[49]``
     - 16
     - 16
   * - ``cmt_credit``
     - +17.4
     - +43.4
     - ``u_commit.credits[0]``
     - 50
     - 0
   * - ``rst_n``
     - +30.6
     - +56.7
     - ``u_commit.credits[0]``, ``u_decide.probe_commit``
     - 59
     - 0
   * - ``bist_start``
     - +18.2
     - +41.1
     - ``u_payload_high.bist_active``
     - 25
     - 0
   * - ``scan_in``
     - +14.6
     - +17.5
     - ``u_decide.decided_data[124]`` SI
     - 0
     - 0

Only the arrival inputs need a budget: their paths run from the port buffer into the queue
registers beside the pins, and the delay cells that their held nets get at the routed extraction
are sized to 16 ps. ``cmt_credit``, ``rst_n`` and ``bist_start`` had budgets drawn from one
layout's arrivals, margin that the slice did not use, and now take the default of 0.

The delivery. The views step now writes each input's budget and the corner's mean clock arrival at
the slice's registers beside the view, and ``scripts/view_budgets.py`` raises every hold check of
each input against ``clk`` to at least that budget past the mean (a row of the table keeps its own
rise with the clock pin's transition). The top's hold repair, and the top's sign-off, read these
views, so they hold every budget at every slice pin, the default of 0 included. 655 inputs carry a
hold check and all 655 were raised. The other 652 inputs reach no register of the slice (the
pass-throughs) and have no check in the view. A budget drawn from the clock offset between the
top's registers and a slice's would move with each clock tree of the top; this one is the slice's
need, and the check confirms on every build that the top delivers it.
