# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and one shared SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened on both kits as one flat L-shaped level each, whose northeast quarter is left to the TCM SRAM.

![vex_asap7, routed](runs/vex_asap7_final.png)

Both levels are **signed off**: the sign-off command gave SIGNOFF PASS on vex_asap7 and on vex_sg13g2, each rebuilt from synthesis to GDS in a fresh clone of commit e4340e9, and the project's own scripts passed on the same layouts (runs/README.rst). The RTL is frozen at af5236d.

## Targets and results

Figures are from commit e4340e9 (layouts, sign-off and own scripts) unless the last column names another source.

| Target | Bound | vex_asap7 | vex_sg13g2 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_vex_*.txt |
| Setup slack, slow corner, func / shift | at least 0 | +33.8 ps / +4.77 ns | +436 ps / +18.98 ns | sign-off slack |
| Hold slack, fast corner, both modes | at least 0 | +9.5 ps | +41.8 ps | sign-off slack |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | bench run workload |
| Multiply-accumulates (dot and chained mac) | at most 4 cycles each | 4.00 | 4.00 | bench run workload |
| ALU operations overlapped with them | at most 4 cycles each | 4.00 | 4.00 | bench run workload |
| Idle power over full load | at most 20% / 15% | 13.4% | 10.1% | own power-ratio script |
| Partial-load power over full load | at most 40% | 28.0% | 26.8% | own power-ratio script |
| Full-load power, typical corner | | 6.57 mW | 35.32 mW | sign-off power |
| Static IR drop per rail | at most 3% | 0.70% (4.9 mV) | 0.19% (2.3 mV) | sign-off ir, feed points at the chip grid |
| Flops behind clock gates with a functional enable | at least 90% | 98.0% | 98.0% | own gated-flops script |
| SLVT share of cells | at most 25% | 4.8% | | own Vt-mix script |
| Port registers from the mean clock arrival | 25 ps / 100 ps | 7.3 ps | 89.7 ps | own clock-tree script |
| Starting utilization of the L | 52% | 51.7% | 51.7% | floorplan check |
| Cells synthesized (planned / ceiling) | 45,000 / 90,000 and 30,000 / 60,000 | 18,847 | 29,280 | runs/synthesis_counts.rst |
| Die, frozen outline | | 91.26 x 91.26 um | 1,699.20 x 756.00 um | doc/floorplan.rst |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | sign-off mutants (two proved equivalent and replaced) |

## What is closed and what is open

Closed: the specification with its interface description, floorplan document, integration notes and review table; the reference model and the self-checking testbench (twelve runs, passing in Verilator and in the four-state simulator); the full RTL with `MUL_SLICES` = 1, frozen; synthesis, layout to GDS and sign-off on both kits; the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) with their read-back check; the own scripts for the floorplan and scan targets, reset X, scan shift, power ratios, gated flops, Vt mix, clock tree and the risk paths by name.

Open, or weaker than it looks:

- The ASAP7 cell count is 42% of the plan's estimate of 45,000 (at two multiplier slices it would be 54%). The function is complete, so the estimate is out of line, and nothing was padded.
- The ASAP7 notch holds the chip's two-by-two fakeram7_128x64 array with 6.1 um to spare in x and 1.2 um in y, less than the 10 um halo of the IHP case. A 10 um halo would need about 30% utilization (doc/floorplan.rst).
- The frozen outline is held by a die_area_um2 goal in the project's own sign-off configurations; the specification's locked limits do not carry it yet.
- Margins that are small: IHP port-register skew is 89.7 ps against the plan's 100 ps, and ASAP7 hold is +9.5 ps at FF.
- On ASAP7 the kit has no sign-off DRC deck: sign-off ran the flow's deck on 36 of the die's 100 windows and did not judge 21,361 markers of rules that stock blocks also break. ASAP7 has no antenna rules.
- The IR-drop feed points assume chip grids at the block's own strap pitch (signoff/*.toml); the chip's real bump or strap plan may differ.
- The Liberty views carry no power data, and their IHP slow and fast corners scale the typical extraction by 12% (doc/integration.rst).

## Using it

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off of the lock, design, bench, coverage and mutants on both levels, synthesis, layout through placement, equivalence of the placed netlists with the RTL, the floorplan check with its bad input, and the early sign-off of the constraints |
| `make signoff` | both levels from the RTL to GDS, the whole sign-off command on each, and the own scripts |
| `make bench`, `make bench-4state` | every testbench run in Verilator, or in the four-state simulator |
| `make synth`, `make place`, `make final-vex_asap7` | synthesis, layout through placement, layout to GDS |
| `make views` | the hand-off views of both levels |
| `make own-checks` | reset X, scan shift, gated flops and Vt mix (scripts/README.rst) |

Build output goes to `build/`, which is never committed.

## Documents

- doc/specification.rst: the design, units, pipeline, rules and the RTL freeze
- doc/interface.rst: ports, encoding, registers and every output in every cycle
- doc/floorplan.rst: outline, pins, guides, power grid, clocking and budgets
- doc/integration.rst: what the chip needs to place, connect, clock and time the block
- doc/verification.rst: bench runs, coverage, mutants and own checks
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table, the run records and the sign-off report excerpts
