Release notes, 1.0
==================

Release 1.0 of ``rob_top`` is the commit that the README names, with the layout that ``make``
builds from it. The record of its clean build is in ``runs/top_signoff.rst`` (section Release
1.0).

Views
-----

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
----------------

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
-------

- DRC runs on a sample of 10 um windows at each level (36 of the slice's 143 and 244 of the
  top's 1,218), as the sign-off command does for a die of this size. The SRAMs have no layout in
  the kit and are checked by their LEF pins alone.
- The SRAMs have a typical Liberty view only, and no power model, so every path through a macro
  and the power and IR figures are estimates to that extent (Integration notes, section
  Estimates).
- No orientation but R0 was analysed.
- Dynamic IR drop, electromigration, crosstalk and a chip-level timing run with the two placed
  blocks were not run.
