# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and one shared SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened on both kits as one flat L-shaped level each, whose northeast quarter is left to the TCM SRAM.

![vex_asap7 after placement](runs/vex_asap7_placed.png)

The design is **not signed off**. The specification, RTL, testbench and placement on both kits are in place (milestone 1). Clock tree, routing and the first whole sign-off run are under way.

## Targets and results

Figures are from the commit named in the last column, on the runs named in runs/.

| Target | Bound | vex_asap7 | vex_sg13g2 | Source |
|---|---|---|---|---|
| Clock, setup at the slow corner | 900 / 180 MHz | +53.6 ps after placement, ideal clock | +313 ps after placement, ideal clock | ee428e1, runs/placement_first.rst |
| Hold at the fast corner | 0 ps | not yet run | not yet run | |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | dd35c11, bench run workload |
| Multiply-accumulates (dot and chained mac) | at most 4 cycles each | 4.00 | 4.00 | dd35c11, bench run workload |
| ALU operations overlapped with them | at most 4 cycles each | 4.00 | 4.00 | dd35c11, bench run workload |
| Cells (planned / ceiling) | 45,000 / 90,000 and 30,000 / 60,000 | 18,847 | 29,280 | runs/synthesis_counts.rst |
| Starting utilization of the L | 52% | 51.7% | 51.8% | floorplan check, ee428e1 |
| Flops behind clock gates | at least 90% | 98.0% | 98.0% | own check, 56e3ad6 |
| SLVT share of cells | at most 25% | 8.7% | | own check, 56e3ad6 |
| Idle power over full load | at most 20% / 15% | not yet measured | not yet measured | |
| Partial-load power over full load | at most 40% | not yet measured | not yet measured | |
| Static IR drop per rail | at most 3% | not yet measured | not yet measured | |
| DRC and LVS | clean | not yet run | not yet run | |
| Testbench line and branch coverage | at least 90% | 100% / 99.6% | 100% / 99.6% | sign-off coverage check |
| Mutants caught (all / control) | 85% / 70% | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | sign-off mutants check |

## What is closed and what is open

Closed: the specification with its interface description and review table, the reference model and the self-checking testbench (twelve runs, passing in Verilator and in the four-state simulator on both kits), the whole RTL at full size with `MUL_SLICES` = 1, synthesis on both kits, the L-shaped floorplan with pins, power grid and unit guides, scan swap and eight chains balanced to one flop, placement within the milestone's timing on both kits, equivalence of the placed netlists with the RTL, and the project's own checks for the floorplan and scan targets, reset X, scan shift, gated flops and the Vt mix.

Open: clock tree, hold, routing, GDS and the whole sign-off run on both kits; power ratios and IR drop; four surviving mutants that need better tests; the ASAP7 notch, which holds the chip's SRAM array with 6.1 and 1.2 um to spare rather than the 10 um halo of the IHP case (see doc/floorplan.rst); the ASAP7 cell count, which is 42% of the plan's estimate.

## Using it

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | what CI runs on every landing (`.ci/run` calls it): sign-off of the lock, design, bench, coverage and mutants on both levels, synthesis, layout through placement, equivalence, the floorplan check and the early sign-off of the constraints |
| `make bench`, `make bench-4state` | every testbench run in Verilator, or in the four-state simulator |
| `make synth`, `make place` | synthesis and layout through placement of both levels |
| `make own-checks` | reset X, scan shift, gated flops and Vt mix (scripts/README.rst) |

Build output goes to `build/`, which is never committed.

## Documents

- doc/specification.rst: the design, units, pipeline and rules
- doc/interface.rst: ports, encoding, registers and every output in every cycle
- doc/floorplan.rst: outline, pins, guides, power grid, clocking and budgets
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run records
