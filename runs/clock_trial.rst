Clock trial: what the spare clock gates add to the tree
=======================================================

Release 2.2 left the mean clock arrival at the registers longer than release 2.1's: at the
slow corner in sign-off, 247.9 to 281.2 ps on vex_asap7 and 82 ps longer on vex_sg13g2
(release22_vex_asap7, release22_vex_sg13g2). This record finds where the tree step made the
difference. It changes no layout and no flow setting.

What was run
------------

- ``make clock-trial-vex_asap7`` and ``make clock-trial-vex_sg13g2`` with the files of 740538e,
  in the clone of the release run of 1e51b24, on that run's placed databases (final DEFs
  913e5cf and 91cbbe4). Each copies the placed database, takes the spare register groups'
  clock gates off the clock (4 on ASAP7, 6 on IHP; ``scripts/clock_trial.tcl``), runs the
  flow's tree step on the copy in build/clock_trial/LEVEL with the level's own settings, and
  prints both trees' own report and their clock paths (``scripts/clock_paths.tcl``, slow
  corner, placement estimate of the wires, the SDC that the tree step wrote).
- The same cut and tree step by hand on copies of the placed databases taken before the make
  target first ran gave the same tree reports.
- Release 2.1: ``scripts/clock_paths.tcl`` on the tree of a rebuild of 0c3c116 whose final
  DEFs were those of the release 2.1 release run (cb744ff and 17261d4).
- The copy with the script's count set to 5 on vex_asap7, one more than the RTL has, made
  ``scripts/clock_trial.tcl`` stop with "4 spare clock gates found, where the RTL has 5".

Figures are taken after the tree step and before any later repair, so they are not the
sign-off figures. The trial's tree was not carried on to routing.

Results
-------

The tree step's own report gives the latency from the root to the registers. The mean comes from
``scripts/clock_paths.tcl`` over every register with a clock, spare flops included, in ps on ASAP7 and
ns on IHP, as each SDC states time.

=========================  ==================  =============  =====  ============  ===================================
Tree                       Tree step latency   Clock buffers  Depth  Mean arrival  Root cell, fanout, output arrival
=========================  ==================  =============  =====  ============  ===================================
vex_asap7, release 2.1     261.4 - 275.4 ps    395            5 - 7  268.6         BUFx24, 8, 64.2 ps
vex_asap7, release 2.2     295.8 - 315.0 ps    334            6 - 7  304.3         BUFx8, 3, 83.0 ps
vex_asap7, 2.2 trial       258.2 - 274.2 ps    379            5 - 7  263.8         BUFx16f, 7, 63.9 ps
vex_sg13g2, release 2.1    1444.3 - 1526.5 ps  805            6 - 8  1.208         sg13g2_buf_8, 6, 0.285 ns
vex_sg13g2, release 2.2    1543.3 - 1669.3 ps  805            7 - 9  1.285         sg13g2_inv_4, 1, 0.136 ns (fall)
vex_sg13g2, 2.2 trial      1286.7 - 1426.6 ps  755            7 - 8  1.102         sg13g2_inv_8, 2, 0.164 ns (fall)
=========================  ==================  =============  =====  ============  ===================================

On the same placement, taking the four spare gates off the clock shortened vex_asap7's tree
by 40.5 ps in the mean, to 4.8 ps below release 2.1's. With them, the tree step put a
BUFx8 at the root with a fanout of 3 and an extra trunk level above the level-3 buffers.
Release 2.1 had a BUFx24 with a fanout of 8, and the trial a BUFx16f with a fanout of 7.
The path to the latest register gets 83.0 ps out of the root and 139.7 ps out of the added
level, against 64.2 ps and 119.0 ps at the first two buffers in release 2.1.

On vex_sg13g2 the six spare gates moved the root to the west edge. It is a single-fanout
sg13g2_inv_4 at (32.6, 268.4) um, with a long wire to the next inverter at (705.1, 415.8) um.
Without them the root is an sg13g2_inv_8 at (458.4, 355.3) um, and the mean falls by 183 ps,
to 106 ps below release 2.1's.

The spare gates are the cause of the growth that these trees show on both levels. Without
them no growth is left: on both levels the trial's tree is shorter than release 2.1's, with
the fixed logic groups and the moved register groups still in place. The tree step's growth
from 2.1 to 2.2 (35.7 ps on vex_asap7, 77 ps on vex_sg13g2, in the mean) is close to the
sign-off growth (33.3 ps and 82 ps), which comes after the repairs that move and size the
tree's cells. The tree step is the flow's own, and its report does not say why it chose
the weaker root.

What it means and what was not done
-----------------------------------

- Release 2.2 keeps its tree. The chip balances to the latencies of the hand-off views,
  which hold the spare gates' effect.
- A later release could build the tree with the spare gates off the clock and hang each one
  on a nearby leaf afterwards, as macro clock pins are often kept out of a tree build and
  joined after it. Hold repair would
  then take in the spare flops' shift paths. This was not tried: it changes the base layers
  and every figure that hangs on the tree, and it needs a whole sign-off.
- The 1 GHz grade, whose mean grew by 10 ps, was not tried.
- The trial counts the spare flops apart. In the trial they have no clock, 16 on ASAP7 and
  24 on IHP.
