# Accumulate reorder buffer

`rob_top` is the target-side accumulate reorder buffer of one 400 Gb/s port of an HPC NIC. Adaptive
routing delivers one origin's remote accumulates out of order; the block records each origin's
window of sequence numbers in four SRAM macros, NACKs what falls beyond it, and releases the
accumulates to the host atomic unit so that those whose ranges overlap land in origin order. Four
identical hardened partitions, `rob_slice`, each park up to 24 accumulates in two SRAM macros and
decide in one cycle whether an arrival commits at once or parks. The block is built in ASAP7 at
853 ps (1.171875 GHz) and is placed twice per die.

<img src="doc/images/rob_top.png" alt="routed rob_top with its four slices" width="480">

The picture is the routed top with its four slices, drawn by `make top-picture` from the final
database (`flow/top.mk`), reduced in size.

## Targets and results

Figures come from the whole sign-off runs of the slice (routed at commit `f6fe463`, fed at the
top's M7 straps of `5492f13`) and of the top at `eec4bd1`, which reuses that slice, from the
project's own scripts on the same build, and from the testbench. "Sign-off" means the installed
`signoff` command. Both levels give SIGNOFF PASS (`runs/slice_signoff.rst`, third run;
`runs/top_signoff.rst`, fourth run), and `signoff/pending` is empty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 853 ps, slack >= 0 | slice +25.0 ps; top +19.3 ps; flat +14.4 ps | sign-off of each level; `make flat-timing` |
| Hold at SS and FF, 8 ps | slack >= 0 | slice +11.3 ps; top +6.0 ps; flat +6.6 ps (SS), +4.0 ps (FF) | sign-off; `make flat-timing` |
| Header rate | >= 99.5% of one every two cycles | 100% | bench run `workload` |
| Beat rate | >= 99.5% of one a cycle | 100% | bench run `line_rate` |
| Early commit, header to `cm_valid` | <= 10 cycles | 9 cycles, asserted in every run | testbench |
| Cells, slice | 26,000 planned (limit 52,000) | 27,901 after synthesis, 36,486 routed | sign-off; flow |
| Cells, top's own | 16,000 planned (locked limit 32,000, netlist up to 1.5 times) | 33,841 after synthesis, 51,636 routed | sign-off `size`; flow |
| Starting utilization per partition | 56% | slice 56.5% | `make targets` |
| Channels between slices | <= 10 um | 6.144 um, both ways | `make targets` |
| SLVT share | <= 28% of cells at every level | slice 4.0%, top's own 8.1%, block 5.1% | `make targets` |
| Static IR drop, slice share at 1x peak power | <= 0.8% | VDD 0.555%, VSS 0.539% | slice sign-off, fed at the M7 crossings |
| Static IR drop, top grid at 1x peak power | <= 1.6% | VDD 1.08%, VSS 1.19%; at the slice instances with their own drop, 1.50 to 1.64% against 2.4% | top sign-off, fed at the bumps; `make targets` |
| Power of the peak workload | | slice 24.1 mW, block 141.1 mW | sign-off, typical corner |
| DRC, LVS, routing | clean | slice and top clean (DRC on a sample of windows) | sign-off |
| Coverage, lines and branches | >= 90% | 99.5%, 99.3% | top sign-off, in CI |
| Mutants caught | >= 85% of all, >= 70% of control | top 29 of 30, 19 of 20; slice 26 of 30, 19 of 20 | sign-off |
| Scan flush and reset check of the routed netlists | every chain, no unknown control output | 24 of 24 chains, 24 of 24 outputs (top); 12 of 12, 52 of 52 (slice) | `make gatesim` |

## Status

Closed: the specification and interface (`doc/`), the protocol models (`make model`), the reference
model, the RTL, frozen as of `19a55cb` (`doc/spec.rst`, section Sizes), the self-checking testbench
(12 runs, both simulators), constraints for the modes `func`, `shift` and `bist` at both levels,
synthesis and equivalence, both levels routed to GDS by `make`, both levels signed off (SIGNOFF
PASS in a whole run of every mode), flat timing of the block met at every corner, the gate-level
scan flush and reset check, and the own target figures (`make targets`).

Open and known weaknesses:

- The top's own logic is about twice the planned 16,000 cells, mostly the merge's buffers.
- Pass-through wires cross the slice's compare logic; their buffers and repeaters are kept out of
  it (`runs/slice_compare_fence.rst`, `runs/slice_edge_drive.rst`).
- Two mutants survive that no port can observe (`doc/verification.rst`).
- DRC runs on a sample of windows at each level, and the SRAM models carry no layout, so their
  area is checked by their LEF pins alone.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench, mutant and coverage
checks, the slice through synthesis and placement with the floorplan check and equivalence, and
the early sign-off checks of both levels, in two lanes side by side; it closes with
`N passed, N failed of N steps`. On a clean clone of commit `77723f4` with 15 cores it took
17 minutes (1,012 s), most of it in the slice's early check (886 s).

`make signoff` builds every level from a clean checkout to GDS, runs flat timing at every corner,
the gate-level scan flush and reset check with their faulty copies (`make gatesim`,
`make gatesim-bad`), the sign-off command on the slice and then on the top, and the own target
figures with theirs (`make targets`, `make targets-bad`). On a clean clone of `7d16946` it rebuilt
both layouts to GDS in 35 minutes, identical to the signed-off ones (`runs/top_signoff.rst`).
Other targets: `make bench` (the testbench in Verilator; `tools/sim.mk` adds the same runs in the
four-state simulator),
`make model` (the protocol models; installs rumur), `make synth-slice synth-top`, `make slice-gds`,
`make top-gds`, `make flat-timing`, `make slice-picture top-picture`.

Needed on the machine: the sign-off command `signoff`, Verilator, Yosys, OpenROAD, KLayout, Python 3
with pytest, ImageMagick, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the four
tools that `tools/README.rst` lists with the steps that each runs.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, gate-level scan and reset testbenches, the macros' simulation models |
| `model/` | reference model, its tests, protocol models |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan check, target figures, pictures, GDS merge, flat timing |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification and integration notes |
| `runs/` | run table and records |
