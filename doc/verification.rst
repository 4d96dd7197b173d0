Verification
============

The self-checking testbench (tb/vex_tb.sv) drives one instance of ``trona_vex`` and compares every output in every cycle with a transaction-level reference model (tb/vex_model.sv) written from the specification. The model keeps the architectural state (v0 to v7 per beat, unknown after reset, ``acc`` and the configuration defaults) and gives the expected completion stream, the expected TCM request stream and the scalar results. Timing that the specification leaves free is not guessed: completions are checked for order and data, TCM requests for order, fields and hold, and the scalar multiply for its exact latency of 7 cycles. The TCM is a memory model in the bench with a read latency of 1, 2, 3 or random cycles, programmable back-pressure and stray responses while no read is outstanding.

Runs
----

==============  ==============================================================================
Run             Content
==============  ==============================================================================
workload        sustained full load, then streams of independent multiply-accumulates, of dot
                products and of multiply-accumulates chained into one register; prints the three
                throughput figures, the slice count and the full-load window, and fails on a figure
                above its bound
idle            clock running, no operations; prints its window
partial         one ALU operation every eight cycles, multiplier idle; prints its window
random (1..3)   random mixes with dependences across slots, every class, width and saturation,
                TCM latencies 1 to 3 and random back-pressure, at three seeds; some chunks chain
                multiply-accumulates into one register among plain multiplies, dot products, ALU
                writes, readers, loads and stores of it, under scalar requests
scalar          scalar multiplies every cycle against multiply-accumulates and dot products,
                MULH, MULHSU and MULHU at the extreme operands
memory          stores then loads to the same and overlapping addresses, with and without
                back-pressure
backpressure    tcm_req_ready low for 100 cycles behind a load with ALU operations queued;
                store completion held until both writes are accepted
reset           reset in mid-traffic on both ports, the cycle before the reset edge with a store's
                and a load's second request waiting at the TCM port, TCM latency 3 with the
                four-cycle minimum reset, a transfer in the first cycle after reset on each port,
                accumulator read after reset, scan_en high inside a reset
edges           saturation, compare and rounding-shift edge values at every width, saturating shifts
                in both slots, dot products over edge values with both slots' terms in one cycle,
                configuration changes with operations in flight
ordering        the cases of the interface description's table of requests that meet, the review's
                cases S1, S2 and R11, and the two-slice cases: multiplies in both slots at once,
                scalar requests while both slices are busy, a clearing dot product and accumulator
                reads behind older dot products in both slots, macs chained through both slices,
                and the chained multiply-accumulate cases below
==============  ==============================================================================

Each level builds the testbench with its own ``VEX_MUL_SLICES`` define, as it builds the design, so the same runs exercise two slices on vex_asap7 and vex_asap7_1ghz and one on vex_sg13g2. Each level also runs them at its own clock period from its design file, so vex_asap7_1ghz runs them at 1.000 ns, where all twelve pass in Verilator (sign-off bench, release run of 0792564) and in the four-state simulator (``make bench-4state-vex_asap7_1ghz``). The multiplier cases pass on both. On two slices a port-only count shows that both slots multiplied in one cycle: a group's multiply beats outnumber the cycles from its first acceptance to its last completion. The runs are short (under one second together in Verilator) and also pass in the four-state simulator (``make bench-4state``). Each run has a watchdog.

Revision 2.0 checks
-------------------

The model resets the block one edge after the first edge that samples ``rst_n`` low. In every cycle that follows a low sample both readies must be low, and in every cycle that follows a resetting edge ``completion_valid``, ``mul_result_valid`` and ``tcm_req_valid`` must be low. In the cycle between the two edges the other outputs are compared as in normal operation, a waiting TCM request must hold, and a request that the TCM takes at the resetting edge is performed by the bench's TCM. A transfer taken at the first low sample enters the model and is discarded one edge later. A response to a read taken before reset must arrive at an edge that resets the block. The reset run fails unless its cases met an offer on both ports at a resetting edge, a completion and a scalar result in the cycle before it, a TCM write and read taken there and a request withdrawn, and a stale response at the edge that ends a four-cycle reset.

The chained multiply-accumulate checks are listed in tb/README.txt. They are the chained stream in ``mac_cycles_per_op``, the chain of the ordering run at one every two cycles with two slices, two macs into one register followed by a reader and a writer, a chained mac offered 0 to 6 cycles after its writer, a load held at its second read while a chained mac waits, a scalar request that delays a chain, and the chained chunks of the random runs.

Each new check was run on the release 1.1 RTL in Verilator at both slice counts. The runs below fail there, and they stood in tb/pending until the revision 2.0 RTL passed them at both slice counts in both simulators (commit c108369, which removed the rows). The other eight runs pass on the release 1.1 RTL.

==============  ==========  ======================================================================
Run             Levels      Lines on the release 1.1 RTL
==============  ==========  ======================================================================
reset           all         ``mul_result_valid low 7 cycles after a request, expected 3d3283bc,
                            in the cycle before the reset edge``; ``tcm_req_valid fell before
                            tcm_req_ready, in the cycle before the reset edge``; ``the edge that
                            first sampled rst_n low reset the block although it took a scalar
                            request``; ``no completion fell in the cycle before a reset edge``,
                            and the three other coverage lines
random          all         the same lines as reset, at the resets in mid-traffic (seeds 1 and 3
                            on the two-slice levels, all three on vex_sg13g2)
workload        two slices  ``mac_cycles_per_op 4.00, above 2 with 2 multiplier slices``
ordering        two slices  ``chained macs at 4.00 cycles per operation, above 2 with 2 multiplier
                            slices``
==============  ==========  ======================================================================

The value checks of the chained cases pass on the release 1.1 RTL, which issues no mac before its writer reaches M3. They were seen to fail against the chained forward of the revision 2.0 RTL with its slice select inverted, or with the M1 and M2 forward points swapped: workload, ordering and the three random runs then fail on stored data or on an accumulator read.

The faults of four review findings are kept as patches in tests/faults/ and listed as fault entries of the sign-off configurations. The sign-off command's faults check runs the bench on the project as it is, then applies each patch to a copy of the project, and passes only when the bench passes on the project and fails on every copy. E1 is listed on all three levels, F1 and F5 on the two-slice levels, and F2 on vex_sg13g2. Each patch builds at both slice counts. F2 and F5 change only code that one slice count builds, and all twelve runs pass with F2 at two slices and with F5 at one (Verilator, commit c437751). In the faults runs of commit 7618878 (``signoff run signoff/<level>.toml --only faults -v``, excerpts in runs/faults_<level>.txt) the bench passed on the project on every level, and every fault was caught on every level that lists it, with the same failing runs on vex_asap7 and vex_asap7_1ghz:

=============================================================  ==========  ==========================================
Fault (patch in tests/faults/)                                 Levels      Runs that failed
=============================================================  ==========  ==========================================
the ready flops load ``reset_q`` in place of ``rst_n``, as     all         all twelve, each first with "mul_ready = 0
every other flop does (E1, e1_ready_flops_on_reset_q)                      out of reset" since both readies rise a
                                                                           cycle late, and the reset run also with
                                                                           "mul_ready = 1 in a cycle whose closing
                                                                           edge resets the block"
a claim at IS leaves the bit with an older multiply owner in   two slices  workload, random seeds 1 to 3, ordering
flight, whose write then releases it (F1,                                  (stored data and an accumulator read
f1_claim_keeps_older_owner)                                                wrong)
a mac issues with its writer in M1 or M2 at one slice, where   one slice   random seed 2 (an accumulator read
no forward is built (F2, f2_one_slice_early_mac)                           wrong), ordering (stored data wrong)
a mac no longer issues with the writer of its addend in M2,    two slices  ordering, "a scalar request 3 cycles
so the addend's load point at the end of M2 is never used                  into a chain of macs cost the chain 11
(F5, f5_no_m2_addend_load)                                                 cycles"
=============================================================  ==========  ==========================================

The F5 fault leaves every value right, so only the cost check of the ordering run sees it. A scalar request holds back a beat of slot 0 for a cycle. Where that beat adds to the result of slot 1, it then meets its writer in M2 and waits one cycle more, for M3. A request 6 to 15 cycles into the chain costs the chain 2 cycles. A request 3 to 5 cycles in puts the two slots in a step in which every later mac meets its writer in M2, and costs 11 cycles against the chain's 35. The release 1.1 RTL passes the same check, since its chain runs at one mac every four cycles and absorbs a held beat.

Compared with the copies into which E1, F1 and F2 were put back by hand at commit d95e10b (E1 and F1 at two slices, F2 at one), E1 now also fails all twelve runs on vex_sg13g2, and F1 also fails the workload run, on the stored data of its chained stream. The F2 runs are the same.

Release 2.1 register gates
--------------------------

The scoreboard and tracker gates of release 2.1 must keep two cases that the locked bench already holds at both slice counts. A multiply-accumulate followed by an ALU operation that reads its result, with nothing else written to that register after the multiply's last beat issues, is in the ordering run (``mac v6, v6, v6`` then ``add v7, v6, v6``, and two macs into v1 followed by a reader, a writer or a multiply of v1) and throughout the random runs. An accumulator or configuration read followed by ALU completions, in a tracker entry that held the read's data and back to back at the completion port, is in the ordering run (accumulator reads behind dot products, then configuration reads between ALU operations) and in the random runs.

Three faults were put by hand into copies of the RTL in the build folder and never committed. In the first, the owner stages of a register step only in a cycle that sets or writes that register. In the second, a tracker entry loads its data at allocation only for a configuration read. In the third, the completion data register loads only at a pop. Each was caught in Verilator at both slice counts, by the same runs at one and two slices, where the unchanged RTL of this branch passes all twelve runs.

=====================  ======================  =============================================================
Fault                  Runs failed of twelve   First line of the ordering run
=====================  ======================  =============================================================
owner stages held      8 (all but idle,        ``no completion for 2000 cycles with 5 operations outstanding``
                       partial, memory and
                       edges)
allocation skipped     9                       ``completion of operation 86 (kind 0): data 101e4822,
                                               expected 00000000``
completion data held   9                       ``completion_data = 168742cb while completion_valid is low``
=====================  ======================  =============================================================

The first fault hangs the dependent operation at issue, and the bench's hang check (no completion for 2,000 cycles with operations outstanding) ends the run. No new bench was needed for these cases.

Configuration word
------------------

The configuration word of revision 2.2 has a bench of its own, tb/vex_config_tb.sv (top ``vex_config_tb``), since the main bench is locked with its stimulus. It instantiates ``trona_vex`` once as ``dut`` with the main bench's port list and checks every completion against the interface description alone. A configuration read must return the whole word {8'h00, status 0x00, revision 0x22, 5'b0, default saturate, default width code}, with the defaults that the writes accepted before it leave, every other operation must complete with zero, and ``completion_data`` must be zero in every cycle in which ``completion_valid`` is low. The readies and valids of the reset table are checked around every reset. Every field that a configuration operation does not use is filled at random.

====================  ==========================================================================
Case                  Content
====================  ==========================================================================
after reset           a read in the first cycle after the power-up reset
after writes          every width code (0 to 3) with every saturate code (0 to 3), written and
                      read back, twice in random order, so that width 0 and saturate 0 and 3
                      leave a default as it was; back-to-back writes and reads
between operations    120 ALU, multiply, dot-product, load and store operations with writes and
                      reads among them, issued back to back
reset in mid-traffic  twelve resets of 4 to 7 edges, each with defaults other than the reset
                      values, operations and usually a read in flight behind two loads, and a
                      configuration write taken at E0; a read offered in the first cycle after
                      ER must be taken and return 0x00002203, and no operation from before the
                      reset may complete after E1
====================  ==========================================================================

A run fails unless it met every write code, a read in the first cycle after each reset, operations in flight and changed defaults at every reset, and a read in flight and a write taken at E0 at one reset or more. The TCM answers each read after a fixed latency, 1, 2 or 3 cycles in the three runs (``+seed=1 +tcm_latency=1`` to ``+seed=3 +tcm_latency=3``), and drops its ready in one cycle of five. A run takes 1,230 to 1,550 cycles and checks 128 to 143 configuration reads, and it has a watchdog. The bench reads ``VEX_MUL_SLICES`` only to print it, so it runs unchanged at one and two slices.

Each level's sign-off configuration lists the bench as an extra bench, so its runs count for coverage and mutants, though not at a release. ``make config-bench`` runs it on vex_asap7 (two slices) and vex_sg13g2 (one slice) in Verilator and in the four-state simulator. ``make config-bench-bad-input`` applies tests/cases/config_revision_21.patch to a copy of the RTL, which connects bits 8 and 9 of the word to the other output of their tie pairs so that the revision reads 0x21, and passes only when every run fails on the revision.

=====================================  ===================================================================
RTL                                    Result
=====================================  ===================================================================
revision 2.2 (e33e7b5)                 3 of 3 runs pass at each slice count, in Verilator and in the
                                       four-state simulator; the sign-off coverage of vex_sg13g2 ran
                                       them as an extra bench
revision 2.2, revision field 0x21      every run fails (``make config-bench-bad-input``), first with "word
                                       00002103, expected 00002203; revision 21, expected 22", in Verilator
                                       and in the four-state simulator
release 2.1                            every run fails on ``revision 00, expected 22``
=====================================  ===================================================================

Coverage and mutants
--------------------

The sign-off command measures coverage and mutants on each level with that level's slice count, so the two-slice code counts on vex_asap7.

==============  =================  ==================  ================  ===================
Level           Lines              Branches            Mutants, all      Mutants, control
==============  =================  ==================  ================  ===================
vex_asap7       100% (745 of 745)  100% (283 of 283)   30 of 30          17 of 20
vex_sg13g2      100% (703 of 703)  100% (272 of 272)   30 of 30          19 of 20
vex_asap7_1ghz  100% (745 of 745)  100% (283 of 283)   30 of 30          17 of 20
==============  =================  ==================  ================  ===================

The figures are those of the release 2.1 record run (commit f6d692e); revision 2.0 had 18, 20 and 18 of 20 control mutants caught. The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20 in control logic. On vex_sg13g2 two control mutants of the draw changed no output, and the sign-off prover proved both equivalent, so the draw replaced them. On vex_asap7 and vex_asap7_1ghz, which have the same RTL and slice count, two control mutants survive from revision 2.0, 97 and 101 in the draw of release 2.1 (97 and 100 in that of revision 2.0, 96 and 99 in that of release 1.1, the same two places). Each only loads slice 1's input or stage registers in cycles in which nothing reads them, since slice 1's result reaches the banks, the bypass, the result register or the accumulator only for a valid multiply beat in its last stage. No test can tell them apart from the design if that reading holds, so no test was added.

The sign-off prover did not settle them in its time, and further tries with open tools did not either. The equivalence tool in its sequential mode, from a four-cycle reset with scan_en at 0, gave no answer in 600 s. A sequential equivalence of the flattened RTL and the mutant from an all-zero start (abc's dsec on AIGER files) was stopped after 900 s with no verdict, although it found the difference of a copy with slice 0's product enable stuck at 0 in 452 s. Signal correspondence matched about 190 of 4,607 register pairs, and a bounded search found no output difference within 10 cycles from the all-zero start, which does not cover the seven cycles of a multiply-accumulate after reset. The two mutants therefore stand as survivors whose equivalence is argued, not proved.

=======  ==========================================================  ===========================================================
Mutant   Change                                                      Why no output can differ
=======  ==========================================================  ===========================================================
97       an accumulator read in slot 1 loads slice 1's input         slice 1's stages carry no valid beat for the read, so its
         registers (vex_asap7, survivor; 96 in release 1.1)          product is never written or accumulated
100      slice 1 marked as always holding a product (vex_asap7,      the product is used only with a valid multiply,
         survivor; 99 in release 1.1)                                multiply-accumulate or dot beat in slice 1's last stage
=======  ==========================================================  ===========================================================

Release 2.1 adds one control survivor on both levels, lane 0's ``m1_first_q`` stuck at 1 (mutant 96 on vex_asap7 and 94 on vex_sg13g2). The control mutants caught fall to 17 of 20 on vex_asap7 and 19 of 20 on vex_sg13g2, still above the bar. The flag only opens the M2 operation gate, and with it stuck every valid beat reloads the M2, M3 and AC operation fields. A beat that is not first finds the previous stage's fields equal to its own stage's, because the first beat of its operation loaded them and no first beat has entered since. A reset can break that, when a first beat enters M1 at the resetting edge and its stage valid is cleared, but after reset the sequencer starts every lane with a first beat, which restores it. The mutant therefore loads only values already held, and no output can differ in any cycle.

This is proved with open tools, because the sign-off prover gave no answer in its minute and the equivalence checker gave none either. Its run on vex_sg13g2 (``make equivalence-vex_sg13g2`` with the synthesized netlist of a copy of the RTL with the flag stuck as the candidate, on one thread with a 600 s budget) found no relation between the registers and stopped undecided after 497 s. ``make first-flag-proof`` patches a copy of the RTL in the build folder with the mutant's M2, M3 and AC operation fields and first flags beside the design's, turns every clock gate into a load enable, and proves with PDR at both slice counts that the copies equal the design's fields in every cycle. It starts from all registers at zero, with ``rst_n`` low at the first four edges and free afterwards, so that resets in mid-traffic are covered, and with ``scan_en`` at 0. All other inputs are free. Both proofs pass, each in under a minute. Since every other register of the mutant has the same next state as the design's while these fields are equal, the mutant is equivalent to the RTL at every output from that start. ``make first-flag-proof-bad-input`` runs the same proof with the flag stuck at 0, and passes only when both proofs fail, which they do nine cycles after the start.

The proof does not cover a power-up state other than zero before the first reset, or ``scan_en`` raised in functional operation, where the gates open on every edge. The survivor stands, and no test was added, since no test can tell it from the design.

Mutants check that does not start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In CI at 0ef7091 the mutants check of vex_sg13g2 ended in error before any mutant ran: one bench run did not start, with "prlimit: failed to execute .../mutants/bench0/test=idle.sh: Text file busy". The check writes a time-limit script for each run and starts it at once, while the check's other runs start side by side, and the bench and configuration were the same as in the CI run that passed before. This is a fault of the sign-off command, so it stands in signoff/pending as one 'tool:' row a level (``<level>:mutants:run``). Under the row, a run that hits it ends with the mutants check open. ``make ci`` then runs that level's mutants check once more, alone, with its own output folder, and fails unless it passes (scripts/mutants_again.sh, ``make mutants-again``). The script reads the verdict line of the function run and fails on a missing verdict line, another level's verdict line, a failed run or any other open check. ``make mutants-again-bad-input`` gives it three such logs, each of which must fail without starting a run. No own mutant check was written: the stand-in is the same check run again. A release run leaves nothing open, so the fault still fails it.

The fault was not seen again here. Six attempts at 9c8aea5 ran the function checks of the three levels side by side as CI does, each stopped after 300 s; by then vex_sg13g2 had started every run of both its benches through its time-limit script each time, and the ASAP7 levels only the three runs of the configuration bench. On a log that named the mutants check of vex_sg13g2 as open, the script ran the check again alone, which passed in 164 s, and the script passed.

Own checks
----------

The targets that the sign-off command does not measure have scripts of their own, listed with their commands in scripts/README.rst: the floorplan and scan targets, a four-state simulation in which no output is unknown after reset, a scan shift through every chain, a reset after scan shift followed by checked traffic, the share of flops behind clock gates, the SLVT share, the timing of the risk paths by name, setup and hold paths from ``scan_en`` at every corner of the shift mode in each sign-off run's slack lists, and on the 1 GHz grade the timing of the closure families with propagated clocks. Each was seen to fail on a kept bad input.

Scan shift
~~~~~~~~~~

The scan shift check (tb/vex_scan_tb.sv, ``make scan-shift``) runs on the stitched netlist of every level. It loads the chains with ``rst_n`` high, lowers ``scan_en`` for one capture edge and shifts the captured image out behind a second sequence, so every chain is flushed. ``tcm_req_ready`` is low from the first shift edge, as the interface description requires (Reset, Reset after scan shift). The check never lowers ``rst_n`` in shift, so it relies on no shift edge counting towards a reset, and its capture edge samples ``rst_n`` high, which the rule allows at a capture edge of a scan test.

After the last shift edge ``scan_en`` falls, ``rst_n`` is low at F1 to F4 and high at ER (F5), and ``tcm_req_ready`` stays low up to and including F2. The core keeps offering a transfer on both ports throughout. The outputs after each edge are compared with the rule's table: both readies low after F1, every valid and ready low with every data field zero after F2, F3 and F4, and both readies high after ER with the other outputs still quiet. In the first cycle after ER the core offers a configuration read and a scalar MULH, and then an accumulator read. The configuration read must return the reset defaults (0x03 in bits [7:0]) with bits [31:24] zero, the accumulator read must return zero, the scalar result must come exactly 7 cycles after its request, and no TCM request may appear. The revision and status fields are printed and not judged, because the release 2.1 netlists read zero there. The configuration bench checks them on the RTL.

The chain lengths are measured by the walking one and the scan flops are counted in the netlist, as before, so the spare flops that join the chains in release 2.2 need no change to the check. ``make scan-shift-bad-input`` runs two bad inputs on the vex_asap7 netlist. A copy in which the scan input of the middle flop of chain 3 is tied low must fail on that chain alone, and the netlist itself with ``+reset_from=2`` (``rst_n`` high at F1 and low from F2 to F5) must fail on the outputs after F1 and on no chain.

On the final databases of the release 2.1 record run (4,635 scan flops on the ASAP7 levels and 3,841 on vex_sg13g2, chains of 579 to 580 and 480 to 481 flops) the check passed on every level, and both bad inputs failed as they must. The late reset failed with ``issue_ready 1, mul_ready 1 after F1``. No stitched netlist of release 2.2 was built yet, so none was run.

The bench's reset run shifts three edges inside an eight-cycle reset and holds ``rst_n`` low at the four edges after the last shift edge, as the rule requires. Its TCM model drives ``tcm_req_ready`` at random in those cycles too, so it may accept a request made of shifted bits during the shift or at the first two edges after it, and the model takes the TCM's contents over at the resetting edge. This departs from the rule's hold of the TCM, and the bench is locked.

Leaving scan shift
~~~~~~~~~~~~~~~~~~

The scan exit bench (tb/vex_scan_exit_tb.sv, ``make scan-exit``) follows the rule on each level's stitched netlist, with the kits' cell models and every register unknown at the start. It runs four rounds. Each loads every chain for the longest chain's length plus 16 edges, gives one capture edge, and loads again, with all ones, all zeros and two pseudo-random fills. ``rst_n`` and the functional inputs take random values during shift and capture, and ``tcm_req_ready`` is low from the first shift edge up to and including F2. After a constant fill every ``scan_out`` bit must show the fill, which shows that every chain was loaded. ``rst_n`` is then low at F1 to F4 and high at ER (F5), and the core offers operations and scalar requests at every one of those edges.

The bench checks the outputs of the table in the interface description (Reset after scan shift) after each edge from F1 on: both readies low after F1, every valid and ready low with every data field zero after F2, F3 and F4, and both readies high after ER. Traffic starts in the first cycle after ER with a configuration read, an accumulator read and a scalar request, so a default or an accumulator left with shifted bits is seen at once, and goes on with loads of all eight registers, about 40 random ALU, multiply, multiply-accumulate, dot-product, configuration and memory operations and stores of every register, under scalar requests and a TCM that drops its ready in one cycle of seven. Every completion, scalar result and TCM request is checked against the reference model, and a round that is still busy after 3,000 cycles fails.

``make scan-exit-bad-input`` runs the vex_asap7 netlist with ``+reset_from=2``, which holds ``rst_n`` high at F1 and low from F2 to F5. The target passes only when the bench fails on the outputs after F1.

The bench passed on the release 2.0 netlists of all three levels (final databases, 4,629 scan flops on the ASAP7 levels and 3,837 on vex_sg13g2), each round taking 1,228 to 1,454 cycles, with 278 to 293 completions, 213 to 265 scalar results and 182 to 200 TCM requests checked on a level. On the release 2.1 layouts of the record run (commit f6d692e; 4,635 scan flops on the ASAP7 levels and 3,841 on vex_sg13g2) it passed on every level, with 279, 279 and 298 completions, 196, 196 and 208 scalar results and 194, 194 and 186 TCM requests checked on vex_asap7, vex_asap7_1ghz and vex_sg13g2, and the late reset failed as it must.

The bench is not an extra bench of the sign-off command. In the RTL the scan ports reach only the clock gates' test enables and ``scan_out`` is tied low, so its shift phase would hold no state and its fill check would fail, and what is left (a reset followed by traffic) is covered by the bench's reset run.
