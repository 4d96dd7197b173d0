Metal-only change trial of release 2.2
======================================

The metal-only change stage was tried on every level with a change of the kind that release
2.3 plans. The revision of the configuration word moves from 0x22 to 0x23, and status bit 0
(bit 16 of the word) is taken from flop 0 of the decode's spare register group, which reset
clears through one spare gate. The trial uses tie pairs, a spare flop, its clock gate and a
spare inverter. It is not released, and no file of the release reads its results.

The stage
---------

``make metal-CHANGE-LEVEL`` runs ``flow/metal_change.tcl`` on the level's final database (the
post-route variant) with the change list ``eco/CHANGE_LEVEL.txt``. The stage moves each pin
in the database, destroys the wires of every touched net, routes them again with incremental
global routing and detailed routing, and fails if a cell was added, removed, moved or resized,
if a touched net has two drivers or no wire, or if the router leaves a violation that routing
the untouched nets named in it again (three rounds at most) does not clear. A pin without an
access point (DRT-1231) on an untouched net is handled the same way. The result is the flow
variant ``metal_CHANGE``, whose final report and GDS merge run as in the flow, and
``build/LEVEL/metal_CHANGE`` gets its final DEF, GDS, hand-off views and
``metal_summary.txt``. The released variant is only read.

``make metal-synth-CHANGE-LEVEL`` applies the kit's RTL patch ``eco/CHANGE_KIT.patch`` to a
copy of ``rtl/`` and synthesizes it as the level's own netlist is synthesized. The sign-off
configuration ``signoff/LEVEL_metal_trial.toml`` includes the level's locked limits, takes the
modes and settings of the level's own configuration and holds the change to the released
final layout with a [frozen] table: ports, pins, outline and base layers are kept, and so are
the supply layers above the signal routing (V6 to Pad on ASAP7, TopVia1 to TopMetal2 on IHP).
A first frozen run that listed the signal layers there failed on every rerouted net, which
showed that the table names the layers to keep. The configuration bench of the level's own
configuration is left out, since it checks revision 0x22.

The change
----------

=============================  =====================================  =====================================
Connection                     ASAP7 levels                           vex_sg13g2
=============================  =====================================  =====================================
AND gate of bit 8              ``u_config_tie_8`` low to high         the same
AND gate of bit 16             ``u_config_tie_16`` low to             ``u_config_tie_16`` low to
                               ``u_flop_0/QN``                        ``u_flop_0/Q``
``u_flop_0/D``                 group's tie low to high                stays low
``u_gate`` enable              group's tie low to                     group's tie low to
                               ``logic_group[1].u_logic.u_inv_0``     ``logic_group[6].u_logic.u_inv_0``
that inverter's input          its group's tie low to ``rst_n``       the same
                               behind the port's first buffer
=============================  =====================================  =====================================

``u_flop_0`` and ``u_gate`` are those of ``u_spares.u_register_decode``. The flop loads while
``rst_n`` is low and holds after it. ASAP7's flop has only an inverted output, so there it
stores a one and QN reads zero, and on IHP it stores a zero. The inverter's group is the one
nearest the register group's clock gate: 7.2 um away on vex_asap7, 10.4 um on vex_asap7_1ghz
and 63 um on vex_sg13g2. The AND gates are reached through their tie's output (``move``), and
``rst_n`` through the buffer that the port drives (``hold3456``, ``input138`` and
``input4000``), whose name is the layout's own, so a list holds only for the layout that it
was written against. The RTL patches make the same connections on the same named cells, with
``rst_n`` and the group's outputs as new ports of ``vex_spares`` and status bit 0 as a new
input of ``vex_decode``.

The stage's summary on vex_asap7, where ``_30190_`` and ``_30289_`` are the AND gates of bits
8 and 16::

    _30190_/A: _07501_ to _27156_
    _30289_/A: _07611_ to _04771_
    u_spares.u_register_decode.u_flop_0/D: _06237_ to _27155_
    u_spares.u_register_decode.u_gate.u_icg/ENA: _06237_ to _27020_
    u_spares.logic_group\[1\].u_logic.u_inv_0/A: _26875_ to net3099
    5 changes, 9 nets touched: _04771_ _06237_ _07501_ _07611_ _26875_ _27020_ _27155_ _27156_ net3099
    routed in 1 rounds, 9 nets routed again
    cells added 0, removed 0, moved or resized 0

On vex_asap7_1ghz and vex_sg13g2 the stage routed in one round too, and added, removed and
moved no cell::

    _31514_/A: _08627_ to _27395_
    _31595_/A: _08716_ to _04771_
    u_spares.u_register_decode.u_flop_0/D: _06395_ to _27394_
    u_spares.u_register_decode.u_gate.u_icg/ENA: _06395_ to _27259_
    u_spares.logic_group\[1\].u_logic.u_inv_0/A: _27114_ to net138
    5 changes, 9 nets touched: _04771_ _06395_ _08627_ _08716_ _27114_ _27259_ _27394_ _27395_ net138

    _36431_/B: _08496_ to _27230_
    _36538_/B: _08603_ to _00107_
    u_spares.u_register_decode.u_gate.u_icg/GATE: _07153_ to _26827_
    u_spares.logic_group\[6\].u_logic.u_inv_0/A: _26413_ to net4000
    4 changes, 8 nets touched: _00107_ _07153_ _08496_ _08603_ _26413_ _26827_ _27230_ net4000

Trial on the release 2.2 layouts
--------------------------------

The trial ran again on the layouts of the release, built in the working checkout at the inputs
of 2d9f338 (the final DEFs that the release run rebuilt, SHA-1 913e5cf, aadab57 and 91cbbe4), with
the constraints that the first trial called for: the spare groups' gated clocks and the
configuration ties and their loads held unknown. Each level ran as::

    make metal-trial_rev23-LEVEL metal-synth-trial_rev23-LEVEL
    signoff run signoff/LEVEL_metal_trial.toml -j 2 --only frozen,equiv,slack,constrained,exceptions,drc

The first vex_asap7 run took ``rst_n`` from ``hold3456``, the name that an earlier layout gave the
buffer behind the port; in this layout that cell drives another net, and the equivalence check
failed on the four flops of the decode's spare group (``4 of 4651 registers' next states differ``).
The list now names ``input138``, the buffer behind ``rst_n`` in this layout, and the run passed.

===========================  ======================  ======================  ======================
Figure or check              vex_asap7               vex_asap7_1ghz          vex_sg13g2
===========================  ======================  ======================  ======================
Changes, nets touched        5, 9                    5, 9                    4, 8
Routing rounds               1                       1                       1
frozen                       PASS                    PASS                    PASS
cells added, removed,        0, 0, 0, 0              0, 0, 0, 0              0, 0, 0, 0
resized, moved
nets_rerouted                9                       9                       9
equiv                        PASS                    PASS                    PASS
Setup slack, slow corner,    +16.4 / +16.4 ps        +19.0 / +19.0 ps        +52.3 / +52.3 ps
release / trial
Hold slack, fast corner,     +10.8 / +10.8 ps        +9.9 / +9.9 ps          +102.9 / +102.9 ps
release / trial
slack, constrained,          PASS                    PASS                    PASS
exceptions
drc                          PASS (36 of 121         PASS (36 of 121         PASS (density not
                             windows)                windows)                checked)
===========================  ======================  ======================  ======================

With the configuration ties held unknown the release layouts already close the tracker paths
that a moved bit turns on, so the trial's setup on vex_sg13g2 is that of the release. The trial
was not simulated, and its routing, antenna, LVS, power and IR checks were not run. The router
never stopped with DRT-1231, so the stage's handling of that message stays unexercised.

First trial: layouts
--------------------

Release 2.2 had no released layout when the first trial ran. Each level was built at 9542206, which
holds main at 02b3b8e (the RTL with 33 logic groups on ASAP7 and 68 on IHP, and the flow's
spare grid), with ``make synth`` and ``make final-LEVEL`` on 4 threads, and the three levels
side by side took 5.7 minutes. The start of each frozen check is that build's
``build/LEVEL/final.def``, and the same layouts were timed by ``signoff run signoff/LEVEL.toml
--only timing`` for the before column below. Each trial ran as::

    make metal-synth-trial_rev23-LEVEL metal-trial_rev23-LEVEL
    signoff run signoff/LEVEL_metal_trial.toml -j 4 --only frozen,equiv,timing,drc --out build/so_trial_LEVEL

First trial: results
--------------------

===========================  ======================  ======================  ======================
Figure or check              vex_asap7               vex_asap7_1ghz          vex_sg13g2
===========================  ======================  ======================  ======================
Changes, nets touched        5, 9                    5, 9                    4, 8
Routing rounds               1                       1                       1
Stage run time               58 s                    64 s                    152 s
Patched RTL synthesis        21 s                    27 s                    33 s
frozen                       PASS, 12 of 12          PASS, 12 of 12          PASS, 8 of 8
cells added, removed,        0, 0, 0, 0              0, 0, 0, 0              0, 0, 0, 0
resized, moved
nets_rerouted                9                       9                       8
equiv                        PASS, 5 of 5            PASS, 5 of 5            PASS, 5 of 5
Setup slack, before / after  +15.9 / +15.9 ps        +21.1 / +21.1 ps        +52.7 / -277.2 ps
Hold slack, before / after   +9.9 / +9.9 ps          +10.9 / +10.9 ps        +73.4 / +73.4 ps
Unconstrained endpoints,     4 / 3                   4 / 3                   7 / 6
before / after
Electrical, clocks, sdc,     pass                    pass                    pass
exceptions, corners,
parasitics
drc                          PASS (36 of 121         PASS (36 of 121         PASS (density not
                             windows)                windows)                checked)
Sign-off run time            1,870 s                 1,851 s                 3,798 s
Verdict of the run           FAIL: constrained       FAIL: constrained       FAIL: slack,
                                                                             constrained
===========================  ======================  ======================  ======================

The three sign-off runs shared the machine, and so did the IHP deck with the before runs. The
equivalence check is not vacuous: the vex_asap7 trial layout against the netlist of the
unpatched RTL fails on exactly the registers that the change reaches::

    fail registers: 20 of 4651 registers' next states differ from the synthesised netlist:
    u_spares.u_register_decode.u_flop_0, u_spares.u_register_decode.u_flop_1,
    u_spares.u_register_decode.u_flop_2, u_spares.u_register_decode.u_flop_3,
    u_tracker.g_entry[0].data_q[16] and 15 more

First trial: setup on vex_sg13g2
--------------------------------

The trial misses setup on vex_sg13g2 by 277 ps, on the two tracker bits that the change turns
on::

    fail setup/func/slow_1p08V_125C: -0.27719 ns (at least 0), u_memory.load_head_q$_SDFF_PP0_/Q
    to u_tracker.g_entry[3].data_q[8]$_DFFE_PP_/D; 2 of 7766 endpoints miss, by 0.5505 ns in all

The path ends in ``_37332_``, an AOI22 whose input A1 is bit 8's AND gate and whose input A2
is the entry's select, which comes from the memory unit's load head through some 30 gates. In
the released layout A1 is a constant 0, because the timer propagates the tie cell's output, so
no path through A2 is timed there (``report_checks -through _37332_/A2`` finds none) and
neither the flow's repairs nor its power recovery saw the select path. The change makes A1
switch with ``config_read_q``, and the select path appears unrepaired. On ASAP7 the same
tracker endpoints keep at least +62.7 ps after the change. A first build of the branches,
before IHP's logic groups took four tie pairs each, met setup here at +65.4 ps, so the slack
of these paths is whatever a layout happens to give.

No metal-only repair of 277 ps is in reach of the spare cells, so every configuration bit that
a later change may turn on must be closed in the release 2.2 layouts as if it switched. The
timer holds a tie cell's output unknown under ``set_logic_dc``, as the constraints now hold the
spare groups' gated clocks. With the 32 outputs of the configuration tie pairs held so
(``set_logic_dc [get_pins -hierarchical u_decode.u_config_tie_*.u_*/L_*]`` on IHP, ``/H`` and
``/L`` on ASAP7), the start layout of vex_sg13g2 shows the same path at -0.28 ns, with one
STA-1521 warning for each pin. That line in each level's flow and sign-off constraints would
have the flow close these paths and sign-off judge them. The same holds for release 2.3, whose
flag reaches the tracker through bit 16's gate.

First trial: unconstrained endpoints
------------------------------------

Every level's start already fails ``constrained``. The scan input that follows the last flop
of a spare register group in its chain is timed in no mode, because the timer clocks the flops
behind the group's clock gate, whose enable is tied low, in neither mode. On vex_asap7::

    fail endpoints/func: 4 endpoints are unconstrained: u_memory.g_entry[0].address_q[3]$_DFFE_PP_/SI,
    u_sequencer.g_slot[1].slot_vd_q[2]$_DFF_P_/SI, u_sequencer.pending_q[16]$_SDFF_PP0_/SI,
    u_tracker.g_entry[7].data_q[9]$_DFFE_PP_/SI

The trial removes one of these endpoints on every level, the one after the decode's group,
whose gate now opens in reset. The constraints of f13b4a2, which came after the trial's
layouts, hold the spare groups' gated clocks unknown for this, and were not tried here.

Development on release 2.1
--------------------------

The stage was built on copies of the release 2.1 post-route databases with a change that
moved the enable of one clock gate onto another tie-high cell. On vex_asap7 it ran to GDS and
views in 68 s, and the sign-off run of the same four groups passed frozen (2 nets rerouted),
equiv, timing and drc in 19 minutes. On vex_sg13g2 the stage took 3.6 minutes. The stage's
own checks were each seen to fail on a bad input: a pin that the cell does not have, a move
that gives a net two drivers, a list without a change, a line without ``to``, an obstruction
laid over a moved pin (the router left 11 violations, the untouched nets named in them were
routed again and still failed, and the stage stopped in round 2), and a cell swapped to
another Vt after routing (``moved or resized 1``). The router that the flow uses has no
separate pin access step and never stopped with DRT-1231, so the stage's handling of that
message was not exercised. The first move onto a spare inverter failed on the dont_touch mark
that the flow keeps on spare cells (ODB-0370), and the stage now lifts that mark for each move
and puts it back.

Not run
-------

The trial's RTL was not simulated, and the benches were not run on it or on its netlist. The
routing, antenna, LVS, power and IR checks of the trial layouts were not run, and neither
were the views' SDC checks. The power of the opened spare gate was not measured.
