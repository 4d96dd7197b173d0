Trona-VEX integration notes
===========================

Trona-VEX is delivered as one hard block for each kit, ``vex_asap7`` on ASAP7 and ``vex_sg13g2`` on IHP SG13G2, both with the top module ``trona_vex``. ASAP7 also has a 1 GHz grade, ``vex_asap7_1ghz``, which replaces ``vex_asap7`` in the same chip floorplan (The 1 GHz grade, below). The block sits beside the scalar RV32 core, with its core ports on the west edge and its TCM port on the two inner edges of a notch in its northeast quarter, where the chip's data TCM SRAM is placed. The ports and their behaviour in every cycle are given in the interface description. This page gives what the chip needs to place, connect, clock and time the block.

Changes from release 2.2
------------------------

Release 2.2.1 has the RTL and layouts of release 2.2, with the same final DEFs, and its views are built from them in the same way, except that the hand-off SDC files of the shift mode now time ``scan_en`` (Port timing). A chip that timed the block with the shift files of release 2.2 held ``scan_en`` constant and must take the new files.

Changes from release 2.1
------------------------

Release 2.2 is built from revision 2.2 of the RTL and replaces release 2.1 in the same chip floorplan. Its base layers are ready for a change in the metal layers alone: the block holds spare cells, and a configuration read returns the block's revision, so that software can tell one revision from another. The outline, pins, supply pins and obstructions of every level are those of release 2.1, and each LEF abstract equals that of release 2.1 (and of releases 2.0 and 1.1), which the read-back of the views checks. Every port behaves as in release 2.1 in every cycle, apart from the configuration word.

=======================================  ============================  ============================  ============================
Item                                     vex_asap7                     vex_asap7_1ghz                vex_sg13g2
=======================================  ============================  ============================  ============================
Ports, outline, pins, LEF                unchanged                     unchanged                     unchanged
Configuration read, bits [23:8]          0 to revision 0x22 and        0 to revision 0x22 and        0 to revision 0x22 and
                                         status 0x00                   status 0x00                   status 0x00
Full-load power, sign-off                6.485 to 6.480 mW             7.143 to 7.166 mW             32.419 to 32.130 mW
Idle power, own power-ratio script       0.943 to 0.920 mW             0.82 to 0.85 mW               2.777 to 2.873 mW
Partial load, own power-ratio script     1.853 to 1.838 mW             1.88 to 1.91 mW               8.153 to 8.224 mW
Mean clock arrival at the registers,     247.9 to 281.2 ps             225.9 to 235.9 ps             1.371 to 1.453 ns
slow corner
Mean clock arrival at the registers,     133.8 to 148.3 ps             122.1 to 126.2 ps             0.561 to 0.585 ns
fast corner
Port registers from their mean arrival,  8.9 to 12.1 ps                22.8 to 16.1 ps               71.0 to 90.4 ps
slow corner
Scan flops                               4,635 to 4,651                4,635 to 4,651                3,841 to 3,865
Clock gates                              117 to 121                    117 to 121                    98 to 104
Placed cells, fill aside                 29,468 to 29,830, of which    29,904 to 30,404, of which    36,798 to 37,953, of which
                                         555 spare and tie cells       555 spare and tie cells       1,502 spare and tie cells
=======================================  ============================  ============================  ============================

The configuration word now carries the revision, 0x22, in bits [15:8], and a status byte in bits [23:16] that reads zero (interface description, Configuration functions). Software that compared the whole word of a configuration read against the defaults alone must mask bits [23:8]. The other figures move with the layout, which is rebuilt around the fixed spare groups: the clock tree now has the spare clock gates among its sinks and routes round the groups, and the mean insertion delay at the slow corner grows by 33 ps on vex_asap7, 10 ps on vex_asap7_1ghz and 82 ps on vex_sg13g2. The timing views must be read again and the chip's tree balanced to the new latencies, which the hand-off SDC files give for each corner (Views). Each scan chain holds two or three more flops, since the spare flops join the chains by location, so the chip's test controller must shift the new lengths (Scan). Full-load power is the sign-off command's at the typical corner over the workload run's window, and idle and partial load are the own power-ratio script's, all on the layouts of the record run of release 2.2 (run records Release 2.2 on each level).

Spare cells and metal-only changes
----------------------------------

Every bit of the configuration word's bits [23:8] comes from a tie pair of its own, a tie-high and a tie-low cell side by side in the decode (``u_decode.u_config_tie_8`` to ``u_config_tie_23``, named by the bit), through an AND gate with the decoded read. A change in the metal layers moves the gate's input from one tie of the pair to the other, or to a spare flop for a status bit.

The spare cells stand in two kinds of group, each behind a kit wrapper in the RTL, so that they are kept by synthesis and found by name in the layout. Every input of a spare cell is tied low at its group's tie pair and every output is open.

================  ==================================================  ==================================================
Group             ASAP7                                               IHP SG13G2
================  ==================================================  ==================================================
Logic group       two NAND2xp33, two NOR2xp33, two INVxp33,           two nand2_1, two nor2_1, two inv_1, and2_1, or2_1,
                  AND2x2, OR2x2, XOR2xp5, AOI22xp33, OAI21xp33,       xor2_1, a22oi_1, o21ai_1, mux2_1, buf_4, and four
                  AO22x1 (the kit has no two-input mux), BUFx4,       tie pairs, since the kit's fanout limit of 8 holds
                  and one tie pair                                    on tie nets too
Register group    four scan flops behind a clock gate of their own,   the same, with each flop's reset input tied high
                  functional enable tied low, test enable on
                  ``scan_en``, and one tie pair
Logic groups      33, fixed on a checkerboard grid across the L       68, fixed on a checkerboard grid across the L
Register groups   4: beside the decode, the sequencer, the tracker    6: the same and beside the multiplier and the ALUs
                  and the memory unit
Reach             every register within 15 um of every cell of a      every register within 120 um of every cell of a
                  logic group (Manhattan), worst 12.69 um              logic group (Manhattan), worst 85.68 um
Cells             429 logic, 16 flops, 4 clock gates and 53 tie       884 logic, 24 flops, 6 clock gates and 294 tie
                  pairs (555 cells with the configuration ties),      pairs (1,502 cells), 4.0% of the placed cells
                  1.9% of the placed cells
================  ==================================================  ==================================================

Both ASAP7 levels have the same groups in the same places. The grid's pitch follows from the reach: a checkerboard lattice leaves no point farther than the mean of its two pitches from a lattice point, and the outer rows and columns stand on the core's edge, so a group counts from its farthest cell. With the register groups this comes to 1.9% of the placed cells on ASAP7 and 4% on IHP, more than the 1% that was planned, because the planned figure left out the L's edges and IHP's four ties a group. The spares themselves draw 1.3 uW of vex_asap7's full-load power, almost all of it in their four clock gates' clock pins, and 20.5 uW of vex_sg13g2's, from the sign-off command's power of each instance; the tree buffers that drive their gates are counted with the clock network. The spare flops are in the scan chains by location like every other flop, so they shift in test and hold in functional use, and a change that takes one finds it scanned already.

A change in the metal layers alone is made by the change stage, ``make metal-CHANGE-LEVEL``, from a list in ``eco/CHANGE_LEVEL.txt`` of pins to move by instance and pin. It starts from the level's final database, moves the pins, destroys the wires of every net that it touched, routes them again incrementally and in detail, and writes the result as a flow variant of its own with its GDS and views under ``build/LEVEL/metal_CHANGE``, so that the released database is never overwritten. It fails if a cell is added, removed, moved or resized. Where the detailed router stops on a pin without an access point (DRT-1231) on a net that was not touched, the stage destroys that net's wires too and routes again. The RTL side of the same change is a patch in ``eco/``, which ``make metal-synth-CHANGE-LEVEL`` applies to a copy of the RTL and synthesizes, and each level's change has a sign-off configuration of its own, ``signoff/LEVEL_metal_trial.toml``, which includes the level's locked limits, proves the change's netlist equal to the patched RTL and keeps the released layout's ports, pins, outline, cells and supply layers by its frozen table. Release 2.2 was tried so on every level, moving the revision to 0x23 and taking status bit 0 from a spare flop that reset clears (run record Metal-only change trial of release 2.2). That trial is not released.

Changes from release 2.0
------------------------

Release 2.1 is built from revision 2.1 of the RTL, which adds clock gates and holds idle logic at zero to cut full-load power, and replaces release 2.0 in the same chip floorplan. Every port behaves as in release 2.0 in every cycle, so nothing changes at the ports: the interface description, the reset rule, the throughput and the scalar multiply's seven cycles stand as they were. The outline, pins, supply pins and obstructions of every level are those of release 2.0, and each LEF abstract equals that of release 2.0 (and release 1.1), which the read-back of the views checks. The chip sees the changes below, all in timing, power and test.

=======================================  ============================  ============================  ============================
Item                                     vex_asap7                     vex_asap7_1ghz                vex_sg13g2
=======================================  ============================  ============================  ============================
Ports, function, outline, pins, LEF      unchanged                     unchanged                     unchanged
Full-load power, sign-off                7.29 to 6.49 mW               8.36 to 7.14 mW               36.81 to 32.42 mW
Idle power, own power-ratio script       0.94 to 0.94 mW               1.19 to 0.82 mW               3.73 to 2.78 mW
Partial load, own power-ratio script     2.04 to 1.85 mW               2.45 to 1.88 mW               10.02 to 8.15 mW
Mean clock arrival at the registers,     243.0 to 247.9 ps             270.9 to 225.9 ps             1.164 to 1.371 ns
slow corner
Mean clock arrival at the registers,     129.5 to 133.8 ps             142.7 to 122.1 ps             0.541 to 0.561 ns
fast corner
Port registers from their mean arrival,  17.3 to 8.9 ps                8.8 to 22.8 ps                85.5 to 71.0 ps
slow corner
Scan flops and chains                    4,629 to 4,635, five of 579   4,629 to 4,635, five of 579   3,837 to 3,841, seven of 480
                                         and three of 580              and three of 580              and one of 481
Clock gates                              100 to 117                    100 to 117                    85 to 98
=======================================  ============================  ============================  ============================

The insertion delay of vex_sg13g2 grows by about 0.2 ns at the slow corner, because its clock tree is now built from cells of drive 2 to 8 without the drive-16 trunk cells, which saves 0.19 mW. The 1 GHz grade's tree is clustered more coarsely and arrives 45 ps earlier. The timing views must be read again, and the chip's tree balanced to the new latencies, which the hand-off SDC files give for each corner (Views). The scan chains are one flop longer, so the chip's test controller must shift the new lengths. Full-load power is the sign-off command's at the typical corner over the workload run's window, and idle and partial load are the own power-ratio script's, all on the layouts of the record run of release 2.1, which the release run rebuilt with the same final DEFs (run records Release 2.1 on each level).

Changes from release 1.1
------------------------

Release 2.0 is built from revision 2.0 of the RTL and replaces release 1.1 in the same chip floorplan. The outline, pins, supply pins and obstructions of every level are those of release 1.1, and each LEF abstract equals that of release 1.1, which the read-back of the views checks. The chip sees three changes.

=====================================  ==================================================  ==================================================
Item                                   Release 1.1                                         Release 2.0
=====================================  ==================================================  ==================================================
Resetting edge                         the first edge that samples ``rst_n`` low           the edge after it, from the register ``reset_q``
issue_ready and mul_ready in the       high, so a transfer took place at the resetting     low, so nothing is accepted at the resetting edge
cycle before the resetting edge        edge
Completions, scalar results and TCM    low from the cycle after the first low sample       as in normal operation in the cycle between the
requests                                                                                   first low sample and the resetting edge, then low
TCM request waiting at reset           performed if the TCM accepted it at the resetting   performed if the TCM accepts it at the resetting
                                       edge, otherwise withdrawn (the release 1.1          edge, one cycle later than in release 1.1,
                                       interface description called it withdrawn)          otherwise withdrawn
Minimum reset length                   four cycles                                         four cycles, derived again (Reset, below)
Multiply-accumulates chained into one  one every four cycles                               one every two cycles with two slices (ASAP7
register                                                                                   levels), one every four with one slice (IHP)
=====================================  ==================================================  ==================================================

Independent multiply-accumulates and dot products keep their rates, and a scalar multiply still returns its result seven cycles after it is accepted. A scalar request that holds back a chained multiply-accumulate costs the chain that one cycle (bench run ``test=ordering``). The timing, power and area figures of each level change a little, as the tables below give. The timing views must be read again for the chip's timing, because the insertion delays have grown: the maximum clock tree path of vex_asap7 by 23 ps at the slow corner (226 to 249 ps), and that of vex_sg13g2 by 112 ps (1.101 to 1.213 ns), where one bank word's gate hangs a tree level deeper (runs: revision 2.0 on the three levels).

Figures of the signed-off layouts
---------------------------------

The layouts are those of release 2.2, whose record at commit 2d9f338 passed the sign-off command's checks of the recorded figures and whose release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 1e51b24, rebuilt the same final DEFs, gave SIGNOFF PASS on every level and passed every own script (runs/README.rst), with vex_asap7 at two multiplier slices and vex_sg13g2 at one. The figures below are from the release run's sign-off reports and own scripts, and from the hand-off views written from those routed databases (``build/<level>/views``) and the layout configuration (``flow/<level>/config.mk``), unless another source is named.

=============================================  ==========================  ==========================  ===================================
Figure                                         vex_asap7                   vex_sg13g2                  Run and source
=============================================  ==========================  ==========================  ===================================
Setup slack, slow corner, func                 +16.4 ps                    +0.052 ns                   sign-off slack
Hold slack, fast corner, func and shift        +10.8 ps                    +0.103 ns                   sign-off slack
Clock insertion delay, mean at the registers   281 ps (slow)               1.453 ns (slow)             sign-off clocks
Clock skew over all registers                  21.8 ps                     239 ps                      sign-off clocks
Port registers from their mean arrival,        12.1 ps / 5.1 ps            90.4 ps / 46.7 ps           own clock-tree script
slow / fast corner
Static drop, worst rail                        0.58% (4.09 mV)             0.13% (1.62 mV)             sign-off ir
Share of the 3% drop limit used by the block   19%                         4%                          from the line above
Full-load power, typical corner                6.49 mW                     32.07 mW                    own power-ratio script
Idle power over full load                      14.2% (0.92 mW)             9.0% (2.87 mW)              own power-ratio script
Partial-load power over full load              28.3% (1.84 mW)             25.6% (8.22 mW)             own power-ratio script
Scan chains                                    5 of 581, 3 of 582 flops    7 of 483, 1 of 484          layout log, scan stitching
Cell area (without fill), placed cells         4,299 um2, 29,830           553,795 um2, 37,953         sign-off size
=============================================  ==========================  ==========================  ===================================

The sign-off power figure of the same layouts at the typical corner is 6.480 mW and 32.130 mW (sign-off power), against 6.485 mW and 32.419 mW in release 2.1. The placed cells include 555 and 1,502 spare and tie-pair cells.

The 1 GHz grade
---------------

``vex_asap7_1ghz`` is built from the same RTL with two multiplier slices, for a functional clock of 1 GHz. Its outline, notch, rows, pins (edge, order, layer and position), supply pins and obstructions are those of ``vex_asap7``, and its LEF abstract equals that of ``vex_asap7`` in size, in the direction, use and shapes of every pin and in every obstruction, which the read-back of its views shows (``make views-vex_asap7_1ghz``). It drops into the place of ``vex_asap7`` with no change to the chip floorplan, its pin access or its power grid. The chip's timing must change with it: the block's clock insertion delay differs from that of ``vex_asap7``, shorter by 45 ps and 22 ps at the mean of its registers at the slow and fast corners in release 2.2, its Liberty models and SPEF files are its own, and every port budget scales with the shorter period.

The figures are from the record of release 2.2 at commit 2d9f338 and the release run of 1e51b24, which rebuilt the same layout, with its own scripts, unless another source is named.

=============================================  ==========================  ===================================
Figure                                         vex_asap7_1ghz              Run and source
=============================================  ==========================  ===================================
Functional clock                               1 GHz (1,000 ps)            locked limits
Setup slack, slow corner, func                 +19.0 ps                    sign-off slack
Hold slack, fast corner, func and shift        +9.9 ps                     sign-off slack
Insertion delay, mean at the registers         236 ps (slow), 126 ps       sign-off clocks
                                               (fast)
Port registers from their mean arrival,        16.1 / 11.8 / 9.7 ps        own clock-tree script
slow / typical / fast corner
Clock skew over all registers, slow corner     35.6 ps                     sign-off clocks
Full-load power, typical corner                7.15 mW (sign-off 7.17)     own power-ratio script
Idle power over full load                      11.9% (0.85 mW)             own power-ratio script
Partial-load power over full load              26.7% (1.91 mW)             own power-ratio script
Vt mix of the final netlist (regular, low,     81.8%, 10.9%, 7.3%          own Vt-mix script
super-low)
Flops behind clock gates                       97.8%                       own gated-flops script
Static drop, worst rail                        0.58% (4.04 mV)             sign-off ir
Cell area (without fill), placed cells         4,350 um2, 30,404           sign-off size
=============================================  ==========================  ===================================

The port budgets keep their shares of the period, so at 1 GHz they are as below, counted from the mean clock arrival at the block's registers (Port timing).

============================  ===========  =============  ==============  ===================================
Ports                         Edge         Input delay    Output delay    Left inside the block, after the
                                                                          35 ps setup uncertainty
============================  ===========  =============  ==============  ===================================
issue_*, completion_*,        west         450 ps         500 ps          515 ps in, 465 ps out
mul_*, rst_n
tcm_*                         notch        400 ps         400 ps          565 ps in, 565 ps out
scan_en, scan_in, scan_out    south        350 ps         350 ps          615 ps in, 615 ps out
============================  ===========  =============  ==============  ===================================

The views of the grade are named after the level (``vex_asap7_1ghz.lef``, ``vex_asap7_1ghz_SS.lib``, ``vex_asap7_1ghz_func_SS.sdc`` and so on), with the same corners and modes as those of ``vex_asap7`` (Views). The scan chains, the clock gates and the reset rule are the same. The TCM read latency stays one cycle after acceptance, so the chip's fakeram7_128x64 array must return read data within the shorter period.

Outline
-------

The block is an L: the bounding box less its northeast quarter. The die is the bounding box, with its origin at the southwest corner.

==========================  =============================  ===============================
Figure                      vex_asap7                      vex_sg13g2
==========================  =============================  ===============================
Bounding box W x H          102.060 x 102.060 um           1,699.200 x 756.000 um
Notch                       (51.030, 51.030) to            (849.600, 378.000) to
                            (102.060, 102.060)             (1,699.200, 756.000)
Area of the L               7,812.18 um2                   963,446.40 um2
Core margin                 1.08 um                        7.56 um (y), 7.68 um (x)
Signal routing layers       M2 to M6                       Metal2 to Metal5
Supply pin layers           M8, M9                         TopMetal1
Layers left to the chip     Pad                            TopMetal2
==========================  =============================  ===============================

The LEF abstract gives the bounding box as its size and obstructs exactly the L on every routing layer up to the supply pin layer (M1 to M9 on ASAP7, Metal1 to TopMetal1 on IHP), with the pins cut out as usual. Nothing in the abstract covers the notch, so the chip may use the notch on every layer. On IHP the L is also drawn on the technology's OVERLAP layer, so that the placer sees the block's true outline. The ASAP7 technology LEF of the platform has no OVERLAP layer, so on ASAP7 the notch is marked only by the absence of obstructions, and the chip's floorplan script must allow the SRAMs to overlap the block's bounding box there. The Liberty models give the bounding box as the block's area (10,416.24 um2 and 1,284,595.20 um2), notch included.

Inside the block, rows, cells, straps and wires keep out of the notch, and the block's own notch obstructions start one wide-metal spacing inside it, so a chip shape that keeps its spacing from the notch edge cannot short to the block. On ASAP7 the notch holds the two-by-two array of fakeram7_128x64 (33.44 by 43.20 um) with 8.795 um to spare in x and 3.915 um in y on each side, which is narrower than the 10 um halo used on IHP (floorplan document, Outline). On IHP it holds one RM_IHPSG13_1P_1024x64 with at least 10 um on every side.

Pins
----

Signal pins lie on the block edge, except the TCM pins, which lie on the two inner edges of the notch. The counts below are taken from the LEF abstract.

========================================  ===============================  ======  ==========  ===========
Pins                                      Edge                             Count   ASAP7       IHP
========================================  ===============================  ======  ==========  ===========
clk, rst_n, issue_*, completion_*,        west                             234     M4          Metal3
mul_*
tcm_req_valid, tcm_req_write,             inner horizontal notch edge      103     M5          Metal2
tcm_req_addr, tcm_req_wdata, tcm_req_be   (y = H/2), from the inner
                                          corner eastwards
tcm_rsp_valid, tcm_rsp_data,              inner vertical notch edge        66      M4          Metal3
tcm_req_ready                             (x = W/2), from the inner
                                          corner northwards
scan_en, scan_in, scan_out                south                            17      M5          Metal2
========================================  ===============================  ======  ==========  ===========

On the west edge the mul_* pins take the north half, clk and rst_n sit at half the height, and issue_* above completion_* take the south half (floorplan document, Pins). The ASAP7 abstract carries no antenna figures, so the chip's antenna repair must treat every block input as a gate of unknown area. The IHP abstract carries them.

Supply
------

The block has one supply, VDD, and one ground, VSS, both pins of the abstract. The chip's grid meets them on the block's top straps.

==========  ======================================================================================
Kit         Supply pins and the chip's connection
==========  ======================================================================================
ASAP7       Straps 1.6 um wide at a 21.6 um pitch on M9 (vertical) and M8 (horizontal), four of
            VDD and five of VSS on each layer. VDD is centred at 17.28 + 21.6 k um and VSS at
            6.48 + 21.6 k um, in x on M9 and in y on M8. The straps of the east and north halves
            end short of the notch, at 50.07 um (50.48 um for the VSS strap at 49.68 um). The
            chip's M8 and M9 grid must continue these straps at the same pitch and offset, since
            the block obstructs M8 and M9 elsewhere over the L.
IHP SG13G2  Vertical straps on TopMetal1, 2.2 um wide at a 75.6 um pitch: 22 of VDD centred at
            59.08 + 75.6 k um and 23 of VSS at 21.28 + 75.6 k um. The straps east of the notch
            edge end at y = 378.0 um. The chip's TopMetal2 grid crosses them and joins them with
            TopVia2 at every crossing.
==========  ======================================================================================

The static drop limit of 3% a rail is shared between the chip and the block, since the drops add. The block's own drop is judged with feed points where the chip's grid meets its top straps (floorplan document, Power grid), so the chip must leave the block its share.

Clock and reset
---------------

``clk`` is the block's only clock and is shared with the scalar core. Inside the block it feeds 121 clock gates on ASAP7 (two multiplier slices) and 104 on IHP, four and six of them the spare register groups' gates, and a balanced tree below them. The chip must deliver it at the frequencies below and balance its own registers that talk to the block against the block's insertion delay, which the Liberty models give as their minimum and maximum clock tree path (taken here at zero slew on clk).

===================================  =======================  ===========================
Figure                               vex_asap7                vex_sg13g2
===================================  =======================  ===========================
Functional clock                     900 MHz (1,111 ps)       180 MHz (5.555 ns)
Scan shift clock                     100 MHz (10 ns)          25 MHz (40 ns)
Setup / hold uncertainty             35 / 10 ps               170 / 50 ps
Insertion delay, slow corner         231 to 269 ps            1.248 to 1.487 ns
Insertion delay, typical corner      165 to 191 ps            0.773 to 0.921 ns
Insertion delay, fast corner         127 to 147 ps            0.509 to 0.603 ns
===================================  =======================  ===========================

The insertion delays are the rising-edge minimum and maximum clock tree paths of the Liberty models at zero input slew, from the views that ``make views`` wrote in the release run of 1e51b24 (this table last gave the release 2.0 views: 200 to 249 ps and 0.943 to 1.213 ns at the slow corner; release 2.1's views were not entered here). They grew because the tree step builds a weaker top with the spare clock gates among its sinks; run on the same placement without them, it built a tree shorter than release 2.1's (runs/clock_trial.rst).

``rst_n`` is a synchronous, active-low reset with no synchronizer inside the block. The chip must drive it from a flop on ``clk`` (the output of its reset synchronizer for this clock domain), and it is timed like the other west inputs, at 45% of the period. Inside the block it reaches only the reset register ``reset_q`` and the two ready flops, and the block is reset from ``reset_q``, one edge after the first edge that samples ``rst_n`` low. The table gives the ports around that edge (E0), the first resetting edge (E1) and the first edge that samples ``rst_n`` high (ER).

=====================  =========================================================================
Cycle                  What the core and the TCM see
=====================  =========================================================================
before E0              normal operation; a transfer at E0 is taken and then lost at E1
between E0 and E1      ``issue_ready`` and ``mul_ready`` low, so nothing is accepted at E1;
                       completions, scalar results and TCM requests as in normal operation, and
                       a request that the TCM accepts at E1 is performed
after E1 up to ER      every ready and valid low; a TCM request still waiting is withdrawn
after ER               ``issue_ready`` and ``mul_ready`` high; a transfer is accepted at the next
                       edge
=====================  =========================================================================

A completion or scalar result in the cycle between E0 and E1 belongs to an operation accepted before reset, and the core, reset by the same controller, must ignore it. A write that the TCM accepts at E1 lands in the TCM. ``rst_n`` must be held low for at least four cycles of ``clk``: the last read is accepted at E1, and with the slowest TCM read (three cycles) its data returns by E4, which is a resetting edge when ``rst_n`` was sampled low at E0 to E3. The vector registers are not reset (interface description, Reset).

From power-up until E1 of the first reset the outputs are not specified, and the TCM request register holds its power-up value, so ``tcm_req_valid`` can be high with a write to any address. The chip must keep the TCM from accepting a request up to and including that E1.

TCM
---

The block needs no setting for the TCM's latency, because it counts its outstanding reads and keeps load-buffer space for each, and it takes a response in any cycle. The TCMs below return read data with the latency given, counted from the edge that accepted the read. The block's budgets and its reset rule are built on these latencies (floorplan document, Budgets).

=================================  ======================
TCM                                Read latency (cycles)
=================================  ======================
ASAP7, fakeram7_128x64 array       1
IHP, RM_IHPSG13_1P_1024x64         2
IHP, RM_IHPSG13_1P_2048x64         3
=================================  ======================

With a longer latency, ``rst_n`` must be held low until every read accepted before the reset has been answered.

Port timing
-----------

Port delays are counted from the mean clock arrival at the block's registers. The chip's side has the share of the period below. Every input is driven by BUFx4_ASAP7_75t_R or sg13g2_buf_4, and every output drives 4 fF (ASAP7) or 15 fF (IHP).

============================  ===========  ===================  ===================  ======================
Ports                         Edge         Input delay          Output delay         Both kits, share of
                                           (ASAP7 / IHP)        (ASAP7 / IHP)        the period
============================  ===========  ===================  ===================  ======================
issue_*, completion_*,        west         500.0 ps / 2.500 ns  555.5 ps / 2.778 ns  45% in, 50% out
mul_*, rst_n
tcm_*                         notch        444.4 ps / 2.222 ns  444.4 ps / 2.222 ns  40% in, 40% out
scan_en, scan_in, scan_out    south        388.9 ps / 1.944 ns  388.9 ps / 1.944 ns  35% in, 35% out
============================  ===========  ===================  ===================  ======================

The delays are given at the functional period. In the shift mode the same shares apply to the shift period. The minimum input and output delays are zero, so every hold check counts from the mean arrival too. The SDC of each mode sets these budgets. The functional SDC holds ``scan_en`` low by case analysis. The shift SDC times it like ``scan_in``, from the port through the block's buffer tree into the scan enable of every scan flop and the test enable of every clock gate, so the chip must deliver ``scan_en`` within its budget at every shift and capture edge of a scan test.

The port registers of the functional mode arrive within 25 ps (ASAP7) or 100 ps (IHP) of the mean, so the chip can time the block from the Liberty models as given. In the shift mode every scan flop is a port register through ``scan_en``, and sign-off holds them to 5% (ASAP7) or 2% (IHP) of the shift period from the mean. The block's own arcs carry its 5% early and late derates, and the chip should not derate the block's cell again.

Scan
----

The block has full scan with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location. On both ASAP7 levels the chains hold 4,651 scan flops, five of 581 and three of 582, and on IHP 3,865, seven of 483 and one of 484, the spare flops among them. Each ``scan_out`` bit leaves the chain at the polarity with which the bit entered ``scan_in``. On ASAP7 the scan flop has only an inverted output, so the bits alternate along a chain, and the stitching puts an inverter at the output port of each chain that needs one. ``scan_en`` is held high for the whole shift and low in functional use, and it also drives the test enable of every clock gate, so the chip must tie or drive it low outside test. It reaches every flop and clock gate through a buffer tree inside the block, built at the scan stitch with 321 buffers on both ASAP7 levels and 569 on IHP, to which hold repair later adds delay cells. The chain figures are from the scan stitching step of the layout log of the release 2.2 release run.

Scan shift leaves every flop with shifted data, ``reset_q``, the ready flops and the TCM request register among them, so the chip's test controller must reset the block before functional use (interface description, Reset after scan shift). It must hold ``rst_n`` low at the first edge after ``scan_en`` falls for the last time and at the three edges after it, and it must keep the TCM from accepting a request from the first shift edge up to and including the second edge after the last shift. Shift edges do not count towards these four, since in shift ``reset_q`` and the ready flops load the chain and not ``rst_n``. Until that reset the block's outputs are not specified, and the core must ignore them. At the capture edges of a scan test ``rst_n`` may take either value.

Views
-----

``make views`` builds the views of every level from the routed database (``make views-vex_asap7``, ``make views-vex_sg13g2`` or ``make views-vex_asap7_1ghz`` for one) and reads them back. Each Liberty model is written in a session of its own with only its corner loaded, from a constraint file without a driving cell and with ``scan_en`` left free (``constraints/<level>_views.sdc``).

======================  ==================================  ===========================================================
View                    vex_asap7                           vex_sg13g2
======================  ==================================  ===========================================================
GDS                     vex_asap7.gds                       vex_sg13g2.gds
LEF abstract            vex_asap7.lef                       vex_sg13g2.lef
Netlist with scan       vex_asap7.v                         vex_sg13g2.v
Liberty, slow           vex_asap7_SS.lib                    vex_sg13g2_slow_1p08V_125C.lib
Liberty, typical        vex_asap7_TT.lib                    vex_sg13g2_typ_1p20V_25C.lib
Liberty, fast           vex_asap7_FF.lib                    vex_sg13g2_fast_1p32V_m40C.lib
SPEF, slow              vex_asap7_SS.spef                   vex_sg13g2_slow_1p08V_125C.spef
SPEF, typical           vex_asap7_TT.spef                   vex_sg13g2_typ_1p20V_25C.spef
SPEF, fast              vex_asap7_FF.spef                   vex_sg13g2_fast_1p32V_m40C.spef
SDC, functional, slow   vex_asap7_func_SS.sdc               vex_sg13g2_func_slow_1p08V_125C.sdc
SDC, functional, typ.   vex_asap7_func_TT.sdc               vex_sg13g2_func_typ_1p20V_25C.sdc
SDC, functional, fast   vex_asap7_func_FF.sdc               vex_sg13g2_func_fast_1p32V_m40C.sdc
SDC, shift, slow        vex_asap7_shift_SS.sdc              vex_sg13g2_shift_slow_1p08V_125C.sdc
SDC, shift, typical     vex_asap7_shift_TT.sdc              vex_sg13g2_shift_typ_1p20V_25C.sdc
SDC, shift, fast        vex_asap7_shift_FF.sdc              vex_sg13g2_shift_fast_1p32V_m40C.sdc
======================  ==================================  ===========================================================

The netlist leaves out the cells with no signal pin (taps, fill and decap cells) and has no supply connections. The Liberty library of each model is named after the level and the corner (for example ``vex_asap7_SS``), and its cell is ``trona_vex``. ASAP7 times are in ps and capacitances in fF, IHP times in ns and capacitances in pF.

There is one SDC file for each mode and corner. Each is written in the same session as the Liberty model of its corner from the mode's constraint file (``constraints/<level>_func.sdc`` or ``constraints/<level>_shift.sdc``), whose clock, uncertainties, derates, driving cell and load it keeps as they stand, with the functional mode's case analysis on ``scan_en``. The shift files leave ``scan_en`` free, so a chip-level run with them times ``scan_en`` into the block on the Liberty model's setup and hold arcs. The port delays are written as numbers, with the shares of the period given under Port timing, against a virtual clock ``clk_virtual`` of the mode's period, which carries the same uncertainties as ``clk``. The files source nothing and name no file.

The early and late source latencies of ``clk_virtual`` are the mean early and the mean late clock arrival at the block's registers in the routed layout at that corner, over every rising-edge flop. They are measured with propagated clocks on the corner's SPEF and cell Liberty alone, under the mode's case analysis and driving cell and the 5% derates. Sign-off counts the budgets from one register whose arrival lies nearest the mean and takes its early and late arrivals for the hold and setup checks, so the two agree to within the spread of that register from the mean. The latency is set with ``-source`` because a chip flow that propagates every clock drops the network latency of a virtual clock. Once the chip's clock tree stands, the chip must replace the latencies in each file by its own figures, the mean early and late clock arrival at its registers on the far side of the ports, counted from the same edge at the block's ``clk`` pin. The latencies that were written are printed in the log of each corner (``build/<level>/views/<level>_<corner>.log``).

The check (``scripts/check_views.tcl``) reads the LEF and the three Liberty models in a fresh OpenROAD session and compares them with the ports of the netlist. It requires the same pins with the same directions, a setup and a hold arc from ``clk`` on every input that a cell reads, a clock-to-output arc on every output, an area equal to the die's, a clock-to-output delay that falls from the slow to the fast corner, the L obstructed on every layer up to the supply pins and nothing over the notch or above those pins. It also reads the port section of each SPEF. For ``vex_asap7_1ghz`` it also requires the LEF abstract to equal that of ``vex_asap7`` line for line in size, pins and obstructions.

A second check (``scripts/check_views_sdc.tcl``) reads each SDC file in a fresh session of the OpenROAD timer with only the netlist, the kit's cell Liberty of the file's corner and the file's SPEF. It fails on a command other than the plain SDC commands of these files, on a ``source`` or any other file name, on an error while the file is read, on an input or output without its delay (``clk`` aside) and on a port delay against a clock without a source latency. For each file it reports the clocks, the latency and the number of ports with input and output delays, as the timer holds them. A missing file fails either check.

``make check-views-bad-input`` removes ``mul_ready`` from the slow model (``tests/cases/liberty_drop_port.tcl``), then inserts a ``source`` of a file that does not exist into a copy of ``vex_asap7_func_SS.sdc`` (``tests/cases/sdc_source_missing.tcl``), and last compares the abstract of ``vex_asap7_1ghz`` with a copy of the ``vex_asap7`` abstract in which one pin is moved three tracks (``tests/cases/lef_pin_moved.py``). It passes only when each check fails on its bad input.

Every level passed the check on the views of the release 2.1 record run's layouts (commit f6d692e), whose figures the table gives.

========================================  =============  ============  ==============
Read back                                 vex_asap7      vex_sg13g2    vex_asap7_1ghz
========================================  =============  ============  ==============
Port bits (netlist, LEF, Liberty, SPEF)   420            420           420
Inputs with setup and hold arcs           213            213           213
Outputs with clock-to-output arcs         179            179           179
Inputs read by no cell                    27             27            27
Nets in each SPEF                         31,127         37,006        31,526
LEF abstract equal to vex_asap7's                                      yes
========================================  =============  ============  ==============

The 27 inputs that no cell reads are ``issue_op[63:37]``, which the operation encoding ignores, so they have no arc.

Not characterized
-----------------

- Power. The Liberty models hold no leakage or internal power. The block's power is measured on its own layout with the testbench's activity.
- The clock reference of the hand-off SDC files. Their latencies are the block's own mean register arrivals at each corner, which stand in for the chip's registers until the chip's tree is built (Views).
- DRC of the whole ASAP7 die. The sign-off deck runs on sampled windows of 10 x 10 um. On each ASAP7 level of release 2.0, ten draws together checked 93 of the 96 windows that hold the block's shapes (96.9%), all but three. The other 25 windows lie wholly in the notch, hold none of the block's shapes and were never drawn (runs: ASAP7 DRC window draws). IHP's deck ran on the whole GDS.
- Corners of the RC. ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics. IHP has one set too, and its slow and fast SPEF files scale the extracted capacitance by 1.12 and 0.88 through the SPEF's capacitance unit, as sign-off does.
- Via resistance. On ASAP7 the views' extraction takes it from the technology LEF, which has none for V9, so the extractor estimates it from the via's size. On IHP the routed DEF is extracted in a fresh OpenROAD session with the technology LEF's 20 ohms a cut for Via1 to Via4, as the post-route repair and sign-off extract it, and the check requires each SPEF file to equal the repair's own extraction of the final layout apart from its capacitance unit. The post-route repair's slack on that extraction agreed with sign-off's within 0.5 ps (runs: Post-route timing at the sign-off corners).
- Crosstalk. The SPEF files keep the coupling capacitances, but the models were timed with them grounded, and no noise model is written.
- Modes. The models are written with ``scan_en`` free, so they hold the functional and the shift arcs together. No model is written for one mode alone.
- The GDS is the routed layout as streamed by the flow. Its DRC and LVS belong to the block's sign-off, not to this step, and the views step only read its top cell and bounding box back.
- The TCM SRAM is not part of the block, and none of its timing is in these views.
