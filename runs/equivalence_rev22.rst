Equivalence of revision 2.2 with release 2.1
============================================

Revision 2.2 adds the spare cells and draws bits [23:8] of the configuration word from sixteen
tie pairs in the decode. With those sixteen bits held at zero, the RTL must act as that of
release 2.1 (b01c5f7) at every port in every cycle. The spare cells have no output, so they
take no part in the comparison beyond being present in the netlist.

Method
------

A copy of the working tree's RTL takes the tie pair model of ``formal/asap7`` or
``formal/sg13g2`` in place of the kit wrapper. The model keeps the wrapper's ports and instance
names but holds two tie-low cells, so every configuration bit and every spare input reads zero.
The copy is synthesized with the level's own synthesis script, which still finds and keeps
every spare and tie cell, and its netlist is proved against the RTL of b01c5f7 with ``scan_en``
held at 0 and ``scan_out`` taken off both sides. The proof holds from every power-up of the
netlist, with registers matched by behaviour rather than by name::

    make equivalence-config-zero-vex_asap7        # two slices
    make equivalence-config-zero-vex_sg13g2       # one slice
    make equivalence-config-zero-bad-input        # bit 9 left at its tie-high value

The bad input applies ``tests/cases/config_bit_9_high.patch`` to the vex_asap7 copy, which
ORs bit 9 (bit 1 of the revision) back to its tie-high value before the AND with
``config_read_q``, while the other fifteen bits stay at zero. Every run had 4 threads and a
wall budget of 3600 s. The times are those of the checker alone.

Results
-------

==========================================  ======  ==========================================
Run                                         Slices  Result
==========================================  ======  ==========================================
vex_asap7, bits at zero, against b01c5f7    2       equal, 108 s
vex_sg13g2, bits at zero, against b01c5f7   1       equal, 57 s
vex_asap7, bit 9 at its tie-high value      2       not equal, 75 s, at ``completion_data[9]``
==========================================  ======  ==========================================

Both links were decided, so no bounded check or bench has to stand in for them. The bad
input differs at ``completion_data[9]`` alone, the bit that it leaves high, which shows that the
configuration bits reach the completion port through the compared logic.

Not checked
-----------

- Each slice count was proved on one kit only: two slices on ASAP7 and one on IHP, as in the
  chain of release 2.1. vex_asap7_1ghz has the RTL and slice count of vex_asap7.
- The proofs cover the synthesized netlists of the copy, not a placed database, since no
  level had been laid out from revision 2.2 when they ran.
- The tie pair model stands in for the kit wrapper, so the proof says nothing about the
  revision and status values themselves. Those are held by the bench and the reference model
  on the RTL, and by ``make config-gates`` on each synthesized netlist, which reads revision
  0x22 and status 0x00 from the ties.
