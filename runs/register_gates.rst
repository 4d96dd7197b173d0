Register gates of release 2.1 in the RTL
========================================

Four means of the power plan for release 2.1 are in the RTL: the first-beat gate of
the slots' operation fields (design review row G5, da9f87b), the accumulator read hold (G4,
42457b1), a gate for each vector register's scoreboard records (H1, 36a7063) and a gate of its
own for the completion tracker's entry data (H2, fb62526, with its done gate's enable shortened
in e760f80). No level was routed with them, so the savings below are estimates.

Cause
-----

The owner stages (``owner_stage_q``, 96 flops), the pending bits (``pending_q``, 32) and, at
two slices, the forward slice bits (``owner_slice_q``, 32) sat behind two gates that opened on
any issue, clear or busy owner anywhere in the scoreboard. Slot 1 issues a writing ALU beat in
every cycle of the full-load window, so both were open in all 411 cycles, and 121.9 of the 128
record loads a cycle kept their value. In the tracker, one gate per entry clocked the done flag
and the 32-bit data word on every done event, although only an allocation and an accumulator
read load the data.

Fix
---

Each of the eight vector registers now has one gate for its four owner stages, pending bits
and forward slice bits. It is enabled while the register is set by an issue, while one of its
owner stages is busy, while one of its pending bits clears, and in reset. The busy term keeps
a multiply writer stepping from RD to AC and clearing its pending bit in cycles that neither
issue nor write the register, so a dependent operation is not held for ever. Where the gate is
closed every record of the register already holds its next value, and the proofs below show
that no output moves.

Each tracker entry's data word has a gate enabled by its allocation or its accumulator read.
The eight done flags share one gate enabled by any allocation, any done strobe and reset. The
strobes are taken without their indexes, because ``store_done`` follows ``tcm_req_ready`` in
the same cycle. With the decoded marks of the eight entries in the enable (fb62526) the
``tcm_req_ready`` family of the 1 GHz grade fell to +33.4 ps at placement, its worst path
ending at that gate. Allocations still load the whole entry, and the completion output register
keeps its own gate, which loads the zero after a pop.

Every new gate is an instance of the clock-gate wrapper with ``scan_en`` as its test enable.
Synthesis names them ``u_sequencer.g_record[0..7].u_record_gate.u_icg``,
``u_tracker.g_entry[0..7].u_data_gate.u_icg`` and ``u_tracker.u_done_gate.u_icg``. Both family
scripts of the 1 GHz grade take every clock-gate enable pin by cell type or by its
``.u_icg/ENA`` name, so the record gates join ``gate_enable``, and paths from the multiplier
into the tracker's gates count in ``accumulator_tracker``, as they did for the entry gates. The
enables are decoded from the same signals as those of the gates that they replace. The flop
names did not change, so ``issue_owner`` still finds the records.

Figures
-------

Gate openings in the full-load window of the workload run, counted in the RTL bench:

==========================================  ================  ================
Gate                                        vex_asap7         vex_sg13g2
==========================================  ================  ================
window                                      411 cycles        412 cycles
record gates, release 2.0 (two)             411 and 411       412 and 412
record gates, now (eight), summed           830               832
record clocks a cycle, before / after       160 / 40.4        128 / 32.3
tracker entry gates, release 2.0 (eight)    411               412
tracker data gates, now (eight)             206               206
tracker done gate, now                      308               309
tracker clocks a cycle, before / after      33.0 / 22.0       33.0 / 22.0
==========================================  ================  ================

The saving is taken from "Power analysis of release 2.0" (The trace), at 1.69 uW a register
clock on vex_asap7 (1.88 uW on vex_asap7_1ghz, 12.2 uW on vex_sg13g2) with the branch of the
tree below the gate, at the share of its trace that the first-beat gate realized (two thirds on
ASAP7, half on IHP), less 0.7 uW and 5.1 uW for each added gate:

==========================  ==========  ==============  ==========
Means                       vex_asap7   vex_asap7_1ghz  vex_sg13g2
==========================  ==========  ==============  ==========
record gates (H1)           0.13 mW     0.15 mW         0.55 mW
tracker data gates (H2)     0.012 mW    0.013 mW        0.06 mW
==========================  ==========  ==============  ==========

Timing
------

The families of the 1 GHz grade at placement (``make family-paths-placed-vex_asap7_1ghz``, the
clock-tree layout with propagated clocks and the placement estimate of the wires), in ps. The
release 2.0 and G4 trial columns are those of "Accumulator read adder held between reads"
(Timing):

====================  ===========  ===========  ===========  ===========
Family                Release 2.0  G4 trial     fb62526      e760f80
====================  ===========  ===========  ===========  ===========
slice0_accumulate     +47.1        +35.2        +32.1        +29.0
slice1_accumulate     +43.4        +26.2        +36.6        +27.8
multiplier_array      +39.4        +42.5        +36.5        +39.7
accumulator           +32.4        +34.6        +41.7        +28.5
accumulator_tracker   +40.5        +46.1        +50.2        +91.1
multiplier_bank       +18.8        +57.6        +48.6        +48.5
lane_pipeline         +48.3        +99.9        +76.8        +89.6
alu_bank              +37.0        +31.1        +18.5        +14.5
gate_enable           +40.3        +13.8        +58.3        +73.0
issue_memory          +53.6        +60.8        +51.2        +84.3
memory_tracker        +69.1        +49.4        +56.5        +63.9
tcm_req_ready         +75.5        +66.9        +33.4        +109.5
reset_tree            +133.8       +127.0       +240.4       +132.6
issue_owner           +66.5        +70.2        +90.1        +77.1
====================  ===========  ===========  ===========  ===========

Every family meets setup. The other families, on ports, keep more than 100 ps. The ``alu_bank``
family, at +14.5 ps, holds no changed logic and moves with placement. The worst path of
``reset_tree`` now ends at a record gate::

    reset_tree   132.6  reset_q$_DFF_P_/QN -> u_sequencer.g_record[0].u_record_gate.u_icg/ENA

The flow's own report after the clock tree reads a worst slack of -32.49 ps (TNS -87.0 ps) on
slice 1's path from ``g_m3_carry[20]`` to ``ac_product[47]``, which holds no changed logic. The
accumulator hold's trial read -16.9 ps at the same stage. The layout was not routed, so it is
not known whether the post-route repair closes that path.

Checks
------

===========================================================  ==============================
Check                                                        Result
===========================================================  ==============================
``make lint``                                                passes at every commit
``make bench-vex_asap7 bench-vex_sg13g2``                    12 of 12 runs pass on each,
                                                             at 36a7063, fb62526, e760f80
``make bench-4state-vex_asap7 bench-4state-vex_sg13g2``      12 of 12 on each at fb62526
                                                             and e760f80
sign-off ``design,bench,coverage``, vex_asap7,               lines 748 of 748, branches
fb62526 and e760f80                                          281 of 281
sign-off ``design,bench,coverage``, vex_sg13g2,              lines 706 of 706, branches
fb62526 and e760f80                                          270 of 270
``make reset-x-rtl-<level>``, every level                    passes
``make reset-x-netlist-<level>``, fb62526's netlists of      passes, and the lost-reset
vex_asap7 and vex_sg13g2                                     copy fails as it must
===========================================================  ==============================

Equivalence of the synthesized netlist with each commit's reference RTL, in the checker's
replace mode with ``scan_en`` held at 0:

=====================  ==============  ====================  ====================
Commit                 Reference       vex_asap7, 2 slices   vex_sg13g2, 1 slice
=====================  ==============  ====================  ====================
da9f87b (G5)           e10dd45         undecided, 145 s      undecided, 84 s
42457b1 (G4)           da9f87b         equal, 26 s           equal, 20 s
42457b1                e10dd45         undecided, 120 s      undecided, 75 s
36a7063 (H1)           42457b1         equal, 57 s           equal, 15 s
fb62526 (H2)           36a7063         equal, 63 s           equal, 18 s
fb62526                e10dd45         undecided, 171 s      undecided, 79 s
e760f80                fb62526         equal, 26 s           equal, 9 s
=====================  ==============  ====================  ====================

G4, H1, H2 and the done gate's enable are each proved equal to the commit before them at both
slice counts. The first-beat gate is not decided against e10dd45, and so neither is any later
commit. The first-beat registers load at an operation's first beat while the slot waits, and
may already hold the next operation while RD has no beat of that slot, so they match no
register of release 2.0 and the checker finds no relation between the registers (exit 2). A run
with the reset named (``rst_n`` low for three cycles) on 42457b1 at two slices gave no verdict
in 900 s and was stopped. For G5 the bench, the four-state bench and coverage stand in place of
a proof, with the lockstep simulation and the bounded miter of "First-beat gate" (Function).

Not checked
-----------

The lint run warns that ``pending_q``, ``owner_stage_q`` and ``owner_slice_q`` are driven from
eight blocks with different clocks. Each block drives its own register's bits, so the warning
changes nothing in synthesis or simulation. Only vex_asap7_1ghz was laid out, through the clock
tree, for the timing above. No level was routed, so power at sign-off, the routed families, the
scan shift check, the gated share and the mutants were not run, and the savings are estimates.
No proof against e10dd45 was run at e760f80, since G5 leaves it undecided.
