# Trona-VEX

Trona-VEX is the beat-overlapped 128-bit vector execution block of two microcontrollers, an edge-AI sensor hub on ASAP7 at 900 MHz, with a faster grade at 1 GHz, and an industrial drive controller on IHP SG13G2 at 180 MHz. It takes decoded vector operations from the scalar RV32 core, splits each into four 32-bit beats and runs two operations overlapped in two beat slots over eight 128-bit registers in flops, two beat ALUs and a SIMD multiplier with a 64-bit dot-product accumulator, which also serves the core's scalar multiplies. Loads and stores reach the chip's data TCM over a 64-bit port. One SystemVerilog RTL is hardened as three flat L-shaped levels, whose northeast quarter is left to the TCM SRAM: vex_asap7 (900 MHz), vex_asap7_1ghz (the 1 GHz grade, with the outline, pins and abstract of vex_asap7) and vex_sg13g2. The multiplier has two slices on ASAP7 (`MUL_SLICES` = 2) and one on IHP, set by each level's design file.

![vex_asap7, routed](runs/vex_asap7_final.png) ![vex_asap7_1ghz, routed](runs/vex_asap7_1ghz_final.png)

![vex_sg13g2, routed](runs/vex_sg13g2_final.png)

Release 2.2.1 is commit a481c04. It has the RTL, layouts, function, pins and LEF abstract of release 2.2, and its shift mode times `scan_en`, which release 2.2 left untimed (Timing of scan_en, below). Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME, rebuilt the final DEFs of release 2.2 (SHA-1 913e5cf, aadab57 and 91cbbe4) and gave SIGNOFF PASS under the release bars on vex_asap7 (29 checks), vex_asap7_1ghz (29) and vex_sg13g2 (30), the record check passing 24 of 24 items on each. Every own script passed, each bad input failing as it must, in 56 minutes (runs/release_vex_*.txt, runs/release_own_scripts.txt). CI, `.ci/run` in a fresh clone of a481c04 with an empty HOME, passed in 9 minutes. For the chip, only the hand-off SDC files of the shift mode differ from release 2.2.

Release 2.2 is commit 1e51b24, built from revision 2.2 of the RTL, frozen at 02b3b8e. Each level meets its locked full-load power goal: 6.480 mW on vex_asap7 (at most 6.56), 7.166 mW on vex_asap7_1ghz (at most 7.52) and 32.130 mW on vex_sg13g2 (at most 33.8), against 6.485, 7.143 and 32.419 mW in release 2.1. Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty HOME, rebuilt all three levels from synthesis to GDS with the final DEFs of the record at 2d9f338 (SHA-1 913e5cf, aadab57 and 91cbbe4). It gave SIGNOFF PASS under the release bars on vex_asap7 (29 checks), vex_asap7_1ghz (29) and vex_sg13g2 (30), each within the record, and every own script passed, each bad input failing as it must, in 99 minutes (its excerpts stand in the history at 1e51b24). 2d9f338 was the first candidate: its release run did not end cleanly (Release 2.2, below), and cadff71 fixed the views' hand-off latency, the only change to the build between the two. The function, ports, outline, pins and LEF abstract are those of release 2.1 except for the configuration word. What the chip sees change is that word, the clock insertion delay (longer because of the spare clock gates, runs/clock_trial.rst), a few more flops in each scan chain and the spare cells (doc/integration.rst, Changes from release 2.1). The figures below come from the record at 2d9f338 and the release run of 1e51b24, with the later records named where they are used. What follows Release 2.2 below is history.

## Timing of scan_en

The functional mode holds `scan_en` low by case analysis. The shift mode times it against its 35% budget, from the port into the scan enable of every scan flop and the test enable of every clock gate, at the slow, typical and fast corners with sign-off's extraction and 5% derates, and the hand-off SDC files of the shift mode keep it timed. In the release run of a481c04, 4,772 endpoints on each ASAP7 level and 3,969 on IHP start at `scan_en`, with worst hold at the fast corner of +89.1 ps (vex_asap7), +99.4 ps (vex_asap7_1ghz) and +330.2 ps (vex_sg13g2), and setup of +5.86 ns and more at the slow corner. `make signoff` fails unless each level's sign-off run times `scan_en` for setup and hold at every corner of some mode (scripts/port_paths.py, `make scan-enable-paths`, with its bad input). Release 2.2 held `scan_en` constant in both modes. runs/scan_enable_timing.rst gives the cause and the runs before and after the change, and the record at 61a461a rewrote runs/signoff.csv, in which only the timed endpoints (19,112 to 23,884 on ASAP7, 15,940 to 19,909 on IHP) and the exceptions (8 to 7) changed (runs/signoff_vex_*.txt).

## Release 2.2: a base ready for metal-only changes

Release 2.1 could take a late fix only in a full respin. Release 2.2 keeps its function, ports, outline, pins and LEF abstract, and makes the base layers ready for a change in the metal layers alone (doc/integration.rst, Spare cells and metal-only changes):

- Configuration word: a configuration read returns the revision, 0x22, in bits [15:8] and a status byte, zero, in bits [23:16]. Each of the sixteen bits comes from a tie pair of its own beside the clock-gate wrapper in each kit, through an AND gate with the decoded read that the netlist keeps (`make config-gates`). With the sixteen bits held at zero the RTL is proved equal to release 2.1's at every port at one and two slices (runs/equivalence_rev22.rst). A new bench file, tb/vex_config_tb.sv, reads the word after reset, after writes and after resets in mid-traffic, at both slice counts in Verilator and the four-state simulator (`make config-bench`).
- Spare cells: logic groups (two NAND2, two NOR2, two inverters, AND2, OR2, XOR2, AOI22, OAI21, a mux or ASAP7's AO22, a middle-drive buffer and their tie pairs) fixed on a checkerboard grid across the L, 33 on ASAP7 and 68 on IHP, so that every register is within 15 um or 120 um of every cell of a group, and register groups of four scan flops behind a clock gate of their own beside the decode, the sequencer, the tracker and the memory unit (and the multiplier and the ALUs on IHP). Kit wrappers in the RTL take every input as a port tied at the instance, so that an RTL patch makes the same connections as a metal change on the same named cells. A hook ahead of the floorplan keeps them through the floorplan step, and the floorplan check in CI counts them and measures their reach, failing on a dropped group and on a group in the notch (review rows J1 to J3).
- Metal-only change stage: `make metal-CHANGE-LEVEL` moves pins by instance and pin on a level's final database, routes the touched nets again and writes a variant of its own with its GDS and views, never over the released database; each level has a sign-off configuration for a change with its locked limits and a frozen table (J4). Its trial moved the revision to 0x23 and took status bit 0 from a spare flop that reset clears through a spare inverter and its clock gate, with an RTL patch in `eco/` that makes the same connections (runs/metal_trial_rev22.rst). The trial is not released.
- The scan shift check now leaves scan as the interface description's rule says, holding the TCM, resetting the block at F1 to F4 and running a first access, so its pending row is gone (review row E3).
- `make` stops at its start with a plain message when FLOW_HOME, PDK_ROOT or PYTHON_EXE is unset (Using it, below).

## Targets and results

The table gives release 2.2.1, whose layouts and figures are those of release 2.2, from the record at 2d9f338 and the release run of 1e51b24, which rebuilt the record's final DEFs, with the own scripts of that release run; release 2.1's figures are in parentheses where they changed. The verdict, the `scan_en` row and the mutants come from the release run of a481c04, which gave the same figures as the record at 61a461a, with release 2.2's mutants in parentheses.

| Target | Bound | vex_asap7 (900 MHz, 2 slices) | vex_asap7_1ghz (1 GHz, 2 slices) | vex_sg13g2 (180 MHz, 1 slice) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/release_vex_*.txt |
| Full-load power, typical corner | 6.56 / 7.52 / 33.8 mW | 6.480 mW (6.485) | 7.166 mW (7.143) | 32.130 mW (32.419) | sign-off power, locked goal |
| Setup slack, slow corner, func / shift | at least 0 | +16.4 ps / +4.72 ns (+18.0 ps) | +19.0 ps / +4.72 ns (+22.0 ps) | +52.3 ps / +18.87 ns (+51.7 ps) | sign-off slack |
| Hold slack, fast corner, both modes | at least 0, and release 2.1's margin | +10.8 ps (+10.1) | +9.9 ps (+10.1) | +102.9 ps (+80.3) | sign-off slack |
| Paths from `scan_en` into every scan enable and clock-gate test enable, shift mode: worst hold at the fast corner / setup at the slow corner | timed at every corner, at least 0 | +89.1 ps / +5.859 ns (not timed) | +99.4 ps / +5.888 ns (not timed) | +330.2 ps / +22.706 ns (not timed) | sign-off slack lists, own port-paths script |
| Independent ALU operations | at most 2 cycles each | 1.99 | 1.99 | 1.99 | bench run workload |
| Multiply-accumulates: worst of a chain into one vd, independent ones and dot products (two slices); of a chain and dot products (one slice) | at most 4 cycles each (2 at two slices) | 2.00 | 2.00 | 4.00 | bench run workload |
| ALU operations overlapped with multiply-accumulates | at most 4 cycles each | 4.00 | 4.00 | 4.00 | bench run workload |
| Idle power over full load | at most 20% (ASAP7) / 15% (IHP) | 14.2% (14.5%) | 11.9% (11.5%) | 9.0% (8.6%) | own power-ratio script |
| Partial-load power over full load | at most 40% | 28.3% (28.5%) | 26.7% (26.4%) | 25.6% (25.2%) | own power-ratio script |
| Static IR drop per rail | at most 3% | 0.58% (4.09 mV) | 0.58% (4.04 mV) | 0.13% (1.62 mV) | sign-off ir, feed points at the chip grid |
| Flops behind clock gates with a functional enable | at least 90% | 97.8% | 97.8% | 98.0% | own gated-flops script, spares apart |
| SLVT share of cells, final netlist | at most 25% | 3.3% (2.9%) | 7.3% (6.6%) | | own Vt-mix script, spares apart |
| Port registers from the mean clock arrival, slow / fast | 25 ps (ASAP7) / 100 ps (IHP) | 12.1 / 5.1 ps (8.9 / 6.8) | 16.1 / 9.7 ps (22.8 / 11.4) | 90.4 / 46.7 ps (71.0 / 34.6) | own clock-tree script |
| Cells synthesized (planned / ceiling) | 24,000 / 48,000 and 30,000 / 60,000 | 26,116 (25,397) | 26,342 (25,849) | 31,940 (30,446) | sign-off figures |
| Spare and tie-pair cells, share of the placed cells | about 1% | 555, 1.9% | 555, 1.8% | 1,502, 4.0% | floorplan check, sign-off placement |
| Worst register to every cell of a logic group, Manhattan | 15 um (ASAP7) / 120 um (IHP) | 12.69 um | 12.69 um | 85.68 um | floorplan check |
| Die, locked outline | | 102.06 x 102.06 um | 102.06 x 102.06 um | 1,699.20 x 756.00 um | sign-off goals |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, routing |
| ASAP7 DRC windows with shapes checked over ten draws | at least 95% | 93 of 96 (96.9%) | 92 of 96 (95.8%) | the whole die each run | runs/drc_windows.rst |
| Line and branch coverage | at least 90% | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 (17) | 30 of 30 / 18 of 20 (17) | 30 of 30 / 19 of 20 | sign-off mutants |
| Metal-only trial: frozen, equivalence, timing, DRC | pass | pass | pass | pass | runs/metal_trial_rev22.rst |

## What is closed and what is open

Closed: the specification with its interface description (with the configuration word of revision 2.2 and the rule for leaving scan shift), floorplan document, integration notes and review table (R1 to R17, S1 to S3, C1 to C3, D1 to D5, E1 to E4, F1 to F5, G1 to G5, H1 to H4 and J1 to J4); revision 2.2 of the RTL, frozen at 02b3b8e, with the configuration word from tie pairs and the spare groups, proved equal to release 2.1 at every port with the sixteen bits held at zero at both slice counts, the locked bench (twelve runs) and the configuration bench at both slice counts in Verilator and the four-state simulator, 100% line and branch coverage, and mutants at release 2.1's counts; the spares kept through the floorplan, fixed on their grid, counted and measured by the floorplan check with its two new bad inputs, and counted apart by every own script that counts cells, flops, gates or Vt; the metal-only change stage with a sign-off configuration for each level, tried on every level; every level rebuilt in its locked outline with the pins and abstract of release 2.1 and signed off under its power goal; the scan shift check on the rule for leaving scan shift, with tb/pending gone; the build's environment check; a clean release run of one commit (1e51b24) with SIGNOFF PASS on all three levels and every own script passing; the ten-draw ASAP7 DRC window coverage on both ASAP7 levels (93 and 92 of the 96 windows with shapes, against 95%; runs/drc_windows.rst); the cause of the longer insertion delay, traced by a clock trial to the spare clock gates among the tree's sinks (runs/clock_trial.rst); `scan_en` timed for setup and hold in the shift mode of every level at every corner, with the hand-off SDC files of that mode, and held there by `make signoff` (runs/scan_enable_timing.rst).

Open, or weaker than it looks:

- signoff/pending holds one row a level, `<level>:mutants:run`, for a fault of the sign-off command itself (reason 'tool:'). CI at 0ef7091 failed because vex_sg13g2's mutants check (signoff 1.6d) ended in error before any mutant ran: a bench run did not start, "prlimit: failed to execute .../mutants/bench0/test=idle.sh: Text file busy". The check writes each run's time-limit script and starts it at once while its other runs start side by side, and the project's files had not changed since the CI run that passed at 7ac5c4a. While the rows stand, a function run that hits the fault ends with the mutants check open rather than failed, and `make ci` then runs that level's mutants check once more, alone, and fails unless it passes (scripts/mutants_again.sh, seen failing on three bad logs by `make mutants-again-bad-input`). No own mutant check was written. A release run still fails on the fault, since a release leaves nothing open, and is then run again. Where nothing fails under a row, the sign-off command prints a note and passes.
- The spares come to 1.9% of the placed cells on ASAP7 (555 of 29,830, configuration ties included) and 4.0% on IHP (1,502 of 37,953), where the plan expected about 1% (some 300 and 500 cells). The reach binds: a group counts from its farthest cell, and a checkerboard grid leaves the L's edges to cover. A search over lattice pitches and offsets found no grid with fewer than 30 points on ASAP7, where the flow's grid has 33, or 61 on IHP with one tie pair a group. IHP's groups carry four tie pairs each, because the kit's fanout limit of 8 holds on tie nets, which the plan's one tie a group would break, and the wider groups take its grid to 68 points.
- The structure check lists no spare output or unused tie, because it reports none of them (open outputs and unread tie outputs are not among its findings), and an allow entry that matches nothing fails the check. So signoff/ has no allow entry for the spares, as the plan asked.
- Three holds in every level's constraints stand for what the timer can't see (constraints/<level>_*.sdc, each with its reason): the spare register groups' gated clocks, which the timer takes as constant with the functional enable tied low even in shift, where the test enable opens the gate; and the configuration ties' outputs and their loads, which the timer takes as constants, so that the paths through the configuration AND gates, which a metal change turns on, are timed and repaired as live. The router's timer takes the tie's value on the loads unless they are held too. Each hold prints one STA-1521 warning a pin.
- Setup after downsizing fell on the ASAP7 levels, to +16.4 ps from +18.0 ps (vex_asap7) and to +19.0 ps from +22.0 ps (vex_asap7_1ghz), and hold on vex_asap7_1ghz to +9.9 ps from +10.1 ps. The post-route stage recovers power down to the flow's 10 ps setup margin and repairs hold to its 10 ps margin on its own extraction, so the sign-off figures land a few ps either side of release 2.1's as the layout moves; nothing there was tuned for release 2.2. vex_asap7's hold rose to +10.8 ps and vex_sg13g2's to +102.9 ps.
- The mean clock insertion delay grew by 33 ps on vex_asap7 (248 to 281 ps at the slow corner), 10 ps on vex_asap7_1ghz and 82 ps on vex_sg13g2, and vex_sg13g2's skew over all registers grew from 194 to 239 ps. A clock trial (`make clock-trial-<level>`, runs/clock_trial.rst) ran the flow's tree step again on each release layout's placed database with the spare register groups' clock gates taken off the clock. With the same placement, the tree came out 40.5 ps shorter in the mean on vex_asap7 and 183 ps shorter on vex_sg13g2, shorter than release 2.1's on both. With the spare gates among its sinks, the tree step builds a weaker root with an extra trunk level on vex_asap7, and a single-fanout root inverter at the west edge on vex_sg13g2. Release 2.2 keeps its tree, and the chip must balance to the new latencies. Hanging the spare gates on the tree after it is built was not tried, since it changes the base layers and needs a whole sign-off. The 1 GHz grade was not tried.
- On vex_sg13g2 the post-route stage now feeds a port register from its gate only past 90 ps after the mean (80 ps before): at 80 ps, eight registers of one load entry 81 ps late each got a buffer on the single-drive gate, which then broke the fanout limit and came 387 ps late with its whole tree.
- The power goals hold with thin margins on vex_asap7 (6.480 against 6.56 mW, 1.2%) and vex_asap7_1ghz (7.166 against 7.52 mW).
- The metal-only stage's handling of DRT-1231 was never exercised, because the router that the flow uses has no separate pin access step and ended with violations instead, which the stage handles the same way. The trial's change lists name the buffer behind the `rst_n` port (`input138`, `input4000`), which is the layout's own name and held only for the layout that the list was written against; the first vex_asap7 trial named one of an earlier layout, and the equivalence check failed on the decode's spare flops until the list was corrected. The trial was not simulated, and its routing, antenna, LVS, power and IR checks were not run.
- The configuration bench is an extra bench of each sign-off configuration, so it counts for coverage and mutants but not at a release; the locked bench checks configuration reads against the reference model, which returns the revision, and `make signoff` runs the configuration bench and its bad input.
- The record of release 2.2 was taken with `signoff run --record --only` on the checks that give the recorded figures, at 2d9f338. A whole `make signoff SIGNOFF_FLAGS=--record` at 3bbd87a, after the release run, rebuilt the same final DEFs. Its three sign-off runs passed every check (28, 28 and 29; the record check does not apply while recording) and rewrote runs/signoff.csv with the same figures (runs/signoff_vex_*.txt at 0ef7091; the record at 61a461a replaced them). Its own scripts were stopped at the clock-tree script, to land between runs, after the floorplan, reset X, scan shift and scan exit checks had passed with their bad inputs; those of the release run of 1e51b24 all passed.
- Control mutants were 17 of 20 at two slices and 19 of 20 at one in release 2.2, with the survivors of release 2.1 (lane 0's first flag stuck at 1, proved harmless by `make first-flag-proof`, and two older ones at two slices). In the record at 61a461a, the first run with `scan_en` free in the shift mode, the sign-off command's mutants check on both ASAP7 levels set the first-flag mutant (96) aside by its own rule, without proof, as one that changes only scan mode, and drew another, which the bench caught, so control reads 18 of 20 there. On vex_sg13g2 the same mutant (94) still survives. No test or design change was made for it, and the two older survivors stand. The first-beat gate (G5) of release 2.1 is still not proved equal to release 2.0's RTL; a bounded miter holds for 12 cycles from reset (runs/equivalence_rev21.rst).
- The port registers of vex_sg13g2 spread 90.4 ps from the mean of all registers at the slow corner, against 100 ps (71.0 ps in release 2.1), and those of vex_asap7 12.1 ps (8.9 ps): the tree is rebuilt round the spare groups, and on IHP the post-route stage now leaves registers up to 90 ps late. The 1 GHz grade's fell to 16.1 ps from 22.8 ps.
- ASAP7 DRC runs on sampled 10 um windows, one draw a run. Ten draws of each release 2.2 ASAP7 layout checked 93 (vex_asap7) and 92 (vex_asap7_1ghz) of the 96 windows that hold the block's shapes, so three and four such windows were never checked (runs/drc_windows.rst). Some 20,000 markers a draw lie in rules that stock blocks break too, and the sign-off command does not judge them. ASAP7 has no antenna rules.
- The IHP deck's density rules were not run, since the block carries no metal fill. The release run left out IHP's extra rules, as the sign-off command does for a release of over 10,000 cells. The whole record run at 3bbd87a ran them on the same layout, and its DRC check passed in 76 minutes (runs/signoff_vex_sg13g2.txt).
- The ASAP7 notch holds the chip's two-by-two fakeram7_128x64 array with 8.795 um to spare in x and 3.915 um in y on each side, less than the 10 um halo of the IHP case (doc/floorplan.rst).
- The IR-drop feed points assume chip grids at the block's own strap pitch; the chip's real bump or strap plan may differ.
- No chip-level timing run was made with the shift mode's new hand-off SDC files and the Liberty models. The functional mode still holds `scan_en` low, as the interface description requires it to be there.
- The Liberty views carry no power data, their IHP slow and fast corners scale the typical extraction by 12%, and the hand-off SDC latencies are the block's own mean register arrivals until the chip's tree stands (doc/integration.rst). The hand-off SDC files leave out the inner holds of the constraints above.


## Release 2.2

Release 2.2 is commit 1e51b24. Between the first candidate, 2d9f338, and 1e51b24 the build changed only in cadff71 (the views' hand-off latency); the other commits are records and documents.

- Release run: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 1e51b24 with an empty HOME and only PATH, HOME, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TERM set, alone on the machine up to the end of its sign-off runs. It rebuilt all three levels with the record's final DEFs (913e5cf, aadab57, 91cbbe4). It gave SIGNOFF PASS on vex_asap7 (29 checks passed), vex_asap7_1ghz (29) and vex_sg13g2 (30), the record check passing 24 of 24 items on each. Every own script passed, each bad input failing as it must, the views of all three levels included, and the run took 99 minutes (runs/release_vex_asap7.txt, runs/release_vex_asap7_1ghz.txt, runs/release_vex_sg13g2.txt and runs/release_own_scripts.txt at 1e51b24, which release 2.2.1's replace).
- The release run of 2d9f338 did not end cleanly. Its vex_asap7_1ghz sign-off was killed by the out-of-memory killer while the metal trials and other runs shared the machine, and passed when run again alone in the same clone. `make signoff` then stopped at the views of vex_asap7, whose hand-off SDC files stated a clock latency of inf: the spare flops read an infinite clock arrival once the hand-off leaves out the inner holds. cadff71 takes the mean over the registers with a finite arrival. That run's excerpts stand in the history at 1e51b24.
- Record: `signoff run signoff/<level>.toml --record --only bench,size,placement,slack,power,routing,constrained,exceptions,clocks,electrical,sdc` on each level at 2d9f338, each passing; runs/signoff.csv, rewritten since by the record at 61a461a with the timed endpoints and exceptions of the shift mode. The run records release22_vex_asap7, release22_vex_asap7_1ghz and release22_vex_sg13g2 give its figures against release 2.1, and the power analyses runs/power_analysis_rev22_*.txt give the power by group and unit, with the spares as a unit of their own.
- Revision 2.2 of the RTL, frozen at 02b3b8e (doc/specification.rst, RTL freeze; doc/design_review.rst, rows J1 to J4).
- Every level is rebuilt in its locked outline with the pins of release 1.1, 2.0 and 2.1, held by the floorplan check to the release tables. In the release run the views check read each LEF abstract back equal to release 2.1's, and the 1 GHz abstract equal to vex_asap7's.
- ASAP7 DRC windows: ten draws on each ASAP7 layout of the release run checked 93 and 92 of the 96 windows that hold shapes, every draw passing (runs/drc_windows.rst).
- Clocked trial of the spares' cost (review row J3): on vex_asap7 the spares draw 1.3 uW at full load in the sign-off command's power of each instance, almost all of it in the four spare gates' clock pins, against the 25 uW allowed. The whole level draws 6.480 mW against release 2.1's 6.485 mW on the same flow, so the register groups stayed at four (runs/release22_vex_asap7.rst). On vex_asap7_1ghz the spares draw 1 uW (runs/power_analysis_rev22_vex_asap7_1ghz.txt).
- Clock trial (runs/clock_trial.rst): the longer insertion delay comes from the spare clock gates among the tree's sinks.
- Metal-only trial on every level, on the release layouts: frozen, equivalence, timing (slack, constrained, exceptions) and DRC passed (runs/metal_trial_rev22.rst). Not released.
- CI, `.ci/run` in a fresh clone with an empty HOME, passed at 2d9f338 in 15 minutes, and at 7ac5c4a, the commit of these records, in 17 minutes with nothing else on the machine. The project's CI failed at 0ef7091 on the sign-off command's mutants start fault (see the open list above). With the 'tool:' rows and the stand-in, `.ci/run` in a fresh clone of 04232c6 with an empty HOME passed in 18 minutes; no function run hit the fault, so the stand-in had nothing to run again, and its three bad logs failed as they must.

Release 2.1 is commit 0c3c116, and it still builds from that commit. Its report excerpts in runs/ were replaced by those of release 2.2 and stand in the history at that commit; its rows stay in runs/README.rst.

## Release 2.1: power recovery (history)

The power analysis of release 2.0 (runs/power_analysis.rst) measured where full load goes, and the goals locked from it are a tenth below release 2.0 on the ASAP7 levels and 8.2% below on vex_sg13g2. Release 2.1 builds the means that the analysis estimated, each in its own commit:

- RTL (runs/register_gates.rst, runs/power_trials/isolation.rst): the first-beat gate of each slot's operation fields and the lanes' constant side-band bits (review row G5), the accumulator read adder held without a read (G4), a gate for each vector register's owner records and pending bit (H1), the tracker's done-marking loads on their own gate (H2), and holds on slice 1's operand selects, the accumulator's compressors outside dot beats, the load path while no read is outstanding and the scalar multiplier's operands behind `mul_valid`. Every new gate goes through the clock-gate wrapper with `scan_en` as its test enable.
- Flow (runs/power_flow_means.rst): downsizing in the post-route stage of every level followed by hold repair; the clock tree of the 1 GHz grade clustered more coarsely; the vex_sg13g2 tree built from cells of drive 2 to 8, taken because the path from `tcm_req_ready` keeps +356 ps and the port registers 71.0 ps of their mean (H4); early port registers of a leaf delayed by one buffer in the post-route stage; and the IHP hand-off SPEF written by sign-off's own extraction.
- Every output is kept in every cycle. The bench passes at both slice counts in Verilator and in the four-state simulator, coverage stays at 100% of lines and branches, and each means is proved equal to its parent at one and two slices, except the first-beat gate against release 2.0, which the equivalence checker does not decide; a bounded miter holds it for 12 cycles from reset (runs/equivalence_rev21.rst). Slice 1's operand hold at two slices is proved only through the merged tip against both branch tips.
- The trace after the change (runs/power_analysis.rst, Release 2.1) and the before and after tables of each level (runs/release21_vex_asap7.rst, runs/release21_vex_asap7_1ghz.rst, runs/release21_vex_sg13g2.rst) show where the saving came from.
- Leaving scan shift (review row E3): the scan exit bench (`make scan-exit`) shifts every chain, holds the TCM, resets the block as the interface description's rule says and runs traffic checked against the model from the first cycle after the reset, on the stitched netlist of every level; it passed on the release 2.1 layouts and fails with the reset one edge late.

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
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off of the lock, design, bench, coverage and mutants on all three levels side by side, a mutants check that the sign-off command's fault left open run once more alone (`make mutants-again`, with `make mutants-again-bad-input`), the stop at an illegal slice count, synthesis, layout through placement, equivalence of the placed netlists with the RTL, the floorplan check with its bad inputs, and the early sign-off of the constraints |
| `make signoff` | all three levels from the RTL to GDS with the post-route repair, the whole sign-off command on the three side by side (`SIGNOFF_FLAGS=--record` or `--release`), and the own scripts |
| `make bench`, `make bench-4state` | every testbench run in Verilator, or in the four-state simulator |
| `make config-bench`, `make config-bench-bad-input` | the configuration word bench at one and two slices in Verilator and in the four-state simulator; the same bench on a copy of the RTL whose revision reads 0x21, which must fail |
| `make synth`, `make place`, `make final-vex_asap7` | synthesis, layout through placement, layout to GDS with the post-route repair |
| `make views` | the hand-off views of every level, read back |
| `make placed-units`, `make drc-windows` | the placed cells coloured by unit; further draws of the ASAP7 deck's windows on both ASAP7 levels |
| `make family-paths-routed-vex_asap7_1ghz`, `make setup-families-vex_asap7` | the 1 GHz closure families timed by name; the 900 MHz endpoints that a shorter period would fail |
| `make power-analysis-vex_asap7`, `make vt-swap-trial-vex_asap7`, `make power-analysis-bad-input` | power of a routed level by group, unit and tree level with the per-cycle trace of the workload; the slow-corner leakage after a Vt swap by slack; the broken inputs of those scripts |
| `make equivalence-vex_asap7 REFERENCE_COMMIT=e10dd45` | the placed netlist proved against the RTL of another commit, for an RTL change that must keep every output |
| `make config-gates`, `make config-bench`, `make equivalence-config-zero` | the spare cells, tie pairs and configuration AND gates in each synthesized netlist; the configuration word bench at one and two slices in both simulators; the RTL with the sixteen configuration bits held at zero proved against release 2.1 (each with a `-bad-input` target) |
| `make metal-trial_rev23-vex_asap7`, `make metal-synth-trial_rev23-vex_asap7` | the metal-only change stage with the change list `eco/trial_rev23_vex_asap7.txt` on the level's final database, and the RTL with `eco/trial_rev23_asap7.patch` synthesized for the change's sign-off configuration `signoff/vex_asap7_metal_trial.toml` |
| `make scan-enable-paths`, `make scan-enable-paths-bad-input` | the setup and hold endpoints from `scan_en` in each level's sign-off run, which must be timed at every corner of some mode; the same on slack lists without them, which must fail |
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
