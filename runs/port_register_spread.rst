Port-register spread of vex_asap7 in release 2.0
================================================

The port registers of vex_asap7 lay within 9.5 ps of their mean clock arrival at the slow
corner in release 1.1 and within 17.3 ps in release 2.0, against the specification's 25 ps
window. Both pass, but the margin fell from 15.5 to 7.7 ps. The clock paths of every port
register were compared on the final layouts of both releases to find why.

Runs
----

``scripts/clock_tree.tcl`` was run with the inputs of ``make clock-tree-vex_asap7`` on these
layouts:

- release 2.0: the final DEF of the record run of 101583f (SHA-1 540939a), which the release
  run of e10dd45 rebuilt, with that release run's sign-off extraction at SS and FF, with the
  flow's extraction of the hand-off views, and with the flow's extraction before the
  post-route repair (the repair's input DEF and SPEF);
- release 2.0 after the clock tree: the clock-tree database of the same build, written as
  DEF, with the placement estimate of the wires;
- release 1.1: the final DEF of the record run of 7fc8fef (SHA-1 9f59c2c), which the release
  run of 0792564 rebuilt, with the flow's extraction of its hand-off views at SS and FF.

In the same sessions each port register's clock path was traced back from its clock pin to
``clk``, with the arrival at every driver's output midway between the early and late
derates, as the script takes it.

Cause
-----

Two groups of port registers at the west edge sit behind gates that drive their flops
directly, with no buffer below the gate: ``reset_q`` behind its own always-enabled gate
``u_reset_gate``, new in revision 2.0, and the issue buffer's ready, count and pointer flops
behind ``u_issue_buffer.u_control_gate``. The tree builder balanced each of these gates with
one small buffer above it. The gated groups beside them, above all the two issue-buffer
entries of 69 flops each, have two buffers below their gates. Every one of them hangs from
the same leaf buffer, ``clkbuf_leaf_14_clk``, so the two small gates reach their flops one
stage earlier, 26 ps at SS. The mean of the port registers lies between the two, which puts
``reset_q`` 17.3 ps early and the issue-buffer entries up to 9.6 ps late.

Release 1.1 had the same shapes, since the issue buffer's control gate and the decode
control gate drove their flops directly there too, one stage short of the entries. Below
the shared buffer ``clkbuf_leaf_1_clk``, however, their branch was slower at every stage: a
second-level buffer with 13 loads (``clkbuf_leaf_8_clk``), a BUFx2 and a gate with four or
five loads, against a buffer with one load (``clkbuf_leaf_9_clk``, ``clkbuf_leaf_10_clk``)
and a gate with one load for each entry. Those three slow stages took 118 ps and the
entries' four took 120 ps, so the control flops were only 4.4 and 7.0 ps early. In revision
2.0 the tree has one more level at its top (``clkbuf_2_*`` and ``clkbuf_3_*``), and the
builder joined the small gates and the entries' gates under one leaf, where the two stages
of the control branch (76 ps) fall 26 ps short of the entries' three (102 ps).

The other changes of revision 2.0 set the scene but not the spread. ``rst_n`` now reaches
only ``reset_q`` and the two ready flops, so the port registers fell from 761 to 548, and
the control flops that ``rst_n`` reset directly in release 1.1 are no longer among them.
The ready flops that load ``rst_n`` (review row E1) are the issue buffer's, behind the
control gate above, and the scalar-multiply port's, whose gate has one buffer below it and
lies 12.1 ps early. The result and addend registers of the chained forward (review row E2)
are not port registers, and the owner record's flops that end a scan chain lie within
3.7 ps of the mean. ``reset_q`` is also the earliest register of the whole block, whose
global skew grew from 16.9 to 30.6 ps.

The post-route repair did not cause the spread. On vex_asap7 it left all 321 clock buffers
and 100 gates with the same cells and places, the spread was 18.1 ps before it and 17.9 ps
after it on the flow's extraction, and its port-clock step is set on vex_sg13g2 alone. The
split was already in the tree as built, at 12.0 ps early and 11.5 ps late with the
placement estimate.

Reports
-------

Clock-tree script, release 1.1, slow corner (flow's extraction)::

    insertion delay over 4416 registers: min 220.6 ps, mean 227.7 ps, max 237.5 ps
    global skew: 16.9 ps
    port registers: 761, arrival min 221.1 ps, mean 228.1 ps, max 237.0 ps
    farthest from their own mean: 8.9 ps at u_bank2.g_word[7].word_q[20]$_DFF_P_
    farthest from the mean of all registers: 9.3 ps

Clock-tree script, release 2.0, slow corner (sign-off extraction)::

    insertion delay over 4629 registers: min 227.9 ps, mean 243.0 ps, max 258.5 ps
    global skew: 30.6 ps
    port registers: 548, arrival min 227.9 ps, mean 245.2 ps, max 257.7 ps
    farthest from their own mean: 17.3 ps at reset_q$_DFF_P_
    farthest from the mean of all registers: 15.1 ps

Clock paths below the last buffer that the early and late registers share, at SS, with the
arrival at each cell's output (release 1.1 from ``clkbuf_leaf_1_clk`` at 105.6 ps, release
2.0 from ``clkbuf_leaf_14_clk`` at 152.8 ps):

=======  =================================  ================================================  ========
Release  Register                           Path (cell, loads, arrival in ps)                 At the
                                                                                              flop
=======  =================================  ================================================  ========
1.1      u_issue_buffer.ready_q             clkbuf_leaf_8_clk (BUFx16f, 13) 147.3,            223.8
                                            clkbuf_leaf_23_clk (BUFx2, 1) 188.1,
                                            control gate (5) 223.6
1.1      u_issue_buffer.g_entry[1].op_q[3]  clkbuf_leaf_9_clk (BUFx6f, 1) 137.3,              225.9
                                            entry gate (1) 160.1, clkbuf_0__04427_
                                            (BUFx6f, 3) 190.1, clkbuf_leaf_2__04427_
                                            (BUFx6f, 18) 224.8
2.0      reset_q                            clkbuf_leaf_24_clk (BUFx4, 2) 204.5,              227.9
                                            u_reset_gate (1) 227.9
2.0      u_issue_buffer.ready_q             clkbuf_leaf_26_clk (BUFx2, 1) 194.5,              228.8
                                            control gate (5) 228.7
2.0      u_issue_buffer.g_entry[1].op_q[3]  entry gate (1) 185.7, clkbuf_0__04640_            254.7
                                            (BUFx10, 4) 222.4, clkbuf_leaf_1__04640_
                                            (BUFx12f, 18) 253.9
=======  =================================  ================================================  ========

Port-register groups from their mean at SS, with the buffers above and below each gate:

==========================================  ==============  ==============  ===============  ===============
Gate and its port registers                 Buffers above,  Buffers above,  Release 1.1      Release 2.0
                                            below (1.1)     below (2.0)
==========================================  ==============  ==============  ===============  ===============
u_reset_gate: reset_q                                       5, 0                             -17.3 ps
u_issue_buffer.u_control_gate: ready,       4, 0            5, 0            -4.4 ps          -16.4 ps
count and pointer flops
u_decode.u_control_gate: decode state       4, 0                            -7.0 ps
u_mul.u_control_gate: ready and scalar      3, 1            4, 1            +0.6 to +2.4 ps  -12.1 ps
valid flops (16 port registers in 1.1, 2
in 2.0)
u_memory.u_control_gate                     3, 1            4, 1            -5.3 to -3.7 ps  -9.4 to -8.7 ps
u_memory.u_port_gate: TCM request register  2, 2            3, 2            -3.1 to +0.6 ps  -3.6 to -1.1 ps
u_issue_buffer.g_entry[0] and [1]           3, 2            4, 2            -2.9 to -0.4 ps  +7.4 to +9.6 ps
u_bank3.g_word[6], one chain end            3, 1            4, 2            +2.2 ps          +12.5 ps
==========================================  ==============  ==============  ===============  ===============

Before and after
----------------

===========================================  =======================  =======================
Figure, vex_asap7                            Release 1.1              Release 2.0
===========================================  =======================  =======================
Port registers                               761                      548
Spread at SS, sign-off extraction            9.5 ps (record run)      17.3 ps
Spread at SS, flow's extraction              9.3 ps                   17.9 ps (18.1 ps before
                                                                      the post-route repair)
Spread at FF                                 8.1 ps (flow's           9.6 ps (sign-off
                                             extraction)              extraction)
Earliest port register at SS                 u_decode flops, -7.0 ps  reset_q, -17.3 ps
Latest port register at SS                   u_bank2.g_word[7],       u_bank3.g_word[6],
                                             +8.9 ps                  +12.5 ps
Mean insertion delay at SS                   227.7 ps                 243.0 ps
Global skew at SS                            16.9 ps                  30.6 ps
===========================================  =======================  =======================

No fix was made, since release 2.0 is signed off inside the window and its layouts stay as
they are. The clock tree below the gates is one of the means of release 2.1, and any change
there starts with 7.7 ps left in the window at SS, with ``reset_q`` and the issue buffer's
control flops at its early edge. Giving those two gates the stage count of the gated groups
beside them, with a buffer below each gate or with the gates hung one level lower, would
leave the scalar-multiply control gate (-12.1 ps) and bank 3's word 6 (+12.5 ps) at the
edges. That is an estimate, since the mean moves with every group, and the clock-tree
script must confirm it.

Not read
--------

The sign-off extraction of release 1.1 was not kept, so its layout was read with the flow's
extraction of its views, which gave 9.3 ps where the record run's sign-off extraction had
given 9.5 ps (on release 2.0 the two extractions differ by 0.6 ps). Its clock-tree database
and layout logs were not kept either, so the release 1.1 tree could not be read before
routing, and the tree builder's own reports of the two releases were not compared.
Rebuilding release 1.1 was not judged worth a full layout run. The clock paths were traced
in the same sessions by a short trace that is not kept in the project. The typical corner was not
read, and vex_asap7_1ghz (8.0 to 8.8 ps) and vex_sg13g2 (recorded in closure_rev2.rst) were
not examined.
