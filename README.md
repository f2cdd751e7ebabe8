# Accumulate reorder buffer

`rob_top` is the target-side accumulate reorder buffer of one 400 Gb/s port of an HPC NIC. Adaptive
routing delivers one origin's remote accumulates out of order; the block records each origin's
window of sequence numbers in four SRAM macros, NACKs what falls beyond it, and releases the
accumulates to the host atomic unit so that those whose ranges overlap land in origin order. Four
identical hardened partitions, `rob_slice`, each park up to 24 accumulates in two SRAM macros and
decide in one cycle whether an arrival commits at once or parks. The block is built in ASAP7 at
853 ps (1.171875 GHz) and is placed twice per die.

<img src="doc/images/rob_top.png" alt="routed rob_top with its four slices" width="480">

The picture is the routed top of release 1.2 with its four slices, drawn by `make top-picture`
from the final database and reduced by `make top-picture-doc` (`flow/top.mk`).

## Releases

Release 1.2 is commit `2f01e68`; release 1.1.1 is commit `298edfe`, release 1.1 commit `86d0117`
and release 1.0 commit `fd6fbeb`. Release 1.2 rebuilds the slice to recover the cells that its
layout added (`runs/slice_recovery.rst`), with minimum input delays drawn from what the top delivers
(`runs/slice_input_budgets.rst`), and builds the top again on the new slice; the flow now extracts
its wires as sign-off does (`runs/extraction.rst`). The RTL, the testbench, the top's constraints
and both floorplans are those of release 1.1.1. Release 1.1 changed only the top's layout flow
(`runs/area_recovery.rst`), and release 1.1.1 added a delay cell on each register input short of
hold in the top's ECO stage (`doc/release_notes.rst`). Each release is rebuilt from its commit
alone: clone the repository, check out its commit, and run `make signoff` with an empty `build`
folder. `runs/top_signoff.rst` records each release's clean build (sections Release 1.0 to
Release 1.2).

## Targets and results

Release 1.2 figures come from the whole sign-off runs of the slice and of the top in the clean
build of commit `2f01e68` (`runs/top_signoff.rst`, section Release 1.2), from the project's own
scripts on the same build, and from the testbench; release 1.1.1 figures from the same runs on the
clean build of `298edfe`. Release 1.0 and 1.1 figures are in `doc/release_notes.rst`. "Sign-off"
means the installed `signoff` command, run with its release bars. Both levels give SIGNOFF PASS in
every release. `signoff/pending` holds one row of the project's own, the missed target of placed
cells of release 1.1, which the sign-off command does not judge.

| Target | Limit | Release 1.1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 853 ps, slack >= 0 (1.1: top +15 ps, flat +10 ps; 1.2: slice +25 ps) | slice +25.0 ps; top +25.8 ps; flat +26.3 ps | slice +41.2 ps; top +15.2 ps; flat +15.1 ps | sign-off of each level; `make flat-timing` |
| Hold at SS and FF, 8 ps | slack >= 0 (1.1: at least +5 ps at the top and in flat timing; 1.2: in the slice too) | slice +11.3 ps; top +5.4 ps (FF); flat +23.6 ps (SS), +5.1 ps (FF) | slice +5.7 ps (FF), +14.1 ps (SS); top +5.0 ps (FF), +22.5 ps (SS); flat +22.5 ps (SS), +5.2 ps (FF) | sign-off; `make flat-timing` |
| Cells of the slice, placed | 1.2: at most 34,000 | 36,488 | 33,393 | sign-off `placed_cells`; `make cell-growth` |
| Hold cells of the slice | 1.2: at most 1,500 | 4,096 | 855 | `make cell-growth` |
| Cells, top's own, placed | 1.1: at most 45,000; 1.2: not above 45,145 | 45,145 | 45,060 (release 1.1's target missed by 60; `signoff/pending`) | `make cell-growth` |
| Hold cells of the top | 1.1: at most 2,000 | 1,308 | 1,053 | `make cell-growth` |
| Cells of the block, placed (four slices and the top's own) | 1.2: reported | 191,097 | 178,632 | `make cell-growth` |
| Cell area | 1.1 and 1.2: no rise | slice 6,604.7 um2; top's own 10,010.7 um2 | slice 6,344.3 um2; top's own 9,946.3 um2 | sign-off `cell_area_um2` |
| Power of the peak workload, typical corner | 1.1 and 1.2: no rise | slice 24.07 mW, block 139.7 mW | slice 23.77 mW, block 137.9 mW | sign-off |
| ECO hold allowance on scan inputs | 1.2: the margin alone | 8 ps beyond the 5 ps margin | none at either level | `flow/eco.tcl`, `runs/extraction.rst` |
| Header rate | >= 99.5% of one every two cycles | 100% | 100% | bench run `workload` |
| Beat rate | >= 99.5% of one a cycle | 100% | 100% | bench run `line_rate` |
| Early commit, header to `cm_valid` | <= 10 cycles | 9 cycles, asserted in every run | 9 cycles, asserted in every run | testbench |
| Cells, slice, after synthesis | 26,000 planned (limit 52,000) | 27,901 | 27,901 | sign-off `size` |
| Cells, top's own, after synthesis | 34,000 planned (locked `cells` 32,000, netlist up to 1.5 times) | 33,841 | 33,841 | sign-off `size` |
| Starting utilization per partition | 56% | slice 56.5% | unchanged | `make targets` |
| Channels between slices | <= 10 um | 6.144 um, both ways | unchanged | `make targets` |
| SLVT share | <= 28% of cells at every level | slice 4.0%, top's own 7.7%, block 4.9% | slice 5.9%, top's own 5.8%, block 5.9% | `make targets` |
| Static IR drop per rail and instance at 1.25x peak power | <= 3% | worst 2.05% (VDD, `u_slice0`); top grid 1.17% / 1.13% | worst 2.03% (VDD, `u_slice0`); top grid 1.25% / 1.31% | `make ir-maps` |
| Static IR drop, slice share at 1x peak power | <= 0.8% | VDD 0.55%, VSS 0.54% | VDD 0.55%, VSS 0.54% | slice sign-off, fed at the M7 crossings |
| Static IR drop, top grid at 1x peak power | <= 1.6% | VDD 1.08%, VSS 1.08% | VDD 1.07%, VSS 1.07% | top sign-off, fed at the bumps |
| Port-register skew of `clk`, SS | <= 42.65 ps | 33.4 ps | 22.7 ps | sign-off `clocks` |
| DRC, LVS, routing | clean | slice and top clean (DRC on a sample of windows) | the same | sign-off |
| Coverage, lines and branches | >= 90% | 99.7%, 99.6% | 99.7%, 99.6% | top sign-off, in CI |
| Mutants caught | >= 85% of all, >= 70% of control | top 29 of 30, 19 of 20; slice 27 of 30, 20 of 20 | the same | sign-off |
| Memory BIST | every faulty macro named | 8 of 8 faulty BIST runs give the exact `BIST_MAP`, on the RTL and both netlists | the same | bench run `bist`; sign-off `gatesim` |
| Scan flush and reset check of the routed netlists | every chain, no unknown control output | 24 of 24 chains, 24 of 24 outputs (top); 12 of 12, 52 of 52 (slice) | 24 of 24 chains, 24 of 24 outputs (top); 12 of 12, 52 of 52 (slice) | `make gatesim` |
| Hand-off views | each view checked | 19 of 19 checks; 8 of 8 spoiled copies refused | 19 of 19 checks; 8 of 8 spoiled copies refused | `make handoff`, `make handoff-bad` |

Static IR drop of release 1.2 at 1.25 times the power of the peak workload, by rail and instance,
from the IR results of the same two sign-off runs (`make ir-maps`, maps in `doc/images/ir_vdd.png`
and `ir_vss.png`):

| Rail | `rob_top`'s own grid | `u_slice0` | `u_slice1` | `u_slice2` | `u_slice3` | Limit |
|---|---|---|---|---|---|---|
| VDD | 1.25% | 2.03% | 1.88% | 2.02% | 1.86% | 3% |
| VSS | 1.31% | 1.97% | 1.99% | 2.01% | 2.01% | 3% |

## Status

Closed: the specification and interface (`doc/`), the protocol models (`make model`), the reference
model, the RTL, frozen as of `19a55cb` (`doc/spec.rst`, section Sizes), the self-checking testbench
(12 runs, both simulators, with faulty macro models for BIST), constraints for the modes `func`,
`shift` and `bist` at both levels, synthesis and equivalence, both levels routed to GDS by `make`,
both levels signed off with the release bars (SIGNOFF PASS in a whole run of every mode), flat
timing of the block met at every corner, the gate-level scan flush and reset check, the own target
figures (`make targets`), the hand-off views with their checks, the IR maps, the allowed clock skew,
the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`).
Release 1.2 meets its targets for the slice's placed cells, hold cells and sign-off slack, flat
timing, the top's slack and hold cells, cell area and power, and takes the ECO's scan allowance out
at both levels, since the flow now extracts as sign-off does. The findings on the landed design, L1
to L14, are answered in `doc/design_review.rst`.

Open and known weaknesses:

- The top's own logic holds 45,060 placed cells against the release 1.1 target of 45,000, a miss
  of 60 cells (`signoff/pending`). The steering register's arrival buses and the east slices'
  commit buses still take the most repair at the top; the trials against them are in
  `runs/area_recovery.rst` (trials A to D, K, O and P). The count moves by some 300 cells with the
  placement's starting point alone, and by some 450 between tops built on slices that differed by a
  few hundred cells.
- The top's setup slack at sign-off, +15.2 ps, is 0.2 ps above its target, on the crossing from
  `u_regs.ctrl_write` (`reg_clk`) into `u_core_ctrl.core_reset`, whose hold takes two delay cells.
  Flat timing reads +15.1 ps on the same path.
- The slice's commit data mux reaches the commit register at the east pin edge through 307 repair
  buffers; no placement change was tried (`runs/slice_recovery.rst`, Design repair at placement).
- The slice's minimum input delays are budgets with a 10 ps margin over what release 1.1.1's top
  delivered (`runs/slice_input_budgets.rst`); a new top is checked by the hold slack of flat
  timing, and no check compares its arrivals with the budgets.
- Two of the slice's input budgets are not delivered by release 1.2's top. Flat timing of the
  clean build at the fast corner gives `rst_n` its earliest arrival 40.4 ps after the mean clock
  arrival of `u_slice2` (52.8 ps at `u_slice0`), against a budget of 59 ps, and `scan_in[1]` and
  `scan_in[7]` of `u_slice2` -5.4 and -5.6 ps, against 0. `rst_n` is driven by
  `u_core_ctrl.slice_rst_n` through one inverter, and the scan inputs straight from the top's
  `scan_in` ports. Hold is met on these paths with 83.5 ps (`rst_n`) and 35.3 ps (`scan_in[1]`)
  at the fast corner, so no path fails, but the slice's own sign-off is optimistic there by up to
  18.6 ps. Flat timing checks hold slack, not the budgets (`runs/slice_input_budgets.rst`, On the
  release layout).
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
`N passed, N failed of N steps`. On a clean clone of commit `2f01e68` with 15 cores, in an
empty environment and beside a `make signoff` of the same commit, `.ci/run` passed 8 of 8 steps in
676 s (the top's function checks 487 s, the slice's early check 462 s).

`make signoff` builds every level from a clean checkout to GDS, runs flat timing at every corner,
the gate-level scan flush and reset check with their faulty copies (`make gatesim`,
`make gatesim-bad`), the sign-off command with its release bars on the slice and then on the top,
the own target figures (`make targets`, `make targets-bad`), the hand-off views into
`build/handoff` (`make handoff`, `make handoff-bad`), the allowed clock skew (`make clock-skew`,
`make clock-skew-bad`) and the IR maps (`make ir-maps`, `make ir-maps-bad`), each step with its
verdict and time. On a clean clone of `298edfe`, with an empty build folder and an empty
environment, it passed 17 of 17 steps in 59 minutes with `SIGNOFF_JOBS=12 THREADS=8`, both sign-off
runs with SIGNOFF PASS under the release bars (`runs/top_signoff.rst`, section Release 1.1.1);
release 1.0's took 96 minutes with the defaults.
Other targets: `make bench` (the testbench in Verilator; `tools/sim.mk` adds the same runs in the
four-state simulator),
`make model` (the protocol models; installs rumur), `make synth-slice synth-top`, `make slice-gds`,
`make top-gds`, `make flat-timing`, `make slice-picture top-picture`, and the reports of the
later records: `make window-report`, `make boundary-timing`, `make cell-growth`.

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
