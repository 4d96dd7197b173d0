Floorplan, clocking and budgets
===============================

Each kit is one flat level. The outline is a bounding box of width W and height H whose northeast quarter is a notch for the chip's data TCM SRAM. Rows, cells, straps and signal wires are kept out of the notch on every layer, so the block's core is the L formed by the other three quarters.

Outline
-------

The L core is sized at 52% utilization of the synthesized cell area, with every flop counted at the area of its scan twin. The flow's outline step (``make outline-<level>``) computes the box from the netlist and rounds it to the row and site grid. For a box of W x H with core margins mx and my, the L core is (W - 2 mx)(H - 2 my) - WH/4, and the step solves for the box that gives the area needed. The IHP figures are from the first synthesis of the complete RTL at one slice (runs: synthesis cell counts), which the frozen RTL reproduces. The ASAP7 figures are from the synthesis at two slices, the count chosen for that level after the first synthesis, which replaced the outline of 91.26 x 91.26 um frozen at one slice.

==========================================  ==================  ==========================
Figure                                      vex_asap7           vex_sg13g2
==========================================  ==================  ==========================
Multiplier slices                           2                   1
Cells at synthesis                          24,141              29,280
Cell area with scan flops                   3,813 um2           479,777 um2
L core needed at 52%                        7,332 um2           922,648 um2
Core margin                                 1.08 um             7.56 um (y), 7.68 um (x)
Bounding box W x H                          102.06 x 102.06 um  1,699.20 x 756.00 um
Die area                                    10,416.24 um2       1,284,595.20 um2
Notch W/2 x H/2                             51.03 x 51.03 um    849.60 x 378.00 um
Row area of the L                           7,376 um2           926,375 um2
Utilization of the L                        51.7%               51.8%
==========================================  ==================  ==========================

On IHP the notch must hold one RM_IHPSG13_1P_1024x64 (784.48 by 336.46 um) with a 10 um halo, which needs 804.48 by 356.46 um. The box therefore keeps the aspect ratio of that macro with its halo, and 52% utilization gives a box 1.05 times the smallest one that holds it. On ASAP7 the box is square. Its notch holds the chip's two-by-two array of fakeram7_128x64 (33.44 by 43.20 um) with 8.795 um to spare on each side in x and 3.915 um in y, which is less than the 10 um halo of the IHP case. A 10 um halo on ASAP7 would need a notch of 53.44 by 63.20 um, a box of 106.88 by 126.40 um and a utilization of about 40%, so 52% is kept, and the chip floorplan must allow for the narrower gap.

The 52% fixed each outline at the RTL freeze. From release 1.1 on, every level keeps the outline and pins of release 1.1, so that its LEF abstract stays the same and the level drops into the same chip floorplan. The outline is not derived again when the RTL changes the cell area. The floorplan check reports the starting utilization on the kept outline without judging it, and holds the die to the size and origin of the release 1.1 abstract and every pin to its edge, order along the edge, layer and position in the release 1.1 layout. The views check holds each abstract to that of release 1.1 in outline, pins and obstructions. With the revision 2.0 RTL the starting utilization on the kept outline is 53.8% on vex_asap7, 54.3% on vex_asap7_1ghz and 52.7% on vex_sg13g2 (floorplan check of the record run of 101583f), and every level routed with no violation, open or short (sign-off routing check).

Pins
----

======================================================  ===========================  ====================================
Pins                                                    Edge                         Order
======================================================  ===========================  ====================================
mul_*                                                   west, north of half height   first from the north
clk, rst_n                                              west                         at half the height
issue_*, completion_*                                   west, south half             issue_* above completion_*
tcm_req_valid, tcm_req_write, tcm_req_addr,             inner horizontal notch       from the inner corner eastwards
tcm_req_wdata, tcm_req_be                               edge (y = H/2)
tcm_rsp_valid, tcm_rsp_data, tcm_req_ready              inner vertical notch         from the inner corner northwards
                                                        edge (x = W/2)
scan_en, scan_in, scan_out                              south
======================================================  ===========================  ====================================

The west edge carries 234 pins, 103 in its north half and 131 in its south half, the notch edges 103 and 66, and the south edge 17. On ASAP7 the south half of the west edge gives 0.39 um a pin against an M4 pitch of 0.048 um, and on IHP 2.9 um.

Placement guides
----------------

The operand banks sit in the southwest quarter against the inner corner, where their read multiplexers reach the multiplier to the north, the ALUs to the east and the memory unit at the corner by the shortest wires. The multiplier fills the northwest quarter beside the mul_* pins, with its accumulator on its south side. With two slices (ASAP7), slice 0 takes the west half of that quarter and slice 1 the east half. Slice 0 serves slot 0 and the scalar multiplies, whose requests and results use the mul_* pins on the west edge. Slice 1 serves slot 1 alone, so it sits nearer the banks' centre and the inner corner. Both slices end in the accumulator below them, which adds both slices' dot-product terms in one cycle, so the accumulator spans the width of both. With one slice (IHP) the slice takes the whole quarter. The issue buffer, decode, sequencer and completion tracker take the west third of the southwest quarter beside their pins. The guides are soft: the flow starts each unit in its box and lets the placer move every cell. On the wide IHP outline the datapath boxes keep their distance from the inner corner in units of the height.

The pictures below show the placed cells of each level coloured by unit (``make placed-units``). The flat netlist names only registers and clock gates after their unit, so the logic between them is drawn in light grey. Colours: banks blue, ALU slots orange and light orange, memory unit green, issue buffer and decode purple, sequencer lilac, completion tracker brown, accumulator red, multiplier slice 0 pink, slice 1 cyan, the rest of the multiplier olive.

.. image:: ../runs/vex_asap7_placed_units.png
   :width: 45%

.. image:: ../runs/vex_sg13g2_placed_units.png
   :width: 90%

Power grid
----------

================  =============================================  ===============================================
Kit               Layers                                         Block supply pins
================  =============================================  ===============================================
ASAP7             M1 and M2 rails, M5 and M6 straps at 5.4 um,   M8 and M9 straps, 1.6 um wide at a 21.6 um
                  M7 straps at 10.8 um, M8 and M9 straps         pitch, which meet the chip's M8 and M9 grid
IHP SG13G2        Metal1 rails, TopMetal1 straps                 TopMetal1 straps, 2.2 um wide at a 75.6 um
                                                                 pitch; TopMetal2 is left to the chip
================  =============================================  ===============================================

No strap crosses the notch. The vias from M6 to M7 and from M8 to M9 use cut pitches of 0.078 and 0.114 um to keep the cut spacing of the ASAP7 rules. Static IR drop must stay within 3% of the supply on each rail (21 mV of 0.7 V on ASAP7, 36 mV of 1.2 V on IHP), judged with feed points where the chip's grid meets the block's top straps. On ASAP7 the chip's M8 and M9 grid is taken at the block's own 21.6 um pitch, so it meets every crossing of a net's M8 and M9 straps in the L, 12 points for VDD and 17 for VSS. On IHP the chip's TopMetal2 straps are taken at 75.6 um, crossing the block's TopMetal1 straps at 165 points for VDD and 147 for VSS. ``make feed-points-<level>`` writes the points from the final layout (scripts/feed_points.tcl). At these points sign-off measured 0.65% (4.5 mV) on ASAP7 and 0.19% (2.3 mV) on IHP (runs: record run). The drops of the chip and the block add, so the chip's own grid must stay within the rest of the 3%.

Clocking
--------

The clock enters on the west edge at half the height. Register groups are clocked through 96 clock gates on ASAP7 (two slices) and 83 on IHP. The tree is built below the gates and balanced through them, and each gate is placed beside its registers. Every register on a port path sits exactly one gate deep, so that the port registers can be brought within 25 ps (ASAP7) or 100 ps (IHP) of their mean arrival, inside the sign-off window of 5% of the period or 30 ps on ASAP7 and 2% or 300 ps on IHP.

Budgets
-------

A stage has the period less the setup uncertainty, divided by the 5% late derate. A port path has the share of the period that the outside leaves, less the uncertainty.

=====================================================  =================  =================  =====================
Budget                                                 ASAP7 (1,111 ps)   ASAP7 (1,000 ps)   IHP (5,555 ps)
=====================================================  =================  =================  =====================
Stage, after uncertainty and derate                    1,025 ps           919 ps             5,129 ps
Input path, issue and scalar-multiply ports (55%)      576 ps             515 ps             2,885 ps
Input path, TCM ports (60%)                            632 ps             565 ps             3,163 ps
Output path, west ports (50%)                          520 ps             465 ps             2,608 ps
Output path, TCM ports (60%)                           632 ps             565 ps             3,163 ps
Port-register arrival from the mean                    25 ps              25 ps              100 ps
TCM read latency, cycles after acceptance              1                  1                  2 (3 for a 2048x64)
=====================================================  =================  =================  =====================

Speed grade at 1 GHz
--------------------

vex_asap7_1ghz is vex_asap7 at a func period of 1.000 ns, built from the same frozen RTL with two slices. Its flow settings take those of vex_asap7 and change only the constraints, so the outline, core rows, notch, pins, supply straps, guides and hooks are the same. The floorplan check (``make check-floorplan-vex_asap7_1ghz``) holds the die and core boxes, the rows, every pin's edge, order, layer and position, the supply pins and the obstructions equal to those of the placed vex_asap7, and fails on a pin moved three tracks along its edge. Because the outline is inherited, the starting utilization is reported, not derived. The synthesis at 1.000 ns gives 24,560 cells and 3,844 um2 with scan flops, 52.1% of the L's rows against 51.7% at 900 MHz, and the placed layout holds 54.5%.

The shorter period takes 111 ps from every register-to-register path, and 61, 56 and 67 ps from paths through the west inputs, the west outputs and the TCM ports, whose budgets stay at 45%, 50% and 40% of the period outside the block. The plan starts from every endpoint of the released vex_asap7 sign-off with less slack than that (``make setup-families-vex_asap7 FAMILIES_MARGIN=0.111``, SS, func, sign-off extraction of the released layout). 1,236 endpoints fall below, in eleven families. No port path is among them. The worst figures of the three unregistered inputs are given with them, because tcm_req_ready also drives the request port's clock-gate enable and rst_n reaches the scoreboard's gate enable.

=====================  ==========================================  =========  =========  ======================================================
Family                 Paths                                       Endpoints  Slack      Levers
=====================  ==========================================  =========  =========  ======================================================
slice0_accumulate      slice 0, 64-bit carry-propagate add into    14         36.8 ps    SLVT on the adder's cells, sizing; slice 0 guide in
                       its AC register                                                   the west half of the multiplier's quarter
slice1_accumulate      slice 1, two-term accumulate into its AC    12         43.4 ps    as slice 0, slice 1 guide in the east half
                       register
alu_bank               ALU slots into the bank words               1,007      42.4 ps    SLVT on the ALU cells; banks and ALUs against the inner
                                                                                         corner
accumulator_tracker    accumulator carry into the completion       53         43.2 ps    SLVT on the completion multiplexer, sizing
                       tracker
multiplier_bank        lane results into the bank words            17         52.0 ps    sizing; accumulator guide across both slices
gate_enable            issue decision into the clock-gate          1          57.9 ps    SLVT on the decision logic; the gate sits beside its
                       enables                                                           registers, which its own clock arrives before
accumulator            AC registers into the 64-bit accumulator    63         65.7 ps    accumulator guide below both slices, sizing
multiplier_array       operands into the M2 and M3 stages          48         80.2 ps    SLVT, sizing
issue_memory           issue decision into the memory unit         13         85.7 ps    memory guide at the inner corner
lane_pipeline          lane side bits into the next lane stage     7          91.3 ps    sizing
memory_tracker         load tracking into the tracker count        1          107.0 ps   sizing
tcm_req_ready          unregistered input, into the request        (none)     106.2 ps   request register, gate and head multiplexer at the
                       register and the tracker gate enables                             inner corner beside the pin
tcm_rsp_valid          unregistered input, into the load entries   (none)     274.4 ps   memory guide at the inner corner
rst_n                  unregistered input, into the gate enables   (none)     73.0 ps    sizing; the reset pin sits at half the west edge
=====================  ==========================================  =========  =========  ======================================================

The endpoint counts are those of the report above, and the slacks are the worst paths of each family by name on the same 900 MHz layout and extraction (``make family-paths-routed-vex_asap7``). The slice 1 accumulate and the issue decision into the gate enables, whose gates see an earlier clock than their registers, are two families that a plan of the three worst paths alone would have missed.

The Vt mix is the first lever. Synthesis at 1.000 ns and the flow's repair may use SLVT on every combinational cell, and the share is counted on the final netlist against the cap of 25%. Flops keep their released Vt where a faster flop would break a scan-chain hop at the fast corner. The flow's constraints leave scan_en free, so the hold repair sees the chain hops, and sign-off judges hold at FF in shift. The guides of vex_asap7 already place each family's ends near each other, and sizing in the repair after placement and after routing is the last lever. The idle ratio, hold at FF and the IR drop are watched at each step, because every faster cell adds leakage.

The first attempt, with the inherited settings and guides at 1.000 ns, closed (runs: 1 GHz closure). Every family met setup with propagated clocks after placement with its tree and after routing, the worst being the slice 1 accumulate at +39.3 ps after routing.

=====================  =====================  =====================  =====================
Family                 900 MHz, routed        1 GHz, placed          1 GHz, routed
=====================  =====================  =====================  =====================
slice0_accumulate      +36.8 ps               +38.2 ps               +52.4 ps
slice1_accumulate      +43.4 ps               +44.1 ps               +39.3 ps
alu_bank               +42.4 ps               +37.5 ps               +52.9 ps
accumulator_tracker    +43.2 ps               +39.8 ps               +58.5 ps
multiplier_bank        +52.0 ps               +21.1 ps               +49.6 ps
gate_enable            +57.9 ps               +46.0 ps               +75.3 ps
accumulator            +65.7 ps               +30.7 ps               +42.4 ps
multiplier_array       +80.2 ps               +43.2 ps               +60.7 ps
issue_memory           +85.7 ps               +73.0 ps               +91.6 ps
lane_pipeline          +91.3 ps               +73.6 ps               +60.6 ps
memory_tracker         +107.0 ps              +64.4 ps               +104.1 ps
tcm_req_ready          +106.2 ps              +96.7 ps               +120.2 ps
tcm_rsp_valid          +274.4 ps              +192.2 ps              +164.0 ps
rst_n                  +73.0 ps               +47.5 ps               +72.4 ps
=====================  =====================  =====================  =====================

Placed figures use the tree built at placement and estimated wires, routed ones the sign-off extraction, both at SS in func with propagated clocks (``make family-paths-placed-vex_asap7_1ghz``, ``make family-paths-routed-vex_asap7_1ghz``).

Revision 2.0 adds three path groups, which join the families: the reset tree from ``reset_q`` to every reset flop and gate enable, the issue decision from the scoreboard's owner record, and the addend forward from each slice's result register into the other slice's addend registers. rst_n now ends at ``reset_q`` and the two ready flops. The level was rebuilt from the revision 2.0 RTL in the same outline with the same settings, and every family met setup at 1.000 ns after placement and after routing, the worst being the slice 0 accumulate at +34.6 ps after routing (runs: revision 2.0 on the three levels). At 930 ps the check fails on seven families.

=====================  =====================  =====================
Family, revision 2.0   1 GHz, placed          1 GHz, routed
=====================  =====================  =====================
slice0_accumulate      +47.1 ps               +34.6 ps
slice1_accumulate      +43.4 ps               +49.2 ps
alu_bank               +37.0 ps               +44.3 ps
accumulator_tracker    +40.5 ps               +47.0 ps
multiplier_bank        +18.8 ps               +54.8 ps
gate_enable            +40.3 ps               +72.3 ps
accumulator            +32.4 ps               +41.5 ps
multiplier_array       +39.4 ps               +63.4 ps
issue_memory           +53.6 ps               +80.2 ps
lane_pipeline          +48.3 ps               +95.2 ps
memory_tracker         +69.1 ps               +70.8 ps
tcm_req_ready          +75.5 ps               +75.7 ps
tcm_rsp_valid          +186.1 ps              +201.9 ps
rst_n                  +302.5 ps              +306.1 ps
reset_tree             +133.8 ps              +130.4 ps
issue_owner            +66.5 ps               +76.1 ps
addend_forward         +649.2 ps              +648.2 ps
=====================  =====================  =====================

The figures are from the layout of the revision 2.0 record run (commit 101583f) and its sign-off extraction.
