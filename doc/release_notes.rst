Release notes
=============

Release 1.3
-----------

Release 1.3 of ``rob_top`` is the commit that the README names; releases 1.2, 1.1.1, 1.1 and 1.0
are ``2f01e68``, ``298edfe``, ``86d0117`` and ``fd6fbeb``. It adds spare cells at both levels, and
makes the top hold the slice's input budgets. The RTL, the testbench, the top's constraints, the
outlines, channels, pin edges and layers of both levels are those of release 1.2. The record of its
clean build is in ``runs/top_signoff.rst`` (section Release 1.3).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Spare cells: groups of two NAND2, two NOR2, two inverters, an AOI21/OAI21 pair, an XOR2 (and an
  AO22 and a TIEHI at the top), a BUFx4f, a scan flop and a TIELO, fixed on a lattice after the
  first placement, denser over the logic where changes are expected, with a group beside every
  register left out of reach (``flow/spares.tcl``; ``runs/spares.rst``; finding L17). The gates are
  tied and unloaded, the flops hang on the clock tree and the scan chains, every stage checks the
  groups, and ``make handoff`` writes and checks each level's list of spares.
- Slice budgets: only ``arr_*`` keeps a minimum input delay (16 ps); ``cmt_credit``, ``rst_n`` and
  ``bist_start`` take 0, since their paths from the pin meet hold without one. The slice's timing
  views carry each budget as a floor on the input's hold check, so the top's hold repair holds it,
  and ``make slice-budgets`` in ``make signoff`` compares every input of the four placements at
  every corner with its budget (``runs/slice_input_budgets.rst``; findings L15 and L16).
- The slice's placement rebuilds the ``scan_en`` tree whole: the timing-driven placement had left
  500 buffers and inverters on it. The floorplan check traces scan links through clock inverters
  and delay cells.
- ``make cell-growth`` counts the spares apart. The sign-off goals of the slice count its spares in
  ``placed_cells``; the top has no ``placed_cells`` goal, since its target is missed.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Spare cells: groups, cells, area, share of the standard-cell area
     - none
     - slice 69, 828, 94.6 um2, 1.47%; top 78, 1,092, 120.5 um2, 1.20%
   * - Farthest register from a whole group
     - 
     - slice 28.7 um, top 38.9 um
   * - Slice inputs before their budget, all placements and corners (``make slice-budgets``)
     - 11
     - 0
   * - Placed cells of the slice without spares (target at most 34,000)
     - 33,393
     - 33,383
   * - Hold cells of the slice (target at most 1,500)
     - 855
     - 892
   * - Slice sign-off: setup at SS (target +25.0 ps), hold at FF and SS (target +5 ps)
     - +41.2 ps; +5.7 and +14.1 ps
     - +34.9 ps; +5.3 and +13.3 ps
   * - Slice cell area, power of the peak workload at TT
     - 6,344.3 um2, 23.77 mW
     - 6,413.2 um2 (6,318.6 without spares), 23.91 mW
   * - Flat timing, setup at SS (target +10 ps), hold at SS and FF (target +5 ps)
     - +15.1 ps; +22.5 and +5.2 ps
     - +45.7 ps; +19.2 and +5.1 ps
   * - Top sign-off: setup (target +15 ps), hold (target +5 ps)
     - +15.2 ps, +5.0 ps
     - +52.1 ps, +5.2 ps
   * - Placed cells of the top's own logic without spares (target not above 45,060)
     - 45,060
     - 45,229 (missed)
   * - Hold cells of the top (target at most 2,000)
     - 1,053
     - 1,440
   * - Cell area of the top's own cells, power of the block
     - 9,946.3 um2, 137.9 mW
     - 10,069.3 um2 (9,948.7 without spares), 138.7 mW
   * - Top grid IR drop at 1x, port-register skew of ``clk``
     - 1.07%, 22.7 ps
     - 1.08%, 24.5 ps
   * - Allowed skew of ``reg_clk`` against ``clk``
     - 15.1 ps later, 55.8 ps earlier
     - 34.1 ps later, 36.0 ps earlier
   * - Hand-off checks, spoiled copies refused
     - 19 of 19, 8 of 8
     - 21 of 21, 13 of 13

The release 1.3 figures are those of the whole sign-off runs of the working build with ``--record``,
``make flat-timing``, ``make slice-budgets``, ``make clock-skew``, ``make handoff`` and ``make
cell-growth`` on the same build (``runs/slice_signoff.rst``, ``runs/top_signoff.rst``,
``runs/spares.rst``); the clean build's are in ``runs/top_signoff.rst`` (section Release 1.3).

Weaknesses
~~~~~~~~~~

- The top's own logic places 45,229 cells without its spares, over release 1.2's 45,060 and
  release 1.1's 45,000 (``signoff/pending``). Its hold buffers rose from 1,053 to 1,440, 273 of them
  on the window macros' write data, and its clock tree came out 18 to 30 ps later at the slow corner
  with the spare flops on it. A top with its ``scan_en`` tree rebuilt as the slice's gave 45,218
  cells and +9.6 ps of setup and was dropped (``runs/spares.rst``).
- Every spare flop of the top hangs on ``clk``: no group stands on the register block's dense
  lattice, so a change that needs a register in the ``reg_clk`` domain has none.
- The power of the slice rose by 0.14 mW and that of the block by 0.8 mW, more than the spares'
  leakage (0.26 and 0.30 uW); the spare flops on the clock tree are the likely part, not measured
  apart.
- The slice's worst path at placement is +1.1 ps (from ``cmt_credit[0]``), mended by the clock-tree
  stage's repair.
- The weaknesses of release 1.2 below stand, but for the two budgets that its top did not deliver,
  the missing budget check and the top's setup margin.

Not run
~~~~~~~

- A lattice that leaves out the top's empty north-west corner, or a placement trial for the window
  macros' write data.
- The metal-only change of release 1.3.1.
- Everything under Not run for release 1.2 and earlier below.

Release 1.2
-----------

Release 1.2 of ``rob_top`` is the commit that the README names; releases 1.1.1, 1.1 and 1.0 are
``298edfe``, ``86d0117`` and ``fd6fbeb``. It rebuilds the slice to recover the cells that its layout
added, and the top on the new slice. The RTL, the testbench, the top's constraints, the outlines,
channels, pin edges and layers of both levels are those of release 1.1.1. The record of its clean
build is in ``runs/top_signoff.rst`` (section Release 1.2).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Extraction: every stage of the flow now extracts its wires as sign-off does, with OpenROAD's
  extractor and the kit's via resistances (``flow/extract.tcl``). The tool's own extraction had
  read a long clock net 6.4 ps faster than sign-off's, which was the unexplained difference of up
  to 7.6 ps on cross-gate scan links at the top (``runs/extraction.rst``; finding L13). The ECO
  stage's 8 ps scan allowance is gone at both levels; every end is mended to the 5 ps margin, plus
  the measured 0.1 ps residual between the two timers and, on paths from input ports, the shift of
  the input delays' reference register.
- Slice input budgets: the inputs that the top's registers drive take a minimum input delay drawn
  from the earliest arrival that flat timing gives them in all four placements, less 10 ps
  (``arr_*`` 16 ps, ``cmt_credit`` 50 ps, ``rst_n`` 59 ps, ``bist_start`` 25 ps;
  ``runs/slice_input_budgets.rst``; finding L11).
- Slice layout flow, as the top's: delay cells from the clock tree on, no padding past the 5 ps hold
  margin (20 ps before), the arrival inputs held until the routed extraction and mended there with
  one delay cell chain each, scan chains stitched again by leaf (finding L12), a repair on the
  extraction, an ECO stage, and setup repaired to the +25 ps sign-off target at every stage
  (``runs/slice_recovery.rst``).
- Port buffers: a register on an input's own net now gets a delay cell or a port buffer, and the
  ECO stage puts a buffer between any input and the logic that the repairs rebuilt onto its net,
  since sign-off wants one between each port and its logic.
- The design repair at the slice's placement was read by net (finding L14); it is left as it was.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - Placed cells of the slice (target at most 34,000)
     - 36,488
     - 33,393
   * - Hold cells of the slice (target at most 1,500)
     - 4,096
     - 855
   * - Slice sign-off: setup at SS (target +25.0 ps), hold at SS and FF (target +5 ps)
     - +25.0 ps; +11.3 ps (worst)
     - +41.2 ps; +14.1 and +5.7 ps
   * - Slice cell area, power of the peak workload at TT
     - 6,604.7 um2, 24.07 mW
     - 6,344.3 um2, 23.77 mW
   * - Flat timing, setup at SS (target +10 ps), hold at SS and FF (target +5 ps)
     - +26.3 ps; +23.6 and +5.1 ps
     - +15.1 ps; +22.5 and +5.2 ps
   * - Top sign-off: setup (target +15 ps), hold at FF (target +5 ps)
     - +25.8 ps, +5.4 ps
     - +15.2 ps, +5.0 ps
   * - Hold cells of the top (target at most 2,000)
     - 1,308
     - 1,053
   * - Placed cells of the top's own logic (not above 45,145; release 1.1's 45,000 stays)
     - 45,145
     - 45,060
   * - Placed cells of the block, four slices and the top's own
     - 191,097
     - 178,632
   * - Cell area of the top's own cells, power of the block
     - 10,010.7 um2, 139.7 mW
     - 9,946.3 um2, 137.9 mW
   * - ECO scan allowance
     - 8 ps beyond the margin
     - none, at both levels

The release 1.2 figures are those of the whole sign-off runs of the clean build, ``make flat-timing``
and ``make cell-growth`` on the same build (``runs/top_signoff.rst``, section Release 1.2); its
figures are within the bounds of those that the working build's runs recorded (the ``record`` check
passed 18 of 18 at the slice and 17 of 17 at the top), and its layout picture is byte-equal to the
working build's (``runs/slice_signoff.rst``, ``runs/top_signoff.rst``). The working build's DEFs
were not kept, so the two layouts were not compared byte for byte.

Weaknesses
~~~~~~~~~~

- The top's setup slack at sign-off is +15.2 ps against the +15 ps target, and flat timing's +15.1
  ps at SS, on the crossing from ``u_regs.ctrl_write`` (``reg_clk``) into ``u_core_ctrl.core_reset``,
  whose hold needs two ``HB3xp67`` on the fast corner. The top's figures moved by some 20 ps of
  setup and 450 cells between layouts built on slices that differed in a few hundred cells, so
  each new slice needs a new reading of the top.
- The top's own logic holds 45,060 placed cells against release 1.1's target of 45,000
  (``signoff/pending``); the first top built on a slice of this release's flow held 44,802, on a
  slice whose budgets and margins were later changed.
- The commit data mux of the slice reaches the commit register at the east pin edge through 307
  repair buffers (finding L14); no placement change was tried.
- The release's top does not deliver two of the slice's input budgets: ``rst_n`` reaches
  ``u_slice2`` 40.4 ps after its mean clock arrival at the fast corner (budget 59 ps) and the top's
  ``scan_in`` ports reach ``u_slice2``'s scan inputs at -5.6 ps (budget 0). Hold is met on those
  paths by 83.5 and 35.3 ps in flat timing, so no path fails, but the slice's own sign-off reads
  them up to 18.6 ps later than the block delivers them, and no check compares the arrivals with
  the budgets (``runs/slice_input_budgets.rst``, On the release layout).
- The weaknesses of release 1.1.1 below stand, but for the scan allowance and the slice's hold
  cells.

Not run
~~~~~~~

- A placement trial for the commit data path of the slice.
- A check that compares each slice input's earliest arrival in the block with its budget.
- Everything under Not run for release 1.1.1 and 1.1 below, but the rebuilt slice.

Release 1.1.1
-------------

Release 1.1.1 of ``rob_top`` is commit ``298edfe``; release 1.1 is ``86d0117`` and
release 1.0 ``fd6fbeb``. It is release 1.1 with one change in the top's layout flow: the ECO stage
after detailed routing gives each register input short of hold a delay cell (``flow/rob_top/eco.tcl``;
``runs/area_recovery.rst``, Hold at the top; Design review, finding L10). The RTL, the testbench,
the constraints, the floorplan, every stage up to detailed routing, and the slice with its views are
those of release 1.1. The record of its clean build is in ``runs/top_signoff.rst`` (section
Release 1.1.1).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Hold at the top: release 1.1's sign-off read +2.7 ps of hold at the fast corner, against the
  release's target of +5 ps, on 11 scan links between registers under different clock gates,
  where sign-off read the capturing clock up to 7.6 ps later than the flow's own timing did. The ECO
  stage now gives each scan input short of 13 ps of hold in the flow (the 5 ps margin and 8 ps),
  and each other register input short of the 5 ps margin, one delay cell of the delay it lacks,
  where setup keeps its 15 ps margin, in rounds on each new extraction: 135 ``HB1xp67``.
- The top's sign-off configuration states release 1.1's targets that sign-off measures as goals:
  setup at least +15 ps, hold at least +5 ps, cell area at most 10,887.2 um2 and power of the peak
  workload at most 140.7 mW.
- ``signoff/pending`` lists the target that stays missed, the top's placed cells, as a row of the
  project's own.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.1.1
   * - Placed cells of the top's own logic (target at most 45,000)
     - 53,842
     - 45,010
     - 45,145
   * - Hold cells of the top (target at most 2,000)
     - 5,478
     - 1,173
     - 1,308
   * - Setup slack at SS: top sign-off, flat timing (targets +15 and +10 ps)
     - +10.9 ps, +5.1 ps
     - +24.1 ps, +24.9 ps
     - +25.8 ps, +26.3 ps
   * - Hold slack: top sign-off at FF, flat at SS and FF (target +5 ps)
     - +5.2 ps; +25.1 and +5.2 ps
     - +2.7 ps; +22.1 and +5.0 ps
     - +5.4 ps; +23.6 and +5.1 ps
   * - Cell area of the top's own cells
     - 10,887.2 um2
     - 10,002.8 um2
     - 10,010.7 um2
   * - Power of the peak workload, typical corner
     - 140.7 mW
     - 139.7 mW
     - 139.7 mW
   * - IR drop of the top grid at 1x peak power, VDD / VSS
     - 1.08% / 1.08%
     - 1.08% / 1.08%
     - 1.08% / 1.08%
   * - Port-register skew of ``clk`` at SS (limit 42.65 ps)
     - 35.2 ps
     - 33.4 ps
     - 33.4 ps

The release 1.1.1 figures are those of the top's eighth whole sign-off, ``make flat-timing`` and
``make cell-growth`` on the same build (``runs/top_signoff.rst``). Every other figure of release
1.1 below is kept (section Release 1.1.1 of ``runs/top_signoff.rst`` gives those of the clean
build).

Weaknesses
~~~~~~~~~~

- The top's own logic holds 45,145 placed cells, 145 over the target of 45,000 (``signoff/pending``).
  The steering register's arrival buses to both rows and the east slices' commit buses still take
  1,597 and 2,042 repair buffers.
- The hold fix allows for a difference of up to 7.6 ps between the flow's timing and sign-off's on
  scan links under different clock gates, whose cause was not found; the worst hold at the top's
  sign-off is +5.4 ps, within 0.4 ps of the target.
- The weaknesses of release 1.1 below stand, but for the hold at the top's sign-off.

Not run
~~~~~~~

- The slice was not rebuilt.
- Everything under Not run for release 1.1 below, but the ECO of trial N, which is now in the
  release and was run whole.

Release 1.1
-----------

Release 1.1 of ``rob_top`` is commit ``86d0117``; release 1.0 is ``fd6fbeb``. The
RTL, the testbench, the constraints, the floorplan's outline, channels, pin edges and layers, the
slice and its views are those of release 1.0. Only the top's layout flow changed, to recover the
cells that the layout adds to the top and its setup margin (``runs/area_recovery.rst``, and
Design review, findings L5 to L9). The record of its clean build is in ``runs/top_signoff.rst``
(section Release 1.1).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Hold: the scan chains are stitched again once the clock tree stands, so that consecutive flops
  share a leaf of the tree; the ingress inputs get their hold on the routed extraction, where the
  clock arrivals are known, with delay cells of the delay that each lacks; ``HB3xp67`` and
  ``HB4xp67`` serve hold repair; the slices' clock pins are delayed to the latest of the four;
  and no repair pads an end that meets the hold margin. The hold margin of 5 ps, the 8 ps of hold uncertainty and the locked minimum input delay
  of 0 on ``in_*`` are unchanged.
- Slew: the late rounds of the repair after routing served the place-and-route tool's own cures
  against crosstalk, for edges of 113 ps, not the Liberty and SDC limits that sign-off applies.
  The cures are off, and slew and load are repaired at global routing against sign-off's limits.
- Tie cells: one tie cell serves up to 16 nearby tied pins of a slice edge.
- Placement: a soft blockage keeps cells out of the channel between the slice rows, the top's only
  horizontal way across the array.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells of the top's own logic (target at most 45,000)
     - 53,842
     - 45,010
   * - Hold cells of the top (target at most 2,000)
     - 5,478
     - 1,173
   * - Tie cells, slew repair, design repair at placement
     - 1,304, 3,913, 5,069
     - 87, 593, 4,283
   * - Setup slack at SS: top sign-off, flat timing (targets +15 and +10 ps)
     - +10.9 ps, +5.1 ps
     - +24.1 ps, +24.9 ps
   * - Hold slack: top sign-off at FF, flat at SS and FF (target +5 ps)
     - +5.2 ps; +25.1 and +5.2 ps
     - +2.7 ps; +22.1 and +5.0 ps
   * - Cell area of the top's own cells
     - 10,887.2 um2
     - 10,002.8 um2
   * - Power of the peak workload, typical corner
     - 140.7 mW
     - 139.7 mW
   * - IR drop at 1.25 times peak power, worst instance and top grid
     - 2.05%; 1.12% / 1.34%
     - 2.05%; 1.17% / 1.13%
   * - Port-register skew of ``clk`` at SS (limit 42.65 ps)
     - 35.2 ps
     - 33.4 ps
   * - Skew allowed between ``reg_clk`` and ``clk``: later, earlier
     - 10.9 ps, 68.0 ps
     - 25.9 ps, 52.4 ps
   * - SLVT share, top's own cells
     - 7.4%
     - 7.7%

The slice, its views and figures, the bench's rates and early commit, coverage and mutants are
those of release 1.0. The release 1.1 figures are those of the top's seventh whole run and the
clean build (``runs/top_signoff.rst``).

Weaknesses
~~~~~~~~~~

- The top's sign-off reads +2.7 ps of hold at the fast corner, under the +5 ps target of this
  release, on scan links between registers under different clock gates that the flow's timing read
  at 5 ps and more (``runs/area_recovery.rst``, Targets).
- The top's own logic holds 45,010 placed cells, 10 over the target of 45,000. The steering
  register's arrival buses to both rows and the east slices' commit buses still take 1,597 and
  2,042 repair buffers.
- The place-and-route tool's crosstalk cures are off, and sign-off has no crosstalk check.
- The weaknesses of release 1.0 below stand, but for the top's worst setup path, which now has
  +90.5 ps, and the port-register skew, which fell to 33.4 ps.

Not run
~~~~~~~

- The trial runs of the area recovery were not signed off (``runs/area_recovery.rst``, Trial
  runs). The scan-link ECO that met the hold target in a sign-off run of the slack check alone
  (trial N, 134 more cells) was not run whole and is not in the release.
- The slice was not rebuilt, and its hold buffers were not taken up.
- Everything under Not run for release 1.0 below.

Release 1.0
-----------

Release 1.0 of ``rob_top`` is commit ``fd6fbeb``, with the layout that ``make`` builds from it. The record of its clean build is in ``runs/top_signoff.rst`` (section Release
1.0).

Views
~~~~~

``make signoff`` builds both levels to GDS from a clean checkout, signs both off with the release
bars, and writes the hand-off into ``build/handoff`` (Integration notes, section Views):

- ``rob_top``: merged GDS, abstract LEF, Liberty at the slow, typical and fast corners, the netlist
  with the slice's module and flat, SPEF, and the SDC of ``func``, ``shift`` and ``bist``;
- ``rob_slice``: abstract LEF and Liberty at each corner (the partition abstract and timing
  model), netlist, SPEF and GDS;
- ``ir_maps``: maps of static IR drop for each rail and instance at 1.25 times the peak
  workload's power, and their table against the 3% limit;
- ``checks`` and ``MANIFEST.txt``: the check of each view, and the list of files with their
  digests.

The skew allowed between the ``clk`` and ``reg_clk`` pins is in ``build/rob_top/skew`` and in the
Integration notes, section Clocks.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's own logic holds 53,842 placed cells against 16,000 first planned; the specification
  now plans 34,000 after synthesis (Specification, section Sizes; ``runs/cell_growth.rst``).
- Pass-through wires cross the slice's compare logic, and only their buffers are kept out of it
  (``runs/slice_compare_fence.rst``).
- Two mutants survive that change no output (Verification, section Mutants).
- The partition's timing model differs from flat timing by up to 5.3 ps on the paths that cross a
  slice's edge (``runs/partition_model.rst``).
- The top's worst setup path in the flow's timing, from the steering registers through
  ``u_slice0``'s pass-through into ``u_slice1``, has a few picoseconds of slack.
- The macro fault models cover read faults only: a stuck bit and an aliased address.
- The port registers of ``clk`` lie within 35.2 ps of their mean arrival, against a limit of
  42.65 ps (``runs/top_signoff.rst``, fifth run).
- The kit has one set of extraction rules, so each level's SPEF serves all three corners.

Not run
~~~~~~~

- DRC runs on a sample of 10 um windows at each level (36 of the slice's 143 and 244 of the
  top's 1,218), as the sign-off command does for a die of this size. The SRAMs have no layout in
  the kit and are checked by their LEF pins alone.
- The SRAMs have a typical Liberty view only, and no power model, so every path through a macro
  and the power and IR figures are estimates to that extent (Integration notes, section
  Estimates).
- No orientation but R0 was analysed.
- Dynamic IR drop, electromigration, crosstalk and a chip-level timing run with the two placed
  blocks were not run.
