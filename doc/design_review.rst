Design review
=============

The plan was read against the requirements by reviewers with no part in it, each hunting one kind of failure (ordinary operation, limits with errors and mode changes, the budgets). Every finding was shown with a failing case and accepted, and the plan was fixed before the RTL was written. A second reading of the plan added the cases S1 to S3, a reading of the change to two multiplier slices on ASAP7 added C1 to C3, a reading of the plan for the 1 GHz grade of ASAP7 added D1 to D5, a functional reading of release 1.1 against the requirements added E1 and E2, whose plan for revision 2.0 was read once more for F1 to F5, and a reading of release 2.0 added E3 and E4, with G1 to G5 from the plan for release 2.1 (power recovery) and H1 to H4 from its goals and means, and J1 to J4 from the plan for release 2.2 (a base ready for metal-only changes). No requirement was eased. The last column names the bench run, assertion or flow run that covers each finding. Every bench run named there passes at the commit that the README names. The faults of R3, R4, R10, R11, R14, S1, S2 and S3 were put back by hand into copies of the RTL, and a bench run caught each of them. Those of E1, F1, F2 and F5 stand as patches in ``tests/faults/`` that the sign-off command's faults check plants, and the bench catches each on every level that lists it. The other findings were not tried that way.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot refilled only after its last beat issued, so ALU operations started at cycles 0, 2, 5, 7 (2.5 cycles each, 5 per multiply-accumulate).
     - high
     - Decode holds the next operation decoded and loads it into the slot on the edge that issues the slot's last beat.
     - bench run ``test=workload``: ``alu_cycles_per_op`` over 100 operations and ``mac_cycles_per_op``
   * - R2
     - A store to [p] and a younger load from [p+8] in the other slot: the load's read entered the request buffer between the store's two writes and read stale bytes.
     - high
     - Request-buffer entries are reserved in program order at the IS of a memory operation's beat 0; a store entry fills at RD; the head leaves only when complete.
     - bench run ``test=memory``: store then load to the same and overlapping addresses, with and without back-pressure
   * - R3
     - Multiply-accumulates chained into one vd waited for the vd write, one every 5 cycles.
     - high
     - One-cycle bypass from AC into the vd operand, with the pending bit released one cycle early for that operand.
     - bench run ``test=workload``, chained phase of ``mac_cycles_per_op``; random runs check the values
   * - R4
     - A synchronous reset did not reach flops behind a closed clock gate: after a dot product and reset, an accumulator read returned the old sum.
     - high
     - The gate of every group holding a reset flop is forced open while rst_n is low.
     - bench run ``test=reset``: reset after a dot product, then accread reads zero; the sign-off gate-level runs from three random starts and all ones, on the synthesized and final netlists
   * - R5
     - IHP SRAMs return data 5.15 to 8.99 ns after the clock, so a one-cycle TCM read with a 40% input budget cannot be met.
     - high
     - Responses arrive in order one or more cycles after acceptance; reads are counted with load-buffer space reserved.
     - bench runs at TCM read latencies of 1, 2 and 3 cycles
   * - R6
     - At a square 1,100 um outline the IHP notch is 550 um wide, and every 64-bit IHP SRAM is 784.48 um wide.
     - high
     - The IHP aspect ratio comes from a RM_IHPSG13_1P_1024x64 with a 10 um halo; ASAP7 stays square.
     - floorplan check in CI (notch against the macro with halo)
   * - R7
     - With a completion port that cannot stall, a load held by tcm_req_ready let about 48 operations wait in a tracker of fixed size after 100 cycles.
     - high
     - Decode waits for a free tracker entry, so issue_ready falls instead.
     - bench run ``test=backpressure``: tcm_req_ready low for 100 cycles behind a load with ALU operations queued
   * - R8
     - A registered tcm_req_ready popped the request buffer a cycle late, so each request was accepted twice.
     - high
     - tcm_req_ready is the one unregistered input and pops the buffer in its own cycle.
     - every bench run checks each TCM handshake; the tcm_req_ready path met timing after placement and at sign-off on both kits
   * - R9
     - An older multiply's beat 3, held by scalar multiplies, issued with a younger load's beat 3 to the same register, and the multiply's later write overwrote the load data.
     - high
     - A younger operation's beat b issues only in a later cycle than the older operation's beat b.
     - random runs with scalar-multiply bursts against vector multiplies and loads to shared registers
   * - R10
     - A scalar request registered at the end of cycle 0 was invisible to the IS decision in cycle 0, whose vector beat reached M1 in cycle 2 with it.
     - medium
     - Input and operand registers ahead of the multiplier; IS reserves M1 when it sees the input register; the scalar latency of 7 cycles counts both.
     - bench run ``test=scalar``: scalar multiplies every cycle against a MAC stream, checking each result at its fixed latency
   * - R11
     - An accumulator read checked only dot-product beats in flight, so an older unissued beat or a younger clearing dot product changed the value read.
     - medium
     - accread passes down the multiplier pipeline as a beat, after every beat of every older multiply operation, and younger beats follow it.
     - bench run ``test=ordering``: dot, accread, clearing dot, accread with scalar stalls between
   * - R12
     - With two slices, beats of two dot products reached AC in one cycle and one term was lost.
     - medium
     - AC adds both slices' terms in one cycle; a clearing dot product waits at IS for every beat of every older dot product.
     - vex_asap7 runs two slices: bench run ``test=edges`` (terms of both slots in one cycle) and ``test=ordering`` (clearing dot product behind older dot products in both slots)
   * - R13
     - The 32x32 mode as a signed multiply gave wrong high halves: MULHU 0xFFFFFFFF x 2 gave 0xFFFFFFFF, not 1.
     - medium
     - 33x33 signed multiply with extension bits from mul_op.
     - bench run ``test=scalar``: MULH, MULHSU and MULHU at the extreme operands
   * - R14
     - Output data registers were not reset, so after reset from a random start the data outputs showed random values while their valid was low.
     - medium
     - Output registers are reset, and each data output is zero while its valid is low.
     - every bench run checks every output in every cycle; the own reset X check on the RTL and the synthesized netlists; the sign-off gate-level runs from random starts
   * - R15
     - The outline was sized before scan flops, so utilization came out at 55% and 57%, not 52%.
     - medium
     - The L-core area is 52% utilization of the cell area with scan flops.
     - floorplan check in CI (utilization of the L after the scan swap)
   * - R16
     - Port registers at different clock-gate depths arrived about 95 ps apart on ASAP7.
     - medium
     - Every port register sits exactly one gate deep, and the tree is balanced through the gates.
     - the own clock-tree check (7.3 ps on ASAP7, 89.7 ps on IHP) and sign-off's clocks check on the routed layouts
   * - R17
     - The west-edge order put 199 pins in the north half and the issue pins beside the multiplier.
     - medium
     - North to south: mul_*, clk and rst_n at half height, issue_*, completion_*.
     - floorplan check in CI (pin sides and order)
   * - S1
     - A load into v1 overtook an older mac that reads v1 and was held by scalar multiplies: both load reads were complete at once, the TCM data was written before the mac's beat 3 read v1.
     - high
     - A load's first request becomes complete at the IS of its beat 1, the second at the IS of its beat 3, so the beat-order and scoreboard rules cover the write.
     - bench run ``test=ordering``: mac held by scalar multiplies, younger load into its source
   * - S2
     - With one slice, a clearing dot product issued while an older dot product's beat 3 waited for its source, so the older term landed after the clear.
     - medium
     - The clear rule applies for every MUL_SLICES value.
     - bench run ``test=ordering``: clearing dot after a dot whose last beat waits
   * - S3
     - A store completed once its data was buffered, while tcm_req_ready was low, so the core could read old data from the TCM after the completion.
     - medium
     - A store completes only after the TCM has accepted both of its writes.
     - bench run ``test=backpressure``: store completion held while tcm_req_ready is low
   * - C1
     - At two slices the ASAP7 cell area with scan flops is 3,813 um2, so the 91.26 um box frozen at one slice would start at 65.1% utilization.
     - high
     - The ASAP7 outline is derived again at 52% from the two-slice netlist (102.06 x 102.06 um), and its outline goals, flow settings, floorplan check, views and integration notes follow.
     - floorplan check in CI (52% of the L on the new outline); the die and core width and height goals of the locked limits
   * - C2
     - The sign-off command reads the top with its default parameters, so a two-slice ASAP7 netlist was compared with one-slice RTL, and coverage and mutants never saw the two-slice code.
     - high
     - One source per level: the design file gives ``VEX_MUL_SLICES`` as a define for the design and the testbench, and the top takes it as the default of ``MUL_SLICES``.
     - sign-off rtl and equiv checks on vex_asap7; the two-cycle multiply-accumulate assertion of bench run ``test=workload``, which failed on a copy of the design forced to one slice; directed two-slice cases in ``test=ordering`` and ``test=edges``; coverage counting the two-slice code
   * - C3
     - The multiplier unit built one slice for any value other than 2 while the sequencer tested for 1, so a value of 0 or 3 granted two multiply beats and dropped one.
     - low
     - Both modules derive the slice count from one local parameter, and any other value than 1 or 2 stops elaboration.
     - ``make illegal-slices`` (elaboration at three slices stops, and the target passes only then)
   * - D1
     - A period of 1.000 ns takes 111 ps from every register-to-register path, and a plan of the three worst families missed others below that margin: the two-slice accumulate, and the issue decision into a tracker's clock-gate enable, whose gate sees an earlier clock than its registers.
     - high
     - The plan starts from every endpoint of the released 900 MHz sign-off below 111 ps (61, 56 and 67 ps through the west inputs, west outputs and TCM ports), grouped into eleven families, each with its levers (floorplan document, Speed grade at 1 GHz).
     - ``make family-paths-placed-vex_asap7_1ghz`` and ``make family-paths-routed-vex_asap7_1ghz``: every family and unregistered input at 1.000 ns with propagated clocks, after placement with the tree and after routing, failing at a period 70 ps short (``make family-paths-bad-input``); sign-off slack of vex_asap7_1ghz
   * - D2
     - tcm_req_ready is unregistered and also drives the request port's clock-gate enable, so it loses 67 ps of its budget at 1 GHz, and tcm_rsp_valid and rst_n also reach logic without a first register.
     - medium
     - The three inputs are named in the plan and timed by name. The request register, its gate and the head multiplexer sit in the memory unit's guide at the inner corner beside the pin, where faster cells are allowed.
     - ``make family-paths-routed-vex_asap7_1ghz``: tcm_req_ready, tcm_rsp_valid and rst_n timed by name at 1.000 ns; sign-off sdc and slack checks of the port budgets
   * - D3
     - The L has 7,376 um2 of rows, so a resynthesis at 1 GHz that grows the cell area starts above 52% on the inherited outline, and a 52% rule would fail.
     - medium
     - The outline is inherited from vex_asap7, so the starting utilization is reported, not derived, and the layout must still route in the L.
     - ``make check-floorplan-vex_asap7_1ghz``: outline, rows, pins, supply pins and obstructions equal to vex_asap7's, utilization reported; sign-off routing check of vex_asap7_1ghz
   * - D4
     - The worst hold at FF is a scan-chain hop in slice 1's m3_sum register, and an SLVT flop there would take the hop below zero in shift.
     - low
     - SLVT goes on combinational cells of the failing families. Flops keep their released Vt where a faster flop would break a chain hop, and the flow's constraints leave scan_en free, so the hold repair sees the hops.
     - sign-off hold at FF in shift mode of vex_asap7_1ghz; ``make scan-shift-vex_asap7_1ghz``
   * - D5
     - The locked limits held only a maximum die area, so another outline or other pins would have passed while the plan promised the same LEF abstract.
     - low
     - The lock holds the die and core width and height from both sides, and the floorplan check holds the pins and obstructions to those of vex_asap7.
     - sign-off goals on die_width_um, die_height_um, core_width_um and core_height_um; ``make check-floorplan-bad-input``, in which a pin moved three tracks along its edge fails the comparison with vex_asap7
   * - E1
     - The core lowers rst_n in cycle c and offers an operation and a scalar multiply. issue_ready and mul_ready come from flops and are still high, so both transfers take place at the edge that resets the logic behind the ports.
     - medium
     - rst_n is registered in reset_q and the block is reset from it one edge later. The ready flops load rst_n ANDed with their own condition, so both readies are low in the cycle whose closing edge resets the block. rst_n keeps its 45% budget.
     - bench run ``test=reset``: readies low in every cycle whose closing edge resets the block and no transfer there, at six offsets in a steady stream on both ports; it failed on the release 1.1 RTL and on a copy whose ready flops load reset_q
   * - E2
     - With two slices, multiply-accumulates chained into one vd (vd += va * vb) retire one every four cycles, because each waits for the AC bypass at RD, while the throughput must scale with the slice count.
     - medium
     - With two slices, a 32-bit gated result register per slice and a late addend: a chained beat issues while its writer is in M1 or M2 and takes the writer's result at the end of its own M3 or M2. AC depth and the five-cycle latency stay.
     - bench run ``test=workload``: ``mac_cycles_per_op`` is the worst of the chained, independent and dot-product streams, at most 2 with two slices (4.00 on the release 1.1 RTL, 2.00 on revision 2.0)
   * - F1
     - mac A into v1 issues beat 0 at c and mac B into v1 at c+2 with A.0 in M1. A's release frees v1.0, so an add reading v1 takes A's value before B writes it, and an add writing v1 is overwritten by the older B.
     - high
     - A pending bit belongs to its youngest writer. A claim at IS takes it from every older writer in flight, and only the owner's write or early release clears it. The early issue covers the vd addend alone.
     - bench run ``test=ordering`` (two macs into one register, then a reader and a writer) and the random runs' chained chunks; a copy that leaves the bit with the older owner failed ordering and all three random runs
   * - F2
     - With one slice, a load's second read held by tcm_req_ready low stops the older slot, and the free multiplier lets a chained mac issue with its writer in M1, where no forward exists.
     - medium
     - The early issue and the forward are built only with two slices. With one slice the mac waits for its writer to reach M3.
     - bench run ``test=ordering`` on vex_sg13g2 (the held load with a chained mac waiting); a one-slice copy with the early issue failed ordering and random seed 2
   * - F3
     - ANDing the readies with rst_n after the flops leaves 5% of the period less uncertainty at the 45% rst_n budget, and moving rst_n to 25% would loosen a locked limit.
     - medium
     - rst_n is registered and the block reset one edge later (E1), so every output stays on a flop and rst_n keeps 45%, reaching three flops.
     - sign-off sdc and slack checks of the port budgets at 45% on rst_n; ``make family-paths-routed-vex_asap7_1ghz`` (families rst_n and reset_tree)
   * - F4
     - A store's second write waits at the TCM port when rst_n falls. The TCM takes it at the resetting edge and performs the write, while the interface said that a waiting request is withdrawn.
     - medium
     - The interface description gives each output and the TCM port in the cycle before the reset edge: a request taken then is performed, and one still waiting after it is withdrawn. The model follows.
     - bench run ``test=reset``: a store's second write and a load's second read waiting at the TCM port, taken at the resetting edge or withdrawn
   * - F5
     - A scalar request that delays a chained beat cost the chain two cycles, and no slice had a register to forward vector results from.
     - low
     - A 32-bit gated result register per slice, and a second load point at the end of M2, so that a writer in M1 or M2 can serve and a delay costs only itself.
     - bench run ``test=ordering``: a scalar request at 16 offsets into a chain costs it at most one cycle; the chained stream of ``mac_cycles_per_op``; the sign-off faults check on both ASAP7 levels, where a copy that never issues a mac with its writer in M2 fails ordering
   * - E3
     - After scan shift every flop holds shifted data, ``reset_q``, the ready flops and the TCM request register among them. Before the first functional edge ``tcm_req_valid`` and ``tcm_req_write`` can be high with any address, data and byte enables, and that edge resets the block only if a 0 was shifted into ``reset_q``. The interface description said nothing about leaving shift.
     - medium
     - The interface description (Reset after scan shift) states that outputs are not specified during shift or until the block has been reset after it, that ``rst_n`` must be low at the first functional edge after ``scan_en`` falls and at the three after it, that the TCM must accept nothing up to the block's reset, and that shift edges do not count, since the scan path bypasses the reset in the data input. The integration notes repeat it for the chip's test controller.
     - the scan shift check (``make scan-shift``): ``tcm_req_ready`` low through shift, capture and F2, ``rst_n`` low at F1 to F4, the outputs after each edge and a first access after reset, with a late reset as its bad input; the scan exit bench with checked traffic after the reset
   * - E4
     - The integration notes' table of changes from release 1.1 said that a TCM request waiting at reset was withdrawn in 1.1, while a request taken at the resetting edge was performed then too, one edge earlier.
     - low
     - The release 1.1 cell now says what the memory unit did, which did not change.
     - reading, against the release 1.1 RTL (commit 0792564)
   * - G1
     - The plan locked a goal of a tenth of full-load power before measuring. About 55% of full-load power is the multiply stream's used products (vex_asap7: idle 0.94 mW, ALU work 2 x (2.04 - 0.94) = 2.20 mW, multiply 4.15 mW), so 0.73 mW must come from 3.14 mW, and most gates are already closed at full load.
     - high
     - Analysis first: sign-off power by group, unit and clock-tree level, per-register waste from a trace of the workload on the final netlist, and an estimate for each means, from which the goals are set and locked before any change is closed.
     - run record Power analysis of release 2.0, with ``make power-analysis-<level>``; the goals, once locked
   * - G2
     - The post-route stage extracted once with IHP's nominal rules and timed both corners on it, where sign-off scales capacitance by 1.12 (slow) and 0.88 (fast). In release 2.0 the stage read +0.434 ns setup and +0.074 ns hold where sign-off read +0.348 and +0.021, so downsizing to the stage's margin would leave paths short at sign-off.
     - high
     - On vex_sg13g2 the stage extracts the routed DEF with the technology LEF's via resistance and times each corner on its own scaled copy, with the constraints read again on the extraction.
     - run record Post-route timing at the sign-off corners: the stage's setup and hold within 0.5 ps of sign-off's on the rebuilt layout
   * - G3
     - The power run, window and corner lay in the project's configuration, outside the lock, so a plusarg or a literal time could move the full-load figure with the same netlist.
     - medium
     - The run, window, mode and corner of each level stand in its locked limits.
     - ``signoff lock``; a configuration that sets the workload to ``test=workload +seed=2`` stopped with SIGNOFF ERROR (power.workload already set by an included file)
   * - G4
     - In the dot phase the carry-save accumulator changes every cycle, so the 64-bit carry-propagate adder, its half-select and the tracker entries' data selects switch every cycle for a read that comes after the window.
     - medium
     - Hold the adder's inputs while no accumulator read is in the stage, from a registered accread bit, and choose further isolation from the trace against each unit's valid bits.
     - the trace's accumulator read figures before and after (run record Power analysis of release 2.0); the accumulator_tracker family at 1 GHz
   * - G5
     - Each slot's read register reloads its operation fields on every beat, 58 bits unchanged over an operation's four beats, and slice 0's side-band stages reload 13 of 17 unchanged bits. The per-gate measure read 0% there, because the beat index changes on every edge.
     - medium
     - Measure per register from a trace (enabled edges at which D equals Q), and give an operation's constant fields a gate of their own, enabled at its first beat from registered state.
     - the trace's register figures before and after (run record Power analysis of release 2.0); the gate_enable family at 1 GHz
   * - H1
     - The plan loaded the owner stages only in a cycle that issues, writes back or resets them. A ``mac v1`` issued at cycle c leaves its owner record at RD, and if nothing issues or writes v1 at c+1 the record never reaches AC, v1's pending bit never clears and a dependent ``add`` waits at issue for ever. One gate for the whole group is open in every cycle of the full-load window, so it saves nothing.
     - high
     - Each vector register's owner records and pending bit have a gate of their own, enabled while the register is set by an issue, while a writer of it is in flight (an owner stage busy, or its pending bit clearing) and in reset. The saving is estimated net of the eight new gates.
     - bench run ``test=ordering`` (a ``mac v6`` followed by ``add v7, v6, v6``, and two macs into v1 followed by a reader, a writer and a multiply) at both slice counts, where a copy with the plan's enable hangs; the equivalence of the change against its parent at both slice counts (run record Register gates of release 2.1); the trace's owner-stage and pending figures after the change (run record Power analysis of release 2.0, Release 2.1)
   * - H2
     - The tracker's row counted 288 flops with D equal to Q, but 9,856 of its 23,008 edges are ``completion_data_q``, which must load the zero after a pop, and half the entries' edges are allocations, which must clear an entry that once held an accumulator read. Only the done-marking edges can go.
     - medium
     - Only the entries' done-marking loads get their own enable; allocations and the completion output register keep their loads.
     - bench run ``test=ordering`` (configuration reads between ALU operations, accumulator reads behind dot products), where copies that skip the allocation load or the output register's zero fail 9 of 12 runs; the equivalence of the change against its parent at both slice counts; the trace after the change
   * - H3
     - The IHP goal of 33.3 mW rested on two thirds of the trace's estimate for the new register gates, where the first-beat trial realized half on IHP (0.97 of 1.92 mW). At half, and with H2, the reachable figure is 33.75 mW, so 33.3 mW would fail with every means at its estimate.
     - high
     - The IHP goal is 33.8 mW, 8.2% below release 2.0. The ASAP7 goals stay at a tenth below release 2.0.
     - the locked goals; sign-off power on the closed layouts (run records of release 2.1 for each level)
   * - H4
     - The IHP tree was to be taken only if setup and the port-register window kept their release 2.0 margins, but downsizing, applied on every level, brings setup to about +50 ps by design, so the tree could never be taken.
     - medium
     - The tree is taken on IHP when, with downsizing applied, the path from ``tcm_req_ready`` keeps the post-route stage's 50 ps margin at sign-off's slow corner with corner parasitics and the port registers stay inside 100 ps. The post-route stage also delays a leaf of port registers that arrive earlier than its window before the mean.
     - sign-off slack of the path from ``tcm_req_ready`` on the closed vex_sg13g2 layout and the clock-tree script's window (run record Release 2.1 on vex_sg13g2)
   * - J1
     - Synthesis keeps the spares only by a dont-touch mark that its netlist does not carry. The floorplan step's dead-logic removal then deletes every spare gate, every spare flop (whose scan output is open until the stitch) and then every spare clock gate, and on IHP the unused tie of each revision pair. The tie repair next rebuilds each used tie under a new name and place, so no spare reaches placement, and a later change would need a new cell, which frozen base layers refuse.
     - high
     - A hook ahead of the floorplan marks the spare and tie-pair instances dont-touch by name, and the floorplan hook clears the mark once the logic groups are fixed, before the power grid, the scan stitch and the tree. The floorplan check counts the spare cells and tie pairs of the placed design against the RTL's. The trial of release 2.2 uses a spare flop, its clock gate and a logic gate as well as ties.
     - the floorplan check in CI with its bad inputs (a spare group dropped, a group moved into the notch); the trial's frozen and equivalence runs on every level (run record Metal-only change trial of release 2.2)
   * - J2
     - In the planned change the flag is a named spare flop that the metal change loads. An RTL patch that adds a new flag register instead leaves the spare flop tied and gated off, so matched by name the spare flop loads the flag in the layout and holds in the patched RTL, the new register has no partner, and equivalence fails although the silicon is right.
     - medium
     - Every input of a spare wrapper is a port tied at the instance, and a tie pair gives both outputs, so the RTL patch makes exactly the metal change's connections on the same named cells.
     - the trial of release 2.2: its RTL patch and its netlist proved equal on every level (run record Metal-only change trial of release 2.2)
   * - J3
     - vex_asap7 had 0.075 mW of headroom under its goal (6.485 against 6.56 mW). Each spare clock gate is one more sink of the tree in every cycle, and in release 2.1 the trunk above the gates grew by 0.156 mW with 17 more gates. Eight to twelve register groups on a grid would cost more than the headroom.
     - medium
     - Register groups stand only beside the decode, the sequencer, the tracker and the memory unit on ASAP7 (six on IHP), and all the spares together may cost at most 25 uW of full-load power on vex_asap7, measured on a clocked trial before their number is frozen. Reach is stated as Manhattan wire length.
     - the clocked trial's power against release 2.1 on the same flow, and sign-off power on the closed layouts (run record Release 2.2 on vex_asap7)
   * - J4
     - A metal change's detailed route on a routed ASAP7 block of this size can stop on a pin without an access point (DRT-1231) on nets that were not touched, so the trial, and a later change, could stop there.
     - low
     - The change stage destroys those nets' wires too and routes again. Only routing and via layers change, so the frozen check still holds.
     - the trial of release 2.2 on both ASAP7 levels (run record Metal-only change trial of release 2.2)
