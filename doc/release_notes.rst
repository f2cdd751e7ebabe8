Release notes
=============

Release 1.1.1
-------------

Release 1.1.1 of ``rob_top`` is the commit that the README names; release 1.1 is ``86d0117`` and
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
