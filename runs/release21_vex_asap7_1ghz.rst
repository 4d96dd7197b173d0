Release 2.1 on vex_asap7_1ghz
=============================

Release 2.1 of vex_asap7_1ghz is the RTL of revision 2.1 (frozen at b01c5f7, two multiplier
slices) laid out at 1 GHz with the flow of f6d692e, in the outline and with the pins and
abstract of vex_asap7. The record run, ``make signoff SIGNOFF_FLAGS=--record`` at f6d692e,
gave SIGNOFF PASS with full-load power at 7.143 mW against the locked goal of 7.52 mW and
release 2.0's 8.356 mW (14.5% less), and the release run of 0c3c116 rebuilt the same final DEF
(SHA-1 c6f9ad8). Release 2.0 is the release run of e10dd45 (final DEF 34e0dce).

The grade saves more than vex_asap7 because its clock tree was rebuilt with leaves aimed at a
70 ps slew and clusters of up to 40 sinks, which took the clock network from 1.368 to
1.008 mW and 414 to 349 cells. The register gates and holds did what they did on vex_asap7:
the owner stages from 91.9 edges a cycle with D equal to Q to 20.1, the pending bits from 30.0
to 6.1, the slots' scalar fields from 32.0 to 8.0, lane 0's side-band stages from 14.2 to 1.8,
and the scalar multiply from 0.142 to 0.035 mW. Idle power fell by 31%, mostly in the tree.

Sign-off figures
----------------

The first table is the output of ``scripts/release_figures.py`` on the two sign-off reports, the
second gives the own scripts' figures of the same layouts.

====================================================  ===========  ===========
figure                                                release 2.0  release 2.1
====================================================  ===========  ===========
sign-off verdict                                      PASS         PASS
full-load power, mW                                   8.356        7.143
clock network, mW                                     1.368        1.008
registers, mW                                         2.620        2.234
combinational, mW                                     4.368        3.901
leakage, mW                                           0.0364       0.0290
setup slack, slow corner, func, ps                    +34.6        +22.0
setup slack, slow corner, shift, ps                   +4754.9      +4739.4
hold slack, fast corner, func, ps                     +10.4        +10.1
hold slack, fast corner, shift, ps                    +10.4        +10.1
mean clock arrival at the registers, slow corner, ps  270.9        225.9
mean clock arrival at the registers, fast corner, ps  142.7        122.1
clock skew over all registers, slow corner, ps        16.0         34.2
cells synthesized                                     25,605       25,849
cells placed, fill aside                              29,609       29,904
registers                                             4,629        4,635
wire length, um                                       172,174      174,999
====================================================  ===========  ===========

============================================  ===========  ============  ========================
Own script                                    release 2.0  release 2.1   Bound
============================================  ===========  ============  ========================
idle over full load                           14.2%        11.5%         at most 20%
partial load over full load                   29.4%        26.4%         at most 40%
port registers from their mean, SS / FF       8.8 / 7.4    22.8 / 11.4   at most 25 ps
flops behind clock gates                      97.8%        97.8%         at least 90%
SLVT share of cells, final netlist            9.0%         6.6%          at most 25%
1 GHz families, placed and routed             all met      all met       setup met
clock gates                                   100          117
============================================  ===========  ============  ========================

Power
-----

The tables are the output of ``scripts/power_compare.py`` on runs/power_analysis_vex_asap7_1ghz.txt
(release 2.0, commit 65750ff) and runs/power_analysis_rev21_vex_asap7_1ghz.txt (release 2.1, made by
``make power-analysis-vex_asap7_1ghz`` on the record run's layout). Units with less than 5 uW on both
sides are left out.

Sign-off power by group, mW:

=============  ===========  ===========  ======
group          release 2.0  release 2.1  change
=============  ===========  ===========  ======
clock network  1.368        1.008        -26.3%
registers      2.620        2.234        -14.7%
combinational  4.368        3.901        -10.7%
total          8.356        7.143        -14.5%
=============  ===========  ===========  ======

Sign-off power by unit, mW, with cells:

===============================  ===========  ===========  ======  ============  ===========
unit                             release 2.0  release 2.1  change  cells before  cells after
===============================  ===========  ===========  ======  ============  ===========
slice 0 with lane and result     2.883        2.739        -0.144  5291          5285
clock network                    1.368        1.008        -0.360  414           349
bank words                       0.628        0.627        -0.001  2858          2875
ALU slot 1                       0.547        0.524        -0.023  1847          1866
accumulator                      0.450        0.430        -0.020  1705          1745
slot 1 registers                 0.439        0.379        -0.060  821           845
memory unit                      0.381        0.251        -0.130  3231          3209
slot 0 registers                 0.342        0.273        -0.069  812           815
slice 1 with lane and result     0.305        0.227        -0.078  5194          5220
sequencer and scoreboard         0.291        0.137        -0.154  991           970
completion tracker               0.162        0.141        -0.021  1350          1339
issue buffer                     0.158        0.152        -0.006  531           547
scalar multiply                  0.142        0.035        -0.107  638           639
decode                           0.116        0.109        -0.007  310           310
scan tree                        0.060        0.077        +0.017  1702          1683
accumulator read                 0.054        0.007        -0.047  324           477
multiplier control               0.010        0.009        -0.001  16            16
multiplier control (bank write)  0.009        0.009        +0.000  9             8
ALU slot 0                       0.009        0.008        -0.001  1442          1574
===============================  ===========  ===========  ======  ============  ===========

Clock network by place in the tree, mW:

===========  ===========  ===========  ======
part         release 2.0  release 2.1  change
===========  ===========  ===========  ======
gates        0.081        0.091        +12.3%
above gates  0.429        0.327        -23.8%
below gate   0.858        0.592        -31.0%
===========  ===========  ===========  ======

Flow windows and the trace's register edges:

===============================  ===========  ===========  ======
figure                           release 2.0  release 2.1  change
===============================  ===========  ===========  ======
full load, mW                    8.340        7.127        -14.5%
idle, mW                         1.185        0.816        -31.1%
partial load, mW                 2.453        1.879        -23.4%
idle over full load              14.2%        11.4%
partial over full load           29.4%        26.4%
register edges, enabled a cycle  1375         1121         -18.5%
register edges, D = Q a cycle    965          734          -23.9%
register edges, D = Q share      70.2%        65.4%
register edges, D = Q clock mW   1.266        0.968        -23.5%
===============================  ===========  ===========  ======

Worst paths
-----------

From the sign-off command's timing reports of the record run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), slack in ns:

::

    setup, SS, func
    0.0220 u_mul.u_slice0.ac_product[45]$_DFF_P_ -> u_mul.accumulator_sum_q[13]$_SDFF_PP0_
    0.0226 u_mul.g_lane[0].ac_operation_q[9]$_DFF_P_ -> u_mul.accumulator_sum_q[8]$_SDFF_PP0_
    0.0235 u_mul.accumulator_carry_q[0]$_SDFF_PP0_ -> u_tracker.g_entry[0].data_q[31]$_DFFE_PP_
    hold, FF, func (shift the same)
    0.0101 u_mul.u_slice0.g_m3_carry[2].g_stored.stored$_DFF_P_ -> u_mul.u_slice0.m3_sum[4]$_DFF_P_
    0.0105 u_mul.g_second.u_slice1.g_m3_carry[2].g_stored.stored$_DFF_P_ -> u_mul.g_second.u_slice1.m3_sum[2]$_DFF_P_
    0.0113 u_mul.g_lane[0].in_b_q[5]$_DFF_P_ -> u_mul.g_lane[0].in_b_q[6]$_DFF_P_

The worst setup paths run into the accumulator, one of them from the lane's AC operation
field that now also selects the compressors' dot rows (``ac_dot``, ef7d391), and into the
tracker from the read path, and lie in the accumulator and accumulator_tracker
families, which met setup after placement and after routing.

Notes
-----

- Hold at the fast corner fell from +10.4 ps to +10.1 ps, for the reason given for vex_asap7:
  the post-route stage repairs hold to the flow's 10 ps margin.
- The port registers spread 22.8 ps from their mean at the slow corner, against 25 ps, where
  release 2.0 had 8.8 ps. The coarser leaf clusters put the port registers on fewer, longer
  leaves, and the post-route stage's port-clock repair runs on vex_sg13g2 only. The margin is
  thin, and a chip that counts on release 2.0's spread must read the new views.
- The insertion delay fell by 45 ps at the slow corner (mean register arrival 270.9 to
  225.9 ps), and the chip's tree must be balanced to the new latencies (integration notes,
  Changes from release 2.0).
- The ratios in the last power table are computed from the rounded window figures and can
  differ from the power-ratio script's by 0.1 point.
- Not run on this layout: the Vt swap trial, and further DRC window draws beyond the sign-off
  run's own.
