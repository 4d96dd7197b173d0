# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz, with a faster grade at 1 GHz, and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and a SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened as three flat L-shaped levels, whose northeast quarter is left to the TCM SRAM: vex_asap7 (900 MHz), vex_asap7_1ghz (the 1 GHz grade, with the outline, pins and abstract of vex_asap7) and vex_sg13g2. The multiplier has two slices on ASAP7 (`MUL_SLICES` = 2) and one on IHP, set by each level's design file.

![vex_asap7, routed](runs/vex_asap7_final.png) ![vex_asap7_1ghz, routed](runs/vex_asap7_1ghz_final.png)

All three levels are **signed off and released as 2.0**, built from revision 2.0 of the RTL, and release 2.0 is what is signed off. Main keeps the revision 2.0 RTL. Since the release it gained the power analysis for release 2.1 (below), the review faults as fault entries of the sign-off configurations, and one flow change: the post-route stage of vex_sg13g2 now times each corner on sign-off's scaled extraction, so that it no longer reads 86 ps of setup and 53 ps of hold better than sign-off (runs/post_route_corners.rst). `make signoff` in a fresh clone of 8fd7523 with an empty HOME gave SIGNOFF PASS on all three levels with that stage, and every own script passed: the ASAP7 levels rebuilt the final DEFs of release 2.0, and vex_sg13g2 a new one (6321079) with 36.88 mW at full load and +83.2 ps of hold. CI (`.ci/run`) passed in fresh clones of 0145efe and 4b6b562 in 10.4 and 9.4 minutes. The release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit e10dd45 with an empty HOME, rebuilt vex_asap7, vex_asap7_1ghz and vex_sg13g2 from synthesis to GDS with the post-route repair, and the sign-off command gave SIGNOFF PASS on all three under the release bars, with every own script passing (runs/README.rst). Revision 2.0 changes two things that the requirements ask for and release 1.1 lacked: no port accepts a transfer at an edge that resets the logic behind it, and multiply-accumulates chained into one register retire one every two cycles with two slices (doc/integration.rst, Changes from release 1.1). The RTL is frozen again at 20db361. Every level keeps the outline, pins and LEF abstract of release 1.1.

## Power analysis for release 2.1

Release 2.1 is to take back power that the design wastes, in the outline, pins and abstract of release 2.0. runs/power_analysis.rst takes the full-load power of the three release 2.0 layouts apart with the sign-off command's instance table, a per-cycle trace of the bench's workload run on the final netlist and the flow's idle and partial windows, and estimates what each means can save. Figures are from commit 65750ff on the release 2.0 layouts (final DEF 540939a, 34e0dce, dd03c96).

- Slice 0 with its lane and result register draws 36% of full load on every level and the clock network 13% to 16%. Every multiply of the window issues in slot 0 and every ALU beat in slot 1, so slice 1, the memory unit's control and 28 of 32 bank-word gates stay closed; 3,254 of 4,629 registers on ASAP7 are not clocked in the mean cycle.
- 70% of the enabled register edges load the value that the register already holds: 1.14 mW (15.6%) of clock energy on vex_asap7 and 9.02 mW (24.5%) on vex_sg13g2, whose scan flop costs 54 fJ a clock edge. The operation fields of the slots' read registers (58 bits a slot), the lanes' side-band bits, the scoreboard's owner stages and pending bits and the tracker's completion data make up the part that the control already knows.
- Logic that switches with nothing taking its result: slice 1's operand selects, the load path behind the TCM response and the scalar path behind the core's operands (both driven by the bench's idle port values), the accumulator's compressors outside dot beats, and the accumulator read adder (G4).
- The plan's arithmetic holds: the ALU work is 2.20, 2.54 and 12.56 mW and the multiply stream 55% to 57% of full load.
- Trials, each kept as a patch under runs/power_trials/: the first-beat gate (G5) saves 0.12, 0.14 and 0.77 mW after the clock tree, the accumulator hold (G4) 0.02 to 0.08 mW, a clock-tree trial 0.03, 0.21 and 0.40 mW routed, post-route downsizing 0.32, 0.25 and 0.70 mW at sign-off. A Vt swap by slack lowers ASAP7's slow-corner leakage by 4%.
- Reachable full load with every means, a fifth held back for overlap: 6.39 mW (vex_asap7), 7.22 mW (vex_asap7_1ghz) and 33.27 mW (vex_sg13g2), against a tenth below release 2.0 at 6.56, 7.52 and 33.13 mW. The plan's four means alone give 7.1%, 8.3% and 5.6%, so a tenth needs the register gates and isolation that the trace found, and on vex_sg13g2 every means at its estimate.

No power goal is locked yet; these figures are the basis for it.

## Targets and results

The table gives release 2.0. Figures of vex_asap7 and vex_asap7_1ghz are from the revision 2.0 record run, `make signoff SIGNOFF_FLAGS=--record` at commit 101583f, and the own scripts on those layouts (runs/closure_rev2.rst); the release run of e10dd45 rebuilt both with the same final DEFs. Figures of vex_sg13g2 are from that release run and its own scripts, since its layout gained the port-clock repair of 80b1ad5 after the record; the release met the recorded figures on all three levels (Release 2.0, below).

| Target | Bound | vex_asap7 (900 MHz, 2 slices) | vex_asap7_1ghz (1 GHz, 2 slices) | vex_sg13g2 (180 MHz, 1 slice) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_vex_*.txt, runs/release_vex_*.txt |
| Setup slack, slow corner, func / shift | at least 0 | +44.4 ps / +4.76 ns | +34.6 ps / +4.75 ns | +0.348 ns / +18.86 ns | sign-off slack |
| Hold slack, fast corner, both modes | at least 0 | +10.9 ps | +10.4 ps | +21.4 ps | sign-off slack |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | 1.99 | bench run workload |
| Multiply-accumulates: worst of a chain into one vd, independent ones and dot products (two slices); of a chain and dot products (one slice) | at most 4 cycles each (2 at two slices) | 2.00 | 2.00 | 4.00 | bench run workload |
| ALU operations overlapped with multiply-accumulates | at most 4 cycles each | 4.00 | 4.00 | 4.00 | bench run workload |
| Idle power over full load | at most 20% (ASAP7) / 15% (IHP) | 12.9% | 14.2% | 10.2% | own power-ratio script |
| Partial-load power over full load | at most 40% | 28.0% | 29.4% | 27.5% | own power-ratio script |
| Full-load power, typical corner | | 7.29 mW | 8.36 mW | 36.81 mW | sign-off power |
| Static IR drop per rail | at most 3% | 0.76% (5.35 mV) | 0.69% (4.84 mV) | 0.16% (1.87 mV) | sign-off ir, feed points at the chip grid |
| Flops behind clock gates with a functional enable | at least 90% | 97.8% | 97.8% | 98.0% | own gated-flops script |
| SLVT share of cells, final netlist | at most 25% | 5.1% | 9.0% | | own Vt-mix script |
| Port registers from the mean clock arrival, slow / fast | 25 ps (ASAP7) / 100 ps (IHP) | 17.3 / 9.6 ps | 8.8 / 7.4 ps | 85.5 / 49.9 ps | own clock-tree script |
| Starting utilization of the L, kept outline | reported | 53.8% | 54.3% | 52.7% | floorplan check |
| Cells synthesized (planned / ceiling) | 24,000 / 48,000 and 30,000 / 60,000 | 25,272 | 25,605 | 29,605 | sign-off figures |
| Die, locked outline | | 102.06 x 102.06 um | 102.06 x 102.06 um | 1,699.20 x 756.00 um | sign-off goals |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, routing |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification with its interface description (with the rule for leaving scan shift, review row E3), floorplan document, integration notes and review table (R1 to R17, S1 to S3, C1 to C3, D1 to D5, E1 to E4, F1 to F5 and G1 to G5); the review faults E1, F1, F2 and F5 planted by the sign-off command's faults check from tests/faults/, each caught by the bench on every level that lists it (runs/faults_vex_*.txt); the power analysis of release 2.0 with its trials (runs/power_analysis.rst); the post-route stage of vex_sg13g2 timed at sign-off's corners, within 0.5 ps of sign-off (runs/post_route_corners.rst); the ASAP7 DRC window draws, which checked 93 of the 96 windows that hold the block's shapes on each level (96.9%), the other 25 lying wholly in the notch (runs/drc_windows.rst); the reference model and the self-checking testbench (twelve runs, passing in Verilator and in the four-state simulator at both slice counts, with the reset and chained multiply-accumulate checks of revision 2.0; the reset run and the throughput figures failed on the release 1.1 RTL, and the ownership and one-slice cases failed on copies of the revision 2.0 RTL with those faults put back); the full RTL of revision 2.0 with `MUL_SLICES` from each level's design file, frozen; synthesis, layout to GDS with the post-route repair, and sign-off of all three levels in the outline and with the pins of release 1.1; the 1 GHz closure families, with the reset tree, the owner record and the addend forward among them, timed after placement and after routing; the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, and SDC for both modes at each corner without any outside file) with their read-back checks, every abstract held to that of release 1.1 and the 1 GHz abstract equal to that of vex_asap7; the own scripts for the floorplan and scan targets (pins held to the release 1.1 tables), reset X, scan shift, power ratios, gated flops, Vt mix, clock tree, the risk paths by name and the 1 GHz families.

Open, or weaker than it looks:

- ASAP7 DRC: the sign-off deck runs on sampled 10 um windows, and three windows with the block's shapes were never drawn on each level. Some 20,000 markers a draw lie in rules that stock blocks break too and are not judged, and ASAP7 has no antenna rules.
- The scan shift check holds `tcm_req_ready` high through shift and its capture edge, where the interface description now requires the TCM kept from accepting until the block has been reset after shift, and it never leaves shift for functional use. The bench is locked, so the item stands in tb/pending until the check can change. The scan exit bench (`make scan-exit`) follows the rule, with traffic checked against the model after the reset, and passes on the release 2.0 netlists of all three levels (doc/verification.rst).
- No power goal is locked. The analysis finds a tenth of full load reachable on both ASAP7 levels only with means beyond the plan's, and on vex_sg13g2 only with every means at its estimate; the clock-tree trial cut vex_sg13g2's setup slack to +49 ps and is not ready there (runs/power_analysis.rst). Main's flow now builds vex_sg13g2 with 129 more hold buffers than release 2.0 (final DEF 6321079 against dd03c96), and its full-load power rises by 0.07 mW; no record run has been made of that layout.
- Two control mutants survive on vex_asap7 and vex_asap7_1ghz (18 of 20 caught, bar 14). Both only load slice 1's registers in cycles in which nothing reads them, so no test was added. The sign-off prover, the equivalence tool in its sequential mode and an open sequential-equivalence run did not settle them, so their equivalence is argued, not proved (doc/verification.rst).
- Margins that are small: ASAP7 hold +10.9 ps (900 MHz) and +10.4 ps (1 GHz) at FF, on scan-chain hops; IHP hold of release 2.0 fell from +81.7 ps to +21.4 ps, on the path from scan_in[4] to its chain's first flop (+83.2 ps with main's post-route stage); ASAP7 port registers spread 17.3 ps at SS against 25 ps (9.5 ps in release 1.1), because `reset_q`'s gate and the issue buffer's control gate drive their flops one buffer stage above the issue-buffer entries on the same leaf (runs/port_register_spread.rst); IHP port registers needed the port-clock repair to come within 100 ps (runs/closure_rev2.rst).
- The F5 check is caught only by the ordering run's cost check, at two slices; the workload's chained stream still reads 2.00 cycles per operation under that fault.
- The scan stitch takes the clock gates' test enables into the scan_en tree only where they sit behind buffers; gates behind an inverter pair that placement inserted stay behind it, within the tree's fanout limit (runs/closure_rev2.rst).
- The ASAP7 notch holds the chip's two-by-two fakeram7_128x64 array with 8.795 um to spare in x and 3.915 um in y on each side, less than the 10 um halo of the IHP case (doc/floorplan.rst).
- No flop Vt was pinned on the ASAP7 levels, and the 1 GHz grade's clock insertion delay differs from that of vex_asap7, so the chip's clock tree must be balanced for the grade it carries (doc/integration.rst).
- The IHP deck's density rules were not run, since the block carries no metal fill and the chip's fill must meet them, and the release run left out IHP's extra rules as the sign-off command does for a release of over 10,000 cells; the record run of 101583f ran them and passed.
- The record figures of vex_sg13g2 come from its layout before the port-clock repair; the release run judged the repaired layout against them, within the command's 2%.
- The IR-drop feed points assume chip grids at the block's own strap pitch (signoff/*.toml); the chip's real bump or strap plan may differ.
- One CI run of 4b6b562 stopped in the sign-off command's mutants check on vex_sg13g2, which could not start a bench run that it had just written ("Text file busy"); the next run of the same commit passed. The error is the command's own and did not repeat, so no pending row stands for it.
- The IHP hand-off views are extracted in the layout's session with the platform's via resistance, a tenth of the technology LEF's, so their net resistance is low against sign-off's (doc/integration.rst).
- The Liberty views carry no power data, their IHP slow and fast corners scale the typical extraction by 12%, and the hand-off SDC latencies are the block's own mean register arrivals until the chip's tree stands (doc/integration.rst).

## Release 2.0

Release 2.0 is commit e10dd45. Later commits change only documents, run records and pictures.

- Release run: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME; the sign-off command gave SIGNOFF PASS on vex_asap7, vex_asap7_1ghz and vex_sg13g2, each with its figures within the record, and every own script passed with each bad input failing as it must (runs/release_vex_asap7.txt, runs/release_vex_asap7_1ghz.txt, runs/release_vex_sg13g2.txt). Its final DEFs have the SHA-1 540939a (vex_asap7) and 34e0dce (vex_asap7_1ghz), those of the record run, and dd03c96 (vex_sg13g2, with the port-clock repair).
- Revision 2.0 of the RTL: `rst_n` is registered and the block is reset one edge later, with issue_ready and mul_ready already low in the cycle whose closing edge resets it; with two slices, a chained multiply-accumulate takes its addend from the writer's result register, and each pending bit belongs to its youngest writer (doc/specification.rst; doc/integration.rst, Changes from release 1.1).
- Every level is rebuilt in the outline and with the pins of release 1.1, held by the floorplan check to tables written from the release 1.1 layouts (release/1.1/), and each LEF abstract is read back against the release 1.1 abstract.
- CI, `.ci/run` (which calls `make ci`) in a fresh clone of e10dd45 with an empty HOME, passed in 14.2 minutes with the three levels side by side, while the release run shared the machine.
- What stays open is listed above.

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
| `make synth`, `make place`, `make final-vex_asap7` | synthesis, layout through placement, layout to GDS with the post-route repair |
| `make views` | the hand-off views of every level, read back |
| `make placed-units`, `make drc-windows` | the placed cells coloured by unit; further draws of the ASAP7 deck's windows on both ASAP7 levels |
| `make family-paths-routed-vex_asap7_1ghz`, `make setup-families-vex_asap7` | the 1 GHz closure families timed by name; the 900 MHz endpoints that a shorter period would fail |
| `make power-analysis-vex_asap7`, `make vt-swap-trial-vex_asap7`, `make power-analysis-bad-input` | power of a routed level by group, unit and tree level with the per-cycle trace of the workload; the slow-corner leakage after a Vt swap by slack; the broken inputs of those scripts |
| `make equivalence-vex_asap7 REFERENCE_COMMIT=e10dd45` | the placed netlist proved against the RTL of another commit, for an RTL change that must keep every output |
| `make first-beat-miter`, `make first-beat-miter-bad-input` | a bounded check from reset of the first-beat gate's RTL against release 2.0, the one link that the equivalence checker does not decide ("Equivalence chain of release 2.1"); a bounded result, not a proof |
| `signoff run signoff/vex_asap7.toml --only faults --out build/signoff/vex_asap7.faults` | the review faults of tests/faults/ planted one by one, each of which the bench must catch |

Build output goes to `build/`, which is never committed.

## Documents

- doc/specification.rst: the design, units, pipeline, rules, the slice count per level and the RTL freeze
- doc/interface.rst: ports, encoding, registers and every output in every cycle
- doc/floorplan.rst: outline, pins, guides, power grid, clocking and budgets
- doc/integration.rst: what the chip needs to place, connect, clock and time the block
- doc/verification.rst: bench runs, coverage, mutants and own checks
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table, the run records and the sign-off report excerpts; runs/power_analysis.rst for the power of release 2.0 and the means of release 2.1
- tools/README.rst: the tools, their versions and which tool runs each step
