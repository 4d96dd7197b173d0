Release 2.1 on vex_asap7
========================

Release 2.1 of vex_asap7 is the RTL of revision 2.1 (frozen at b01c5f7, two multiplier slices)
laid out with the flow of f6d692e. The record run, ``make signoff SIGNOFF_FLAGS=--record`` at
f6d692e, gave SIGNOFF PASS with full-load power at 6.485 mW against the locked goal of 6.56 mW
and release 2.0's 7.293 mW (11.1% less), and the release run of 0c3c116 rebuilt the same final
DEF (SHA-1 cb744ff). Release 2.0 is the release run of e10dd45 (final DEF 540939a).

The saving is 0.31 mW in the registers and 0.56 mW in the logic, against 0.06 mW more in the
clock network. The per-register gates of the scoreboard took the owner stages from 91.9 edges
a cycle with D equal to Q to 20.1 and the pending bits from 30.0 to 6.1, and the sequencer and
scoreboard from 0.259 to 0.126 mW. The first-beat gate took each slot's scalar field from 32.0
such edges a cycle to 8.0 and lane 0's side-band stages from 14.2 to 1.8. The holds cut the
scalar multiply (0.117 to 0.038 mW), the memory unit (0.293 to 0.214 mW), slice 1 (0.264 to
0.197 mW) and the accumulator read path (0.047 to 0.006 mW). Downsizing in the post-route
stage took the logic of both ALUs and of slice 0 down, and the super-low Vt share from 5.1% to
2.9%. The tracker's completion data still loads 24.0 unchanged values a cycle, since those are
the zeros after a pop that it must load (design review row H2).

Sign-off figures
----------------

The first table is the output of ``scripts/release_figures.py`` on the two sign-off reports, the
second gives the own scripts' figures of the same layouts.

====================================================  ===========  ===========
figure                                                release 2.0  release 2.1
====================================================  ===========  ===========
sign-off verdict                                      PASS         PASS
full-load power, mW                                   7.293        6.485
clock network, mW                                     1.115        1.179
registers, mW                                         2.348        2.034
combinational, mW                                     3.830        3.273
leakage, mW                                           0.0228       0.0146
setup slack, slow corner, func, ps                    +44.4        +18.0
setup slack, slow corner, shift, ps                   +4756.0      +4727.4
hold slack, fast corner, func, ps                     +10.9        +10.1
hold slack, fast corner, shift, ps                    +10.9        +10.1
mean clock arrival at the registers, slow corner, ps  243.0        247.9
mean clock arrival at the registers, fast corner, ps  129.5        133.8
clock skew over all registers, slow corner, ps        30.6         18.4
cells synthesized                                     25,272       25,397
cells placed, fill aside                              29,226       29,468
registers                                             4,629        4,635
wire length, um                                       169,077      171,346
====================================================  ===========  ===========

============================================  ===========  ===========  ========================
Own script                                    release 2.0  release 2.1  Bound
============================================  ===========  ===========  ========================
idle over full load                           12.9%        14.5%        at most 20%
partial load over full load                   28.0%        28.5%        at most 40%
port registers from their mean, SS / FF       17.3 / 9.6   8.9 / 6.8    at most 25 ps
flops behind clock gates                      97.8%        97.8%        at least 90%
SLVT share of cells, final netlist            5.1%         2.9%         at most 25%
clock gates                                   100          117
scan chains                                   5 x 579,     5 x 579,
                                              3 x 578      3 x 580
============================================  ===========  ===========  ========================

Power
-----

The tables are the output of ``scripts/power_compare.py`` on runs/power_analysis_vex_asap7.txt
(release 2.0, commit 65750ff) and runs/power_analysis_rev21_vex_asap7.txt (release 2.1, made by
``make power-analysis-vex_asap7`` on the record run's layout). Units with less than 5 uW on both
sides are left out.

Sign-off power by group, mW:

=============  ===========  ===========  ======
group          release 2.0  release 2.1  change
=============  ===========  ===========  ======
clock network  1.115        1.179        +5.7%
registers      2.348        2.034        -13.4%
combinational  3.830        3.273        -14.5%
total          7.293        6.485        -11.1%
=============  ===========  ===========  ======

Sign-off power by unit, mW, with cells:

===============================  ===========  ===========  ======  ============  ===========
unit                             release 2.0  release 2.1  change  cells before  cells after
===============================  ===========  ===========  ======  ============  ===========
slice 0 with lane and result     2.605        2.427        -0.178  5270          5233
clock network                    1.115        1.179        +0.064  421           512
bank words                       0.557        0.521        -0.036  2834          2828
ALU slot 1                       0.475        0.398        -0.077  1743          1646
accumulator                      0.405        0.367        -0.038  1705          1627
slot 1 registers                 0.387        0.341        -0.046  822           836
slot 0 registers                 0.297        0.243        -0.054  805           828
memory unit                      0.293        0.214        -0.079  3200          3200
slice 1 with lane and result     0.264        0.197        -0.067  5218          5151
sequencer and scoreboard         0.259        0.126        -0.133  976           1006
issue buffer                     0.142        0.131        -0.011  544           528
completion tracker               0.142        0.126        -0.016  1344          1347
scalar multiply                  0.117        0.038        -0.079  631           618
decode                           0.110        0.095        -0.015  319           291
scan tree                        0.051        0.056        +0.005  1506          1762
accumulator read                 0.047        0.006        -0.041  329           442
multiplier control (bank write)  0.010        0.009        -0.001  10            9
multiplier control               0.009        0.008        -0.001  16            16
ALU slot 0                       0.006        0.003        -0.003  1420          1481
===============================  ===========  ===========  ======  ============  ===========

Clock network by place in the tree, mW:

===========  ===========  ===========  ======
part         release 2.0  release 2.1  change
===========  ===========  ===========  ======
gates        0.070        0.081        +15.7%
above gates  0.328        0.484        +47.6%
below gate   0.717        0.614        -14.4%
===========  ===========  ===========  ======

Flow windows and the trace's register edges:

===============================  ===========  ===========  ======
figure                           release 2.0  release 2.1  change
===============================  ===========  ===========  ======
full load, mW                    7.280        6.492        -10.8%
idle, mW                         0.942        0.943        +0.1%
partial load, mW                 2.042        1.853        -9.3%
idle over full load              12.9%        14.5%
partial over full load           28.0%        28.5%
register edges, enabled a cycle  1375         1122         -18.4%
register edges, D = Q a cycle    965          734          -23.9%
register edges, D = Q share      70.2%        65.4%
register edges, D = Q clock mW   1.138        0.870        -23.6%
===============================  ===========  ===========  ======

Worst paths
-----------

From the sign-off command's timing reports of the record run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), slack in ns:

::

    setup, SS, func
    0.0180 u_mul.g_second.u_slice1.m3_sum[2]$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[58]$_DFF_P_
    0.0184 u_mul.g_second.u_slice1.m3_sum[2]$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[63]$_DFF_P_
    0.0194 u_mul.g_second.u_slice1.m3_sum[2]$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[47]$_DFF_P_
    hold, FF, func (shift the same)
    0.0101 u_sequencer.g_slot[0].operand_b_q[0]$_DFF_P_ -> u_sequencer.g_slot[0].ex_width_q[0]$_DFF_P_
    0.0108 u_sequencer.g_slot[1].ex_function_q[3]$_DFF_P_ -> u_sequencer.g_slot[1].ex_function_q[0]$_DFF_P_
    0.0111 u_mul.g_forward.g_slice[1].m1_forward_m3_q$_SDFF_PP0_ -> u_mul.g_lane[0].m3_side_q[16]$_DFF_P_

The worst setup path is slice 1's carry-propagate from M3 into AC, which no means touched;
downsizing spent the slack down to the flow's setup margin of 10 ps.

Notes
-----

- Hold at the fast corner fell from +10.9 ps to +10.1 ps. The post-route stage repairs hold to
  the flow's margin of 10 ps and, after downsizing, pads only the ends that miss it, so the
  0.9 ps that release 2.0 had above the margin is gone. Raising the margin would have cost
  hold buffers against a goal margin of 0.075 mW, and it was not tried.
- The clock network above the gates grew from 0.328 to 0.484 mW, with 17 more gates to reach
  and 91 more tree cells. The 1 GHz grade's coarser leaf clustering cost power here after the
  clock tree (6.833 to 6.882 mW, runs/power_flow_means.rst), so vex_asap7 keeps its tree, and
  the trunk was not studied further.
- Idle power did not fall (0.942 to 0.943 mW), since the idle window's power is mostly the
  clock trunk and the port-driven logic, so the idle share rose to 14.5%.
- Not run on this layout: the Vt swap trial, and further DRC window draws beyond the sign-off
  run's own.
