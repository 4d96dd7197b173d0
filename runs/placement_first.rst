First placement of both levels
==============================

Both levels were taken through detailed placement on the first netlists of the complete RTL
(18,847 cells on ASAP7, 29,280 on IHP, one multiplier slice), with scan flops swapped in after
the floorplan, chains stitched after global placement, the unit guides of the floorplan
document and ideal clocks. Timing was read at the slow corner in func mode with the sign-off
constraints, 5% derates and the setup uncertainty. The flow is at the commit that adds the
constraints and the layout flow through placement.

On ASAP7 global placement met the clock with 66 ps to spare. The worst paths ran from the
slots' operand registers through the ALU to write port A of banks 0 and 2. After resizing and
legalization the worst path moved to the sequencer's beat counter feeding the request-buffer
address, at +53.6 ps.

On IHP global placement missed by 425 ps (TNS -74.0 ns). The worst paths ran from slot 0's
operand register to the words of bank 3 (-0.43 ns) and from the sequencer's RD valid to the
multiplier's input registers (-0.31 ns). Logic took 3.3 to 3.9 ns of the 5.555 ns period on
these paths, and the rest went to about 1.2 mm of wire across the wide L, driven in places by
small cells (one nand3_1 showed a 1.8 ns slew). Resizing alone left -1.5 to -0.4 ns, so a
setup repair step was added after resizing and before legalization. It brought the level to
+0.313 ns.

Before this run, 17 placements of an earlier netlist compared the unit guides against none
(seeds and guide variants, measured at detailed placement before the repair step). Unguided
runs gave -0.35 and -0.50 ns on IHP, guided ones -0.47 to -1.48 ns. The guides were kept, since
they put the banks, multiplier and memory unit where the plan's data flow wants them, and the
repair step recovers the difference. The placer still drifts from the boxes: on IHP bank 3 ends
in the northwest quarter, and on both kits the sequencer sits in the middle of the L.

==========================  ================  ================  ================  ================
Figure                      ASAP7 global      ASAP7 detailed    IHP global        IHP detailed
==========================  ================  ================  ================  ================
WNS, slow corner, func      +66.4 ps          +53.6 ps          -425 ps           +313 ps
TNS                         0                 0                 -74.0 ns          0
WNS, shift mode                               +4.77 ns                            +18.8 ns
Global-route overflow                         0                                   0
Utilization of the L                          53.7%                               55.7%
==========================  ================  ================  ================  ================

Not run here: the clock tree, hold, routing and any parasitic extraction. The layout pictures
are runs/vex_asap7_placed.png and runs/vex_sg13g2_placed.png.
