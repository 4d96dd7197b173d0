Closure of the 1 GHz grade on ASAP7
===================================

vex_asap7_1ghz was built from the frozen RTL at two slices with the flow settings, guides and
hooks of vex_asap7, and with constraints at a func period of 1.000 ns. The first attempt met
every check of the sign-off command, so no second attempt was needed and no lever of the
closure plan beyond what synthesis and the flow's repair do at the new period was applied
(floorplan document, Speed grade at 1 GHz).

Run
---

``make final-vex_asap7_1ghz`` at commit 53fce72 synthesized the netlist at 1.000 ns and laid
it out from the floorplan to the final GDS, with the post-route repair. The sign-off command
then judged it, first without the testbench checks (``--only``, out folder
``vex_asap7_1ghz.t1``), then whole (``vex_asap7_1ghz.full``, which failed on the record
alone, since the level had no row yet), and then with ``--record`` in the working checkout
at 8e5eb26, where it gave SIGNOFF PASS (signoff_vex_asap7_1ghz.txt). The flow, constraints,
RTL and sign-off configuration were the same at both commits.

=====================================  ===================  ==================
Figure                                 vex_asap7 (900 MHz)  vex_asap7_1ghz
=====================================  ===================  ==================
Cells at synthesis                     24,141               24,560
Cell area with scan flops              3,813 um2            3,844 um2
Starting utilization of the L          51.7%                52.1%
SLVT at synthesis                      8.3%                 14.1%
Synthesis estimate, ideal clocks       -22.7 ps             -135.1 ps
Post-route repair                      428 added,           435 added,
                                       101 resized          63 resized
Setup, SS, func (sign-off)             +36.8 ps             +39.3 ps
Hold, FF, func and shift (sign-off)    +11.1 ps             +10.8 ps
SLVT on the final netlist              3.8%                 9.1%
Sign-off power, typical corner         6.90 mW              7.89 mW
=====================================  ===================  ==================

The 900 MHz figures are from the record run of 7fc8fef, except the synthesis estimate, which
is from the synthesis log of the same netlist. The synthesis estimate counts ideal clocks and
wires by fan-out, before any repair, and is given only to compare the two netlists.

Worst paths before and after
----------------------------

Before: the released vex_asap7 at 1.111 ns, sign-off extraction, SS, func
(``signoff run signoff/vex_asap7.toml --only timing``, out folder ``vex_asap7.timing``, on a
build of the released layout whose final DEF had the release's SHA-1, 9f59c2c). Taken at
1.000 ns, each of these paths would lose 111 ps.

::

  0.0368 u_mul.u_slice0.m3_sum[18]$_DFF_P_ -> u_mul.u_slice0.ac_product[63]$_DFF_P_
  0.0424 u_sequencer.g_slot[0].ex_width_q[0]$_DFF_P_ -> u_bank1.g_word[0].word_q[6]$_DFF_P_
  0.0432 u_mul.accumulator_carry_q[0]$_SDFF_PP0_ -> u_tracker.g_entry[6].data_q[23]$_DFFE_PP_
  0.0434 u_mul.g_second.u_slice1.m3_sum[18]$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[63]$_DFF_P_

After: vex_asap7_1ghz at 1.000 ns, sign-off extraction, SS, func (record run).

::

  0.0393 u_mul.g_second.u_slice1.m3_sum[3]$_DFF_P_ -> u_mul.g_second.u_slice1.ac_product[31]$_DFF_P_
  0.0424 u_mul.g_lane[0].ac_side_q[13]$_DFF_P_ -> u_mul.accumulator_sum_q[7]$_SDFF_PP0_
  0.0429 u_mul.g_lane[0].ac_side_q[12]$_DFF_P_ -> u_mul.accumulator_sum_q[56]$_SDFF_PP0_

  hold, FF, shift
  0.0108 u_mul.u_slice0.m3_sum[3]$_DFF_P_ -> u_mul.u_slice0.g_m3_carry[2].g_stored.stored$_SDFF_PP0_
  0.0108 u_issue_buffer.read_pointer_q$_SDFF_PP0_ -> u_issue_buffer.ready_q$_SDFF_PP0_
  0.0109 u_mul.g_lane[1].in_b_q[31]$_SDFF_PP0_ -> u_mul.g_lane[1].in_b_q[21]$_SDFF_PP0_

The families of the plan, each timed by name with propagated clocks after placement with its
tree and after routing, are tabled in the floorplan document. At 1.000 ns every family and
every unregistered input met setup at both stages. The worst after placement was the lane
results into the bank words (+21.1 ps), and the worst after routing the two-term accumulate
of slice 1 (+39.3 ps). The family paths failed in eight families when the routed layout was
timed at 0.930 ns (``make family-paths-bad-input``).

Flops
-----

Synthesis at the new period and the repair gave 94 of the 4,416 flops another Vt than in the
released netlist: 62 faster (38 regular to low, 21 low to super-low, 3 regular to super-low)
and 32 slower. The flow's constraints leave scan_en free, so the hold repair saw the chain
hops, and sign-off hold at FF in shift is +10.8 ps. Slice 1's m3_sum register, the worst hold
hop at 900 MHz, holds one SLVT flop at 1 GHz against two before.

Not carried on
--------------

Synthesis at a higher effort was tried on the 1 GHz netlist alone, before the first layout.
By synthesis's own estimate with ideal clocks, the high effort gave -144.9 ps and the highest
-70.1 ps, against -135.1 ps at the default, for 1.3% and 1.5% less cell area. It was not
laid out, since the default closed.
