Timing of scan_en
=================

The specification gives the scan and test ports on the south edge an input budget of 35% of
the period and asks for setup and hold in every mode at the slow and fast corners. Up to
7bbcdeb the functional constraints of every level held ``scan_en`` at 0 by case analysis and
the shift constraints held it at 1, and sign-off times only these two modes. A constant input
starts no path, so no path from ``scan_en`` to a scan enable or a clock gate's test enable was
timed in either mode at any corner, and the 35% input delay on ``scan_en`` applied to
nothing. The hand-off SDC files of both modes copied the case analysis. The flow's own
constraints leave ``scan_en`` free, so placement and the post-route repair did see these
paths, but only on the flow's extraction.

The case that this leaves open is the edge between the last shift and a capture, or between a
capture and the next shift. ``scan_en`` changes with its minimum input delay of zero from the
mean clock arrival, and a scan flop or clock gate whose clock arrives later than the mean by
more than the delay of the ``scan_en`` tree to it would see the change inside its hold
window.

Fix
---

8f2b0e1 leaves ``scan_en`` free in the shift mode of every level, the 1 GHz grade included,
so the shift mode times it like ``scan_in`` against its budget. The functional mode still
holds it low. The hand-off SDC files of the shift mode are written from the shift
constraints and leave it free as well. The flow constraints changed only in a comment, and
the layouts rebuilt at 7bbcdeb have the final DEFs of release 2.2 (SHA-1 913e5cf, aadab57 and
91cbbe4), so no repair was needed. 61a461a makes ``make signoff`` fail unless each level's
sign-off run times ``scan_en`` for setup and hold at every corner of some mode
(``scripts/port_paths.py``, ``make scan-enable-paths``), and the check fails on a copy of
the run's slack lists without those endpoints (``make scan-enable-paths-bad-input``).

Runs
----

The sign-off command's timing checks (``signoff run signoff/<level>.toml --only timing -j 2``)
ran on the rebuilt layouts twice a level: in a worktree of 7bbcdeb with the old constraints,
and in the working checkout with those of 8f2b0e1. Every check passed in both runs on every
level (parasitics, electrical, slack, corners, clocks, constrained, exceptions and sdc). The
endpoints from ``scan_en`` are read from the per-endpoint slack lists that each timing session
writes (``timing/<mode>/<corner>/sta.tsv``). The before column lists none in any mode or
corner.

=========================================  ==================  ==================  ==================
Shift mode, sign-off extraction            vex_asap7           vex_asap7_1ghz      vex_sg13g2
=========================================  ==================  ==================  ==================
Endpoints from scan_en, before / after     0 / 4,772           0 / 4,772           0 / 3,969
Worst hold from scan_en, fast corner       +89.1 ps            +99.4 ps            +330.2 ps
Worst hold from scan_en, slow corner       +204.3 ps           +210.3 ps           +882.1 ps
Worst setup from scan_en, slow corner      +5.859 ns           +5.888 ns           +22.706 ns
Worst setup from scan_en, fast corner      +6.166 ns           +6.176 ns           +24.596 ns
Timed endpoints (sign-off figure)          19,112 / 23,884     19,112 / 23,884     15,940 / 19,909
Exceptions (sign-off figure)               8 / 7               8 / 7               8 / 7
Port registers in shift, slow corner       547 / 4,651         548 / 4,651         546 / 3,865
Port-register spread in shift, slow        12.0 / 12.3 ps      13.7 / 18.8 ps      90.1 / 128.3 ps
=========================================  ==================  ==================  ==================

The endpoints are the scan enables of the scan flops (4,651 on ASAP7, 3,865 on IHP) and the
test enables of the clock gates (121 and 104). The worst hold paths end at a bank word's flop
on ASAP7 (``u_bank1.g_word[7].word_q[24]$_DFF_P_/SE`` on vex_asap7) and at a load entry's flop
on IHP (``u_memory.g_entry[2].second_q$_DFFE_PP_/SCE``); the worst setup paths end at a
multiplier stage's clock gate. The worst setup and hold slack of each mode and corner did not
change, since the ``scan_en`` paths are far from the worst. Sign-off holds the shift mode's
port registers to 5% (ASAP7, 500 ps) or 2% (IHP, 800 ps) of the shift period, and the larger
set of port registers stays well inside it. From the run of vex_asap7 at the fast corner::

  shift  FF                 setup   4772 endpoints from scan_en, worst +6166.5 ps at u_mul.u_slice0.u_m3_gate.u_icg/SE
  shift  FF                 hold    4772 endpoints from scan_en, worst +89.1 ps at u_bank1.g_word[7].word_q[24]$_DFF_P_/SE
  port-paths: PASS: scan_en is timed for setup and hold at every corner of mode shift

and the port-register item of the clocks check in the shift mode::

  0.012338 ns (at most 0.5), u_mul.g_lane[1].m2_first_q$_DFF_P_/CLK at 0.2689, mean 0.2812; 0 of 4651 port registers over

Because the timed endpoints and exceptions moved by more than the record's 2%, the whole
sign-off was run again with ``--record`` (``make signoff SIGNOFF_FLAGS=--record`` at 61a461a
in the working checkout, on the same layouts, which the flow had built there from the inputs of
8f2b0e1). It gave SIGNOFF PASS on every level
(28, 28 and 29 checks) and rewrote runs/signoff.csv, in which only the timed endpoints and the
exceptions changed (runs/signoff_vex_*.txt). Every own script passed, each bad input failing
as it must, ``make scan-enable-paths`` among them with the figures of the table above. The
shift mode's hand-off SDC files that ``make views`` wrote hold no case analysis, and the views
check read each of them back with a delay on all 240 inputs::

  sdc shift FF: clocks clk 10000 on clk; clk_virtual 10000 virtual, source latency 137.403 160.744, input delay on 240 of 240 inputs, output delay on 179 of 179 outputs

In the same run the sign-off command's mutants check on both ASAP7 levels set control mutant 96
(lane 0's first flag stuck at 1) aside by its own rule, as one that changes only scan mode,
and drew another, which the bench caught, so control reads 18 of 20 there against 17 of 20
before. On vex_sg13g2 the same mutant (94) still survives. The crossings check now notes that
it takes ``scan_en`` and the scan inputs as 0 in the shift mode, where it noted before that the
shift mode only shifts the chains and was not searched.

Not checked
-----------

No chip-level run was made with the new hand-off SDC files and the Liberty models. The
functional mode still holds ``scan_en`` low, so a ``scan_en`` that rises in functional use is
not timed, as the interface description requires it to be low there.
