Trona-VEX specification
=======================

Trona-VEX executes 128-bit vector operations for the scalar RV32 core of a microcontroller. The core sends each decoded operation over the issue port, and the block splits it into four 32-bit beats. Two operations run overlapped in two beat slots, so that the operand banks, the two beat ALUs and the shared multiplier are each busy on a different beat of a different operation. One SystemVerilog RTL is hardened on two kits as one flat level each.

==============  ==========  ==================  ====================  ==========  =============  ================
Level           Kit         Clock               Setup corner          MUL_SLICES  Planned cells  Cell ceiling
==============  ==========  ==================  ====================  ==========  =============  ================
vex_asap7       ASAP7       900 MHz (1.111 ns)  SS, 0.63 V, 100 C     2           24,000         48,000
vex_sg13g2      IHP SG13G2  180 MHz (5.555 ns)  slow, 1.08 V, 125 C   1           30,000         60,000
vex_asap7_1ghz  ASAP7       1 GHz (1.000 ns)    SS, 0.63 V, 100 C     2           24,000         48,000
==============  ==========  ==================  ====================  ==========  =============  ================

The top module is ``trona_vex``. Its ports, the operation encoding, the architectural registers and the outcome of every conflict seen at the ports are given in the interface description (doc/interface.rst), which is part of this specification.

The parameter ``MUL_SLICES`` sets the number of multiplier slices, 1 or 2. It is chosen for each level as the value whose synthesized cell count lies nearest that level's planned size. The first synthesis of the complete RTL gave 18,847 cells at one slice and 24,141 at two on ASAP7, and 29,280 and 37,606 on IHP (runs: synthesis cell counts), so ASAP7 takes two slices and IHP one. The ASAP7 planned size was first estimated at 45,000 cells and is now the 24,000 measured at two slices. The RTL source is the same for both levels. Each level's design file (``designs/<level>.json``) gives the value as the define ``VEX_MUL_SLICES`` for the design and the testbench, and the top takes it as the default of ``MUL_SLICES``, so synthesis, layout, equivalence, the testbench and every sign-off check read one value per level. The RTL has no default for the define, so a tool that is not given it stops. The sequencer and the multiplier unit each derive their slice count from one local parameter, and any other value than 1 or 2 stops elaboration.

Units
-----

====================  ========================  ==========================================================
Unit                  Module                    Content
====================  ========================  ==========================================================
Issue buffer          vex_issue_buffer          two entries of operation and scalar, registered issue_ready
Decode                vex_decode                the next operation decoded, configuration register
Sequencer             vex_sequencer             two beat slots, one-cycle issue decision, 32-bit
                                                scoreboard, operand read select
Operand banks         vex_beat_bank             one per beat: eight 32-bit words, three read and two
                                                write ports
Beat ALU              vex_beat_alu              one per slot
Multiplier slice      vex_mul_slice             SIMD 33x33 multiplier, pipelined over M1 to M3
Multiplier unit       vex_mul_unit              input and operand registers, scalar port, AC stage,
                                                64-bit accumulator, vd bypass, result registers
Memory unit           vex_memory_unit           four-entry request buffer, two-entry load buffer,
                                                outstanding-read count
Completion tracker    vex_completion_tracker    eight entries in issue order, registered completion port
Clock gate            vex_clock_gate            the kit's integrated clock gate
Tie pair              vex_tie_pair              a tie-high and a tie-low cell, both outputs as ports
Spare cells           vex_spares                logic and register groups of spare cells
Spare logic group     vex_spare_logic           one group of spare gates, every pin a port
Spare register group  vex_spare_register        four spare flops behind a clock gate of their own
====================  ========================  ==========================================================

Pipeline
--------

An operation passes the issue buffer, decode and a slot. A slot issues the operation's beats 0 to 3 in order, at most one a cycle. Each beat passes the stages below. A multiply beat takes five cycles from operand read to register write, within the seven that the requirements allow.

=====  ==========================================  ===================================================
Stage  ALU or memory beat                          Multiply beat
=====  ==========================================  ===================================================
IS     issue decision                              issue decision
RD     bank read into the slot's operand           bank read into the multiplier's input registers
       registers (store data into the request
       buffer)
EX     ALU, written to the bank at the cycle end   M1: partial products, first compression
M2                                                 compression
M3                                                 64-bit carry-propagate add
AC                                                 low-half select and element accumulate, or 64-bit
                                                   accumulate; written to the bank at the cycle end
=====  ==========================================  ===================================================

Decode holds the next operation decoded, with its width and saturation resolved from the configuration register. It hands the operation to a slot on the edge at which that slot's last beat issues, or to an empty slot, so a slot refills with no gap. A configuration operation takes no slot: a write updates the configuration register as it leaves decode, a read takes the register's value, and both complete through the tracker in order. An accumulator read takes a slot and issues one beat. Decode hands over an operation only when the completion tracker has a free entry, so a long TCM stall fills the issue buffer and drops ``issue_ready``. When both slots are free, slot 0 is filled first. The scalar field is ignored by memory operations and accumulator reads, and a configuration write completes with data 0.

The second slot's operation may issue its beat 0 in the cycle in which the first issues its beat 2. Independent ALU operations therefore retire one every two cycles, and multiply-accumulates one every four cycles with an ALU operation overlapped.

Issue decision
~~~~~~~~~~~~~~

The decision takes one cycle and uses registered state only. A slot's next beat ``b`` issues when all of these hold:

- no source beat (vs1.b, vs2.b unless the scalar replaces it, vd.b for mac and store) and no destination beat vd.b is pending in the scoreboard;
- the other slot holds an older operation that has already issued its beat ``b`` in an earlier cycle, or holds a younger one;
- for a multiply beat, M1 will be free two cycles later: no scalar request stands in the scalar input register, and with one slice, the older slot does not issue a multiply beat in the same cycle;
- for beat 0 of a memory operation, the request buffer has two free entries;
- for accread, every beat of every older multiply operation has issued;
- for a younger multiply beat, an older accread in the other slot has issued;
- for beat 0 of a dot product with option 1, every beat of every older dot product has issued.

A younger operation may therefore issue its beat 0 as soon as the older one has issued its own. The beat-order rule also keeps the two slots off one bank in one cycle, since beat ``b`` reads bank ``b``, so a beat needs at most three reads of its bank (vs1, vs2 and vd for mac or store data).

Scoreboard
~~~~~~~~~~

The scoreboard holds one pending bit for each register beat, 32 in all. With each bit it keeps the bit's owner, which is the youngest writer of that register beat in flight: its slot, whether it is a multiply beat, and for a multiply beat its stage. A beat that writes vd.b sets vd.b at its IS and becomes its owner, taking the bit from every older writer of vd.b at any stage. Only the owner's write clears the bit, in the cycle in which the beat is written, so a dependent beat can issue in that cycle and read the new value in RD. The write of an older writer changes the register but leaves the bit set.

The vd operand of a mac can issue before the bit clears when its owner is a multiply beat, and then takes the value from that writer on its way. The owner's stage in the cycle of the mac's IS decides where the value comes from.

================  ==========  ==============================================================
Owner's stage     MUL_SLICES  Source of the mac's vd.b
================  ==========  ==============================================================
written           1 or 2      the bank, read at RD (the bit is clear)
AC                1 or 2      the bank, read at RD, since the bit clears in this cycle
M3                1 or 2      the bypass from AC, taken at RD
M2                2           the writer's result register, into the mac's addend register
                              at the end of the mac's own M2
M1                2           the writer's result register, into the mac's addend register
                              at the end of the mac's own M3
IS, RD            1 or 2      none, the mac waits
M1, M2            1           none, the mac waits
================  ==========  ==============================================================

Each slice has a 32-bit result register behind its own clock gate, which holds for one cycle the beat that the slice's AC wrote to the bank in the cycle before. The mac's addend passes M1 to M3 in its own registers, and the forward only replaces it at one of those two points, so AC keeps its depth and a multiply beat still takes five cycles from operand read to register write. The early issue covers the vd operand alone, and a mac whose vs1 or vs2 is pending waits for the bit to clear. Destination checks of every beat see a multiply beat in M3 as written, and a mac that issues early on its vd passes its own destination check, since it writes five cycles after its IS and so after its writer. With one slice no result register or forward is built and the scoreboard keeps the M3 rule, because a mac can meet its writer in M1 there: a load whose second read is held by ``tcm_req_ready`` stops the older slot, and the younger slot then takes the free multiplier.

Multiplier
~~~~~~~~~~

A slice multiplies two 33-bit signed operands as one 33x33, two 16x16 or four 8x8 signed products. Partial products that cross a lane are dropped and carries are cut at lane edges, so each lane's full product lies in its own field of the 64-bit result. AC keeps the low ``w`` bits of each lane for mul and mac, and for dot sign-extends each lane's full product and adds all of them to ``acc``. ``acc`` is updated in AC every cycle and held in carry-save form, so back-to-back dot products need no stall. An accumulator read resolves the carry-save pair in the cycle after AC and completes then. A clearing dot product clears ``acc`` at its beat 0. The array's input registers are loaded only for a beat that enters M1 and are held at zero otherwise, with the enable taken from the same issue decision as their clock gate.

A scalar request passes through the scalar input register and an operand register before the multiplier's input registers, so the issue decision sees it one cycle before a vector beat issued in that cycle would reach M1, and gives M1 to the scalar request. The extension bit of each 33-bit operand is its sign for a signed operand and zero for an unsigned one, as ``mul_op`` says. The 32-bit result leaves AC through the ``mul_result`` register, seven cycles after the request was accepted.

With ``MUL_SLICES`` = 2 each slot has a slice of its own, the scalar request uses slice 0 and holds back only slot 0, and both slots can run multiply beats at once. AC then adds both slices' dot-product terms to ``acc`` in one cycle. A stream of independent multiply-accumulates, and a stream of dot products, then retires one operation every two cycles, against one every four with one slice. Multiply-accumulates chained into one vd (vd += va * vb) retire one every two cycles too, since each issues while the one before is in M1 and takes its addend from that writer's result register. A scalar request that holds back a chained beat by a cycle costs the chain only that cycle, because the beat then meets its writer in M2 and takes the addend one stage earlier.

Memory unit
~~~~~~~~~~~

A memory operation reserves two request-buffer entries at the IS of its beat 0. A store's first entry is filled at the RD of its beat 1 (beat 0's data is held in the slot's operand register from its own RD), and its second at the RD of beat 3. A load's first entry becomes complete at the IS of its beat 1, and its second at the IS of beat 3, so a load cannot write a register beat that an older operation, held by the scalar multiplier or the scoreboard, has not read yet. The buffer moves its head into the TCM port register only when the head is complete, which keeps program order at the TCM, and the port register is a fifth request position that ``tcm_req_ready`` empties in its own cycle. The load buffer holds two 64-bit entries, and a read moves into the port register only when it can reserve a load-buffer entry for its data. Load data is written one beat a cycle through write port B, and a beat waits while a multiply result is written to its bank in that cycle. Each beat's write clears its pending bit.

A store completes when the TCM has accepted its second write, so completion of a store means that the TCM holds its data.

Completion tracker
~~~~~~~~~~~~~~~~~~

The tracker has eight entries, allocated in issue order as decode hands over an operation. An entry is marked done, with its data, by the event that the interface description lists for its class. The oldest done entry leaves through the registered completion port, one a cycle.

Bank ports
~~~~~~~~~~

===========  ==============================================================================
Port         Used by
===========  ==============================================================================
Read 0 to 2  the slot whose beat is in RD at that bank (vs1, vs2, vd or store data)
Write A      ALU results of either slot, at most one a cycle by the beat-order rule
Write B      multiply results first, then load data from the load buffer
===========  ==============================================================================

Reset
-----

``rst_n`` is registered once, in ``reset_q``, and every control flop and every output register is reset synchronously from ``reset_q`` through a buffer tree. The block therefore enters reset one edge after the first edge that samples ``rst_n`` low. ``rst_n`` reaches only ``reset_q`` and the two ready flops of the issue buffer and the scalar-multiply port, which load ``rst_n`` ANDed with their own condition, so ``issue_ready`` and ``mul_ready`` are already low in the cycle whose closing edge first resets the block, and no transfer is accepted at an edge that resets the logic behind its port. At the first edge that samples ``rst_n`` high both readies rise and ``reset_q`` is released, so a transfer offered in the next cycle is accepted. The interface description gives each output cycle by cycle (Reset).

Every flop of the block sits behind exactly one clock gate, the free-running ones behind an always-enabled gate in each unit. The clock-gate enable of every group that holds a flop with a reset value is forced on while ``reset_q`` is low, so that the reset reaches flops behind a closed gate. Operand and data registers that no output reads while their valid is low are not reset, nor are the slices' result registers. The vector registers are not reset. The reset state is empty buffers, idle slots, a clear scoreboard, no outstanding read, 32-bit wrapping defaults and a zero accumulator.

Clocks and modes
----------------

There is one clock, ``clk``, and two modes.

=====  ===============  =============  =======  ==================  ==================
Mode   ASAP7 period     IHP period     scan_en  Setup / hold unc.   Setup / hold unc.
                                                ASAP7               IHP
=====  ===============  =============  =======  ==================  ==================
func   1.111 ns         5.555 ns       0        35 / 10 ps          170 / 50 ps
shift  10 ns            40 ns          timed    35 / 10 ps          170 / 50 ps
=====  ===============  =============  =======  ==================  ==================

The functional mode holds ``scan_en`` low. The shift mode covers the shift and capture edges of a scan test and times ``scan_en`` as an input, through its buffer tree into every scan enable and clock-gate test enable, along with every other path at the shift period.

Derates of 5% early and late apply to cells and nets. Port delays count from the mean clock arrival at the registers: inputs of the issue, completion and scalar-multiply groups and ``rst_n`` arrive at 45% of the period (``rst_n`` ends at ``reset_q`` and the two ready flops) and their outputs are required at 50%; the TCM port takes 40% each way; the scan ports 35%. Every input is driven by BUFx4_ASAP7_75t_R or sg13g2_buf_4, and every output drives 4 fF (ASAP7) or 15 fF (IHP).

Register groups are clocked through ``vex_clock_gate``, whose body is the kit's integrated clock gate (ICGx1_ASAP7_75t_R, sg13g2_slgcp_1) with its test enable on ``scan_en``. Gates are placed for each bank word (eight registers by four banks), the slots' operand and operation registers, each multiplier stage, the accumulator, the issue, load and request buffers and the completion tracker. Every register on a port path sits behind exactly one gate, the free-running ones behind an always-enabled gate, so that the port registers of the functional mode arrive within 25 ps (ASAP7) or 100 ps (IHP) of their mean.

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after global placement and balanced to one flop. The scan ports stand in the RTL with ``scan_out`` tied low until insertion, and ``scan_en`` is buffered as a tree.

Spare cells and configuration word
----------------------------------

Revision 2.2 prepares the base layers for changes in the metal layers alone. Spare cells and tie cells are instantiated in the RTL through kit wrappers beside the clock-gate wrapper (``rtl/asap7``, ``rtl/sg13g2``), so that the netlist stays equal to the RTL and a later patch of the RTL can make exactly the connections that a metal change makes, on the same named cells. Synthesis keeps every one of them under its name, and counts them apart from the design's own cells.

===================  ========================  ====================  ============================
Wrapper              Instance                  ASAP7 cell            IHP cell
===================  ========================  ====================  ============================
vex_tie_pair         u_high, u_low             TIEHIx1, TIELOx1      sg13g2_tiehi, sg13g2_tielo
vex_spare_logic      u_nand2_0, u_nand2_1      NAND2xp33             sg13g2_nand2_1
vex_spare_logic      u_nor2_0, u_nor2_1        NOR2xp33              sg13g2_nor2_1
vex_spare_logic      u_inv_0, u_inv_1          INVxp33               sg13g2_inv_1
vex_spare_logic      u_and2                    AND2x2                sg13g2_and2_1
vex_spare_logic      u_or2                     OR2x2                 sg13g2_or2_1
vex_spare_logic      u_xor2                    XOR2xp5               sg13g2_xor2_1
vex_spare_logic      u_aoi22                   AOI22xp33             sg13g2_a22oi_1
vex_spare_logic      u_oai21                   OAI21xp33             sg13g2_o21ai_1
vex_spare_logic      u_mux                     AO22x1                sg13g2_mux2_1
vex_spare_logic      u_buf                     BUFx4                 sg13g2_buf_4
vex_spare_register   u_gate (vex_clock_gate)   ICGx1                 sg13g2_slgcp_1
vex_spare_register   u_flop_0 to u_flop_3      DFFHQNx1              sg13g2_dfrbpq_1
===================  ========================  ====================  ============================

The ASAP7 cells are the regular-Vt ones (``_ASAP7_75t_R``). Every gate takes the kit's smallest drive but the buffer, which takes a middle drive.

``vex_spares`` is instantiated once, as ``u_spares`` in ``trona_vex``, and holds the groups of its kit. The logic groups stand in a generate loop, ``logic_group[i]``, each with its own tie pair ``u_tie``, and every input of a group is on that pair's low output while every output is open. On IHP, whose cells may drive eight inputs at most, tie nets included, a group has four tie pairs (``u_tie``, ``u_second_tie``, ``u_third_tie`` and ``u_fourth_tie``) that share its 27 inputs. Their number is the localparam ``LOGIC_GROUPS`` of each kit's ``vex_spares.sv``, set to match the grid on which the flow places them. Each register group stands beside one unit and is named by it, and has its own tie pair ``u_register_<unit>_tie``, whose low output holds the gate's enable and the data input of every flop. The gate's test enable is ``scan_en``, so the flops join the scan chains and shift in test, and hold in functional use. On IHP every flop's ``reset_n`` is on the pair's high output. ASAP7 has no two-input mux cell, so its logic group takes the and-or cell AO22x1 in place of one, and its plain flop has only an inverted output, so the ``q`` port of its register group carries QN.

==============  ============  =========================================  ===========  =========
Kit             Logic groups  Register groups                            Spare cells  Tie pairs
==============  ============  =========================================  ===========  =========
ASAP7           33            decode, sequencer, tracker, memory         449          53
IHP             68            decode, sequencer, tracker, memory,        914          294
                              multiplier, alu
==============  ============  =========================================  ===========  =========

The tie pairs include the sixteen of the configuration word. Bits [23:8] of the word that a configuration read returns come from the decode's tie pairs ``u_config_tie_8`` to ``u_config_tie_23``, one for each bit and named by it. Each bit is connected to the high or the low output for revision 0x22 and status 0x00 (interface description, Configuration), so bits 9 and 13 are on a high output. The decode ANDs each bit with ``config_read_q`` on a kept wire, so the netlist holds one AND gate for each bit, and the tracker's entries carry bits [23:8]. A metal change moves one tie connection to change one bit. ``make config-gates`` holds each synthesized netlist to the RTL's spare cells by name and kit cell, to both ties of every configuration pair and to one AND gate on each bit's tie and ``config_read_q``.

RTL freeze
----------

The RTL was first frozen at commit af5236d with one slice on both levels. It is frozen again at commit be0595a, which takes the slice count of each level from its design file (design review rows C2 and C3), so that vex_asap7 runs two slices and vex_sg13g2 one. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline of each level was computed from 52% starting utilization of the L-shaped core at that level's synthesis of the frozen RTL, and stays as the floorplan document gives it. The ASAP7 outline was derived again at two slices (design review row C1). The 1 GHz grade, vex_asap7_1ghz, is built from the same frozen RTL with no change and inherits the outline of vex_asap7 (design review rows D3 and D5).

Revision 2.0 lifted the freeze for two changes alone, the registered reset with the readies low in the resetting cycle and the forward for chained multiply-accumulates with the pending-bit ownership that it needs (design review rows E1, E2 and F1 to F5). Every bench run passes on it at both slice counts in both simulators, and the RTL is frozen again at commit 20db361. Every level is rebuilt from it in the outline and with the pins of release 1.1, and the starting utilization on that outline is reported (floorplan document, Outline).

Revision 2.1 lifted the freeze for power alone: gates of their own for each slot's operation fields and the lanes' constant side-band bits, for each vector register's scoreboard records and for the tracker's done-marking loads, and holds at zero on the accumulator read adder, slice 1's operand selects, the accumulator's compressors outside dot beats, the load path while no read is outstanding and the scalar multiplier's operands (design review rows G4, G5, H1 and H2). Every output is kept in every cycle, every bench run passes on it at both slice counts in both simulators, and the RTL is frozen again at commit b01c5f7. Every level is rebuilt from it in the outline and with the pins and abstract of release 2.0.

Revision 2.2 lifts the freeze for the configuration word's revision and status bits and for the spare cells alone (Spare cells and configuration word). Bits [23:8] of a configuration read's ``completion_data`` are the one change seen at the ports. With those bits held at zero the RTL is proved equal to that of revision 2.1 at every port at one and two slices (runs/equivalence_rev22.rst). Every bench run passes on it at both slice counts in both simulators, with the configuration bench beside the locked one, and the RTL is frozen again at commit 02b3b8e, which sets the logic groups to the counts of each kit's grid (33 on ASAP7, 68 on IHP, design review rows J1 to J3). Every level is rebuilt from it in the outline and with the pins and abstract of release 2.1.

==============  ==========  ==================  ==========================
Level           MUL_SLICES  Die W x H (um)      die_area_um2
==============  ==========  ==================  ==========================
vex_asap7       2           102.06 x 102.06     10,416.24
vex_sg13g2      1           1,699.20 x 756.00   1,284,595.20
vex_asap7_1ghz  2           102.06 x 102.06     10,416.24
==============  ==========  ==================  ==========================
