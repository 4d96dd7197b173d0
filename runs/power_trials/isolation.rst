Isolation of logic that switches for nothing
============================================

The trace of release 2.0 (Power analysis of release 2.0, the logic of each unit against its
valid bits) found four units switching in cycles in which nothing takes their result. Each
is now held at the head of its cone by AND gates, selected by a registered bit where one
exists. No register, clock gate or scan chain changes, and every register loads the same
value as before in every cycle in which it loads.

================================  ==============================  ==========================  ==================
Unit                              Held while                      Select                      Estimate (mW)
================================  ==============================  ==========================  ==================
slice 1 operand and addend        slice 1 has no beat in RD       ``beat_valid[1]``, from     0.12 / 0.14 / -
selects, forward compare                                          slot 1's RD registers
accumulator compressors           no dot beat is in the lane's    ``ac_dot``, from AC's       0.10 / 0.11 / 0.35
                                  AC                              registers
load buffer data                  no read is outstanding          ``outstanding_q``           0.19 / 0.25 / 0.58
                                                                                              with the next row
scalar operand registers          ``mul_valid`` is low            ``mul_valid`` (port)
================================  ==============================  ==========================  ==================

The estimates are those of the analysis for vex_asap7, vex_asap7_1ghz and vex_sg13g2. No
layout was built for this change, so none of them has been measured.

Slice 0 keeps its selects open, since it also takes the scalar operands and its selects lie
on the worst path of the multiplier_bank family at 1 GHz. With one slice there is no slice 1,
so the first hold does nothing on vex_sg13g2. The load path is held by the outstanding read
count rather than by ``tcm_rsp_valid``, to avoid a new path from a port. The scalar operands
have no register that announces a request, so their hold is the port valid, which already
enables the operand register's clock gate. That path lies in the west_inputs family, behind the
45% input delay of the west ports.

Results
-------

========================================================  ==========  ==========================================
Check                                                     Levels      Result
========================================================  ==========  ==========================================
Verilator lint                                            all three   no new warning (331 before and after)
``make bench-<level>``, after each of the four commits    vex_asap7,  12 of 12 runs pass on each
                                                          vex_sg13g2
``make bench-4state``                                     vex_asap7,  12 of 12 runs pass on each
                                                          vex_sg13g2
sign-off ``--only design,bench,coverage``                 vex_asap7,  lines and branches 100% and 100%
                                                          vex_sg13g2
``make equivalence-<level> REFERENCE_COMMIT=e10dd45``     vex_asap7,  not decided (exit 2) on each, after each
                                                          vex_sg13g2  of the first and fourth commits
========================================================  ==========  ==========================================

Not checked, and weaknesses
---------------------------

- The proof against release 2.0's RTL is not decided. The equivalence checker stops with no
  relation found between the registers and asks for a named reset, at both slice counts and
  already after the first of the four commits. The likely cause, not confirmed, is the
  first-beat gate below these commits, whose operation fields hold state across beats that
  release 2.0 reloads every beat, so that no pairing holds from every power-up. A proof of the first commit against its
  parent (42457b1), whose registers are the same, was still searching after 7 minutes and was
  stopped. The bench at both slice counts in both simulators and the coverage stand for the
  proofs.
- The families of the 1 GHz grade were not timed on a layout of this change. The new selects
  fall in the accumulator family (``ac_dot`` into the rows) and the west_inputs family
  (``mul_valid`` into the scalar operand registers). The slice 1 select and the load path
  hold start at registers and end in the lane and the memory unit, outside any family.
- Slot 1's read select of the addend operand (``read_data_c`` in the sequencer) feeds only
  slice 1, but it lies before the hold and still follows the bank reads. The memory unit's
  store fill data and the reserve address increment also follow slot 1's registers while no
  store or load is issued. Neither is held here.
- Mutants and the gate-level bench were not run.
