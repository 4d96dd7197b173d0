First-beat gate
===============

An operation keeps the same class, function, width, saturation, register numbers, scalar and
tracker index over its four beats, but release 2.0 reloads these fields on every beat. Each
slot's RD register loads all 64 of its bits behind the grant's gate, 58 of them unchanged
after beat 0, and each multiplier lane's four side-band stages load all 17 bits on every
valid beat, 13 of them unchanged. At full load slot 0 issues a multiply beat and slot 1 an ALU
beat in every cycle, so about 126 flop clocks a cycle carry no new value (Design review,
row G5).

The trial gives these fields gates of their own. The RD operation fields load while the slot
holds an operation at beat 0, with the enable ``slot_valid_q & (slot_beat_q == 0)``, so they
hold the operation when beat 0 issues and stay put for the later beats. Each side-band stage
is split into 13 operation bits and 4 beat bits (option, last, beat index). A first flag
travels with each beat and opens the operation gates of the next stage. M1 marks a beat first
when it is a beat 0, a scalar multiply, the first vector beat after a scalar multiply or, with
one slice, a beat of the other slot than the last one. Every new enable comes from flops, off
the issue decision. The RTL is commit 76f20c0, and the patch on the release 2.0 RTL is
``first_beat_gate.patch`` beside this file.

=========================================================  ===========  ===================
Register                                                   Bits         Copies (2 / 1 slice)
=========================================================  ===========  ===================
``u_sequencer.g_slot[s].rd_*`` operation fields            58           2 / 2
``u_mul.g_lane[j].{m1,m2,m3,ac}_operation_q``              4 x 13       2 / 1
once per operation in all                                  220 / 168
added first flags (``m1_first_q`` to ``m3_first_q``)       3 a lane     6 / 3
added ``g_shared_slice.m1_pick_q``                         1            0 / 1
=========================================================  ===========  ===================

In the full-load window of the 1 GHz grade (412 cycles, 103 operations a slot) each slot's
read gate opened 412 times and its first-beat gate 103 times. Lane 0's side-band gates opened
412 times and its operation gates 103 times, and lane 1 stayed closed.

Power
-----

Each level was synthesized and laid out through the clock tree from 76f20c0, then measured
with ``make power-ratio-<level> POWER_STAGE=cts POWER_DIR=build/power_cts``, the typical
corner with the placement estimate of the wires. Release 2.0 was measured with the same
command on its own clock-tree databases.

==============  ========  ==========  ==========  ==========  ==========  ================
Level           Window    2.0 (mW)    Trial (mW)  Change      Of full     Ratio 2.0 / trial
==============  ========  ==========  ==========  ==========  ==========  ================
vex_asap7       full      7.0971      6.9626      -0.1345     -1.9%
vex_asap7       idle      0.9114      0.9479      +0.0365                 12.8% / 13.6%
vex_asap7       partial   1.9791      1.9812      +0.0021                 27.9% / 28.5%
vex_asap7_1ghz  full      8.1001      7.7791      -0.3210     -4.0%
vex_asap7_1ghz  idle      1.1026      1.0209      -0.0817                 13.6% / 13.1%
vex_asap7_1ghz  partial   2.3326      2.1838      -0.1488                 28.8% / 28.1%
vex_sg13g2      full      35.2607     33.5565     -1.7042     -4.8%
vex_sg13g2      idle      3.4004      3.1543      -0.2461                 9.6% / 9.4%
vex_sg13g2      partial   9.4920      9.1968      -0.2952                 26.9% / 27.4%
==============  ========  ==========  ==========  ==========  ==========  ================

The totals also carry the difference between two clock trees and placements. No changed
register toggles in the idle window, yet the idle power moved by +0.037, -0.082 and
-0.246 mW, almost all of it in the clock-tree buffers. The saving of the trial itself is read
from the instances that it changes (the RD and side-band registers with their gates and first
flags), whose power does not depend on the tree:

==============  ================  ================  ==========  =====================
Level           2.0, full (mW)    Trial, full       Change      Of full load
==============  ================  ================  ==========  =====================
vex_asap7       0.2687            0.1478            -0.1209     -1.7%
vex_asap7_1ghz  0.3018            0.1600            -0.1418     -1.8%
vex_sg13g2      1.7534            0.9862            -0.7672     -2.2%
==============  ================  ================  ==========  =====================

The same instances draw 0.003 to 0.017 mW more at idle, from the clock pins of the new gates.
The tree buffers below the gates that now open once per operation save a further 0.06 mW
(vex_asap7), 0.11 mW (vex_asap7_1ghz) and 0.20 mW (vex_sg13g2) at full load, taken as the
change of the tree at full load less its change at idle, an estimate within the noise of the
tree.

Size and timing
---------------

==============  ==================  ====================  ==============  ===========
Level           Cells, 2.0 / trial  Area (um2)            Flops           Clock gates
==============  ==================  ====================  ==============  ===========
vex_asap7       25,272 / 25,179     3,634.1 / 3,649.5     4,629 / 4,635   100 / 110
vex_asap7_1ghz  25,605 / 25,751     3,668.8 / 3,683.8     4,629 / 4,635   100 / 110
vex_sg13g2      29,605 / 29,631     432,773 / 433,027     3,837 / 3,841   85 / 91
==============  ==================  ====================  ==============  ===========

Flops behind a functional gate stay at 97.8% (ASAP7) and 98.0% (IHP). On the 1 GHz grade
every closure family meets setup after the clock tree (``make
family-paths-placed-vex_asap7_1ghz``). The gate_enable family reads +48.6 ps against
+40.3 ps on the release 2.0 clock-tree database, and the new enables have at least +460 ps.
The worst family is alu_bank at +26.3 ps, where release 2.0 had multiplier_bank at
+18.8 ps, and no family's worst path passes through the new logic.

Each level was then taken to GDS with the post-route repair (``make final-<level>``), and the
flow's own report after the repair, with its nominal extraction, reads:

==============  ==========================  ==========================  ============
Level           Setup, 2.0 / trial          Hold, 2.0 / trial           Router DRC
==============  ==========================  ==========================  ============
vex_asap7       +40.65 / +33.24 ps          +11.27 / +11.06 ps          0 / 0
vex_asap7_1ghz  +28.08 / +26.77 ps          +11.18 / +11.17 ps          0 / 0
vex_sg13g2      +0.434 / +0.427 ns          +0.074 / +0.072 ns          0 / 0
==============  ==========================  ==========================  ============

Function
--------

Every bench run passes at both slice counts in Verilator and in the four-state simulator,
and the reset X and scan shift checks pass on every level. The sign-off command's function
checks (``--only lock,design,bench,coverage,mutants``) pass on vex_asap7 and vex_sg13g2 with
100% of lines and branches. One new control mutant survives on both, ``m1_first_q`` stuck at 1, which
only opens an operation gate on every beat and so changes no output. Control mutants caught
fall from 18 to 17 of 20 on vex_asap7 and from 20 to 19 on vex_sg13g2 (bar 14).

Outputs were compared with release 2.0 in two ways. A lockstep simulation of both RTLs in
Verilator, with random operations, scalar multiplies, TCM handshakes and resets in
mid-traffic, compared every output at every cycle over 20 million cycles at each slice count
without a difference. In it 0.98 million (two slices) and 1.5 million (one slice) later
multiply beats followed a scalar multiply into M1, and 0.77 million followed a beat of the
other slot (one slice). A bounded miter of the two RTLs in SBY, from a zero state through
reset with the slices' products left free and their inputs compared, held for 12 cycles at
each slice count, and the 13th did not finish in 20 minutes. With only the control outputs
and the slices' valid and mode compared, it held for 13 cycles at two slices and 14 at one.
Each failed on a copy of the trial with a fault put in: the lockstep simulation with the
scalar or the other-slot term of the first flag left out, the miter with the first-beat
enable moved to beat 1. The bench also fails on both first-flag faults. The lockstep bench
and the miter were run from the build folder and are not kept in the repository.

Not checked: the sign-off command's extraction and timing, power at sign-off, the routed
families of the 1 GHz grade, the hand-off views and the documents, which still describe the
release 2.0 gates. After the clock tree the flow's report on vex_sg13g2 read -0.46 ns on the
path from ``u_memory.load_head_q`` into slot 1's operation gate, against -0.11 ns at the same
stage of release 2.0. The path holds no changed logic, and the routed layout closes it.
