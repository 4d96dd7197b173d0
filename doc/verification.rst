Verification
============

The self-checking testbench (tb/vex_tb.sv) drives one instance of ``trona_vex`` and compares every output in every cycle with a transaction-level reference model (tb/vex_model.sv) written from the specification. The model keeps the architectural state (v0 to v7 per beat, unknown after reset, ``acc`` and the configuration defaults) and gives the expected completion stream, the expected TCM request stream and the scalar results. Timing that the specification leaves free is not guessed: completions are checked for order and data, TCM requests for order, fields and hold, and the scalar multiply for its exact latency of 7 cycles. The TCM is a memory model in the bench with a read latency of 1, 2, 3 or random cycles, programmable back-pressure and stray responses while no read is outstanding.

Runs
----

==============  ==============================================================================
Run             Content
==============  ==============================================================================
workload        sustained full load, then streams of independent multiply-accumulates and of dot
                products; prints the three throughput figures, the slice count and the full-load
                window, and fails on a figure above its bound
idle            clock running, no operations; prints its window
partial         one ALU operation every eight cycles, multiplier idle; prints its window
random (1..3)   random mixes with dependences across slots, every class, width and saturation,
                TCM latencies 1 to 3 and random back-pressure, at three seeds
scalar          scalar multiplies every cycle against multiply-accumulates and dot products,
                MULH, MULHSU and MULHU at the extreme operands
memory          stores then loads to the same and overlapping addresses, with and without
                back-pressure
backpressure    tcm_req_ready low for 100 cycles behind a load with ALU operations queued;
                store completion held until both writes are accepted
reset           reset in mid-traffic, a transfer in the first cycle after reset on each port,
                accumulator read after reset, scan_en high inside a reset
edges           saturation, compare and rounding-shift edge values at every width, saturating shifts
                in both slots, dot products over edge values with both slots' terms in one cycle,
                configuration changes with operations in flight
ordering        the cases of the interface description's table of requests that meet, the review's
                cases S1, S2 and R11, and the two-slice cases: multiplies in both slots at once,
                scalar requests while both slices are busy, a clearing dot product and accumulator
                reads behind older dot products in both slots, macs chained through both slices
==============  ==============================================================================

Each level builds the testbench with its own ``VEX_MUL_SLICES`` define, as it builds the design, so the same runs exercise two slices on vex_asap7 and vex_asap7_1ghz and one on vex_sg13g2. Each level also runs them at its own clock period from its design file, so vex_asap7_1ghz runs them at 1.000 ns, where all twelve pass in Verilator (sign-off bench, release run of 0792564) and in the four-state simulator (``make bench-4state-vex_asap7_1ghz``). The multiplier cases pass on both. On two slices a port-only count shows that both slots multiplied in one cycle: a group's multiply beats outnumber the cycles from its first acceptance to its last completion. The runs are short (under one second together in Verilator) and also pass in the four-state simulator (``make bench-4state``). Each run has a watchdog.

Coverage and mutants
--------------------

The sign-off command measures coverage and mutants on each level with that level's slice count, so the two-slice code counts on vex_asap7.

==============  =================  ==================  ================  ===================
Level           Lines              Branches            Mutants, all      Mutants, control
==============  =================  ==================  ================  ===================
vex_asap7       100% (690 of 690)  100% (266 of 266)   30 of 30          18 of 20
vex_sg13g2      100% (690 of 690)  100% (265 of 265)   30 of 30          20 of 20
vex_asap7_1ghz  100% (690 of 690)  100% (266 of 266)   30 of 30          18 of 20
==============  =================  ==================  ================  ===================

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20 in control logic. On vex_sg13g2 two control mutants of the first draw changed no output, and the sign-off prover proved both equivalent, so the draw replaced them (95 and 98 below). On vex_asap7 two control mutants survive (96 and 99 below), and the same two survive on vex_asap7_1ghz (record run), which has the same RTL and slice count. The testbench is locked while the 1 GHz grade is closed, so no test was added for them. Each only loads slice 1's registers in cycles in which nothing reads them, since slice 1's result reaches the banks, the bypass or the accumulator only for a valid multiply beat in its last stage. No test was found that tells them apart from the design, and the prover did not settle them, so they stand as survivors.

=======  ==========================================================  ===========================================================
Mutant   Change                                                      Why no output can differ
=======  ==========================================================  ===========================================================
95       the load enable of the accumulator-read index and half      the two registers are read only while an accumulator read
         select stuck at 1                                           is done, and in the cycle that loads them the original
                                                                     and the mutant load the same values
98       the reset term of tracker entry 4's clock-gate enable       in every extra cycle the entry's next state equals its
         stuck at 1                                                  present state, so the gate only spends clock power
96       an accumulator read in slot 1 loads slice 1's input         slice 1's stages carry no valid beat for the read, so its
         registers (vex_asap7, survivor)                             product is never written or accumulated
99       slice 1 marked as always holding a product (vex_asap7,      the product is used only with a valid multiply,
         survivor)                                                   multiply-accumulate or dot beat in slice 1's last stage
=======  ==========================================================  ===========================================================

Own checks
----------

The targets that the sign-off command does not measure have scripts of their own, listed with their commands in scripts/README.rst: the floorplan and scan targets, a four-state simulation in which no output is unknown after reset, a scan shift through every chain, the share of flops behind clock gates, the SLVT share, the timing of the risk paths by name, and on the 1 GHz grade the timing of the closure families with propagated clocks. Each was seen to fail on a kept bad input.
