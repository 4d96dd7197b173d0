Runs
====

Each row is a run that decided something, with its record beside this file. WNS and TNS are
setup at the slow corner in func mode, hold is the worst at the fast corner over both modes,
and DRC counts the router's markers (and the kit's deck where sign-off ran). Area is the cell
area without fill. Placement figures use ideal clocks and placement parasitics, routed figures
the flow's extraction, and sign-off figures the sign-off command's extraction.

====================================  ==============  ==========  ==================  ========  ========  ========  ========  ===  ==========  ============================
Run (record)                          Commit          Level       Stage reached       WNS       TNS       Hold      Overflow  DRC  Area (um2)  Result
====================================  ==============  ==========  ==================  ========  ========  ========  ========  ===  ==========  ============================
first synthesis (synthesis_counts)    56e3ad6         vex_asap7   synthesis                                                        2,753       18,847 cells
first synthesis (synthesis_counts)    56e3ad6         vex_sg13g2  synthesis                                                        424,909     29,280 cells
first placement (placement_first)     ee428e1         vex_asap7   detailed placement  +53.6 ps  0                   0              3,145       met
first placement (placement_first)     ee428e1         vex_sg13g2  global placement    -425 ps   -74.0 ns                                       missed
first placement (placement_first)     ee428e1         vex_sg13g2  detailed placement  +313 ps   0                   0              515,991     met after repair
route run 1 (route_asap7)             before fac9967  vex_asap7   detailed route      +24.4 ps  0         +10.7 ps  0         169              notch spacing
route run 1 (route_sg13g2)            before fac9967  vex_sg13g2  sign-off timing     -787 ps   -7.08 ns  -8 ps     0         0                wire RC
route run 5 (routing records)         fac9967         vex_asap7   sign-off timing     +33.8 ps  0         +9.5 ps   0         0    3,292       passed
route run 5 (routing records)         fac9967         vex_sg13g2  sign-off timing     +436 ps   0         +42 ps    0         0    537,801     passed
first whole sign-off (signoff_first)  fac9967         both        whole sign-off      as run 5                                0                FAIL: rtl, structure, record
final sign-off (signoff_vex_asap7)    e4340e9         vex_asap7   whole sign-off      +33.8 ps  0         +9.5 ps   0         0    3,292       SIGNOFF PASS
final sign-off (signoff_vex_sg13g2)   e4340e9         vex_sg13g2  whole sign-off      +436 ps   0         +41.8 ps  0         0    537,801     SIGNOFF PASS
two slices (closure_two_slices)       893e8be         vex_asap7   sign-off timing     +36.8 ps  0         +11.1 ps  0         0    4,149       met at the first attempt
two slices (closure_two_slices)       893e8be         vex_sg13g2  sign-off timing     +436 ps   0         +81.7 ps  0              539,833     met
DRC window draws (drc_windows)        7fc8fef         vex_asap7   drc, 10 draws                                               0                89 of 96 windows with shapes
record run (signoff_vex_asap7)        7fc8fef         vex_asap7   whole sign-off      +36.8 ps  0         +11.1 ps  0         0    4,149       SIGNOFF PASS
record run (signoff_vex_sg13g2)       7fc8fef         vex_sg13g2  whole sign-off      +436 ps   0         +81.7 ps  0         0    539,833     SIGNOFF PASS
release run (release_vex_asap7)       94e6826         vex_asap7   release sign-off    +36.8 ps  0         +11.1 ps  0         0    4,149       SIGNOFF PASS
release run (release_vex_sg13g2)      94e6826         vex_sg13g2  release sign-off    +436 ps   0         +81.7 ps  0         0    539,833     SIGNOFF PASS
1 GHz, first layout (closure_1ghz)    53fce72         1 GHz       sign-off timing     +39.3 ps  0         +10.8 ps  0              4,210       met at the first attempt
1 GHz, whole sign-off (closure_1ghz)  53fce72         1 GHz       whole sign-off      +39.3 ps  0         +10.8 ps  0         0    4,210       FAIL: record (no row yet)
1 GHz record run (signoff_1ghz)       8e5eb26         1 GHz       whole sign-off      +39.3 ps  0         +10.8 ps  0         0    4,210       SIGNOFF PASS
release 1.1 (release_vex_asap7)       0792564         vex_asap7   release sign-off    +36.8 ps  0         +11.1 ps  0         0    4,149       SIGNOFF PASS
release 1.1 (release_vex_asap7_1ghz)  0792564         1 GHz       release sign-off    +39.3 ps  0         +10.8 ps  0         0    4,210       SIGNOFF PASS
release 1.1 (release_vex_sg13g2)      0792564         vex_sg13g2  release sign-off    +436 ps   0         +81.7 ps  0         0    539,833     SIGNOFF PASS
DRC window draws (drc_windows)        0792564         1 GHz       drc, 10 draws                                               0                90 of 96 windows with shapes
2.0, first layout (closure_rev2)      d95e10b         1 GHz       final report                                                                 stopped: scan_en fanout 33
2.0 record run (signoff_vex_*)        101583f         vex_asap7   whole sign-off      +44.4 ps  0         +10.9 ps  0         0    4,333       SIGNOFF PASS
2.0 record run (signoff_vex_*)        101583f         1 GHz       whole sign-off      +34.6 ps  0         +10.4 ps  0         0    4,373       SIGNOFF PASS
2.0 record run (signoff_vex_*)        101583f         vex_sg13g2  whole sign-off      +348 ps   0         +21.2 ps  0         0    550,080     SIGNOFF PASS; own clock-tree
                                                                                                                                               script 118.3 ps of 100
port-clock repair (closure_rev2)      80b1ad5         vex_sg13g2  sign-off timing     +348 ps   0         +21.4 ps  0                          clock-tree script 85.5 ps
DRC window draws (drc_windows)        101583f         vex_asap7   drc, 10 draws                                               0                93 of 96 windows with shapes
DRC window draws (drc_windows)        101583f         1 GHz       drc, 10 draws                                               0                93 of 96 windows with shapes
release 2.0 (release_vex_asap7)       e10dd45         vex_asap7   release sign-off    +44.4 ps  0         +10.9 ps  0         0    4,333       SIGNOFF PASS
release 2.0 (release_vex_asap7_1ghz)  e10dd45         1 GHz       release sign-off    +34.6 ps  0         +10.4 ps  0         0    4,373       SIGNOFF PASS
release 2.0 (release_vex_sg13g2)      e10dd45         vex_sg13g2  release sign-off    +348 ps   0         +21.4 ps  0         0    550,199     SIGNOFF PASS
port spread (port_register_spread)    e10dd45         vex_asap7   clock-tree script                                                            17.3 ps of 25 (9.5 in 1.1)
stage corners (post_route_corners)    d1a5b93         vex_sg13g2  whole sign-off      +348 ps   0         +83.2 ps  0         0    551,160     SIGNOFF PASS
downsizing trial (power_downsize)     b55f12b         vex_asap7   sign-off power      +15.3 ps  0         +10.3 ps                 4,226       6.97 mW, 4.4% less
downsizing trial (power_downsize)     b55f12b         1 GHz       sign-off power      +22.0 ps  0         +10.5 ps                 4,304       8.11 mW, 3.0% less
downsizing trial (power_downsize)     b55f12b         vex_sg13g2  sign-off power      +50.2 ps  0         +80.5 ps                 535,266     36.11 mW, 1.9% less
G4 (power_trials/accumulator_hold)    1744792         vex_asap7   clock tree          -0.7 ps   -0.7 ps                            4,214       trial, not released
G4 (power_trials/accumulator_hold)    1744792         1 GHz       clock tree          -16.9 ps  -26.5 ps                           4,258       trial, not released
G4 (power_trials/accumulator_hold)    1744792         vex_sg13g2  clock tree          -0.23 ns  -0.76 ns                           550,801     trial, not released
register gates (register_gates)       e760f80         1 GHz       clock tree          -32.5 ps  -87.0 ps                           4,293       families met at placement
equivalence (equivalence_rev21)       b01c5f7         vex_asap7   equivalence                                                                  proved but G5 (bounded)
equivalence (equivalence_rev21)       b01c5f7         vex_sg13g2  equivalence                                                                  proved but G5 (bounded)
power analysis (power_analysis)       65750ff         vex_asap7   release 2.0 layout  +44.4 ps  0         +10.9 ps                             7.29 mW, 6.39 reachable
power analysis (power_analysis)       65750ff         1 GHz       release 2.0 layout  +34.6 ps  0         +10.4 ps                             8.36 mW, 7.22 reachable
power analysis (power_analysis)       65750ff         vex_sg13g2  release 2.0 layout  +348 ps   0         +21.4 ps                             36.81 mW, 33.27 reachable
G5 (power_trials/first_beat_gate)     76f20c0         vex_asap7   post-route (flow)   +33.2 ps  0         +11.1 ps            0                0.12 mW less at the tree
G5 (power_trials/first_beat_gate)     76f20c0         1 GHz       post-route (flow)   +26.8 ps  0         +11.2 ps            0                0.14 mW less at the tree
G5 (power_trials/first_beat_gate)     76f20c0         vex_sg13g2  post-route (flow)   +427 ps   0         +72 ps              0                0.77 mW less at the tree
clock tree trial (power_analysis)     9197a21         vex_asap7   sign-off power      +38.1 ps  0         +11.2 ps                             7.27 mW, 0.4% less
clock tree trial (power_analysis)     9197a21         1 GHz       sign-off power      +36.8 ps  0         +10.6 ps                             8.14 mW, 2.6% less
clock tree trial (power_analysis)     8cb65fd         vex_sg13g2  sign-off power      +49 ps    0         +88.1 ps                             36.41 mW, 1.1% less
main sign-off (post_route_corners)    8fd7523         vex_asap7   whole sign-off      +44.4 ps  0         +10.9 ps  0         0    4,333       SIGNOFF PASS, DEF 540939a
main sign-off (post_route_corners)    8fd7523         1 GHz       whole sign-off      +34.6 ps  0         +10.4 ps  0         0    4,373       SIGNOFF PASS, DEF 34e0dce
main sign-off (post_route_corners)    8fd7523         vex_sg13g2  whole sign-off      +348 ps   0         +83.2 ps  0         0    551,160     SIGNOFF PASS, 36.88 mW
2.1 closure (release21_*)             548a898         vex_asap7   sign-off power      +18.0 ps  0         +10.1 ps  0                          6.485 mW, goal 6.56
2.1 closure (release21_*)             548a898         1 GHz       sign-off power      +22.0 ps  0         +10.1 ps  0                          7.143 mW, goal 7.52
2.1 closure (release21_*)             548a898         vex_sg13g2  sign-off power      +54.7 ps  0         +89.8 ps  0                          32.604 mW, goal 33.8
IHP tree (release21_vex_sg13g2)       548a898 + tree  vex_sg13g2  sign-off power      +51.7 ps  0         +80.3 ps  0                          32.419 mW, ports 71.0 ps
2.1 record run (signoff_vex_*)        f6d692e         vex_asap7   whole sign-off      +18.0 ps  0         +10.1 ps  0         0    4,253       SIGNOFF PASS, 6.485 mW
2.1 record run (signoff_vex_*)        f6d692e         1 GHz       whole sign-off      +22.0 ps  0         +10.1 ps  0         0    4,303       SIGNOFF PASS, 7.143 mW
2.1 record run (signoff_vex_*)        f6d692e         vex_sg13g2  whole sign-off      +51.7 ps  0         +80.3 ps  0         0    542,145     SIGNOFF PASS, 32.419 mW
release 2.1 (release_vex_asap7)       0c3c116         vex_asap7   release sign-off    +18.0 ps  0         +10.1 ps  0         0    4,253       SIGNOFF PASS, DEF cb744ff
release 2.1 (release_vex_asap7_1ghz)  0c3c116         1 GHz       release sign-off    +22.0 ps  0         +10.1 ps  0         0    4,303       SIGNOFF PASS, DEF c6f9ad8
release 2.1 (release_vex_sg13g2)      0c3c116         vex_sg13g2  release sign-off    +51.7 ps  0         +80.3 ps  0         0    542,145     SIGNOFF PASS, DEF 17261d4
metal trial (metal_trial_rev22)       bc9dde9         vex_asap7   metal change        +15.9 ps  0         +9.9 ps             0                FAIL: constrained (3)
metal trial (metal_trial_rev22)       bc9dde9         1 GHz       metal change        +21.1 ps  0         +10.9 ps            0                FAIL: constrained (3)
metal trial (metal_trial_rev22)       bc9dde9         vex_sg13g2  metal change        -277 ps   -0.55 ns  +73.4 ps            0                FAIL: slack, constrained (6)
2.2 first spares (release22_*)        6305ee1         vex_asap7   sign-off timing     +15.9 ps  0         +9.9 ps                  4,299       passed, 6.349 mW
2.2 first spares (release22_*)        6305ee1         vex_sg13g2  sign-off timing     +52.7 ps  0         +73.4 ps                             FAIL: constrained (7)
2.2 tie holds (release22_*)           12d0b4e         vex_sg13g2  sign-off timing     -156 ps                                                  FAIL: slack
2.2 tie loads held (release22_*)      ecb015c         vex_sg13g2  sign-off timing                                                              FAIL: electrical, clocks
2.2 record (release22_vex_*)          2d9f338         vex_asap7   record checks       +16.4 ps  0         +10.8 ps  0         0    4,299       passed, 6.480 mW
2.2 record (release22_vex_*)          2d9f338         1 GHz       record checks       +19.0 ps  0         +9.9 ps   0         0    4,350       passed, 7.166 mW
2.2 record (release22_vex_*)          2d9f338         vex_sg13g2  record checks       +52.3 ps  0         +103 ps   0         0    553,795     passed, 32.130 mW
release 2.2 run 1 (README)            2d9f338         vex_asap7   release sign-off    +16.4 ps  0         +10.8 ps  0         0    4,299       SIGNOFF PASS, DEF 913e5cf
release 2.2 run 1 (README)            2d9f338         1 GHz       release sign-off    +19.0 ps  0         +9.9 ps   0         0    4,350       SIGNOFF PASS run again, DEF aadab57
release 2.2 run 1 (README)            2d9f338         vex_sg13g2  release sign-off    +52.3 ps  0         +103 ps   0         0    553,795     SIGNOFF PASS, DEF 91cbbe4
metal trial 2 (metal_trial_rev22)     2d9f338         vex_asap7   metal change        +16.4 ps  0         +10.8 ps            0                PASS: frozen, equiv, timing, drc
metal trial 2 (metal_trial_rev22)     2d9f338         1 GHz       metal change        +19.0 ps  0         +9.9 ps             0                PASS: frozen, equiv, timing, drc
metal trial 2 (metal_trial_rev22)     2d9f338         vex_sg13g2  metal change        +52.3 ps  0         +103 ps             0                PASS: frozen, equiv, timing, drc
release 2.2 (release_vex_asap7)       1e51b24         vex_asap7   release sign-off    +16.4 ps  0         +10.8 ps  0         0    4,299       SIGNOFF PASS, DEF 913e5cf
release 2.2 (release_vex_asap7_1ghz)  1e51b24         1 GHz       release sign-off    +19.0 ps  0         +9.9 ps   0         0    4,350       SIGNOFF PASS, DEF aadab57
release 2.2 (release_vex_sg13g2)      1e51b24         vex_sg13g2  release sign-off    +52.3 ps  0         +103 ps   0         0    553,795     SIGNOFF PASS, DEF 91cbbe4
DRC window draws (drc_windows)        1e51b24         vex_asap7   drc, 10 draws                                               0                93 of 96 windows with shapes
DRC window draws (drc_windows)        1e51b24         1 GHz       drc, 10 draws                                               0                92 of 96 windows with shapes
clock trial (clock_trial)             740538e         vex_asap7   clock tree                                                                   spare gates: +40.5 ps mean
clock trial (clock_trial)             740538e         vex_sg13g2  clock tree                                                                   spare gates: +183 ps mean
whole record (signoff_vex_*)          3bbd87a         vex_asap7   whole sign-off      +16.4 ps  0         +10.8 ps  0         0    4,299       SIGNOFF PASS, same figures
whole record (signoff_vex_*)          3bbd87a         1 GHz       whole sign-off      +19.0 ps  0         +9.9 ps   0         0    4,350       SIGNOFF PASS, same figures
whole record (signoff_vex_*)          3bbd87a         vex_sg13g2  whole sign-off      +52.3 ps  0         +103 ps   0         0    553,795     SIGNOFF PASS, extra DRC rules
scan_en before (scan_enable_timing)   7bbcdeb         vex_asap7   sign-off timing     +16.4 ps  0         +10.8 ps                             passed, scan_en untimed
scan_en before (scan_enable_timing)   7bbcdeb         1 GHz       sign-off timing     +19.0 ps  0         +9.9 ps                              passed, scan_en untimed
scan_en before (scan_enable_timing)   7bbcdeb         vex_sg13g2  sign-off timing     +52.3 ps  0         +103 ps                              passed, scan_en untimed
scan_en after (scan_enable_timing)    8f2b0e1         vex_asap7   sign-off timing     +16.4 ps  0         +10.8 ps                             passed, scan_en hold +89.1 ps
scan_en after (scan_enable_timing)    8f2b0e1         1 GHz       sign-off timing     +19.0 ps  0         +9.9 ps                              passed, scan_en hold +99.4 ps
scan_en after (scan_enable_timing)    8f2b0e1         vex_sg13g2  sign-off timing     +52.3 ps  0         +103 ps                              passed, scan_en hold +330 ps
scan_en record (signoff_vex_*)        61a461a         vex_asap7   whole sign-off      +16.4 ps  0         +10.8 ps  0         0    4,299       SIGNOFF PASS
scan_en record (signoff_vex_*)        61a461a         1 GHz       whole sign-off      +19.0 ps  0         +9.9 ps   0         0    4,350       SIGNOFF PASS
scan_en record (signoff_vex_*)        61a461a         vex_sg13g2  whole sign-off      +52.3 ps  0         +103 ps   0         0    553,795     SIGNOFF PASS
release 2.2.1 (release_vex_*)         a481c04         vex_asap7   release sign-off    +16.4 ps  0         +10.8 ps  0         0    4,299       SIGNOFF PASS, DEF 913e5cf
release 2.2.1 (release_vex_*)         a481c04         1 GHz       release sign-off    +19.0 ps  0         +9.9 ps   0         0    4,350       SIGNOFF PASS, DEF aadab57
release 2.2.1 (release_vex_*)         a481c04         vex_sg13g2  release sign-off    +52.3 ps  0         +103 ps   0         0    553,795     SIGNOFF PASS, DEF 91cbbe4
====================================  ==============  ==========  ==================  ========  ========  ========  ========  ===  ==========  ============================

Route run 1 of each kit came before the fixes recorded in its routing record, which are in
the commit named. The final sign-off runs of e4340e9 signed off both levels at one slice;
their report excerpts were replaced by those of the record run. The two-slice runs of
893e8be judged the layouts of the two-slice ASAP7 netlist and the IHP netlist with every
check but the testbench ones (closure_two_slices). The record run rebuilt both levels from
synthesis in a fresh clone of 7fc8fef with ``make signoff SIGNOFF_FLAGS=--record`` and wrote
runs/signoff.csv; its report excerpts are signoff_vex_asap7.txt and signoff_vex_sg13g2.txt.
Its own scripts stopped at the clock-tree check, which failed to read the two-slice
extraction, and were run again on the same layouts with the fix of 3d674d1, where all
passed. The DRC window draws read the final ASAP7 GDS of the same layout (drc_windows).
The release run of 94e6826, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an
empty HOME, rebuilt the same layouts, met the record's figures and passed every own script;
its report excerpts are release_vex_asap7.txt and release_vex_sg13g2.txt.

In the rows from 53fce72 on, 1 GHz stands for vex_asap7_1ghz. Its first layout was judged by
the sign-off command without the testbench checks, then whole, when it failed only on the
record, since runs/signoff.csv had no row for it yet, and then with ``--record`` at 8e5eb26,
where it gave SIGNOFF PASS and wrote its rows (closure_1ghz, signoff_vex_asap7_1ghz.txt). The
release run of 0792564 for release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty HOME, rebuilt all three levels with the same final DEFs as the record
runs (SHA-1 9f59c2c, d84e41b and 68bd03a), met the recorded figures on each and passed every
own script. Its report excerpts, release_vex_asap7.txt, release_vex_asap7_1ghz.txt and
release_vex_sg13g2.txt, replace those of the release run of 94e6826, which built the same
two earlier layouts.

The rows of revision 2.0 (closure_rev2) rebuilt every level from the revision 2.0 RTL in the
outline and with the pins of release 1.1. The first layout, at d95e10b, stopped in the
flow's final report on vex_asap7_1ghz at a scan_en net of 33 loads. The record run at
101583f, ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout, gave SIGNOFF PASS on
all three levels and wrote runs/signoff.csv (signoff_vex_*.txt). Its own scripts stopped at
the broken-chain input of the scan shift check, fixed in 08842df, and then failed on the
port-register spread of vex_sg13g2, which the post-route repair of 80b1ad5 brought from
118.3 ps to 85.5 ps. The release run of e10dd45 for release 2.0, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty HOME, rebuilt the two ASAP7 levels
with the record's final DEFs (SHA-1 540939a and 34e0dce) and vex_sg13g2 with the repair
(dd03c96), met the recorded figures on each, gave SIGNOFF PASS on all three and passed every own
script, each bad input failing as it must, in 96 minutes (release_vex_*.txt, which replace
those of release 1.1).

The port-spread row reads the release 2.0 layout of vex_asap7 (final DEF 540939a) with the
clock-tree script and compares its port registers' clock paths with those of the release 1.1
layout (port_register_spread).

The row of d1a5b93 rebuilt vex_sg13g2 with the post-route stage timing each corner on
sign-off's extraction and corner scale (post_route_corners). The stage's own setup and hold
then agreed with sign-off's within 0.5 ps, and the whole sign-off command gave SIGNOFF PASS on
the new layout in the working checkout. The ASAP7 levels kept their final DEFs.

The downsizing trial of b55f12b lies on a branch of its own and is kept as
runs/power_trials/downsize.patch. It ran the post-route stage with power recovery from each
level's routed database, and the sign-off command judged the three layouts with its power,
slack and electrical checks alone (power_downsize). Power is at full load, and its share is
taken from release 2.0.

The power-analysis rows take the release 2.0 layouts apart by group, unit and clock-tree level
and hold the trials against them (power_analysis), with the timing of the release run. The G5
rows are the first-beat gate trial (power_trials/first_beat_gate), taken to GDS with the flow's
own report after the post-route repair, and its saving is that of the changed registers and
gates after the clock tree. The clock-tree trial rows were routed and judged by the sign-off
command's power, slack and clocks checks alone, and its settings are kept as
power_trials/clock_tree.patch.

The main sign-off rows are ``make signoff`` in a fresh clone of 8fd7523 with an empty HOME,
after the post-route stage of vex_sg13g2 moved to sign-off's corners. The ASAP7 levels
rebuilt the final DEFs of release 2.0, and vex_sg13g2 the layout of d1a5b93 (final DEF
6321079). The sign-off command gave SIGNOFF PASS on all three, the faults check among its
checks, and every own script passed, with idle and partial load at 12.9% and 28.0%
(vex_asap7), 14.2% and 29.4% (vex_asap7_1ghz) and 10.5% and 27.6% (vex_sg13g2). The run was
stopped once while other jobs filled the machine's memory and restarted on the same clone;
it took 89 minutes after the restart. The record file was not renewed, and every figure lay
within it.

The 2.1 closure rows are the first layout of revision 2.1 (RTL b01c5f7) with the flow means
of 548a898, judged by the sign-off command's power, slack, clocks, routing and size checks
alone; each level met its power goal at the first attempt. The IHP tree row rebuilt
vex_sg13g2 with the clock tree of cells of drive 2 to 8 (design review row H4) on its own
branch: the path from ``tcm_req_ready`` kept +356 ps at the slow corner on sign-off's
extraction and the port registers 71.0 ps of their mean, so the tree was taken (f6d692e).
The 2.1 record run, ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at
f6d692e, gave SIGNOFF PASS on all three levels with their goals, wrote runs/signoff.csv
(0c3c116) and passed every own script (signoff_vex_*.txt). Its final DEFs have the SHA-1
cb744ff, c6f9ad8 and 17261d4. The run records release21_vex_asap7, release21_vex_asap7_1ghz
and release21_vex_sg13g2 hold its figures against release 2.0. The release run of 0c3c116 for release
2.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty HOME, rebuilt all
three levels with the record's final DEFs, met the recorded figures on each (the record check
passed 24 of 24 items), gave SIGNOFF PASS on all three under the release bars and passed every
own script, each bad input failing as it must, in 95 minutes (release_vex_*.txt, which replace
those of release 2.0).

The G4 rows are a power trial of release 2.1 on the release 2.0 RTL (design review row G4),
built through the clock tree alone, with the flow's own timing of that stage before any later
repair. The release 2.0 layouts read -3.7 ps, -86.4 ps and -0.11 ns at the same stage, and in
every case the worst path lies outside the accumulator read path that the trial changes. The
record gives the 1 GHz families at placement, the power after the clock tree against release
2.0 and the equivalence proofs against e10dd45.

The 2.2 rows are release 2.2 (RTL 02b3b8e, a base ready for metal-only changes). The first
layouts with spares, judged by the sign-off command's power, slack, electrical and clocks checks
(vex_asap7, 6.349 mW) and by a whole run that was stopped (vex_sg13g2), showed the constrained
check failing on the scan inputs after the spare flops; f13b4a2 holds the spare gates' clocks
unknown. The metal trial on those layouts (the first metal trial rows) then showed the tracker
paths behind the configuration ties untimed; 12d0b4e holds the tie outputs unknown, and the
vex_sg13g2 layout missed setup by 156 ps on those paths, because the router's timer still took
the tie's value on the loads; ecb015c holds the loads too, and vex_sg13g2 then broke the fanout
limit and the port-register window at one load entry's gate, which the post-route stage had
loaded with eight buffers; 8d2ff02 moves that stage's trigger from 80 to 90 ps (release22_*).
The record, ``signoff run --record --only`` on the checks that give the recorded figures at
2d9f338, passed on every level and wrote runs/signoff.csv. The release run of 2d9f338, ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty HOME, rebuilt the record's final
DEFs and gave SIGNOFF PASS on vex_asap7 and vex_sg13g2; its vex_asap7_1ghz sign-off was killed by
the out-of-memory killer while other runs shared the machine, and run again alone in the same
clone with ``--release``, it gave SIGNOFF PASS, and ``make signoff`` stopped at the views; its
excerpts stand in the history at 1e51b24. The second metal trial rows are the trial on those
layouts (metal_trial_rev22). The release run of 1e51b24, whose only change to the build after
2d9f338 is cadff71's views fix, ran in a fresh clone with an empty HOME, alone on the machine up to the
end of its sign-off runs; the DRC window draws, a rebuild of release 2.1 and the 1 GHz power
analysis ran beside its own scripts. It rebuilt the same final DEFs, gave SIGNOFF PASS on all three
levels with the record check passing, and passed every own script, each bad input failing as
it must, in 99 minutes (release_vex_*.txt and release_own_scripts.txt, which replace those of
2d9f338). The DRC window draws of both ASAP7 levels read that run's layouts, and the clock
trial its placed databases (clock_trial). The whole record rows are ``make signoff
SIGNOFF_FLAGS=--record`` at 3bbd87a in the working checkout, after the release run: it rebuilt
the same final DEFs, every sign-off check passed, runs/signoff.csv was rewritten with the same
figures, and vex_sg13g2's DRC check ran the kit's extra rules, which a release leaves out
(signoff_vex_*.txt, which replace the record excerpts of 2d9f338). Its own scripts were
stopped at the clock-tree script, after the floorplan, reset X, scan shift and scan exit checks
had passed with their bad inputs.

The scan_en rows are sign-off's timing checks (``signoff run --only timing``) on the layouts
rebuilt at 7bbcdeb, which are those of release 2.2, with the shift constraints of 7bbcdeb,
which held ``scan_en`` at 1, and of 8f2b0e1, which leave it free (scan_enable_timing). The
record rows are ``make signoff SIGNOFF_FLAGS=--record`` at 61a461a in the working checkout:
every sign-off check passed on every level, runs/signoff.csv took the new timed endpoints and
exceptions, and the own scripts ran after it (signoff_vex_*.txt, which replace those of
3bbd87a).
The release 2.2.1 rows are ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of a481c04
with an empty HOME, alone on the machine: it rebuilt the final DEFs of release 2.2, gave
SIGNOFF PASS on every level with the record check passing, and passed every own script, each
bad input failing as it must, in 56 minutes (release_vex_*.txt and release_own_scripts.txt,
which replace those of 1e51b24).
