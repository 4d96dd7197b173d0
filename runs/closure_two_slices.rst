Closure at two slices on ASAP7
==============================

vex_asap7 moved from one multiplier slice to two, with the outline derived again at 52% of
the L (102.06 x 102.06 um, from 91.26 x 91.26 um). The first layout of the two-slice
netlist at commit 893e8be, with the slices placed side by side in the multiplier's
quarter, met every layout and timing check of the sign-off command at the first attempt,
so no second attempt was needed. vex_sg13g2 kept one slice and was laid out again from the
same RTL, with the same result as at one slice before.

Run
---

Both levels were built from synthesis to the final GDS with ``make final-<level>`` and
judged by the sign-off command with every check but the testbench, coverage, mutants,
gate-level simulation and the record (``--only``, out folders ``a7_layout`` and
``sg_layout``), because the testbench was being extended at the same time. The IHP run left
out the deck's DRC as well. Both verdicts were FAIL on the goals alone: the bench figures
were not measured in these runs, and the ASAP7 die-area goal still held the one-slice
outline. The feed points of the ASAP7 drop check were those of the old outline in this
run, so its drop figure is taken again in the whole sign-off.

The ASAP7 setup path that the second slice adds, the two-term accumulate into the 64-bit
carry-save accumulator, is not among the five worst paths at SS. The worst path is the
carry-propagate add of slice 0 into its AC register, as at one slice, and the ALU into the
banks follows within 6 ps.

::

  0.0368 u_mul.u_slice0.m3_sum[18]$_DFF_P_ -> u_mul.u_slice0.ac_product[63]$_DFF_P_
  0.0424 u_sequencer.g_slot[0].ex_width_q[0]$_DFF_P_ -> u_bank1.g_word[0].word_q[6]$_DFF_P_
  0.0432 u_mul.accumulator_carry_q[0]$_SDFF_PP0_ -> u_tracker.g_entry[6].data_q[23]$_DFFE_PP_

  hold, FF
  0.0111 u_mul.g_second.u_slice1.m3_sum[3]$_DFF_P_ -> u_mul.g_second.u_slice1.m3_sum[5]$_DFF_P_
  0.0113 u_mul.g_lane[1].ac_addend_q[1]$_DFF_P_ -> u_mul.g_lane[1].ac_addend_q[2]$_DFF_P_

Post-route repair
-----------------

The repair stage ran on both routed databases at the flow's routed extraction, with the
flow's margins (10 ps on ASAP7, 0.05 ns on IHP). On both levels it found hold below the
margin and added hold buffers. No slew, capacitance or fanout violation was found.

==========  =====================  =====================  ======================================
Level       Before (setup, hold)   After (setup, hold)    Changes
==========  =====================  =====================  ======================================
vex_asap7   +31.9 ps, +8.2 ps      +31.7 ps, +11.6 ps     428 cells added, 101 resized,
                                                          1,047 nets routed again
vex_sg13g2  +0.509 ns, +0.032 ns   +0.509 ns, +0.075 ns   278 cells added, 5 resized,
                                                          504 nets routed again
==========  =====================  =====================  ======================================

Figures
-------

Sign-off's figures of the repaired layouts, against the one-slice ASAP7 layout signed off
before (final sign-off at e4340e9):

==============================  ===============  ===============  ===============
Figure                          ASAP7, 1 slice   ASAP7, 2 slices  IHP, 1 slice
==============================  ===============  ===============  ===============
Setup slack, SS or slow         +33.8 ps         +36.8 ps         +0.436 ns
Hold slack, FF or fast          +9.5 ps          +11.1 ps         +0.082 ns
Clock skew                      15.2 ps          16.9 ps          177 ps
Port-register skew              7.3 ps           9.5 ps           89.8 ps
Insertion delay                 231 ps           226 ps           1.149 ns
Cell area                       3,292 um2        4,149 um2        539,833 um2
Placed cells                    21,572           27,676           35,370
Power                           6.57 mW          6.90 mW          35.49 mW
==============================  ===============  ===============  ===============

The DRC of the ASAP7 GDS passed on the 36 windows drawn, with 20,429 markers in rules
that stock blocks break too, which sign-off does not judge. LVS, routing, antenna (IHP),
grid, placement, electrical and clocks passed on both levels. The whole sign-off of both
levels, with the testbench checks, is recorded in signoff_vex_asap7.txt and
signoff_vex_sg13g2.txt.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 7fc8fef rebuilt both levels from
synthesis and gave SIGNOFF PASS on both, with the same figures as above; the flow repeats
its layout exactly at a fixed thread count (the ASAP7 DEF of a second build had the same
SHA-1). The own scripts then stopped at the clock-tree check on ASAP7::

  [ERROR STA-2204] get_property NULL is not an object.
  Error: clock_tree.tcl, 83 STA-2204

The script lists the drivers that the SPEF leaves unannotated and asks for each one's net.
The two-slice multiplier leaves carry outputs of some adder cells unconnected
(``_31788_/CON`` and 100 more), and a pin without a net broke the query. Such a pin has no
load, so it is now passed over like a driver without loads (commit 3d674d1, which also
puts the shared code into scripts/read_design.tcl). The remaining own scripts ran on the
record run's layouts with that fix, and all passed:

===========================================  ===================  ===================
Own script                                   vex_asap7            vex_sg13g2
===========================================  ===================  ===================
Port registers from the mean, slow / fast    9.5 / 8.2 ps         89.8 / 72.2 ps
Flops behind clock gates                     98.2%                98.0%
SLVT share                                   3.8%
Idle / partial over full load                12.9% / 27.1%        10.6% / 27.2%
Full load at the typical corner              6.89 mW              35.33 mW
64-bit accumulate at placement (named)       +52.3 ps
Floorplan, reset X, scan shift, views        pass                 pass
===========================================  ===================  ===================

Each bad input of these scripts still made its script fail.
