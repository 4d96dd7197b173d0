# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz, with a faster grade at 1 GHz, and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and a SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened as three flat L-shaped levels, whose northeast quarter is left to the TCM SRAM: vex_asap7 (900 MHz), vex_asap7_1ghz (the 1 GHz grade, with the outline, pins and abstract of vex_asap7) and vex_sg13g2. The multiplier has two slices on ASAP7 (`MUL_SLICES` = 2) and one on IHP, set by each level's design file.

![vex_asap7, routed](runs/vex_asap7_final.png) ![vex_asap7_1ghz, routed](runs/vex_asap7_1ghz_final.png)

![vex_sg13g2, routed](runs/vex_sg13g2_final.png)

All three levels are **signed off and released as 2.1**, built from revision 2.1 of the RTL, frozen at b01c5f7, and each meets its locked full-load power goal: 6.49 mW on vex_asap7 (at most 6.56), 7.14 mW on vex_asap7_1ghz (at most 7.52) and 32.42 mW on vex_sg13g2 (at most 33.8), against 7.29, 8.36 and 36.81 mW in release 2.0. Release 2.1 is commit 0c3c116. Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME, rebuilt all three levels from synthesis to GDS with the final DEFs of the record run, `make signoff SIGNOFF_FLAGS=--record` at f6d692e (SHA-1 cb744ff, c6f9ad8 and 17261d4), gave SIGNOFF PASS on each under the release bars with its figures within the record, and passed every own script with each bad input failing as it must, in 95 minutes (runs/release_vex_*.txt, runs/README.rst). The function, ports, outline, pins and LEF abstract are those of release 2.0; what the chip sees change is its clock insertion delay, its power and one more flop in each scan chain (doc/integration.rst, Changes from release 2.0). CI (`.ci/run`) passed in fresh clones of f2b6fde and 690f92d in 10.9 and 10.1 minutes.

## Release 2.1: power recovery

The power analysis of release 2.0 (runs/power_analysis.rst) measured where full load goes, and the goals locked from it are a tenth below release 2.0 on the ASAP7 levels and 8.2% below on vex_sg13g2. Release 2.1 builds the means that the analysis estimated, each in its own commit:

- RTL (runs/register_gates.rst, runs/power_trials/isolation.rst): the first-beat gate of each slot's operation fields and the lanes' constant side-band bits (review row G5), the accumulator read adder held without a read (G4), a gate for each vector register's owner records and pending bit (H1), the tracker's done-marking loads on their own gate (H2), and holds on slice 1's operand selects, the accumulator's compressors outside dot beats, the load path while no read is outstanding and the scalar multiplier's operands behind `mul_valid`. Every new gate goes through the clock-gate wrapper with `scan_en` as its test enable.
- Flow (runs/power_flow_means.rst): downsizing in the post-route stage of every level followed by hold repair; the clock tree of the 1 GHz grade clustered more coarsely; the vex_sg13g2 tree built from cells of drive 2 to 8, taken because the path from `tcm_req_ready` keeps +356 ps and the port registers 71.0 ps of their mean (H4); early port registers of a leaf delayed by one buffer in the post-route stage; and the IHP hand-off SPEF written by sign-off's own extraction.
- Every output is kept in every cycle. The bench passes at both slice counts in Verilator and in the four-state simulator, coverage stays at 100% of lines and branches, and each means is proved equal to its parent at one and two slices, except the first-beat gate against release 2.0, which the equivalence checker does not decide; a bounded miter holds it for 12 cycles from reset (runs/equivalence_rev21.rst). Slice 1's operand hold at two slices is proved only through the merged tip against both branch tips.
- The trace after the change (runs/power_analysis.rst, Release 2.1) and the before and after tables of each level (runs/release21_vex_asap7.rst, runs/release21_vex_asap7_1ghz.rst, runs/release21_vex_sg13g2.rst) show where the saving came from.
- Leaving scan shift (review row E3): the scan exit bench (`make scan-exit`) shifts every chain, holds the TCM, resets the block as the interface description's rule says and runs traffic checked against the model from the first cycle after the reset, on the stitched netlist of every level; it passed on the release 2.1 layouts and fails with the reset one edge late.

## Targets and results

The table gives release 2.1, from the record run at f6d692e and its own scripts, which the release run of 0c3c116 rebuilt with the same final DEFs; release 2.0's figures are in parentheses where they changed.

| Target | Bound | vex_asap7 (900 MHz, 2 slices) | vex_asap7_1ghz (1 GHz, 2 slices) | vex_sg13g2 (180 MHz, 1 slice) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_vex_*.txt, runs/release_vex_*.txt |
| Full-load power, typical corner | 6.56 / 7.52 / 33.8 mW | 6.49 mW (7.29) | 7.14 mW (8.36) | 32.42 mW (36.81) | sign-off power, locked goal |
| Setup slack, slow corner, func / shift | at least 0 | +18.0 ps / +4.73 ns (+44.4 ps) | +22.0 ps / +4.74 ns (+34.6 ps) | +51.7 ps / +18.90 ns (+348 ps) | sign-off slack |
| Hold slack, fast corner, both modes | at least 0, and release 2.0's margin | +10.1 ps (+10.9) | +10.1 ps (+10.4) | +80.3 ps (+21.4) | sign-off slack |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | 1.99 | bench run workload |
| Multiply-accumulates: worst of a chain into one vd, independent ones and dot products (two slices); of a chain and dot products (one slice) | at most 4 cycles each (2 at two slices) | 2.00 | 2.00 | 4.00 | bench run workload |
| ALU operations overlapped with multiply-accumulates | at most 4 cycles each | 4.00 | 4.00 | 4.00 | bench run workload |
| Idle power over full load | at most 20% (ASAP7) / 15% (IHP) | 14.5% (12.9%) | 11.5% (14.2%) | 8.6% (10.2%) | own power-ratio script |
| Partial-load power over full load | at most 40% | 28.5% (28.0%) | 26.4% (29.4%) | 25.2% (27.5%) | own power-ratio script |
| Static IR drop per rail | at most 3% | 0.60% (4.17 mV) | 0.70% (4.91 mV) | 0.15% (1.79 mV) | sign-off ir, feed points at the chip grid |
| Flops behind clock gates with a functional enable | at least 90% | 97.8% | 97.8% | 98.0% | own gated-flops script |
| SLVT share of cells, final netlist | at most 25% | 2.9% (5.1%) | 6.6% (9.0%) | | own Vt-mix script |
| Port registers from the mean clock arrival, slow / fast | 25 ps (ASAP7) / 100 ps (IHP) | 8.9 / 6.8 ps (17.3 / 9.6) | 22.8 / 11.4 ps (8.8 / 7.4) | 71.0 / 34.6 ps (85.5 / 49.9) | own clock-tree script |
| Cells synthesized (planned / ceiling) | 24,000 / 48,000 and 30,000 / 60,000 | 25,397 | 25,849 | 30,446 | sign-off figures |
| Die, locked outline | | 102.06 x 102.06 um | 102.06 x 102.06 um | 1,699.20 x 756.00 um | sign-off goals |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20 (18) | 30 of 30 / 17 of 20 (18) | 30 of 30 / 19 of 20 (20) | sign-off mutants |

## What is closed and what is open

Closed: the specification with its interface description (with the rule for leaving scan shift, review row E3), floorplan document, integration notes and review table (R1 to R17, S1 to S3, C1 to C3, D1 to D5, E1 to E4, F1 to F5, G1 to G5 and H1 to H4); the power analysis of release 2.0 and every means of release 2.1 built, each level under its locked power goal at SIGNOFF PASS; revision 2.1 of the RTL, frozen at b01c5f7, with the bench (twelve locked runs, in Verilator and the four-state simulator at both slice counts), 100% line and branch coverage, the equivalence chain and the first-flag proof; the review faults E1, F1, F2 and F5 planted by the sign-off command's faults check, each caught on every level that lists it; synthesis, layout to GDS with the post-route repair and downsizing, and sign-off of all three levels in the outline and with the pins of release 1.1 and 2.0; the 1 GHz closure families after placement and after routing; the hand-off views with their read-back checks, every abstract equal to that of release 2.0 and the 1 GHz abstract equal to that of vex_asap7, and the IHP SPEF from sign-off's extraction; the own scripts for the floorplan and scan targets, reset X, scan shift, scan exit, power ratios, gated flops, Vt mix, clock tree, the risk paths by name and the 1 GHz families, each failing on its bad input.

Open, or weaker than it looks:

- Hold at the fast corner fell below release 2.0's margin on the ASAP7 levels, to +10.1 ps from +10.9 ps (vex_asap7) and +10.4 ps (vex_asap7_1ghz), on scan-chain and slot-register hops. The post-route stage repairs hold to the flow's 10 ps margin and, after downsizing, pads only ends that miss it, so the margin above 10 ps that release 2.0 had by chance is gone. vex_sg13g2 rose to +80.3 ps (runs/release21_vex_asap7.rst).
- The first-beat gate (G5) is not proved equal to release 2.0's RTL: the equivalence checker gives no answer with or without the reset named, and a bounded miter holds only for 12 cycles from reset with the slices cut out (runs/equivalence_rev21.rst). The bench, coverage and mutants stand for it. Slice 1's operand hold alone is also undecided at two slices, and is proved only within the merged tip against the register-gate branch.
- Control mutants fell to 17 of 20 at two slices (18 in release 2.0) and 19 of 20 at one slice (20): lane 0's first flag stuck at 1 survives, since it only reloads operation fields with the values they hold. An open-tool proof (`make first-flag-proof`) shows that no operation field differs in any cycle from a zero start, with `scan_en` low; no test can catch it (doc/verification.rst). The two older survivors at two slices stay as argued in release 2.0.
- The 1 GHz grade's port registers spread 22.8 ps from their mean at the slow corner against 25 ps (8.8 ps in release 2.0), since its leaves now take clusters of up to 40 sinks. vex_asap7's setup slack is +18.0 ps (+44.4 ps in release 2.0) after downsizing, by design.
- The power goals hold with thin margins on vex_asap7 (6.49 against 6.56 mW, 1.1%); idle power there did not fall, so its idle share rose to 14.5%. The port-driven savings depend on what the core and the TCM drive on idle ports, which the bench changes at random.
- The scan-enable check in the layout's final report counted a hold delay cell as an enable pin and left its 16 loads uncounted on vex_asap7_1ghz; 438d5ff, after the release, counts delay cells as buffers, and the fixed check reaches all 4,752 pins of the released layout through 340 buffers with no net over the fanout limit.
- ASAP7 DRC: the sign-off deck runs on sampled 10 um windows, one draw in each run; the ten-draw coverage of 93 of 96 windows was measured on release 2.0 and not repeated for 2.1. Some 20,000 markers a draw lie in rules that stock blocks break too, and ASAP7 has no antenna rules.
- The F5 fault is caught only by the ordering run's cost check, at two slices.
- The ASAP7 notch holds the chip's two-by-two fakeram7_128x64 array with 8.795 um to spare in x and 3.915 um in y on each side, less than the 10 um halo of the IHP case (doc/floorplan.rst).
- The IHP deck's density rules were not run, since the block carries no metal fill, and the release run left out IHP's extra rules as the sign-off command does for a release of over 10,000 cells.
- The IR-drop feed points assume chip grids at the block's own strap pitch; the chip's real bump or strap plan may differ.
- The Liberty views carry no power data, their IHP slow and fast corners scale the typical extraction by 12%, and the hand-off SDC latencies are the block's own mean register arrivals until the chip's tree stands (doc/integration.rst).

## Release 2.1

Release 2.1 is commit 0c3c116. Later commits change documents, run records, pictures and one check of the layout's final report (438d5ff, which counts hold delay cells in the scan_en tree and changes no layout).

- Release run: as above, SIGNOFF PASS on vex_asap7 (29 checks passed), vex_asap7_1ghz (29) and vex_sg13g2 (30), and every own script passed (runs/release_vex_asap7.txt, runs/release_vex_asap7_1ghz.txt, runs/release_vex_sg13g2.txt).
- Revision 2.1 of the RTL, frozen at b01c5f7, with the power means of the plan and the review (doc/specification.rst, RTL freeze; doc/design_review.rst, rows G4, G5 and H1 to H4).
- Every level is rebuilt in the outline and with the pins of release 1.1 and 2.0, held by the floorplan check to the release tables, and each LEF abstract is read back equal to that of release 2.0.
- The bench passed 12 of 12 runs on every level in the four-state simulator at 04ca03a (the RTL of b01c5f7), and in Verilator in the record and release runs.
- CI, `.ci/run` in fresh clones of f2b6fde and 690f92d with an empty HOME, passed in 10.9 and 10.1 minutes.

## Release 2.0

Release 2.0 is commit e10dd45, and it still builds from that commit. Its report excerpts in runs/ were replaced by those of release 2.1 and stand in the history at that commit; its rows stay in runs/README.rst.

- Release run: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME; the sign-off command gave SIGNOFF PASS on vex_asap7, vex_asap7_1ghz and vex_sg13g2, each with its figures within the record, and every own script passed with each bad input failing as it must (runs/release_vex_asap7.txt, runs/release_vex_asap7_1ghz.txt, runs/release_vex_sg13g2.txt). Its final DEFs have the SHA-1 540939a (vex_asap7) and 34e0dce (vex_asap7_1ghz), those of the record run, and dd03c96 (vex_sg13g2, with the port-clock repair).
- Revision 2.0 of the RTL: `rst_n` is registered and the block is reset one edge later, with issue_ready and mul_ready already low in the cycle whose closing edge resets it; with two slices, a chained multiply-accumulate takes its addend from the writer's result register, and each pending bit belongs to its youngest writer (doc/specification.rst; doc/integration.rst, Changes from release 1.1).
- Every level is rebuilt in the outline and with the pins of release 1.1, held by the floorplan check to tables written from the release 1.1 layouts (release/1.1/), and each LEF abstract is read back against the release 1.1 abstract.
- CI, `.ci/run` (which calls `make ci`) in a fresh clone of e10dd45 with an empty HOME, passed in 14.2 minutes with the three levels side by side, while the release run shared the machine.
- What stayed open is listed in the README at that commit.

## Release 1.1

Release 1.1 is commit 0792564, and it still builds from that commit. Its report excerpts in runs/ were replaced by those of release 2.0 and stand in the history at that commit; its rows stay in runs/README.rst.

- Release run: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME; the sign-off command gave SIGNOFF PASS on vex_asap7 (28 checks passed), vex_asap7_1ghz (28) and vex_sg13g2 (29), each with its figures within the record, and every own script passed with each bad input failing as it must (runs/release_vex_*.txt at that commit).
- vex_asap7_1ghz, new in 1.1: the 1 GHz grade of vex_asap7, a drop-in replacement in the same chip floorplan (doc/integration.rst, The 1 GHz grade). Its record run is at commit 8e5eb26 on the layout of 53fce72, and the release rebuilt the same final DEF.
- Hand-off views of every level, built by `make views` from the final databases and read back, with the 1 GHz abstract equal to that of vex_asap7: the GDS, the LEF abstract with the L and the notch left to the chip, the scan-inserted netlist, Liberty and SPEF at the slow, typical and fast corners, and one SDC for each of func and shift at each corner (doc/integration.rst, Views). None of them is committed.
- Measured power ratios at the typical corner: idle 12.9% and partial load 27.1% of 6.89 mW full load on vex_asap7, 13.9% and 28.2% of 7.86 mW on vex_asap7_1ghz, 10.6% and 27.2% of 35.33 mW on vex_sg13g2.
- CI, `.ci/run` (which calls `make ci`) in a fresh clone of 4a1bda3 with an empty HOME, passed in 10.3 minutes with the three levels side by side.
- What stayed open is listed in the README at that commit.

## Release 1.0

Release 1.0 is commit 94e6826, with vex_asap7 and vex_sg13g2. Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME, gave SIGNOFF PASS on both, and every own script passed. Release 1.1 rebuilt the same two layouts (the same final DEFs), so its report excerpts in runs/ replace those of 1.0.

## Using it

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off of the lock, design, bench, coverage and mutants on all three levels side by side, the stop at an illegal slice count, synthesis, layout through placement, equivalence of the placed netlists with the RTL, the floorplan check with its bad inputs, and the early sign-off of the constraints |
| `make signoff` | all three levels from the RTL to GDS with the post-route repair, the whole sign-off command on the three side by side (`SIGNOFF_FLAGS=--record` or `--release`), and the own scripts |
| `make bench`, `make bench-4state` | every testbench run in Verilator, or in the four-state simulator |
| `make config-bench`, `make config-bench-bad-input` | the configuration word bench at one and two slices in Verilator and in the four-state simulator; the same bench on a copy of the RTL whose revision reads 0x21, which must fail |
| `make synth`, `make place`, `make final-vex_asap7` | synthesis, layout through placement, layout to GDS with the post-route repair |
| `make views` | the hand-off views of every level, read back |
| `make placed-units`, `make drc-windows` | the placed cells coloured by unit; further draws of the ASAP7 deck's windows on both ASAP7 levels |
| `make family-paths-routed-vex_asap7_1ghz`, `make setup-families-vex_asap7` | the 1 GHz closure families timed by name; the 900 MHz endpoints that a shorter period would fail |
| `make power-analysis-vex_asap7`, `make vt-swap-trial-vex_asap7`, `make power-analysis-bad-input` | power of a routed level by group, unit and tree level with the per-cycle trace of the workload; the slow-corner leakage after a Vt swap by slack; the broken inputs of those scripts |
| `make equivalence-vex_asap7 REFERENCE_COMMIT=e10dd45` | the placed netlist proved against the RTL of another commit, for an RTL change that must keep every output |
| `make scan-exit`, `make first-flag-proof` | the scan exit bench on every level's stitched netlist with its bad input; the open-tool proof that the first-flag survivor changes no operation field |
| `make first-beat-miter`, `make first-beat-miter-bad-input` | a bounded check from reset of the first-beat gate's RTL against release 2.0, the one link that the equivalence checker does not decide ("Equivalence chain of release 2.1"); a bounded result, not a proof |
| `signoff run signoff/vex_asap7.toml --only faults --out build/signoff/vex_asap7.faults` | the review faults of tests/faults/ planted one by one, each of which the bench must catch |

Build output goes to `build/`, which is never committed.

The build reads three variables from the environment and stops at its start, with a message that names the one missing, when any is unset:

| Variable | What it names |
|---|---|
| `FLOW_HOME` | OpenROAD-flow-scripts' `flow` folder, whose Makefile, scripts and platforms the layout uses |
| `PDK_ROOT` | the folder of the kits, holding `asap7` and `ihp-sg13g2` (the IHP cell models of the netlist simulations come from there) |
| `PYTHON_EXE` | a Python with the `klayout` module, for the DRC windows and the unit pictures |

With these, `PATH` to the installed tools and a writable `HOME`, a fresh clone builds and signs off with no other set-up.

## Documents

- doc/specification.rst: the design, units, pipeline, rules, the slice count per level and the RTL freeze
- doc/interface.rst: ports, encoding, registers and every output in every cycle
- doc/floorplan.rst: outline, pins, guides, power grid, clocking and budgets
- doc/integration.rst: what the chip needs to place, connect, clock and time the block
- doc/verification.rst: bench runs, coverage, mutants and own checks
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table, the run records and the sign-off report excerpts; runs/power_analysis.rst for the power of release 2.0 and the means of release 2.1
- tools/README.rst: the tools, their versions and which tool runs each step
