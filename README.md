# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz, with a faster grade at 1 GHz, and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and a SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened as three flat L-shaped levels, whose northeast quarter is left to the TCM SRAM: vex_asap7 (900 MHz), vex_asap7_1ghz (the 1 GHz grade, with the outline, pins and abstract of vex_asap7) and vex_sg13g2. The multiplier has two slices on ASAP7 (`MUL_SLICES` = 2) and one on IHP, set by each level's design file.

![vex_asap7, routed](runs/vex_asap7_final.png) ![vex_asap7_1ghz, routed](runs/vex_asap7_1ghz_final.png)

All three levels are **signed off and released as 1.1**. The release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 0792564 with an empty HOME, rebuilt vex_asap7, vex_asap7_1ghz and vex_sg13g2 from synthesis to GDS with the post-route repair, and the sign-off command gave SIGNOFF PASS on all three under the release bars (runs/README.rst). The 1 GHz grade closed on its first layout, with the settings of vex_asap7 at the shorter period (runs/closure_1ghz.rst). The RTL stays frozen at be0595a. The ASAP7 and IHP outlines are held by the locked limits, as die and core widths and heights bounded from both sides.

## Targets and results

Figures of vex_asap7 and vex_sg13g2 are from the record run, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 7fc8fef, and the own scripts on those layouts with the fix of commit 3d674d1. Figures of vex_asap7_1ghz are from its record run at commit 8e5eb26 (runs/signoff_vex_asap7_1ghz.txt) and its own scripts at commit 0792564. The release run of 0792564 rebuilt all three layouts with the same final DEFs (SHA-1 9f59c2c, d84e41b and 68bd03a), met the recorded figures and passed every own script (Release 1.1, below).

| Target | Bound | vex_asap7 (900 MHz, 2 slices) | vex_asap7_1ghz (1 GHz, 2 slices) | vex_sg13g2 (180 MHz, 1 slice) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_vex_*.txt, runs/release_vex_*.txt |
| Setup slack, slow corner, func / shift | at least 0 | +36.8 ps / +4.72 ns | +39.3 ps / +4.76 ns | +0.436 ns / +18.98 ns | sign-off slack |
| Hold slack, fast corner, both modes | at least 0 | +11.1 ps | +10.8 ps | +0.082 ns | sign-off slack |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | 1.99 | bench run workload |
| Multiply-accumulates | at most 4 cycles each (2 at two slices) | 1.99 | 1.99 | 4.00 | bench run workload |
| ALU operations overlapped with multiply-accumulates | at most 4 cycles each | 4.00 | 4.00 | 4.00 | bench run workload |
| Idle power over full load | at most 20% (ASAP7) / 15% (IHP) | 12.9% | 13.9% | 10.6% | own power-ratio script |
| Partial-load power over full load | at most 40% | 27.1% | 28.2% | 27.2% | own power-ratio script |
| Full-load power, typical corner | | 6.90 mW | 7.89 mW | 35.49 mW | sign-off power |
| Static IR drop per rail | at most 3% | 0.65% (4.5 mV) | 0.64% (4.5 mV) | 0.19% (2.3 mV) | sign-off ir, feed points at the chip grid |
| Flops behind clock gates with a functional enable | at least 90% | 98.2% | 98.2% | 98.0% | own gated-flops script |
| SLVT share of cells, final netlist | at most 25% | 3.8% | 9.1% | | own Vt-mix script |
| Port registers from the mean clock arrival, slow / fast | 25 ps (ASAP7) / 100 ps (IHP) | 9.5 / 8.2 ps | 8.0 / 6.4 ps | 89.8 / 72.2 ps | own clock-tree script |
| Starting utilization of the L | 52% (derived; reported on the 1 GHz grade) | 51.7% | 52.1% | 51.8% | floorplan check |
| Cells synthesized (planned / ceiling) | 24,000 / 48,000 and 30,000 / 60,000 | 24,141 | 24,560 | 29,280 | runs/synthesis_counts.rst, runs/closure_1ghz.rst |
| Die, locked outline | | 102.06 x 102.06 um | 102.06 x 102.06 um | 1,699.20 x 756.00 um | sign-off goals |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification with its interface description, floorplan document, integration notes and review table (R1 to R17, S1 to S3, C1 to C3, D1 to D5); the reference model and the self-checking testbench (twelve runs, passing in Verilator and in the four-state simulator, with the two-slice cases), locked while the 1 GHz grade was closed; the full RTL with `MUL_SLICES` from each level's design file, frozen; synthesis, layout to GDS with the post-route repair, and sign-off of all three levels; the 1 GHz grade's closure plan by families with their timing after placement and after routing; the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, and SDC for both modes at each corner without any outside file) with their read-back checks, the 1 GHz abstract checked equal to that of vex_asap7; the own scripts for the floorplan and scan targets (with each notch held to its stated spare and the 1 GHz floorplan held to that of vex_asap7), reset X, scan shift, power ratios, gated flops, Vt mix, clock tree, the risk paths by name and the 1 GHz families.

Open, or weaker than it looks:

- ASAP7 DRC: the sign-off deck runs on sampled 10 um windows. On vex_asap7, ten draws together checked 89 of the die's 121 windows (73.6%), short of the 95% asked for, and on vex_asap7_1ghz ten draws checked 90 of 121 (74.4%), every draw passing (runs/drc_windows.rst). The 25 windows in the notch hold none of the block's shapes, the draw weights windows by their wires and never took them, and some sparse windows outside the notch were not drawn either. Some 20,000 markers a draw lie in rules that stock blocks break too and are not judged, and ASAP7 has no antenna rules.
- Two control mutants survive on vex_asap7 and on vex_asap7_1ghz (18 of 20 caught, bar 14). Both only load slice 1's registers in cycles in which nothing reads them; no test was found that tells them apart, and the testbench was locked while the 1 GHz grade was closed (doc/verification.rst).
- The ASAP7 notch holds the chip's two-by-two fakeram7_128x64 array with 8.795 um to spare in x and 3.915 um in y on each side, less than the 10 um halo of the IHP case; a 10 um halo would need about 40% utilization (doc/floorplan.rst). The floorplan check holds each notch to the spare that the document states, no more.
- No flop Vt was pinned on the 1 GHz grade: synthesis at 1.000 ns and the repair gave 94 of its 4,416 flops another Vt than in the released netlist, 62 of them faster. The hold repair saw the scan hops, and sign-off hold at FF in shift is +10.8 ps (runs/closure_1ghz.rst).
- Margins that are small: IHP port-register spread 89.8 ps against the plan's 100 ps; ASAP7 hold +11.1 ps (900 MHz) and +10.8 ps (1 GHz) at FF; setup +36.8 ps and +39.3 ps at SS.
- The 1 GHz grade's clock insertion delay is longer than that of vex_asap7 by up to 22 ps at the slow corner and 9 ps at the fast one (maximum clock tree paths of the Liberty models), so the chip's clock tree must be balanced again for the grade it carries (doc/integration.rst).
- The IHP deck's density rules were not run, since the block carries no metal fill and the chip's fill must meet them, and the release runs left out IHP's extra rules as the sign-off command does for a release of over 10,000 cells; the record run of 7fc8fef ran them and passed.
- The IR-drop feed points assume chip grids at the block's own strap pitch (signoff/*.toml); the chip's real bump or strap plan may differ.
- The Liberty views carry no power data, their IHP slow and fast corners scale the typical extraction by 12%, and the hand-off SDC latencies are the block's own mean register arrivals until the chip's tree stands (doc/integration.rst).

## Release 1.1

Release 1.1 is commit 0792564. Later commits change only documents, run records and the typical corner of the ASAP7 clock-tree script.

- Release run: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME; the sign-off command gave SIGNOFF PASS on vex_asap7 (28 checks passed), vex_asap7_1ghz (28) and vex_sg13g2 (29), each with its figures within the record, and every own script passed with each bad input failing as it must (runs/release_vex_asap7.txt, runs/release_vex_asap7_1ghz.txt, runs/release_vex_sg13g2.txt).
- vex_asap7_1ghz, new in 1.1: the 1 GHz grade of vex_asap7, a drop-in replacement in the same chip floorplan (doc/integration.rst, The 1 GHz grade). Its record run is at commit 8e5eb26 on the layout of 53fce72, and the release rebuilt the same final DEF.
- Hand-off views of every level, built by `make views` from the final databases and read back, with the 1 GHz abstract equal to that of vex_asap7: the GDS, the LEF abstract with the L and the notch left to the chip, the scan-inserted netlist, Liberty and SPEF at the slow, typical and fast corners, and one SDC for each of func and shift at each corner (doc/integration.rst, Views). None of them is committed.
- Measured power ratios at the typical corner: idle 12.9% and partial load 27.1% of 6.89 mW full load on vex_asap7, 13.9% and 28.2% of 7.86 mW on vex_asap7_1ghz, 10.6% and 27.2% of 35.33 mW on vex_sg13g2.
- CI, `.ci/run` (which calls `make ci`) in a fresh clone of 4a1bda3 with an empty HOME, passed in 10.3 minutes with the three levels side by side.
- What stays open is listed above.

## Release 1.0

Release 1.0 is commit 94e6826, with vex_asap7 and vex_sg13g2. Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME, gave SIGNOFF PASS on both, and every own script passed. Release 1.1 rebuilt the same two layouts (the same final DEFs), so its report excerpts in runs/ replace those of 1.0.

## Using it

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off of the lock, design, bench, coverage and mutants on all three levels side by side, the stop at an illegal slice count, synthesis, layout through placement, equivalence of the placed netlists with the RTL, the floorplan check with its bad inputs, and the early sign-off of the constraints |
| `make signoff` | all three levels from the RTL to GDS with the post-route repair, the whole sign-off command on the three side by side (`SIGNOFF_FLAGS=--record` or `--release`), and the own scripts |
| `make bench`, `make bench-4state` | every testbench run in Verilator, or in the four-state simulator |
| `make synth`, `make place`, `make final-vex_asap7` | synthesis, layout through placement, layout to GDS with the post-route repair |
| `make views` | the hand-off views of every level, read back |
| `make placed-units`, `make drc-windows` | the placed cells coloured by unit; further draws of the ASAP7 deck's windows on both ASAP7 levels |
| `make family-paths-routed-vex_asap7_1ghz`, `make setup-families-vex_asap7` | the 1 GHz closure families timed by name; the 900 MHz endpoints that a shorter period would fail |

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
