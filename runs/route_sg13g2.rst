vex_sg13g2 from placement to a routed database
==============================================

The clock tree, routing and final stages were added on the first placement, with the slow and
fast corners loaded, the constraints read again once the tree stood, leaf clusters at the
Liberty's fanout limit of 8, the tracks of the cell grid (0.48 um across and 0.42 um along the
rows on Metal1 to Metal5) and global-route adjustments of 0.65, 0.5 and 0.15 from Metal2 up.
Four runs decided the stages as they now stand.

The first run routed with no violation and met timing in the flow (+0.235 ns at global route),
but sign-off missed setup by 0.787 ns at the slow corner::

  setup/func/slow -0.78749 ns, u_sequencer.g_slot[1].rd_beat_q[1] to u_mul.g_lane[0].in_a_q[1]
  39 of 7553 endpoints miss, by 7.081 ns in all

The platform's wire capacitance on Metal5 is 0.6 of the extraction's. A fit of the extracted
capacitance of 17,312 routed nets against their length on each layer gave 1.64, 1.97, 1.66 and
1.43e-4 pF/um on Metal2 to Metal5, against the platform's 1.69, 1.83, 1.66 and 0.857e-4; one net
read 0.065 pF at global route and 0.120 pF extracted. Sign-off also adds 12% at the slow corner.
The flow now takes the fitted values, with 12% more at the slow corner and 12% less at the fast
one. The same run missed hold by 8 ps from scan_in[7], which the stitch wired straight to a
flop, so every input port that meets logic now gets a buffer after the tree.

With the fitted values the ALU stage into the banks missed at global route by 0.127 ns (810
endpoints), about 45 gates of 0.1 ns with light wires, and its launch clock came 0.12 ns after
the capture clock. High placement effort took it to -0.075 ns, of which 0.21 ns was skew against
the path, so the tree was built again with a skew bound of 0.15 ns and the same room for useful
skew, which met timing at global route.

===========================  ==============  ==============  ==============  ==============
Figure                       run 1           run 2           run 4           run 5
===========================  ==============  ==============  ==============  ==============
WNS at global route          +0.235 ns       -0.127 ns       -0.075 ns       +0.033 ns
TNS at global route          0               -30.6 ns        -2.71 ns        0
WNS, flow extraction         -0.438 ns                                       +0.509 ns
WNS, sign-off slow           -0.787 ns                                       +0.436 ns
Hold, sign-off fast          -0.008 ns                                       +0.042 ns
Router violations            0                                               0
===========================  ==============  ==============  ==============  ==============

Run 5 took the sign-off timing and layout checks with no failure: clock skew 177 ps, port-register
skew 89.7 ps against the plan's 100 ps, 35,092 cells and 537,801 um2 of cell area. Its whole
sign-off run passed DRC, with the kit's extra rules, and LVS, and failed only on the RTL
reading, the reserved issue_op bits and the missing record (runs: first whole sign-off run).
