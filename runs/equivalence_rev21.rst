Equivalence chain of release 2.1
================================

The RTL of release 2.1 is held to release 2.0 (e10dd45) one commit at a time. Each commit that
changes the RTL is proved against its parent, so that the chain from e10dd45 to main's merged
tip b01c5f7 covers every port in every cycle. The netlist is synthesized from the commit's RTL
and proved to act as the parent's RTL from every power-up, with ``scan_en`` held at 0 and the
synthesis stages as hints, at two slices (vex_asap7) and at one slice (vex_sg13g2)::

    git checkout <commit> -- rtl
    make equivalence-vex_asap7 REFERENCE_COMMIT=<parent>
    make equivalence-vex_sg13g2 REFERENCE_COMMIT=<parent>

Every run had 3 threads and a wall budget of 600 s to 1200 s. The times are those of the
checker alone, as ``time.txt`` gives them.

Links
-----

=========================  ==========  =========================  =========================
Commit                     Reference   vex_asap7, 2 slices        vex_sg13g2, 1 slice
=========================  ==========  =========================  =========================
da9f87b (G5)               e10dd45     undecided, 145 s, and      undecided, 84 s, and with
                                       bounded check: equal for   the reset named, 1095 s
                                       12 cycles from reset       and 854 s, and bounded
                                                                  check: equal for 12
                                                                  cycles from reset
42457b1 (G4)               da9f87b     equal, 26 s                equal, 20 s
36a7063 (H1)               42457b1     equal, 57 s                equal, 15 s
fb62526 (H2)               36a7063     equal, 63 s                equal, 18 s
e760f80                    fb62526     equal, 26 s                equal, 9 s
30be6c5 (slice 1 selects)  42457b1     undecided, 635 s, and      equal, 9 s
                                       with the reset named,
                                       undecided, 577 s
ef7d391 (compressors)      30be6c5     equal, 21 s                equal, 62 s
ecc3e1b (load path)        ef7d391     equal, 95 s                equal, 60 s
2d2d031 (scalar operands)  ecc3e1b     equal, 109 s               equal, 58 s
b01c5f7 (merge)            e760f80     equal, 90 s                equal, 63 s
b01c5f7 (merge)            2d2d031     equal, 68 s                equal, 13 s
=========================  ==========  =========================  =========================

The plain runs of the first five rows are those of "Register gates of release 2.1 in the RTL"
(Checks), and the rest were run for this record. The proof of b01c5f7 against e760f80 shows that the four
isolation holds, merged over the register gates, change no output. Named as the reset,
``rst_n`` is held low for three cycles (``EQUIVALENCE_RESET_CYCLES=3``), and a pass then holds
only from reset.

First-beat gate
---------------

The first-beat gate is the one link of the merged chain that the checker does not decide. Its
operation fields load once per operation and may already hold the next operation, so they
match no register of release 2.0, and the checker finds no relation between the registers.
At one slice the link was run twice more with the reset named. The first run ended with no
verdict after 1095 s and proposed that registers without a reset take any value chosen after
it. The second run, with that setting added to the job by hand, ended the same way after
854 s. Hints or a written proof of the relation for the checker were not tried.

Yosys and ABC stand in for this link alone. ``make first-beat-miter`` builds a miter of the
two RTLs and runs a bounded model check on it::

    make first-beat-miter                  # da9f87b against e10dd45, one slice, 12 cycles
    make first-beat-miter MITER_SLICES=2
    make first-beat-miter-bad-input        # RD fields loaded at beat 1, must fail

The miter starts with every register at zero, holds ``rst_n`` low for the first three clock
edges and leaves it free afterwards, with ``scan_en`` at 0 and every other input free in every
cycle. The multiplier slices are cut out of both RTLs, so their inputs are compared as outputs
and their products enter as free inputs shared by both sides. The clock gates are the bench's
latch models, and the RTL's own assertions are left to the bench. Each clock cycle is two
frames of the check.

==========================================  =======  ======================================
Run                                         Slices   Result
==========================================  =======  ======================================
da9f87b against e10dd45                     1        no difference in 24 frames (12
                                                     cycles), 39 s
the same, 16 cycles asked                   1        24 frames in 39 s, frame 25 not
                                                     finished after 2 minutes, stopped
da9f87b against e10dd45                     2        no difference in 24 frames (12
                                                     cycles), 39 s
RD fields loaded at beat 1 (bad input)      1        difference in frame 17, as it must
==========================================  =======  ======================================

This is a bounded result and not a proof. It covers nine cycles after reset, from a zero
state, with slice products that need not be ones that the slices could produce. It says
nothing of other start states or of later cycles. For G5 the bench, the four-state bench,
coverage and the lockstep simulation of "First-beat gate" (Function) still stand in place of
a proof.

Not decided
-----------

- da9f87b against e10dd45, at both slice counts. The chain from release 2.0 is proved only
  from 42457b1 on, and the first link rests on the bounded check and the benches.
- 30be6c5 against 42457b1 at two slices, with and without the named reset, each time with no
  register relation found. The hold is combinational and only changes slice 1's selects in
  cycles without a beat. The released RTL does not rest on this link, because b01c5f7 is
  proved against both e760f80 and 2d2d031 at two slices.
- Every run proved the synthesized netlist, not the placed database, since no level was laid
  out from these commits.
