Post-route downsizing for power (trial)
=======================================

The release 2.1 plan sizes down, after routing, the cells that have setup slack to spare, and
repairs hold again. This trial adds that to the post-route stage (commit b55f12b, on a branch
of its own, and runs/power_trials/downsize.patch with how to apply and measure it). Each level
ran the stage alone from its routed database: that of release 2.0 on the ASAP7 levels, and on
vex_sg13g2 that of d1a5b93, which equals the release 2.0 one and is timed at sign-off's
corners (post_route_corners). The sign-off command judged each final DEF with ``--only
power,slack``, which gives full-load power at the typical corner with the workload's activity.

Method
------

After the usual repair, the stage calls ``repair_timing -recover_power`` with half the setup
margin as its aim, repairs hold again without padding ends that already meet the margin, and
routes the changed cells' nets again. The router takes a whole recovery back when any end
finishes under its aim. It did so on vex_asap7 at the full margin of 10 ps, and on
vex_asap7_1ghz at every aim from 5 ps down to 0, with the worst end 0.1 to 0.4 ps short. The
stage therefore lowers the aim, and at last keeps every cell within four, then eight
margins of a miss as it is. The 1 GHz grade held only with the 6,246 cells within 80 ps kept.
The new wires of the resized cells then cost setup. On vex_sg13g2 the stage read +0.033 ns
after the recovery and -0.035 ns after routing, so setup is repaired again on the extraction
for up to three rounds, which took 73 cells on vex_sg13g2, 71 on vex_asap7 and 10 on the
1 GHz grade back to the margin. A second hold repair with padding added 445 buffers on
vex_asap7 where nothing missed, so it pads no more.

Results
-------

Full-load power from the sign-off command, before (release 2.0) and after, with the saving
as a share of the release full-load power and the change of its parts:

==============  =========  =========  ===============  =========  =========  ==========
Level           Before     After      Saving           Internal   Switching  Leakage
==============  =========  =========  ===============  =========  =========  ==========
vex_asap7       7.293 mW   6.971 mW   0.322 mW (4.4%)  -0.180 mW  -0.133 mW  -0.0085 mW
vex_asap7_1ghz  8.356 mW   8.107 mW   0.249 mW (3.0%)  -0.141 mW  -0.102 mW  -0.0055 mW
vex_sg13g2      36.810 mW  36.111 mW  0.698 mW (1.9%)  -0.379 mW  -0.318 mW  -0.0004 mW
==============  =========  =========  ===============  =========  =========  ==========

Nearly all the saving is in combinational logic (0.312, 0.236 and 0.676 mW), while the clock
network rose by 1 to 2 uW. On vex_sg13g2 the routed layout at sign-off's corners drew 36.884
mW before the trial, since its hold repair adds 129 buffers more than release 2.0, so the
trial saves 0.773 mW (2.1%) from that layout. The recovery also changed Vt on ASAP7: SLVT cells
fell from 5.1% to 2.9% on vex_asap7 and from 9.0% to 7.7% on vex_asap7_1ghz, with leakage
down by 37% and 15%.

Setup and hold from the sign-off command (release 2.0 to the trial), the cells that the
recovery changed (smaller, same size at another Vt, larger), the stage's cell area without
fill before and after the recovery, and the port registers' farthest clock arrival from their
mean at the slow corner (clock-tree script on each run's extraction, limit 25 ps on ASAP7 and
100 ps on IHP):

==============  =================  =================  =======  =========  ======  =========  ===============
Level           Setup              Hold               Smaller  Same size  Larger  Cell area  Port window
==============  =================  =================  =======  =========  ======  =========  ===============
vex_asap7       +44.4 to +15.3 ps  +10.9 to +10.3 ps  3,535    2,529      113     -2.4%      17.3 to 17.5 ps
vex_asap7_1ghz  +34.6 to +22.0 ps  +10.4 to +10.5 ps  2,441    1,957      137     -1.6%      8.8 to 8.9 ps
vex_sg13g2      +348 to +50.2 ps   +21.4 to +80.5 ps  4,215    11         22      -2.9%      85.5 to 86.1 ps
==============  =================  =================  =======  =========  ======  =========  ===============

Every slack item and every electrical item (slew, capacitance and fanout, ``--only
electrical``) passed on the three trial layouts, and the clock-tree script passed at every
corner. The stage's own final figures were +10.03 and +10.76 ps on vex_asap7, +13.19 and
+11.17 ps on the 1 GHz grade and +0.0500 and +0.0802 ns on vex_sg13g2. Sign-off read setup 5
and 9 ps better than the stage on the ASAP7 levels, whose stage keeps the router's extraction,
and within 0.3 ps on vex_sg13g2.

Runs
----

The stage took 77 s (vex_asap7), 87 s (vex_asap7_1ghz) and 138 s (vex_sg13g2) at four
threads, with the final report and the GDS merge. The sign-off runs took 6.4, 5.6 and 3.9
minutes. The final DEFs are 98720f4, 043ab39 and af9f669 (SHA-1).

Not run
-------

The trial layouts were not judged by the whole sign-off command: the testbench on the netlist,
equivalence, placement, routing, antenna, IR drop, DRC and LVS were left out, as were the
project's idle and partial-load ratios, gated-flop and Vt-mix scripts (the Vt counts above are
from the DEFs). Idle and partial-load power were not measured. The share of the saving that
comes from Vt changes on ASAP7 was not separated from that of the smaller sizes.
