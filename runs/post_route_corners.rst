Post-route timing at the sign-off corners (vex_sg13g2)
======================================================

The post-route stage repairs setup and hold on the routed layout before the final report and
the GDS merge. On vex_sg13g2 it extracted the layout once with the router's own extraction and
the kit's nominal rules, and timed the slow and fast corners on that one SPEF. On the release
2.0 layout (final DEF dd03c96) it read +0.4336 ns of setup and +0.0737 ns of hold, where the
sign-off command read +0.3485 and +0.0214 (design review row G2). A repair that gives setup
slack away down to the flow's 50 ps margin would then have left paths short at sign-off.

Cause
-----

Four differences were found by timing the release 2.0 final layout in the router's session,
with the flow's libraries and constraints, on one parasitic source after another:

- Sign-off times the slow corner at the nominal capacitance times 1.12 and the fast corner at
  times 0.88. The stage timed both at 1.
- The platform's RC settings, which every flow session loads, store 2 ohms a cut for Via1 to
  Via4 in the database, where the technology LEF gives 20. The stage's extraction took the
  stored values, so its net resistance was about a fifth of sign-off's. Sign-off extracts with
  the LEF's values.
- With the same rules and via resistance, the router's extraction reads 2.6% more capacitance
  than OpenROAD's, about 0.07 fF more on every pin of a net (8% on the median net, within 1% on
  nets of 16 fF and more). That cost the worst setup path 40 ps against sign-off.
- The port delays count from the register that the sign-off helper picks near the mean clock
  arrival when the constraints are read. The stage read them before the extraction, on
  estimated wires, and its input hold paths came out 37 ps better than sign-off's.

=============================================================  ==========  ==========
Parasitics (release 2.0 final layout)                          Slow setup  Fast hold
=============================================================  ==========  ==========
router's extraction at nominal for both corners (release 2.0)  +0.4336 ns  +0.0737 ns
the same, capacitance scaled for each corner                   +0.3699 ns  +0.0699 ns
and the LEF's via resistance, constraints read again           +0.3087 ns  +0.0233 ns
sign-off's SPEF files, constraints read before them            +0.3486 ns  +0.0579 ns
sign-off's SPEF files, constraints read again                  +0.3486 ns  +0.0210 ns
sign-off command                                               +0.3485 ns  +0.0214 ns
=============================================================  ==========  ==========

Fix
---

From d1a5b93 the stage extracts vex_sg13g2 as sign-off does. It writes the routed DEF, which
OpenROAD reads with the technology and cell LEFs (flow/extract.tcl), so the LEF's via
resistance holds, and extracts it with the kit's rules. Each corner then reads a copy of the
SPEF whose capacitance unit carries the corner's scale, and the constraints are read again on
the extraction. The level's config.mk names the extractor (``EXTRACTION_EXE``) and the scale
of each corner (``CORNER_CAPACITANCE_SCALE``, slow 1.12 and fast 0.88), which the estimates of
the earlier stages take too. The stage does the same after its repair, and its summary gives
setup and hold for each corner. The ASAP7 levels set neither variable and keep the router's
extraction.

Runs
----

``make final-vex_sg13g2`` at d1a5b93 rebuilt the level from the floorplan in 4.6 minutes at
four threads. Every database up to the routed one equalled that of release 2.0, and the stage
read, before and after its repair::

    eco: before slow setup 0.3486 hold 0.1747, fast setup 2.1472 hold 0.0210
    eco: 210 cells added, 11 resized, 0 removed
    eco: after slow setup 0.3486 hold 0.2760, fast setup 2.1472 hold 0.0827

The hold repair now works at the fast corner's slack as sign-off reads it, and added 209 hold
buffers and the port-clock buffer (80 and one in release 2.0). The final DEF is 6321079 and the
cell area 551,160 um2 (550,199 in release 2.0). ``signoff run signoff/vex_sg13g2.toml --only
slack,electrical,clocks,parasitics,corners`` on it passed every item in 2.8 minutes::

    PASS  slack        30 of 30 items passed, 82 s
    PASS  clocks       10 of 10 items passed, 165 s
    figures: period_ns=5.555 setup_slack_ns=0.34849 hold_slack_ns=0.083218

The clock-tree script (scripts/clock_tree.tcl on that run's SPEF files) kept the port
registers within 85.5 ps of their mean at the slow corner and 49.9 ps at the fast one, against
100 ps. The whole sign-off command, ``signoff run signoff/vex_sg13g2.toml``, then gave SIGNOFF
PASS on the same layout in 44 minutes, with 0 DRC violations and clean LVS, at 36.88 mW full
load (36.81 mW in release 2.0, the difference being the new hold buffers)::

    PASS  drc          3 of 3 items passed, 2623 s
    SIGNOFF PASS vex_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

=========================  =========  ===========  ==========  ==============  =============
Layout                     Final DEF  Stage setup  Stage hold  Sign-off setup  Sign-off hold
=========================  =========  ===========  ==========  ==============  =============
release 2.0, e10dd45       dd03c96    +0.4336 ns   +0.0737 ns  +0.3485 ns      +0.0214 ns
sign-off corners, d1a5b93  6321079    +0.3486 ns   +0.0827 ns  +0.3485 ns      +0.0832 ns
=========================  =========  ===========  ==========  ==============  =============

Stage figures are those of its summary after the repair, at the slow corner for setup and the
fast corner for hold. Sign-off figures are the release run's and the partial run's above. The
stage now agrees with sign-off within 0.5 ps on both.

The ASAP7 levels were not rebuilt. Their post-route stage was run again at d1a5b93 from their
release 2.0 routed databases and gave the release final DEFs (540939a and 34e0dce).

Later, ``make signoff`` in a fresh clone of 8fd7523, which carries this stage, rebuilt every
level from synthesis. The ASAP7 levels gave the release final DEFs again and vex_sg13g2 the
final DEF 6321079 of d1a5b93. The sign-off command gave SIGNOFF PASS on all three, and every
own script passed on the three layouts, the views and their read-back included (idle and
partial load of vex_sg13g2 10.5% and 27.6%, full load 36.88 mW).

Not run
-------

No record or release run has been made of the new vex_sg13g2 layout; the run of 8fd7523 was
judged against the release 2.0 record and lay within it. The hand-off views of vex_sg13g2
extract in the router's session on the database, which holds the platform's
via resistance, so their SPEF files still carry a tenth of the LEF's via resistance and the
router's capacitance. Their timing models are made from those files.
