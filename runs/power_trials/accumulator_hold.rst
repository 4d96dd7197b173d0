Accumulator read adder held between reads
=========================================

This trial takes design review row G4 into the RTL of release 2.0. It is not a release: the
RTL change stands at 1744792, and the patch beside this record applies it to e10dd45. Every
level was synthesized and laid out through the clock tree, and power was taken after the
clock tree with the workload's activity, against the release 2.0 layouts measured by the same
command.

Cause
-----

An accumulator read takes its value in the cycle after AC, from the carry-save pair
``accumulator_sum_q`` and ``accumulator_carry_q`` through a 64-bit carry-propagate adder, the
half-select by ``accread_high_q`` and the data select of each of the eight completion tracker
entries. Nothing gated that path, so it followed the pair, which is loaded at every dot beat.
In the full-load window the pair's bits toggle 0.19 times a cycle on average on the ASAP7
levels and 0.16 on vex_sg13g2, about 0.4 and 0.3 a cycle over the dot phase, with the high half nearly as busy as the low half
because negative dot terms extend their sign through all 64 bits. No read falls inside the
window (``accread_q`` does not toggle in it), so all of that switching is wasted.

The report below (``scripts/cone_power.tcl``, from the pair to the tracker's ``data_q``) gives
the combinational cells on that path on the release 2.0 clock-tree layout of vex_asap7_1ghz::

    cells in the cone               569
    transitions/cycle, from       0.191
    transitions/cycle, cone       0.065
    cone power                   0.0330 mW (internal 0.0167, switching 0.0155, leakage 0.00079)
    design power                 8.1001 mW, cone 0.41%

Fix
---

The adder's two inputs are ANDed with ``accread_q``, the registered bit of a read in the stage
after AC, so between reads the adder, the half-select and the tracker's selects hold at zero.
A read is unchanged: the pair is not written in its AC cycle, ``accread_q`` rises at the edge
that closes that cycle, and the tracker samples the sum at the next edge, as before. The AND
gates are the cheapest hold. An isolation register would add 128 flops and a clock gate, and
a latch hold would need latches, which synthesis bars because they have no scan twin. The
select must be the registered bit, since ``accread_next`` is decoded in AC, a cycle before the
sum is taken. Only the adder's own cells change, so the clock gates, the flops and the scan
chains stay as they were.

The 1 GHz family ``accumulator_tracker`` now also starts at ``accread_q``, which fans out to
the 128 gates.

Outputs unchanged
-----------------

======================================================  ==========  ==========================================
Check                                                   Levels      Result
======================================================  ==========  ==========================================
``make bench`` (Verilator)                              all three   12 of 12 runs pass on each
``make bench-4state`` (four-state simulator)            all three   12 of 12 runs pass on each
``make equivalence-<level>``                            all three   placed netlist equal to the trial RTL
``make equivalence-<level> REFERENCE_COMMIT=e10dd45``   all three   placed netlist equal to the RTL of e10dd45
``make equivalence-reference-bad-input``                vex_asap7   a copy held by ``accread_high_q`` is found
                                                                    not equal to e10dd45, as it must be
``make reset-x``                                        all three   passes on the RTL and the synthesized
                                                                    netlists, fails on the lost reset
``make scan-shift``                                     all three   passes on the clock-tree databases, fails
                                                                    on the broken chain
``make signoff-function-<level>`` (lock, design,        all three   pass: lines and branches 100% and 100%,
bench, coverage, mutants)                                           mutants 30 of 30 and 18 of 20 (ASAP7),
                                                                    30 of 30 and 20 of 20 (vex_sg13g2)
``make gated-flops vt-mix``                             all three   97.8%, 97.8% and 98.0% of flops gated,
                                                                    SLVT 8.1% and 13.7%
======================================================  ==========  ==========================================

The ASAP7 levels run two slices and vex_sg13g2 one, so both slice counts are covered. Each
equivalence proves the netlist of the placed database (``3_place.odb``, with the scan chains)
with ``scan_en`` held at 0 and ``scan_out`` taken off, in the checker's replace mode, where
every power-up of the netlist must act as some power-up of the reference at every port in
every cycle. Each proof took 13 s to 26 s. The bad input of the trial's branch, a copy of the
trial held by ``accread_high_q``, was found not equivalent, with a difference at
``completion_data[10]`` (the checker's exit 1). On the release RTL, where that copy cannot be made, ``make equivalence-reference-bad-input``
swaps the two halves of an accumulator read instead, and the checker found that copy not
equivalent to e10dd45 too.

A structural proof of the release 2.0 RTL against the trial's was also run by hand, and is not
kept in the project. Yosys flattened both with the kits' clock-gate models, paired their
signals by name (``equiv_make``), made the gates' latches synchronous, and ran ``equiv_simple
-seq 2`` and ``equiv_induct -seq 2``. The four names of the read data (``u_mul.accumulator``,
``u_mul.accread_data``, ``accread_done_data`` and ``u_tracker.accread_done_data``) were left
unpaired, since they differ between reads by design. Every other pair, every port and register
among them, was proven: 28,702 at one slice in 913 s and 42,241 at two slices in 1,292 s. The
proof holds from equal power-up states. An earlier run that paired ``u_mul.accread_data`` left
exactly its 32 bits unproven.

No bounded miter of the two RTLs was run to a useful depth. A multiclock BMC of the one-slice
miter from an all-zero start grew by about 40,000 variables a frame, reached frame 14 (seven
clock cycles, short of a dot product and its read) in 20 s and had not finished frame 15 a
minute later, each frame taking two to three times as long as the one before, so it was
stopped.

Timing
------

The families of the 1 GHz grade at placement, on the clock-tree layout with propagated clocks
and the placement estimate of the wires (``make family-paths-placed-vex_asap7_1ghz``). Both
columns were timed with the family list of this trial:

====================  ===========  ==========
Family                Release 2.0  Trial (ps)
                      (ps)
====================  ===========  ==========
slice0_accumulate     +47.1        +35.2
slice1_accumulate     +43.4        +26.2
multiplier_array      +39.4        +42.5
accumulator           +32.4        +34.6
accumulator_tracker   +40.5        +46.1
multiplier_bank       +18.8        +57.6
lane_pipeline         +48.3        +99.9
alu_bank              +37.0        +31.1
gate_enable           +40.3        +13.8
issue_memory          +53.6        +60.8
memory_tracker        +69.1        +49.4
west_inputs           +123.8       +135.0
west_outputs          +227.5       +246.9
tcm_inputs            +333.3       +343.4
tcm_outputs           +366.8       +295.6
tcm_req_ready         +75.5        +66.9
tcm_rsp_valid         +186.1       +196.0
rst_n                 +302.5       +307.5
reset_tree            +133.8       +127.0
issue_owner           +66.5        +70.2
addend_forward        +649.2       +652.7
====================  ===========  ==========

Every family meets setup on both. The worst path of ``accumulator_tracker`` now starts at
``accread_q``::

    accumulator_tracker         46.1  u_mul.accread_q$_SDFF_PP0_/QN -> u_tracker.g_entry[4].data_q[31]$_DFFE_PP_/D

From the pair it reads +60.0 ps, against +40.5 ps on release 2.0. The other moves come from a
new placement of a netlist that differs only in the read path, so they show the spread of the
flow from one run to the next rather than an effect of the change. ``make
family-paths-bad-input`` still fails on the release 2.0 routed layout at 930 ps, with
``accumulator_tracker`` at -23.0 ps.

Power
-----

Standard-cell power at the typical corner after the clock tree, with the placement estimate
of the wires, from ``make power-ratio-<level> POWER_STAGE=cts POWER_DIR=build/power_cts``:

==============  ===========  =========  =========  ===========  ==========  ==========  ==========
Level           Layout       Full (mW)  Idle (mW)  Partial      Idle ratio  Partial     Clock
                                                   (mW)                     ratio       network
==============  ===========  =========  =========  ===========  ==========  ==========  ==========
vex_asap7       release 2.0  7.0971     0.9114     1.9791       12.8%       27.9%       0.9289
vex_asap7       trial        6.9547     0.8267     1.8964       11.9%       27.3%       0.8795
vex_asap7_1ghz  release 2.0  8.1001     1.1026     2.3326       13.6%       28.8%       1.1564
vex_asap7_1ghz  trial        7.8950     0.9435     2.1585       12.0%       27.3%       0.9739
vex_sg13g2      release 2.0  35.2607    3.4004     9.4920       9.6%        26.9%       3.4598
vex_sg13g2      trial        34.7080    3.1379     8.9495       9.0%        25.8%       3.2424
==============  ===========  =========  =========  ===========  ==========  ==========  ==========

Full-load power fell by 0.142 mW (2.0%), 0.205 mW (2.5%) and 0.553 mW (1.6%). Most of that
is not the change. The idle and partial-load windows run no dot product, so the change cannot
act in them, yet they fell by 0.085 and 0.083 mW, 0.159 and 0.174 mW, and 0.263 and 0.543 mW,
and the clock network alone by 0.049, 0.183 and 0.217 mW. The new placement and clock tree
account for that. The change itself is the power of the read path, taken by the same report
on each layout:

==============  =========  =========  ===========  ===========  ==================
Level           Cells,     Cells,     Release 2.0  Trial        Saved, share of
                release    trial      (mW)         (mW)         full load
==============  =========  =========  ===========  ===========  ==================
vex_asap7       567        670        0.0252       0.0005       0.025 mW, 0.35%
vex_asap7_1ghz  569        682        0.0330       0.0016       0.031 mW, 0.39%
vex_sg13g2      1,012      1,017      0.1182       0.0342       0.084 mW, 0.24%
==============  =========  =========  ===========  ===========  ==================

On the routed release 2.0 layouts, sign-off's table of power by instance at full load gives the
same cells 0.041 mW on vex_asap7, 0.047 mW on vex_asap7_1ghz (564 of the 569 cells are still
there) and 0.196 mW on vex_sg13g2 (1,010 of 1,012), 0.57%, 0.57% and 0.53% of the level, since
routed wires load the path more than the placement estimate. The saving after routing should
therefore be somewhat larger than the figures above.

The cells in the path toggle 0.000, 0.002 and 0.012 times a cycle in the trial, against
0.061, 0.065 and 0.056 before. What is left lies in the cells that still see the pair, the
hold gates among them, whose inputs follow it at every dot beat. In the
idle and partial windows the path draws only its leakage on both layouts. The saving is some
3% of the 0.73 mW that release 2.1 aims to save on vex_asap7.

Cells
-----

==============  ===========  ======  ===========  =====  ===========  ==================
Level           Layout       Cells   Area (um2)   Flops  Clock gates  Area after the
                                                                      clock tree (um2)
==============  ===========  ======  ===========  =====  ===========  ==================
vex_asap7       release 2.0  25,272  3,634.1      4,629  100          4,232
vex_asap7       trial        25,371  3,650.4      4,629  100          4,214
vex_asap7_1ghz  release 2.0  25,605  3,668.8      4,629  100          4,240
vex_asap7_1ghz  trial        25,679  3,675.6      4,629  100          4,258
vex_sg13g2      release 2.0  29,605  432,773.2    3,837  85           550,482
vex_sg13g2      trial        29,853  434,767.8    3,837  85           550,801
==============  ===========  ======  ===========  =====  ===========  ==================

Cells, area, flops and gates are those of synthesis (``build/<level>/synth/counts.txt``), the
last column that of the clock-tree stage's log. Synthesis added 99, 74 and 248 cells, and
0.45%, 0.19% and 0.46% to the area. The SLVT share stayed at 8.1% on vex_asap7 and went from
13.6% to 13.7% on the 1 GHz grade.

Not done, and weaknesses
------------------------

- The trial layouts stop at the clock tree. Routing, the post-route repair, the sign-off
  command beyond its function checks, the abstract and the IR drop were not run on them.
- The two control mutants that survive on the ASAP7 levels are those of release 2.0, both in
  slice 1's input registers and not in the changed path.
- The level-wide power figures mix the change with a new placement and tree. Only the read
  path's figures isolate it, and they rest on the placement estimate of the wires.
- ``accread_q`` now drives 128 gate inputs through a buffer tree, which adds a path into the
  adder from a flop that is not part of the pair. It keeps 46.1 ps at placement at 1 GHz, and
  the routed slack was not measured.
- The workload reads the accumulator only after its window, so the power figures show no read.
  The bench's directed and random runs read both halves, and the equivalence covers every
  read.
- The gate_enable family fell to +13.8 ps at placement on the new layout, a move of the flow
  and not of the change, which the post-route repair would have to hold.

Commands and run times
----------------------

======================================================================  =======================
Command                                                                 Time
======================================================================  =======================
``make bench``                                                          4 min 15 s, all levels
``make bench-4state``                                                   24 s, all levels
``make synth-<level>``                                                  25 s, 20 s, 35 s
``make cts-<level>`` (floorplan to clock tree, 4 threads)               127 s, 114 s, 124 s
``make family-paths-placed-vex_asap7_1ghz``                             2 min 30 s
``make power-ratio-<level> POWER_STAGE=cts POWER_DIR=build/power_cts``  315 s, 281 s, 82 s
``make equivalence-<level>``, with and without ``REFERENCE_COMMIT``      34 s to 41 s each
``make equivalence-reference-bad-input``                                103 s
``make reset-x``, ``make scan-shift``                                   13 s, 16 s, all levels
``make signoff-function-<level>``                                       191 s, 261 s, 161 s
``scripts/cone_power.tcl``, one window of one layout                    about 2 min
======================================================================  =======================

The three times of a row are vex_asap7, vex_asap7_1ghz and vex_sg13g2.
