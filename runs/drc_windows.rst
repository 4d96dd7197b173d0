ASAP7 DRC window draws
======================

The sign-off command runs the ASAP7 deck on windows of 10 x 10 um cut out of the final GDS.
The 102.06 um die has 121 windows, and each run draws 36 of them, weighted towards the
windows that hold the most signal wires; ``--seed`` draws others. The final GDS of
vex_asap7 was checked with the default draw and nine further seeds, each ``signoff run
signoff/vex_asap7.toml --only drc --seed N``, as ``make drc-windows`` runs them. The draws
read a build of the same layout as the record and release runs, whose final DEF had the
same SHA-1 (9f59c2c).
``scripts/drc_windows.py`` placed each run's window files on the grid and counted the
windows that all draws together checked.

=====  ========  ================  ===========================  ==========
Seed   Verdict   Judged markers    Stock markers (rules)        Windows
                                                                 so far
=====  ========  ================  ===========================  ==========
0      PASS      0                 20,429 (13)                  36
1      PASS      0                 21,706 (14)                  59
2      PASS      0                 21,341 (13)                  69
3      PASS      0                 19,661 (14)                  74
4      PASS      0                 19,740 (14)                  78
5      PASS      0                 20,509 (14)                  80
6      PASS      0                 19,928 (14)                  83
7      PASS      0                 19,979 (15)                  85
8      PASS      0                 21,388 (13)                  89
9      PASS      0                 21,881 (13)                  89
=====  ========  ================  ===========================  ==========

Every draw passed, with no marker in a rule that sign-off judges. The stock markers lie in
rules that the kit's own blocks break too, and sign-off does not judge them.

Together the ten draws checked 89 of the 121 windows (73.6%), short of the 95% asked for.
The 25 windows that lie wholly in the notch hold no shape of the block, so the draw, which
weights a window by its signal wires, gives each of them about a hundredth of the weight
of a full window, and none was drawn in ten runs. Of the 96 windows outside the notch, 89
were checked (92.7%). The seven left are sparse windows on the south edge and the notch's
inner edges::

  not checked (column, row from the southwest):
  3,5 6,5 9,0 10,0 10,1 10,3 10,4, and 6..10 x 6..10 in the notch

Each draw took 25 to 31 minutes on two cores. Further draws add fewer windows each time
(none in the last), so the 95% of all windows is not reachable in this way, and the item
stays open.

The 1 GHz grade
---------------

The final GDS of vex_asap7_1ghz was drawn in the same way, with the default draw of its
record run and nine further seeds (``make drc-windows-vex_asap7_1ghz`` at commit 0792564, on
the layout whose final DEF had the SHA-1 of the record and release runs, d84e41b).

=====  ========  ================  ===========================  ==========
Seed   Verdict   Judged markers    Stock markers (rules)        Windows
                                                                so far
=====  ========  ================  ===========================  ==========
0      PASS      0                 21,577 (15)                  36
1      PASS      0                 21,942 (14)                  59
2      PASS      0                 22,493 (14)                  69
3      PASS      0                 20,397 (15)                  73
4      PASS      0                 20,477 (14)                  78
5      PASS      0                 21,566 (14)                  80
6      PASS      0                 21,583 (14)                  83
7      PASS      0                 21,318 (15)                  85
8      PASS      0                 21,768 (14)                  90
9      PASS      0                 22,379 (14)                  90
=====  ========  ================  ===========================  ==========

Every draw passed. Together they checked 90 of the 121 windows (74.4%), again short of the
95% asked for. None of the 25 windows in the notch was drawn, and of the 96 outside it 90
were checked (93.8%). The six left lie in the narrow last column on the east edge, along
the notch's inner edges and, one of them, near the middle of the block::

  not checked (column, row from the southwest):
  3,5 5,7 6,5 10,0 10,1 10,4, and 6..10 x 6..10 in the notch

The nine draws ran side by side with the release run and took 30 to 32 minutes each. The
item stays open for this level too.

Revision 2.0
------------

The final GDS of the revision 2.0 vex_asap7 (record run of 101583f, final DEF SHA-1 540939a,
which the release run rebuilt) was drawn with the default draw of the record run and nine
further seeds (``make drc-windows-vex_asap7``).

=====  ========  ================  ===========================  ==========
Seed   Verdict   Judged markers    Stock markers (rules)        Windows
                                                                so far
=====  ========  ================  ===========================  ==========
0      PASS      0                 21,203 (15)                  36
1      PASS      0                 21,388 (14)                  58
2      PASS      0                 21,407 (14)                  67
3      PASS      0                 19,880 (14)                  72
4      PASS      0                 19,738 (13)                  79
5      PASS      0                 20,751 (13)                  84
6      PASS      0                 19,979 (14)                  87
7      PASS      0                 20,266 (14)                  89
8      PASS      0                 20,601 (14)                  93
9      PASS      0                 21,333 (13)                  93
=====  ========  ================  ===========================  ==========

Every draw passed. Together they checked 93 of the 121 windows (76.9%), short of the 95%
asked for. None of the 25 windows in the notch was drawn, and of the 96 outside it 93 were
checked (96.9%)::

  not checked (column, row from the southwest):
  1,3 6,5 10,0, and 6..10 x 6..10 in the notch

The final GDS of the revision 2.0 vex_asap7_1ghz (final DEF SHA-1 34e0dce, the same in the
record and release runs) was drawn in the same way (``make drc-windows-vex_asap7_1ghz``).

=====  ========  ================  ===========================  ==========
Seed   Verdict   Judged markers    Stock markers (rules)        Windows
                                                                so far
=====  ========  ================  ===========================  ==========
0      PASS      0                 21,397 (14)                  36
1      PASS      0                 22,146 (13)                  59
2      PASS      0                 21,470 (13)                  70
3      PASS      0                 19,815 (14)                  75
4      PASS      0                 20,212 (13)                  80
5      PASS      0                 20,474 (13)                  84
6      PASS      0                 20,485 (14)                  86
7      PASS      0                 20,589 (14)                  89
8      PASS      0                 20,817 (13)                  93
9      PASS      0                 21,421 (13)                  93
=====  ========  ================  ===========================  ==========

Every draw passed. Together they checked 93 of the 121 windows (76.9%), short of the 95%
asked for, with the same three windows outside the notch left as on vex_asap7 (1,3 6,5
10,0). The draws ran beside the release run. The item stays open on both ASAP7 levels.
