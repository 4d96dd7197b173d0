Verification
============

The self-checking testbench (tb/vex_tb.sv) drives one instance of ``trona_vex`` and compares every output in every cycle with a transaction-level reference model (tb/vex_model.sv) written from the specification. The model keeps the architectural state (v0 to v7 per beat, unknown after reset, ``acc`` and the configuration defaults) and gives the expected completion stream, the expected TCM request stream and the scalar results. Timing that the specification leaves free is not guessed: completions are checked for order and data, TCM requests for order, fields and hold, and the scalar multiply for its exact latency of 7 cycles. The TCM is a memory model in the bench with a read latency of 1, 2, 3 or random cycles, programmable back-pressure and stray responses while no read is outstanding.

Runs
----

==============  ==============================================================================
Run             Content
==============  ==============================================================================
workload        sustained full load; prints the three throughput figures and the full-load window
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
edges           saturation, compare and rounding-shift edge values at every width, configuration
                changes with operations in flight
ordering        the cases of the interface description's table of requests that meet, and the
                review's cases S1, S2 and R11
==============  ==============================================================================

The runs are short (under one second together in Verilator) and also pass in the four-state simulator (``make bench-4state``). Each run has a watchdog.

Coverage and mutants
--------------------

The runs cover 100% of the RTL's lines and branches (690 lines, 265 branches), and catch 30 of 30 mutants drawn over all modules and 20 of 20 in control logic. Two control mutants of the first draw changed no output, and the sign-off prover proved both equivalent, so the draw replaced them. Before the bank's words became plain registers the prover could not model the design, and both had stood as survivors with the argument below.

=======  ==========================================================  ===========================================================
Mutant   Change                                                      Why no output can differ
=======  ==========================================================  ===========================================================
95       the load enable of the accumulator-read index and half      the two registers are read only while an accumulator read
         select stuck at 1                                           is done, and in the cycle that loads them the original
                                                                     and the mutant load the same values
98       the reset term of tracker entry 4's clock-gate enable       in every extra cycle the entry's next state equals its
         stuck at 1                                                  present state, so the gate only spends clock power
=======  ==========================================================  ===========================================================

Own checks
----------

The targets that the sign-off command does not measure have scripts of their own, listed with their commands in scripts/README.rst: the floorplan and scan targets, a four-state simulation in which no output is unknown after reset, a scan shift through every chain, the share of flops behind clock gates, the SLVT share and the timing of the risk paths by name. Each was seen to fail on a kept bad input.
