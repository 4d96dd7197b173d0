Release 2.2 on vex_asap7_1ghz
=============================

Release 2.2 of vex_asap7_1ghz, the 1 GHz grade of vex_asap7, is the RTL of revision 2.2 (frozen
at 02b3b8e, two multiplier slices) laid out with the flow of 2d9f338, with the outline, pins,
spare grid and register groups of vex_asap7. The record, ``signoff run --record`` at 2d9f338 on
the checks that give the recorded figures, passed each of them with full-load power at 7.166 mW
against the locked goal of 7.52 mW and release 2.1's 7.143 mW, and the release run of 2d9f338
rebuilt the same final DEF (SHA-1 aadab57) and gave SIGNOFF PASS under the release bars, run again alone in the same clone after
the out-of-memory killer had stopped the first run of this level's sign-off. The clean release run of 1e51b24, with the same build but for the views' fix, rebuilt the same final DEF again and gave SIGNOFF PASS with every own script passing (runs/README.rst). Release 2.1 is the release run
of 0c3c116 (final DEF c6f9ad8).

The spares are those of vex_asap7: 449 spare cells and 53 tie pairs, 555 cells with the
configuration pairs, or 1.8% of the 30,404 placed cells, with every register within 12.69 um of
every cell of a logic group and each register group within 1.5 um of the middle of its unit.
The spares draw 1.4 uW at full load. The level draws 23 uW more than in release 2.1, within the
layout's own spread.

Sign-off figures
----------------

The first table is the output of ``scripts/release_figures.py`` on release 2.1's report and
the record's, the second gives the own scripts' figures of the same layouts.

====================================================  ===========  ===========
figure                                                release 2.1  release 2.2
====================================================  ===========  ===========
sign-off verdict                                      PASS         PASS
full-load power, mW                                   7.143        7.166
clock network, mW                                     1.008        1.011
registers, mW                                         2.234        2.246
combinational, mW                                     3.901        3.910
leakage, mW                                           0.0290       0.0308
setup slack, slow corner, func, ps                    +22.0        +19.0
setup slack, slow corner, shift, ps                   +4739.4      +4719.6
hold slack, fast corner, func, ps                     +10.1        +9.9
hold slack, fast corner, shift, ps                    +10.1        +9.9
mean clock arrival at the registers, slow corner, ps  225.9        235.9
mean clock arrival at the registers, fast corner, ps  122.1        126.2
clock skew over all registers, slow corner, ps        34.2         35.6
cells synthesized                                     25,849       26,342
cells placed, fill aside                              29,904       30,404
registers                                             4,635        4,651
wire length, um                                       174,999      174,297
====================================================  ===========  ===========

============================================  ===========  ===========  ========================
Own script                                    release 2.1  release 2.2  Bound
============================================  ===========  ===========  ========================
idle over full load                           11.5%        11.9%        at most 20%
partial load over full load                   26.4%        26.7%        at most 40%
port registers from their mean, SS / FF       22.8 / 11.4  16.1 / 9.7   at most 25 ps
flops behind clock gates, spares apart        97.8%        97.8%        at least 90%
SLVT share of cells, final netlist            6.6%         7.3%         at most 25%
clock gates, with the spares' four            117          121
scan flops, with the spares' 16               4,635        4,651
scan chains                                   5 x 579,     5 x 581,
                                              3 x 580      3 x 582
spare and tie-pair cells placed                            555 (1.8%)   about 1%
worst register to every cell of a group                    12.69 um     at most 15 um
placed cells without and with the spares      29,904       29,849,
                                                           30,404
utilization of the L's rows, placed           57.0%        57.6%
============================================  ===========  ===========  ========================

Power
-----

The power analysis by unit was not made for this level (Notes). The sign-off groups are in the
first table: the clock network drew 1.011 mW (1.008), the registers 2.246 mW (2.234) and the
logic 3.910 mW (3.901), and the spares 1.4 uW, from the sign-off command's power of each
instance.

Worst paths
-----------

From the sign-off command's timing reports of the record (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``), slack in ns:

::

    setup, SS, func
    0.0190 u_mul.g_second.u_slice1.g_m3_carry[28].g_stored.stored$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[63]$_DFF_P_
    0.0200 u_mul.u_slice0.ac_product[47]$_DFF_P_ -> u_mul.accumulator_sum_q[29]$_SDFF_PP0_
    0.0238 u_mul.u_slice0.ac_product[31]$_DFF_P_ -> u_mul.accumulator_sum_q[16]$_SDFF_PP0_
    hold, FF, func
    0.0099 u_sequencer.g_slot[1].rd_vd_q[0]$_DFF_P_ -> u_sequencer.g_slot[0].rd_read_a_q[2]$_DFF_P_
    0.0112 u_mul.g_second.u_slice1.g_m3_carry[4].g_stored.stored$_DFF_P_ -> u_mul.g_second.u_slice1.m3_sum[4]$_DFF_P_
    0.0116 u_sequencer.g_slot[1].operand_b_q[16]$_DFF_P_ -> u_sequencer.g_slot[1].operand_b_q[24]$_DFF_P_
    hold, FF, shift
    0.0099 u_sequencer.g_slot[1].rd_vd_q[0]$_DFF_P_ -> u_sequencer.g_slot[0].rd_read_a_q[2]$_DFF_P_

Notes
-----

- Setup after downsizing fell from +22.0 to +19.0 ps and hold from +10.1 to +9.9 ps. The
  post-route stage recovers power to its 10 ps setup margin and repairs hold to its 10 ps
  margin on its own extraction, and sign-off reads hold 0.1 ps under that margin here. Raising
  the margin would cost hold buffers against a goal that the level meets by 0.35 mW, and it
  was not tried.
- The mean clock arrival grew from 225.9 to 235.9 ps at the slow corner.
- The power analysis of this level was stopped to free memory for the release run of 2d9f338.
  It was made later on the layout of the release run of 1e51b24, the same final DEF
  (power_analysis_rev22_vex_asap7_1ghz.txt): the spares draw 1 uW of the 7.166 mW.
- Ten DRC window draws on this layout checked 92 of the 96 windows with shapes (drc_windows).
