Release 2.2 on vex_asap7
========================

Release 2.2 of vex_asap7 is the RTL of revision 2.2 (frozen at 02b3b8e, two multiplier slices)
laid out with the flow of 2d9f338. The record, ``signoff run --record`` at 2d9f338 on the
checks that give the recorded figures, passed each of them with full-load power at 6.480 mW
against the locked goal of 6.56 mW and release 2.1's 6.485 mW, and the release run of 2d9f338
rebuilt the same final DEF (SHA-1 913e5cf) and gave SIGNOFF PASS under the release bars. The clean release run of 1e51b24, with the same build but for the views' fix, rebuilt the same final DEF again and gave SIGNOFF PASS with every own script passing (runs/README.rst). Release 2.1 is the release run
of 0c3c116 (final DEF cb744ff).

The layout holds 33 logic groups on a checkerboard grid of 12.24 by 12.32 um pitch and four
register groups beside the decode, the sequencer, the tracker and the memory unit: 449 spare
cells and 53 tie pairs, 555 cells with the sixteen configuration pairs, or 1.9% of the 29,830
placed cells. Every register lies within 12.69 um of every cell of a logic group, against the
15 um of the plan, and each register group within 1.9 um of the middle of its unit's cells
(floorplan check). The spares draw 1.3 uW at full load, almost all of it in the clock pins of
their four gates, so the clocked trial of review row J3 found them far inside the 25 uW that
the plan allowed, and the register groups stayed at four. Against release 2.1 the whole level
draws 5 uW less: the clock network fell by 0.08 mW with a tree rebuilt round the fixed groups,
and the logic rose by 0.06 mW, most of it in slice 0 and the issue buffer.

Three constraint lines in every mode hold inner pins unknown for the timer (integration notes,
Spare cells and metal-only changes): the spare gates' clock outputs, without which the scan
inputs after the spare flops were untimed, and the configuration ties with their loads, so that
the paths that a metal change turns on are repaired now. The first sign-off of a layout with spares, before these lines, read 6.349 mW (``--only
power,slack,electrical,clocks`` on the layout of 6305ee1), and the record 6.480 mW. The repair
of the tracker's select paths, which the second line brings into view, is the likely part of
the difference; the two were not separated.

Sign-off figures
----------------

The first table is the output of ``scripts/release_figures.py`` on release 2.1's report and
the record's, the second gives the own scripts' figures of the same layouts.

====================================================  ===========  ===========
figure                                                release 2.1  release 2.2
====================================================  ===========  ===========
sign-off verdict                                      PASS         PASS
full-load power, mW                                   6.485        6.480
clock network, mW                                     1.179        1.096
registers, mW                                         2.034        2.056
combinational, mW                                     3.273        3.328
leakage, mW                                           0.0146       0.0169
setup slack, slow corner, func, ps                    +18.0        +16.4
setup slack, slow corner, shift, ps                   +4727.4      +4722.1
hold slack, fast corner, func, ps                     +10.1        +10.8
hold slack, fast corner, shift, ps                    +10.1        +10.8
mean clock arrival at the registers, slow corner, ps  247.9        281.2
mean clock arrival at the registers, fast corner, ps  133.8        148.3
clock skew over all registers, slow corner, ps        18.4         21.8
cells synthesized                                     25,397       26,116
cells placed, fill aside                              29,468       29,830
registers                                             4,635        4,651
wire length, um                                       171,346      174,048
====================================================  ===========  ===========

============================================  ===========  ===========  ========================
Own script                                    release 2.1  release 2.2  Bound
============================================  ===========  ===========  ========================
idle over full load                           14.5%        14.2%        at most 20%
partial load over full load                   28.5%        28.3%        at most 40%
port registers from their mean, SS / FF       8.9 / 6.8    12.1 / 5.1   at most 25 ps
flops behind clock gates, spares apart        97.8%        97.8%        at least 90%
SLVT share of cells, final netlist            2.9%         3.3%         at most 25%
clock gates, with the spares' four            117          121
scan flops, with the spares' 16               4,635        4,651
scan chains                                   5 x 579,     5 x 581,
                                              3 x 580      3 x 582
spare and tie-pair cells placed                            555 (1.9%)   about 1%
worst register to every cell of a group                    12.69 um     at most 15 um
placed cells without and with the spares      29,468       29,275,
                                                           29,830
utilization of the L's rows, placed           56.5%        56.9%
============================================  ===========  ===========  ========================

Power
-----

The tables are the output of ``scripts/power_compare.py`` on runs/power_analysis_rev21_vex_asap7.txt
(release 2.1) and runs/power_analysis_rev22_vex_asap7.txt (release 2.2, made by ``make
power-analysis-vex_asap7`` on the record's sign-off report of the layout). Units with less than
5 uW on both sides are left out, the spare cells among them (the unit table of runs/power_analysis_rev22_vex_asap7.txt gives
them 0.001 mW over 523 cells, nearly all of it in their four gates' clock pins).

Sign-off power by group, mW:

=================  ===========  ===========  ======
group              release 2.1  release 2.2  change
=================  ===========  ===========  ======
clock network      1.179        1.096        -7.0%
registers          2.034        2.056        +1.1%
combinational      3.273        3.328        +1.7%
fill, tap and tie  0.000        0.000
total              6.485        6.480        -0.1%
=================  ===========  ===========  ======

Sign-off power by unit, mW, with cells:

===============================  ===========  ===========  ======  ============  ===========
unit                             release 2.1  release 2.2  change  cells before  cells after
===============================  ===========  ===========  ======  ============  ===========
slice 0 with lane and result     2.427        2.469        +0.042  5233          5242
clock network                    1.179        1.095        -0.084  512           451
bank words                       0.521        0.519        -0.002  2828          2807
ALU slot 1                       0.398        0.387        -0.011  1646          1613
accumulator                      0.367        0.361        -0.006  1627          1643
slot 1 registers                 0.341        0.352        +0.011  836           814
slot 0 registers                 0.243        0.249        +0.006  828           796
memory unit                      0.214        0.224        +0.010  3200          3159
slice 1 with lane and result     0.197        0.203        +0.006  5151          5180
issue buffer                     0.131        0.149        +0.018  528           575
completion tracker               0.126        0.131        +0.005  1347          1362
sequencer and scoreboard         0.126        0.128        +0.002  1006          973
decode                           0.095        0.097        +0.002  291           284
scan tree                        0.056        0.055        -0.001  1762          1686
scalar multiply                  0.038        0.030        -0.008  618           643
multiplier control (bank write)  0.009        0.009        +0.000  9             11
multiplier control               0.008        0.008        +0.000  16            16
accumulator read                 0.006        0.007        +0.001  442           453
===============================  ===========  ===========  ======  ============  ===========

Clock network by place in the tree, mW:

===========  ===========  ===========  ======
part         release 2.1  release 2.2  change
===========  ===========  ===========  ======
gates        0.081        0.078        -3.7%
above gates  0.484        0.427        -11.8%
below gate   0.614        0.592        -3.6%
===========  ===========  ===========  ======

Flow windows and the trace's register edges:

===============================  ===========  ===========  ======
figure                           release 2.1  release 2.2  change
===============================  ===========  ===========  ======
full load, mW                    6.492        6.488        -0.1%
idle, mW                         0.943        0.920        -2.4%
partial load, mW                 1.853        1.838        -0.8%
idle over full load              14.5%        14.2%
partial over full load           28.5%        28.3%
register edges, enabled a cycle  1122         1122         +0.0%
register edges, D = Q a cycle    734          734          +0.0%
register edges, D = Q share      65.4%        65.4%
register edges, D = Q clock mW   0.870        0.874        +0.5%
===============================  ===========  ===========  ======

Worst paths
-----------

From the sign-off command's timing reports of the record (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``), slack in ns:

::

    setup, SS, func
    0.0164 u_mul.g_second.u_slice1.m3_sum[2]$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[47]$_DFF_P_
    0.0224 u_sequencer.g_slot[1].operand_b_q[0]$_DFF_P_ -> u_bank2.g_word[5].word_q[2]$_DFF_P_
    0.0235 u_sequencer.g_slot[1].operand_b_q[16]$_DFF_P_ -> u_bank2.g_word[7].word_q[30]$_DFF_P_
    hold, FF, func
    0.0108 u_tracker.g_entry[7].data_q[12]$_DFFE_PP_ -> u_sequencer.owner_stage_q[8]$_SDFF_PP0_
    0.0109 u_mul.u_slice0.m3_sum[4]$_DFF_P_ -> u_mul.u_slice0.g_m3_carry[4].g_stored.stored$_DFF_P_
    0.0110 u_mul.g_lane[0].ac_addend_q[0]$_DFF_P_ -> u_mul.g_lane[0].ac_addend_q[5]$_DFF_P_
    hold, FF, shift
    0.0108 u_tracker.g_entry[7].data_q[12]$_DFFE_PP_ -> u_sequencer.owner_stage_q[8]$_SDFF_PP0_

Notes
-----

- Setup after downsizing fell from +18.0 to +16.4 ps on slice 1's carry-propagate into AC,
  the worst path of release 2.1 too. Downsizing spends slack down to the post-route stage's
  10 ps margin on its own extraction, so the sign-off figure lands a few ps above it as the
  layout moves. Hold rose from +10.1 to +10.8 ps.
- The mean clock arrival grew from 247.9 to 281.2 ps at the slow corner and the skew over all
  registers from 18.4 to 21.8 ps, with four more gates among the sinks and the fixed groups in
  the rows. A clock trial on this layout's placement traced the growth to the four spare
  gates among the sinks: without them the tree step's tree came out 40.5 ps shorter in the
  mean, shorter than release 2.1's (clock_trial). Why the tree step builds a weaker root with
  them is not in its report.
- Ten DRC window draws on this layout checked 93 of the 96 windows with shapes (drc_windows).
