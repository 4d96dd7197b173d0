Release 2.1 on vex_sg13g2
=========================

Release 2.1 of vex_sg13g2 is the RTL of revision 2.1 (frozen at b01c5f7, one multiplier slice)
laid out with the flow of f6d692e. The record run, ``make signoff SIGNOFF_FLAGS=--record`` at
f6d692e, gave SIGNOFF PASS with full-load power at 32.419 mW against the locked goal of
33.8 mW and release 2.0's 36.810 mW (11.9% less), and the release run of 0c3c116 rebuilt the
same final DEF (SHA-1 17261d4). Release 2.0 is the release run of e10dd45 (final DEF dd03c96).

Every group fell: the registers by 2.52 mW, the logic by 1.11 mW and the clock network by
0.76 mW. A register clock edge costs 54 fJ here, so the register gates carry most of it: the
owner stages went from 91.9 edges a cycle with D equal to Q to 20.1, the pending bits from
30.0 to 6.1, the slots' scalar fields from 32.0 to 8.0 and lane 0's side-band stages from
14.2 to 1.8, and the sequencer and scoreboard from 1.305 to 0.597 mW. The holds cut the
accumulator (1.723 to 1.196 mW), the memory unit (1.559 to 1.111 mW), the scalar multiply
(0.503 to 0.202 mW) and the accumulator read path (0.167 to 0.047 mW). Downsizing took ALU
slot 1 from 2.990 to 2.414 mW. The clock tree, built from cells of drive 2 to 8 (design review
row H4), took the trunk above the gates from 1.024 to 0.751 mW.

The tree was taken after a build of the same RTL with the released tree (548a898, 32.604 mW,
setup +54.7 ps, port registers within the window) and one with the new tree on its own branch
(32.419 mW). With downsizing applied, the path from ``tcm_req_ready`` kept +356 ps at
sign-off's slow corner on sign-off's extraction, against the post-route stage's 50 ps margin,
with the worst at the memory unit's port gate, and the port registers came within 71.0 ps of
their mean, against 100 ps. Builds of the RTL with only the first-beat gate and the
accumulator hold missed the window with either tree (107.2 ps with the released tree, 103.5 ps
with the new one, runs/power_flow_means.rst), on port registers of the memory unit that came up
to 96 ps early, so the post-route stage now gives each leaf of such early port registers one
buffer of delay (3399194, 548a898). On the record run's layout it delayed three leaves with seven
port registers.

Sign-off figures
----------------

The first table is the output of ``scripts/release_figures.py`` on the two sign-off reports, the
second gives the own scripts' figures of the same layouts.

====================================================  ===========  ===========
figure                                                release 2.0  release 2.1
====================================================  ===========  ===========
sign-off verdict                                      PASS         PASS
full-load power, mW                                   36.810       32.419
clock network, mW                                     4.734        3.976
registers, mW                                         16.438       13.915
combinational, mW                                     15.638       14.528
leakage, mW                                           0.0073       0.0070
setup slack, slow corner, func, ps                    +348.5       +51.7
setup slack, slow corner, shift, ps                   +18862.5     +18897.7
hold slack, fast corner, func, ps                     +21.4        +80.3
hold slack, fast corner, shift, ps                    +21.4        +80.3
mean clock arrival at the registers, slow corner, ps  1163.8       1370.9
mean clock arrival at the registers, fast corner, ps  541.1        560.7
clock skew over all registers, slow corner, ps        274.3        193.8
cells synthesized                                     29,605       30,446
cells placed, fill aside                              35,918       36,798
registers                                             3,837        3,841
wire length, um                                       1,939,677    1,994,994
====================================================  ===========  ===========

============================================  ===========  ============  ========================
Own script                                    release 2.0  release 2.1   Bound
============================================  ===========  ============  ========================
idle over full load                           10.2%        8.6%          at most 15%
partial load over full load                   27.5%        25.2%         at most 40%
port registers from their mean, slow / fast   85.5 / 49.9  71.0 / 34.6   at most 100 ps
flops behind clock gates                      98.0%        98.0%         at least 90%
path from tcm_req_ready, slow corner                       +356 ps       at least 50 ps (H4)
clock gates                                   85           98
scan chains                                   5 x 480,     7 x 480,
                                              3 x 479      1 x 481
============================================  ===========  ============  ========================

Power
-----

The tables are the output of ``scripts/power_compare.py`` on runs/power_analysis_vex_sg13g2.txt
(release 2.0, commit 65750ff) and runs/power_analysis_rev21_vex_sg13g2.txt (release 2.1, made by
``make power-analysis-vex_sg13g2`` on the record run's layout). Units with less than 5 uW on both
sides are left out.

Sign-off power by group, mW:

=============  ===========  ===========  ======
group          release 2.0  release 2.1  change
=============  ===========  ===========  ======
clock network  4.734        3.976        -16.0%
registers      16.438       13.915       -15.3%
combinational  15.638       14.528       -7.1%
total          36.810       32.419       -11.9%
=============  ===========  ===========  ======

Sign-off power by unit, mW, with cells:

=========================================  ===========  ===========  ======  ============  ===========
unit                                       release 2.0  release 2.1  change  cells before  cells after
=========================================  ===========  ===========  ======  ============  ===========
slice 0 with lane and result               13.325       13.168       -0.157  8523          8625
clock network                              4.734        3.976        -0.758  891           906
bank words                                 3.940        3.779        -0.161  5362          5432
ALU slot 1                                 2.990        2.414        -0.576  4000          3999
slot 1 registers                           2.217        2.034        -0.183  1151          1174
slot 0 registers                           1.969        1.631        -0.338  1157          1169
accumulator                                1.723        1.196        -0.527  1400          1337
memory unit                                1.559        1.111        -0.448  3874          4045
sequencer and scoreboard                   1.305        0.597        -0.708  843           900
completion tracker                         0.845        0.694        -0.151  1583          1525
issue buffer                               0.703        0.715        +0.012  403           430
decode                                     0.640        0.640        +0.000  395           405
scalar multiply                            0.503        0.202        -0.301  413           492
accumulator read                           0.167        0.047        -0.120  416           575
multiplier control                         0.076        0.083        +0.007  25            26
multiplier control (bank write)            0.049        0.041        -0.008  37            32
scan tree                                  0.033        0.033        +0.000  806           836
slice 0 with lane and result (bank write)  0.023        0.048        +0.025  13            23
reset                                      0.009        0.008        -0.001  1             1
=========================================  ===========  ===========  ======  ============  ===========

Clock network by place in the tree, mW:

===========  ===========  ===========  ======
part         release 2.0  release 2.1  change
===========  ===========  ===========  ======
gates        0.433        0.474        +9.5%
above gates  1.024        0.751        -26.7%
below gate   3.278        2.751        -16.1%
===========  ===========  ===========  ======

Flow windows and the trace's register edges:

===============================  ===========  ===========  ======
figure                           release 2.0  release 2.1  change
===============================  ===========  ===========  ======
full load, mW                    36.482       32.364       -11.3%
idle, mW                         3.734        2.777        -25.6%
partial load, mW                 10.015       8.153        -18.6%
idle over full load              10.2%        8.6%
partial over full load           27.5%        25.2%
register edges, enabled a cycle  1301         1072         -17.6%
register edges, D = Q a cycle    935          705          -24.6%
register edges, D = Q share      71.9%        65.7%
register edges, D = Q clock mW   9.016        7.152        -20.7%
===============================  ===========  ===========  ======

Worst paths
-----------

From the sign-off command's timing reports of the record run
(``timing/func/slow_1p08V_125C/setup.rpt`` and ``timing/func/fast_1p32V_m40C/hold.rpt``), slack
in ns:

::

    setup, slow, func
    0.0517 u_sequencer.g_slot[1].ex_width_q[0]$_DFF_P_ -> u_bank1.g_word[1].word_q[5]$_DFF_P_
    0.0568 u_sequencer.g_slot[1].ex_width_q[0]$_DFF_P_ -> u_bank1.g_word[7].word_q[6]$_DFF_P_
    0.0611 u_sequencer.g_slot[1].rd_beat_q[1]$_DFF_P_ -> u_mul.g_lane[0].m1_addend_q[23]$_DFF_P_
    hold, fast, func (shift the same)
    0.0803 issue_scalar[9] -> u_issue_buffer.g_entry[0].scalar_q[9]$_DFF_P_
    0.0812 issue_scalar[27] -> u_issue_buffer.g_entry[0].scalar_q[27]$_DFF_P_
    0.0814 issue_scalar[5] -> u_issue_buffer.g_entry[0].scalar_q[5]$_DFF_P_

The worst setup path is slot 1's ALU write into the bank, which downsizing brought to the
post-route stage's 50 ps margin. The path from ``tcm_req_ready`` into the memory unit's port
gate reads +356 ps at the same corner (sign-off's timing script with one
``report_checks -from`` added, run outside the sign-off command on its extraction).

Notes
-----

- Setup slack fell from +348 ps to +51.7 ps by design: downsizing spends the slack down to the
  post-route stage's 50 ps margin at sign-off's corner scale (design review rows G2 and H4).
- The insertion delay grew by 207 ps at the slow corner (mean register arrival 1.164 to
  1.371 ns), since the trunk now has no drive-16 cells. The chip's tree must be balanced to
  the new latencies (integration notes, Changes from release 2.0).
- Hold rose from +21.4 ps to +80.3 ps, now on the ``issue_scalar`` inputs.
- The ratios in the last power table are computed from the rounded window figures and can
  differ from the power-ratio script's by 0.1 point.
- Not run on this layout: the slow-corner leakage (IHP has one Vt), and the IHP deck's density
  and extra rules, as in release 2.0.
