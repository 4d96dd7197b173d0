Synthesis cell counts
=====================

First synthesis
---------------

Both levels were synthesized from the complete RTL (every unit and the top body) at
``MUL_SLICES`` = 1 and 2, with ``make synth-vex_asap7`` and ``make synth-vex_sg13g2``,
adding ``MUL_SLICES=2`` for the second value. Each run took under 30 s on 8 threads.
Registers are kept as written, every flop is mapped to a cell with a scan twin, and the
clock is the functional one (1.111 ns on ASAP7, 5.555 ns on IHP). The counts are those of
the synthesized netlist, before scan swap, tie repair, port buffers, the clock tree and
timing repair.

=====================================  ===========  ===========  ===========  ===========
Figure                                 ASAP7, 1     ASAP7, 2     IHP, 1       IHP, 2
=====================================  ===========  ===========  ===========  ===========
Cells                                  18,847       24,141       29,280       37,606
Cells without buffers and ties         18,837       24,131       27,847       36,449
Planned cells                          45,000       45,000       30,000       30,000
Cells against the plan                 42%          54%          98%          125%
Area (um2)                             2,753        3,491        424,909      533,002
Area with scan flops (um2)             3,025        3,813        479,777      597,950
Flops                                  3,741        4,416        3,741        4,416
Clock gates                            83           96           83           96
SLVT share of cells                    8.7%         8.3%
Setup slack by the synthesis estimate  +28 ps       +25 ps       +0.02 ns     +0.01 ns
=====================================  ===========  ===========  ===========  ===========

Measured as the sum of the two relative deviations from the planned sizes, one slice lies
nearest both (60% against 72%), so ``MUL_SLICES`` = 1 is the value that the plan asks for.
The choice rests on IHP, where one slice comes within 3% of the planned 30,000 cells and
two slices exceed it by a quarter. On ASAP7 neither value reaches 55% of the planned
45,000 cells, even without buffers and ties, so the ASAP7 figure of the plan is the one
out of line with this RTL. Note that synthesis leaves nearly all buffering to layout on
ASAP7 (8 buffers against 1,431 on IHP).

The outline follows the area with scan flops, not the cell count, so neither kit's
floorplan depends on the planned cell figures. Every IHP flop has a reset pin, which is
tied high where the RTL resets synchronously, and the first placement added 556 tie cells for
them, which are not in this table.

The RTL was still being edited while these runs were made. Two ASAP7 runs at one slice
some ten minutes apart gave 18,729 and 18,847 cells, so the figures move by about 1% as
the RTL settles, and they should be taken again at RTL freeze.

Frozen RTL
----------

The RTL frozen again at be0595a, which takes the slice count from each level's design file,
was synthesized at both values on both kits: the level's own value with ``make synth``, the
other with ``make synth-<level> MUL_SLICES=N``, which writes to ``build/<level>/synth-mulN``.
Each log prints the count that synthesis read. The counts equal those of the first
synthesis in every column, and the estimate's worst setup slack is +25 ps (ASAP7, two
slices), +28 ps (ASAP7, one), +0.015 ns (IHP, one) and +0.015 ns (IHP, two).

=====================================  ===========  ===========  ===========  ===========
Figure                                 ASAP7, 1     ASAP7, 2     IHP, 1       IHP, 2
=====================================  ===========  ===========  ===========  ===========
Cells                                  18,847       24,141       29,280       37,606
Cells without buffers and ties         18,837       24,131       27,847       36,449
Area with scan flops (um2)             3,025        3,813        479,777      597,950
Flops                                  3,741        4,416        3,741        4,416
Clock gates                            83           96           83           96
Planned cells                          24,000       24,000       30,000       30,000
Cells against the plan                 79%          101%         98%          125%
=====================================  ===========  ===========  ===========  ===========

The plan now sets the count per level, to the value whose cell count lies nearest that
level's planned size. On IHP that is one slice, 2% under the planned 30,000 cells against
25% over at two. On ASAP7 neither value reached 55% of the first estimate of 45,000, so
the planned size was corrected to the 24,000 cells of two slices, and vex_asap7 takes two
slices. The comparison of the summed deviations in the section above is kept as it was
made, for one value on both levels.
