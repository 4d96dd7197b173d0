# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and a SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened on both kits as one flat L-shaped level each, whose northeast quarter is left to the TCM SRAM. The multiplier has two slices on ASAP7 (`MUL_SLICES` = 2) and one on IHP, set by each level's design file.

![vex_asap7, routed](runs/vex_asap7_final.png)

Both levels are **signed off and released as 1.0**. The release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 94e6826, rebuilt vex_asap7 (two multiplier slices) and vex_sg13g2 (one slice) from synthesis to GDS with the post-route repair, and the sign-off command gave SIGNOFF PASS on both under the release bars; the project's own scripts passed on the same layouts (runs/README.rst). The RTL is frozen at be0595a. The ASAP7 outline, derived again at two slices, is 102.06 x 102.06 um, die_area_um2 = 10,416.24, and is held by a goal in signoff/vex_asap7.toml until it joins the locked limits.

## Targets and results

Figures are from the record run, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 7fc8fef, which built both levels from synthesis to GDS with the post-route repair and ran the sign-off command and the own scripts (runs/README.rst). The own scripts ran on those layouts with the fix of commit 3d674d1, which let the clock-tree script read the two-slice extraction. The release run of commit 94e6826 rebuilt the same layouts (Release 1.0, below).

| Target | Bound | vex_asap7 (2 slices) | vex_sg13g2 (1 slice) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_vex_*.txt |
| Setup slack, slow corner, func / shift | at least 0 | +36.8 ps / +4.72 ns | +0.436 ns / +18.98 ns | sign-off slack |
| Hold slack, fast corner, both modes | at least 0 | +11.1 ps | +0.082 ns | sign-off slack |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | bench run workload |
| Multiply-accumulates | at most 4 cycles each (2 at two slices) | 1.99 | 4.00 | bench run workload |
| ALU operations overlapped with multiply-accumulates | at most 4 cycles each | 4.00 | 4.00 | bench run workload |
| Idle power over full load | at most 20% / 15% | 12.9% | 10.6% | own power-ratio script |
| Partial-load power over full load | at most 40% | 27.1% | 27.2% | own power-ratio script |
| Full-load power, typical corner | | 6.90 mW | 35.49 mW | sign-off power |
| Static IR drop per rail | at most 3% | 0.65% (4.5 mV) | 0.19% (2.3 mV) | sign-off ir, feed points at the chip grid |
| Flops behind clock gates with a functional enable | at least 90% | 98.2% | 98.0% | own gated-flops script |
| SLVT share of cells | at most 25% | 3.8% | | own Vt-mix script |
| Port registers from the mean clock arrival, slow / fast | 25 ps / 100 ps | 9.5 / 8.2 ps | 89.8 / 72.2 ps | own clock-tree script |
| Starting utilization of the L | 52% | 51.7% | 51.8% | floorplan check |
| Cells synthesized (planned / ceiling) | 24,000 / 48,000 and 30,000 / 60,000 | 24,141 | 29,280 | runs/synthesis_counts.rst |
| Die, frozen outline | | 102.06 x 102.06 um (10,416.24 um2) | 1,699.20 x 756.00 um | doc/floorplan.rst |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification with its interface description, floorplan document, integration notes and review table (R1 to R17, S1 to S3, C1 to C3); the reference model and the self-checking testbench (twelve runs, passing in Verilator and in the four-state simulator, with the two-slice cases); the full RTL with `MUL_SLICES` from each level's design file, frozen; synthesis, layout to GDS with the post-route repair, and sign-off on both kits; the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, and SDC for both modes at each corner without any outside file) with their read-back checks; the own scripts for the floorplan and scan targets, reset X, scan shift, power ratios, gated flops, Vt mix, clock tree and the risk paths by name.

Open, or weaker than it looks:

- ASAP7 DRC: the sign-off deck runs on sampled 10 um windows. Ten draws together checked 89 of the die's 121 windows (73.6%), short of the 95% asked for. The 25 windows in the notch hold none of the block's shapes, the draw weights windows by their wires and never took them, and seven sparse windows outside the notch were not drawn either (runs/drc_windows.rst). Some 20,000 markers a draw lie in rules that stock blocks break too and are not judged, and ASAP7 has no antenna rules.
- Two control mutants survive on vex_asap7 (18 of 20 caught, bar 14). Both only load slice 1's registers in cycles in which nothing reads them; no test was found that tells them apart (doc/verification.rst).
- The ASAP7 notch holds the chip's two-by-two fakeram7_128x64 array with 8.795 um to spare in x and 3.915 um in y on each side, less than the 10 um halo of the IHP case; a 10 um halo would need about 40% utilization (doc/floorplan.rst).
- The ASAP7 outline is held by the project's own die_area_um2 goal; the locked limits do not carry it yet.
- Margins that are small: IHP port-register spread 89.8 ps against the plan's 100 ps, ASAP7 hold +11.1 ps at FF and setup +36.8 ps at SS.
- The IHP deck's density rules were not run, since the block carries no metal fill and the chip's fill must meet them, and the release run left out IHP's extra rules as the sign-off command does for a release of over 10,000 cells; the record run ran them and passed.
- The IR-drop feed points assume chip grids at the block's own strap pitch (signoff/*.toml); the chip's real bump or strap plan may differ.
- The Liberty views carry no power data, their IHP slow and fast corners scale the typical extraction by 12%, and the hand-off SDC latencies are the block's own mean register arrivals until the chip's tree stands (doc/integration.rst).

## Release 1.0

Release 1.0 is commit 94e6826. Later commits change only documents and run records.

- Release run: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME; the sign-off command gave SIGNOFF PASS on vex_asap7 (28 checks passed, its figures within the record) and on vex_sg13g2 (29 passed), and every own script passed with each bad input failing as it must (runs/release_vex_asap7.txt, runs/release_vex_sg13g2.txt).
- Hand-off views, built by `make views` from the final databases and read back: per level the GDS, the LEF abstract with the L and the notch left to the chip, the scan-inserted netlist, Liberty and SPEF at the slow, typical and fast corners, and one SDC for each of func and shift at each corner with the port delays resolved to numbers (doc/integration.rst, Views). None of them is committed.
- Measured power ratios: idle 12.9% and partial load 27.1% of 6.89 mW full load on ASAP7, 10.6% and 27.2% of 35.33 mW on IHP, at the typical corner.
- What stays open is listed above.

## Using it

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off of the lock, design, bench, coverage and mutants on both levels, the stop at an illegal slice count, synthesis, layout through placement, equivalence of the placed netlists with the RTL, the floorplan check with its bad input, and the early sign-off of the constraints |
| `make signoff` | both levels from the RTL to GDS with the post-route repair, the whole sign-off command on both side by side (`SIGNOFF_FLAGS=--record` or `--release`), and the own scripts |
| `make bench`, `make bench-4state` | every testbench run in Verilator, or in the four-state simulator |
| `make synth`, `make place`, `make final-vex_asap7` | synthesis, layout through placement, layout to GDS with the post-route repair |
| `make views` | the hand-off views of both levels, read back |
| `make placed-units`, `make drc-windows` | the placed cells coloured by unit; further draws of the ASAP7 deck's windows |

Build output goes to `build/`, which is never committed.

## Documents

- doc/specification.rst: the design, units, pipeline, rules, the slice count per level and the RTL freeze
- doc/interface.rst: ports, encoding, registers and every output in every cycle
- doc/floorplan.rst: outline, pins, guides, power grid, clocking and budgets
- doc/integration.rst: what the chip needs to place, connect, clock and time the block
- doc/verification.rst: bench runs, coverage, mutants and own checks
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table, the run records and the sign-off report excerpts
- tools/README.rst: the tools, their versions and which tool runs each step
