# Accumulate reorder buffer

`rob_top` is the target-side accumulate reorder buffer of one 400 Gb/s port of an HPC NIC. Adaptive
routing delivers one origin's remote accumulates out of order; the block records each origin's
window of sequence numbers in four SRAM macros, NACKs what falls beyond it, and releases the
accumulates to the host atomic unit so that those whose ranges overlap land in origin order. Four
identical hardened partitions, `rob_slice`, each park up to 24 accumulates in two SRAM macros and
decide in one cycle whether an arrival commits at once or parks. The block is built in ASAP7 at
853 ps (1.171875 GHz) and is placed twice per die.

<img src="doc/images/rob_top.png" alt="routed rob_top with its four slices" width="480">

The picture is the routed top of release 1.3 with its four slices, drawn by `make top-picture`
from the final database and reduced by `make top-picture-doc` (`flow/top.mk`).

## Releases

Release 1.3 is commit `827a303`; release 1.2 is commit `2f01e68`, release 1.1.1 `298edfe`, release
1.1 `86d0117` and release 1.0 `fd6fbeb`. Release 1.3 adds spare cells at both levels for a later
change on the metal and via layers alone (`runs/spares.rst`), and makes the top hold the slice's
input budgets, which are now set only where the slice needs them and carried in its timing views,
with a check of every slice input against its budget in `make signoff`
(`runs/slice_input_budgets.rst`, Release 1.3). The RTL, the testbench, the top's constraints and
both outlines are those of release 1.2. Release 1.2 rebuilt the slice to recover the cells that its
layout added and made the flow extract as sign-off does, release 1.1.1 added hold delay cells in the
top's ECO stage, and release 1.1 changed the top's layout flow (`doc/release_notes.rst`). Each
release is rebuilt from its commit alone: clone the repository, check out its commit, and run
`make signoff` with an empty `build` folder. `runs/top_signoff.rst` records each release's clean
build (sections Release 1.0 to Release 1.3). Commits after release 1.3 change documents, records and
the slice's sign-off port bounds, which now hold every slice input but `arr_*` at a minimum input
delay of 0 (`runs/slice_signoff.rst`, Port bounds of release 1.3's budgets); the design and the
layout are release 1.3's.

## Targets and results

Release 1.3 figures come from the whole sign-off runs of the slice and of the top on the working
build of the release's flow, recorded with `--record` in commit `827a303` (`runs/slice_signoff.rst`,
`runs/top_signoff.rst`), from the project's own scripts on the same build, and from the testbench;
the clean build of that commit repeats them (`runs/top_signoff.rst`, section Release 1.3). Release
1.2 figures are those of its clean build; earlier releases' are in `doc/release_notes.rst`.
"Sign-off" means the installed `signoff` command, run with its release bars. Both levels give
SIGNOFF PASS in every release. `signoff/pending` holds one row of the project's own, the missed
target of the top's placed cells, which the sign-off command does not judge.

| Target | Limit | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 853 ps, slack >= 0 (slice +25 ps, top +15 ps, flat +10 ps) | slice +41.2 ps; top +15.2 ps; flat +15.1 ps | slice +34.9 ps; top +52.1 ps; flat +45.7 ps | sign-off of each level; `make flat-timing` |
| Hold at SS and FF, 8 ps | slack >= 0 (at least +5 ps at each level and in flat timing) | slice +5.7 ps (FF), +14.1 ps (SS); top +5.0 ps; flat +22.5 ps (SS), +5.2 ps (FF) | slice +5.3 ps (FF), +13.3 ps (SS); top +5.2 ps; flat +19.2 ps (SS), +5.1 ps (FF) | sign-off; `make flat-timing` |
| Slice inputs at or after their budgets, four placements, every corner | 1.3: every input | 11 inputs before their budget | every input (`u_slice2`'s scan inputs +7.1 ps against 0) | `make slice-budgets` |
| Spare cells | 1.3: about 1% to 2% of the standard-cell area | none | slice 69 groups, 828 cells, 1.47%; top 78 groups, 1,092 cells, 1.20% | `scripts/spares.py measure`, `runs/spares.rst` |
| Farthest register from a whole spare group | 1.3: stated | - | slice 28.7 um, top 38.9 um | `runs/spares.rst` |
| Cells of the slice, placed, without spares | at most 34,000 | 33,393 | 33,383 (34,211 with spares) | `make cell-growth`; sign-off `placed_cells` |
| Hold cells of the slice | at most 1,500 | 855 | 892 | `make cell-growth` |
| Cells, top's own, placed, without spares | 1.1: at most 45,000; 1.3: not above 45,060 | 45,060 | 45,229, missed (`signoff/pending`) | `make cell-growth` |
| Hold cells of the top | at most 2,000 | 1,053 | 1,440 | `make cell-growth` |
| Cells of the block, placed (four slices and the top's own) | reported | 178,632 | 183,165 (178,761 without spares) | `make targets` |
| Cell area | reported beside 1.2 | slice 6,344.3 um2; top's own 9,946.3 um2 | slice 6,413.2 um2 (6,318.6 without spares); top's own 10,069.3 um2 (9,948.7 without) | sign-off `cell_area_um2`; `scripts/spares.py` |
| Power of the peak workload, typical corner | reported beside 1.2 | slice 23.77 mW, block 137.9 mW | slice 23.91 mW, block 138.7 mW | sign-off |
| ECO hold allowance on scan inputs | the margin alone | none at either level | none at either level | `flow/eco.tcl` |
| Header rate | >= 99.5% of one every two cycles | 100% | 100% | bench run `workload` |
| Beat rate | >= 99.5% of one a cycle | 100% | 100% | bench run `line_rate` |
| Early commit, header to `cm_valid` | <= 10 cycles | 9 cycles, asserted in every run | 9 cycles, asserted in every run | testbench |
| Cells, slice, after synthesis | 26,000 planned (limit 52,000) | 27,901 | 27,901 | sign-off `size` |
| Cells, top's own, after synthesis | 34,000 planned (locked `cells` 32,000, netlist up to 1.5 times) | 33,841 | 33,841 | sign-off `size` |
| Starting utilization per partition | 56% | slice 56.5% | unchanged | `make targets` |
| Channels between slices | <= 10 um | 6.144 um, both ways | unchanged | `make targets` |
| SLVT share | <= 28% of cells at every level | slice 5.9%, top's own 5.8%, block 5.9% | slice 6.3%, top's own 6.7%, block 6.4% | `make targets` |
| Static IR drop per rail and instance at 1.25x peak power | <= 3% | worst 2.03% (VDD, `u_slice0`); top grid 1.25% / 1.31% | worst 2.04% (VDD, `u_slice0`); top grid 1.18% / 1.19% | `make ir-maps` |
| Static IR drop, slice share at 1x peak power | <= 0.8% | VDD 0.55%, VSS 0.54% | VDD 0.55%, VSS 0.54% | slice sign-off, fed at the M7 crossings |
| Static IR drop, top grid at 1x peak power | <= 1.6% | VDD 1.07%, VSS 1.07% | VDD 1.08%, VSS 1.08% | top sign-off, fed at the bumps |
| Port-register skew of `clk`, SS | <= 42.65 ps | 22.7 ps | 24.5 ps | sign-off `clocks` |
| Allowed skew of `reg_clk` against `clk` | reported | 15.1 ps later, 55.8 ps earlier | 34.1 ps later, 36.0 ps earlier | `make clock-skew` |
| DRC, LVS, routing | clean | slice and top clean (DRC on a sample of windows) | the same | sign-off |
| Coverage, lines and branches | >= 90% | 99.7%, 99.6% | 99.7%, 99.6% | top sign-off, in CI |
| Mutants caught | >= 85% of all, >= 70% of control | top 29 of 30, 19 of 20; slice 27 of 30, 20 of 20 | the same | sign-off |
| Memory BIST | every faulty macro named | 8 of 8 faulty BIST runs give the exact `BIST_MAP`, on the RTL and both netlists | the same | bench run `bist`; sign-off `gatesim` |
| Scan flush and reset check of the routed netlists | every chain, no unknown control output | 24 of 24 chains, 24 of 24 outputs (top); 12 of 12, 52 of 52 (slice) | the same, with the spare flops on the chains (62,675 and 10,798 flops) | `make gatesim` |
| Hand-off views | each view checked | 19 of 19 checks; 8 of 8 spoiled copies refused | 21 of 21 checks (the spare lists added); 13 of 13 spoiled copies refused | `make handoff`, `make handoff-bad` |

Static IR drop of release 1.3 at 1.25 times the power of the peak workload, by rail and instance,
from the IR results of the same two sign-off runs (`make ir-maps`, maps in `doc/images/ir_vdd.png`
and `ir_vss.png`):

| Rail | `rob_top`'s own grid | `u_slice0` | `u_slice1` | `u_slice2` | `u_slice3` | Limit |
|---|---|---|---|---|---|---|
| VDD | 1.18% | 2.04% | 1.89% | 2.03% | 1.87% | 3% |
| VSS | 1.19% | 1.98% | 2.00% | 2.01% | 2.02% | 3% |

## Status

Closed: the specification and interface (`doc/`), the protocol models (`make model`), the reference
model, the RTL, frozen as of `19a55cb` (`doc/spec.rst`, section Sizes), the self-checking testbench
(12 runs, both simulators, with faulty macro models for BIST), constraints for the modes `func`,
`shift` and `bist` at both levels, synthesis and equivalence, both levels routed to GDS by `make`,
both levels signed off with the release bars (SIGNOFF PASS in a whole run of every mode), flat
timing of the block met at every corner, the gate-level scan flush and reset check, the own target
figures (`make targets`), the hand-off views with their checks, the IR maps, the allowed clock skew,
the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`).
Release 1.3 adds spare cells at both levels with their hand-off lists and checks, and holds every
input of the four slice placements at or after its budget at every corner, checked in `make
signoff`. It meets its targets for the slice's placed and hold cells, the sign-off slack of both
levels and flat timing, the top's hold cells, and every figure that release 1.2 met. The findings
on the landed design, L1 to L17, are answered in `doc/design_review.rst`. Release 1.3.1, a metal-only
change on release 1.3's spares, is not started.

Open and known weaknesses:

- The top's own logic places 45,229 cells without its 1,092 spares, over release 1.2's 45,060 and
  release 1.1's 45,000 (`signoff/pending`). Its hold buffers rose from 1,053 to 1,440, 273 of them
  on the window macros' write data, and its clock tree came out 18 to 30 ps later at the slow
  corner with the spare flops on it; the count moves by some 300 cells with the placement's
  starting point alone (`runs/spares.rst`, `runs/area_recovery.rst`).
- Every spare flop of the top hangs on `clk`, so a change that needs a register in the register
  block's `reg_clk` domain has no spare flop (`runs/spares.rst`).
- The spares raised the power of the slice by 0.14 mW and of the block by 0.8 mW, more than their
  leakage; the spare flops on the clock tree are the likely part, not measured apart.
- The slice's commit data mux reaches the commit register at the east pin edge through 307 repair
  buffers; no placement change was tried (`runs/slice_recovery.rst`, Design repair at placement).
- The ECO stage holds every end 0.1 ps past the 5 ps margin for the residual difference between the
  flow's timer and sign-off's on the same extraction, measured on one path (`flow/eco.tcl`).
- Sign-off has no crosstalk analysis, and the place-and-route tool's own crosstalk cures are off;
  the tool's estimate had listed some 2,750 slice pins over its 113 ps aim in release 1.0.
- Pass-through wires cross the slice's compare logic; their buffers and repeaters are kept out of
  it (`runs/slice_compare_fence.rst`, `runs/slice_edge_drive.rst`).
- Two mutants survive that change no output (`doc/verification.rst`).
- The slice's timing model differs from flat timing by up to 5.3 ps across its edge
  (`runs/partition_model.rst`, measured on release 1.0).
- DRC runs on a sample of windows at each level, and the SRAM models carry no layout, so their
  area is checked by their LEF pins alone. The SRAMs' typical-only Liberty and missing power model
  make every path through a macro, and the power and IR figures, estimates.
- Only orientation R0 was analysed; dynamic IR, electromigration and crosstalk were not run.
- The kit has one set of extraction rules, so each level's SPEF serves all three corners.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench, mutant and coverage
checks, the slice through synthesis and placement with the floorplan check and equivalence, and
the early sign-off checks of both levels, in two lanes side by side; it closes with
`N passed, N failed of N steps`. On a clean clone of commit `827a303` with 15 cores, in an
empty environment and beside a `make signoff` of the same commit, `.ci/run` passed 8 of 8 steps in
620 s.

`make signoff` builds every level from a clean checkout to GDS, runs flat timing at every corner
and the check of every slice input against its budget (`make slice-budgets`, `make
slice-budgets-bad`), the gate-level scan flush and reset check with their faulty copies (`make gatesim`,
`make gatesim-bad`), the sign-off command with its release bars on the slice and then on the top,
the own target figures (`make targets`, `make targets-bad`), the hand-off views into
`build/handoff` (`make handoff`, `make handoff-bad`), the allowed clock skew (`make clock-skew`,
`make clock-skew-bad`) and the IR maps (`make ir-maps`, `make ir-maps-bad`), each step with its
verdict and time, and ends with each level's layout digest by layer (`make layout-digest`). On a
clean clone of `827a303`, with an empty build folder and an empty environment, it passed 19 of 19
steps in 75 minutes with `SIGNOFF_JOBS=12 THREADS=8`, both sign-off runs with SIGNOFF PASS under
the release bars (`runs/top_signoff.rst`, section Release 1.3); the layout digest was added after
that commit and run on its GDS files (`runs/layout_digest/`). On a clean clone of `338df51`
(`SIGNOFF_JOBS=11 THREADS=8`) it rebuilt both layouts with per-layer digests equal to those files
and passed 20 of 20 steps, both sign-off runs with SIGNOFF PASS under the release bars
(`runs/slice_signoff.rst`).
Other targets: `make bench` (the testbench in Verilator; `tools/sim.mk` adds the same runs in the
four-state simulator),
`make model` (the protocol models; installs rumur), `make synth-slice synth-top`, `make slice-gds`,
`make top-gds`, `make flat-timing`, `make slice-picture top-picture`, `make spares-pictures`, and
the reports of the later records: `make window-report`, `make boundary-timing`, `make cell-growth`.

Needed on the machine: the sign-off command `signoff`, Verilator, Yosys, OpenROAD (the flow's
extraction and the pictures), KLayout, Python 3 with pytest, ImageMagick, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the four
tools that `tools/README.rst` lists with the steps that each runs.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, gate-level scan and reset testbenches, the macros' simulation models |
| `model/` | reference model, its tests, protocol models |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan check, target figures, pictures, GDS merge, flat timing, hand-off views and their checks, IR maps, clock skew |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification and integration notes |
| `runs/` | run table and records |
