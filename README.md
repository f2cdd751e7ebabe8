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

Slice figures come from the whole sign-off run of the routed slice at commit `e22563a`, which gave
SIGNOFF PASS (`runs/slice_signoff.rst`); other rows name their run. "Sign-off" means the installed
`signoff` command. The top's whole sign-off run has not been made yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 853 ps, slack >= 0 | slice +32.5 ps; top and slices flat +28.1 ps | slice sign-off; `make flat-timing` (routed, slow corner) |
| Hold at SS and FF, 8 ps | slack >= 0 | slice +5.3 ps (FF); flat +2.0 ps (FF), +18.5 ps (SS) | slice sign-off; `make flat-timing` |
| Header rate | >= 99.5% of one every two cycles | 100% | bench run `workload` |
| Beat rate | >= 99.5% of one a cycle | 100% | bench run `line_rate` |
| Early commit, header to `cm_valid` | <= 10 cycles | 9 cycles, asserted in every run | testbench |
| Cells, slice | 26,000 planned (limit 52,000) | 27,901 after synthesis, 33,392 placed | slice sign-off |
| Cells, top's own | 16,000 planned (limit 32,000) | 33,846 after synthesis | `make synth-top` |
| Starting utilization per partition | 56% | slice 56.0% | `make slice-check` |
| Channels between slices | <= 10 um | 6.336 um (columns), 6.144 um (rows) | `make top-floorplan` |
| SLVT share | <= 28% of cells | slice 1.3%, top 1.2% after synthesis | synthesis summary |
| Static IR drop, slice share at 1x peak power | <= 0.8% | 0.64% | slice sign-off, fed at the M7 crossings |
| Static IR drop, top share | <= 1.6% | not yet measured | |
| DRC, LVS, routing | clean | slice clean (DRC on 36 of 143 windows) | slice sign-off |
| Coverage, lines and branches | >= 90% | 99.4%, 99.1% | slice sign-off |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; slice 26 of 30, 19 of 20 | `signoff --only mutants` at the top; slice sign-off |

## Status

Closed: the specification and interface (`doc/`), the protocol models (`make model`), the reference
model, the full RTL at its first size (`ENTRIES` = 24), the self-checking testbench (12 runs, both
simulators), constraints for the modes `func`, `shift` and `bist` at both levels, synthesis and
equivalence, the slice from floorplan to routed GDS with a whole sign-off run that gave SIGNOFF
PASS, and the top placed and routed with its four slices and flat timing met at the slow corner.

Open:

- The top's whole sign-off run, and its IR drop and DRC. The top's layout is built by `make top-gds`
  but has not been judged by the sign-off command.
- Own scripts still missing: the scan shift simulation through every chain, the four-state check
  of control outputs after reset on the final netlist, the SLVT and utilization report at the top,
  and the IR drop of every slice instance.
- The top's own logic is about twice the planned 16,000 cells, mostly the merge's buffers.
- Pass-through wires cross the slice's compare logic; only their buffers are kept out of it
  (`runs/slice_compare_fence.rst`).
- Two mutants survive that no port can observe (`doc/verification.rst`).

The slice is signed off; the block as a whole is not.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench and mutant checks, the
slice through synthesis and placement with the floorplan check and equivalence, and the early
sign-off checks of both levels; it closes with `N passed, N failed`. It took 25 to 33 minutes on 15
cores, most of it in the slice's early check.

Other targets: `make bench` (the testbench in Verilator; `tools/sim.mk` adds the same runs in the
four-state simulator), `make model`
(the protocol models; installs rumur), `make synth-slice synth-top`, `make slice-gds`,
`make top-gds`, `make flat-timing`, and `make signoff`, which builds every level to GDS and runs
the sign-off command on each.

Needed on the machine: the sign-off command `signoff`, Verilator, Yosys, OpenROAD, KLayout, Python 3
with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the four tools that
`tools/README.rst` lists with the steps that each runs.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and the macros' simulation models |
| `model/` | reference model, its tests, protocol models |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan check, pictures, GDS merge, flat timing |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification and integration notes |
| `runs/` | run table and records |
