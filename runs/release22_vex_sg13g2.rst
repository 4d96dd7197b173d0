Release 2.2 on vex_sg13g2
=========================

Release 2.2 of vex_sg13g2 is the RTL of revision 2.2 (frozen at 02b3b8e, one multiplier slice)
laid out with the flow of 2d9f338. The record, ``signoff run --record`` at 2d9f338 on the checks
that give the recorded figures, passed each of them with full-load power at 32.130 mW against
the locked goal of 33.8 mW and release 2.1's 32.419 mW, and the release run of 2d9f338 rebuilt
the same final DEF (SHA-1 91cbbe4) and gave SIGNOFF PASS under the release bars. The clean release run of 1e51b24, with the same build but for the views' fix, rebuilt the same final DEF again and gave SIGNOFF PASS with every own script passing (runs/README.rst). Release 2.1 is
the release run of 0c3c116 (final DEF 17261d4).

The layout holds 68 logic groups on a checkerboard grid of 92.22 by 90.25 um pitch and six
register groups beside the decode, the sequencer, the tracker, the memory unit, the multiplier
and the ALUs: 914 spare cells and 294 tie pairs, 1,502 cells with the configuration pairs, or
4.0% of the 37,953 placed cells. Each logic group has four tie pairs, because a cell of this kit
may drive eight inputs at most, tie nets included; with one pair a group, synthesis had put 366
unnamed buffers on the tie nets. Every register lies within 85.68 um of every cell of a logic
group, against the 120 um of the plan, and each register group within 38.2 um of the middle of
its unit's cells. The spares draw 20.5 uW at full load, 16.1 uW of it in their six gates.

Two fixes came from sign-off runs of this level. The constrained check found seven scan inputs
untimed after the spare flops, whose gated clocks the timer took as constant; the constraints
now hold them unknown. The quick sign-off of the first layout with every constraint line then
failed the fanout limit (nine pins on one load entry's gate) and the port-register window
(386 ps against 300): the post-route stage had fed eight registers of that entry, 81 ps late
against its 80 ps trigger, each from the gate's output through a buffer of its own, which loaded
the single-drive gate and delayed its whole tree. The trigger is now 90 ps, inside the clock
plan's 100 ps window, and no register is fed so in this layout.

Sign-off figures
----------------

The first table is the output of ``scripts/release_figures.py`` on release 2.1's report and
the record's, the second gives the own scripts' figures of the same layouts.

====================================================  ===========  ===========
figure                                                release 2.1  release 2.2
====================================================  ===========  ===========
sign-off verdict                                      PASS         PASS
full-load power, mW                                   32.419       32.130
clock network, mW                                     3.976        4.081
registers, mW                                         13.915       13.899
combinational, mW                                     14.528       14.150
leakage, mW                                           0.0070       0.0071
setup slack, slow corner, func, ps                    +51.7        +52.3
setup slack, slow corner, shift, ps                   +18897.7     +18869.2
hold slack, fast corner, func, ps                     +80.3        +102.9
hold slack, fast corner, shift, ps                    +80.3        +102.9
mean clock arrival at the registers, slow corner, ps  1370.9       1453.2
mean clock arrival at the registers, fast corner, ps  560.7        585.3
clock skew over all registers, slow corner, ps        193.8        239.4
cells synthesized                                     30,446       31,940
cells placed, fill aside                              36,798       37,953
registers                                             3,841        3,865
wire length, um                                       1,994,994    1,972,994
====================================================  ===========  ===========

============================================  ===========  ===========  ========================
Own script                                    release 2.1  release 2.2  Bound
============================================  ===========  ===========  ========================
idle over full load                           8.6%         9.0%         at most 15%
partial load over full load                   25.2%        25.6%        at most 40%
port registers from their mean, slow / fast   71.0 / 34.6  90.4 / 46.7  at most 100 ps
flops behind clock gates, spares apart        98.0%        98.0%        at least 90%
clock gates, with the spares' six             98           104
scan flops, with the spares' 24               3,841        3,865
scan chains                                   7 x 480,     7 x 483,
                                              1 x 481      1 x 484
spare and tie-pair cells placed                            1,502, 4.0%  about 1%
worst register to every cell of a group                    85.68 um     at most 120 um
placed cells without and with the spares      36,798       36,451,
                                                           37,953
utilization of the L's rows, placed           59.5%        60.2%
============================================  ===========  ===========  ========================

Power
-----

The tables are the output of ``scripts/power_compare.py`` on runs/power_analysis_rev21_vex_sg13g2.txt
(release 2.1) and runs/power_analysis_rev22_vex_sg13g2.txt (release 2.2, made by ``make
power-analysis-vex_sg13g2`` on the record's sign-off report of the layout). Units with less than
5 uW on both sides are left out. The spare cells are a unit of their own, new in release 2.2.

Sign-off power by group, mW:

=================  ===========  ===========  ======
group              release 2.1  release 2.2  change
=================  ===========  ===========  ======
clock network      3.976        4.081        +2.6%
registers          13.915       13.899       -0.1%
combinational      14.528       14.150       -2.6%
fill, tap and tie  0.000        0.000
total              32.419       32.130       -0.9%
=================  ===========  ===========  ======

Sign-off power by unit, mW, with cells:

=========================================  ===========  ===========  ======  ============  ===========
unit                                       release 2.1  release 2.2  change  cells before  cells after
=========================================  ===========  ===========  ======  ============  ===========
slice 0 with lane and result               13.168       13.042       -0.126  8625          8640
clock network                              3.976        4.065        +0.089  906           904
bank words                                 3.779        3.717        -0.062  5432          5344
ALU slot 1                                 2.414        2.248        -0.166  3999          3673
slot 1 registers                           2.034        1.938        -0.096  1174          1163
slot 0 registers                           1.631        1.691        +0.060  1169          1159
accumulator                                1.196        1.174        -0.022  1337          1331
memory unit                                1.111        1.105        -0.006  4045          4110
issue buffer                               0.715        0.753        +0.038  430           476
completion tracker                         0.694        0.741        +0.047  1525          1770
decode                                     0.640        0.630        -0.010  405           397
sequencer and scoreboard                   0.597        0.587        -0.010  900           877
scalar multiply                            0.202        0.187        -0.015  492           476
multiplier control                         0.083        0.080        -0.003  26            25
slice 0 with lane and result (bank write)  0.048        0.021        -0.027  23            16
accumulator read                           0.047        0.047        +0.000  575           556
multiplier control (bank write)            0.041        0.042        +0.001  32            36
scan tree                                  0.033        0.032        -0.001  836           822
reset                                      0.008        0.008        +0.000  1             1
spare cells                                0.000        0.020        +0.020  0             1470
=========================================  ===========  ===========  ======  ============  ===========

Clock network by place in the tree, mW:

===========  ===========  ===========  ======
part         release 2.1  release 2.2  change
===========  ===========  ===========  ======
gates        0.474        0.491        +3.6%
above gates  0.751        0.842        +12.1%
below gate   2.751        2.748        -0.1%
===========  ===========  ===========  ======

Flow windows and the trace's register edges:

===============================  ===========  ===========  ======
figure                           release 2.1  release 2.2  change
===============================  ===========  ===========  ======
full load, mW                    32.364       32.066       -0.9%
idle, mW                         2.777        2.873        +3.5%
partial load, mW                 8.153        8.224        +0.9%
idle over full load              8.6%         9.0%
partial over full load           25.2%        25.6%
register edges, enabled a cycle  1072         1072         +0.0%
register edges, D = Q a cycle    705          705          +0.0%
register edges, D = Q share      65.7%        65.7%
register edges, D = Q clock mW   7.152        7.091        -0.9%
===============================  ===========  ===========  ======

Worst paths
-----------

From the sign-off command's timing reports of the record (``timing/func/slow_1p08V_125C/setup.rpt``,
``timing/func/fast_1p32V_m40C/hold.rpt`` and ``timing/shift/fast_1p32V_m40C/hold.rpt``), slack in ns:

::

    setup, slow_1p08V_125C, func
    0.0523 u_sequencer.g_slot[1].ex_width_q[1]$_DFF_P_ -> u_bank3.g_word[0].word_q[1]$_DFF_P_
    0.0633 u_sequencer.g_slot[0].ex_width_q[0]$_DFF_P_ -> u_bank3.g_word[7].word_q[0]$_DFF_P_
    0.0767 u_sequencer.g_slot[1].ex_width_q[1]$_DFF_P_ -> u_bank3.g_word[2].word_q[1]$_DFF_P_
    hold, fast_1p32V_m40C, func
    0.1029 issue_op[28] -> u_issue_buffer.g_entry[1].op_q[28]$_DFF_P_
    0.1042 issue_op[1] -> u_issue_buffer.g_entry[0].op_q[1]$_DFF_P_
    0.1043 issue_op[29] -> u_issue_buffer.g_entry[1].op_q[29]$_DFF_P_
    hold, fast_1p32V_m40C, shift
    0.1029 issue_op[28] -> u_issue_buffer.g_entry[1].op_q[28]$_DFF_P_

Notes
-----

- Setup rose from +51.7 to +52.3 ps and hold from +80.3 to +102.9 ps.
- The mean clock arrival grew from 1.371 to 1.453 ns at the slow corner and the skew over all
  registers from 194 to 239 ps, with six more gates among the sinks and the fixed groups in the
  rows. A clock trial on this layout's placement traced the growth to the six spare gates
  among the sinks: without them the tree step's tree came out 183 ps shorter in the mean,
  shorter than release 2.1's (clock_trial).
- The IHP deck's density rules were not run, and the release run left out the extra rules as
  the sign-off command does for a release of over 10,000 cells. The whole record run at 3bbd87a
  ran them on the same final DEF, and its DRC check passed (signoff_vex_sg13g2.txt).
