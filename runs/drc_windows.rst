ASAP7 DRC window draws
======================

The sign-off command runs the ASAP7 deck on windows of 10 x 10 um cut out of the final GDS.
The 102.06 um die has 121 windows, and each run draws 36 of them, weighted towards the
windows that hold the most signal wires; ``--seed`` draws others. Each run below is the
default draw and nine further seeds, each ``signoff run signoff/<level>.toml --only drc
--seed N``, as ``make drc-windows`` runs them. ``scripts/drc_windows.py`` placed each run's
window files on the grid and counted the windows that all draws together checked.

The 95% asked for counts the windows that hold the block's shapes. Of the 121, the 25 in
columns and rows 6 to 10 from the southwest lie wholly in the notch. The floorplan check
finds no row, cell, net or pin there, and the final GDS of both ASAP7 levels of release 2.0
holds nothing in them but the die boundary and the marker of the notch's placement
blockage, so 96 windows hold the block's shapes. The window sets below are given against
both counts.

Release 1.0 layout
------------------

The first table is the vex_asap7 layout of the record run of 7fc8fef, whose final DEF
(SHA-1 9f59c2c) the release runs of 94e6826 and 0792564 rebuilt. The draws read a build of
that layout with the same SHA-1.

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

Together the ten draws checked 89 of the 96 windows that hold the block's shapes (92.7%),
short of the 95% asked for, and 89 of all 121 (73.6%). The draw weights a window by its
signal wires, so it gives each window in the notch about a hundredth of the weight of a
full window, and none was drawn in ten runs. The seven windows left outside the notch are
sparse windows on the south edge and the notch's inner edges::

  not checked (column, row from the southwest):
  3,5 6,5 9,0 10,0 10,1 10,3 10,4, and 6..10 x 6..10 in the notch

Each draw took 25 to 31 minutes on two cores. Further draws add fewer windows each time
(none in the last), and on this layout the item stayed open.

Release 1.1 layout of the 1 GHz grade
-------------------------------------

The final GDS of vex_asap7_1ghz was drawn in the same way, with the default draw of its
record run of 8e5eb26 and nine further seeds (``make drc-windows-vex_asap7_1ghz`` at commit
0792564, on the layout whose final DEF had the SHA-1 of the record and release runs,
d84e41b).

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

Every draw passed. Together they checked 90 of the 96 windows that hold the block's shapes
(93.8%), again short of the 95% asked for, and 90 of all 121 (74.4%). None of the 25
windows in the notch was drawn. The six left outside it lie in the narrow last column on the east edge, along
the notch's inner edges and, one of them, near the middle of the block::

  not checked (column, row from the southwest):
  3,5 5,7 6,5 10,0 10,1 10,4, and 6..10 x 6..10 in the notch

The nine draws ran side by side with the release run and took 30 to 32 minutes each. The
item stayed open for this layout too.

Release 2.0 layouts
-------------------

The final GDS of the revision 2.0 vex_asap7 (record run of 101583f, final DEF SHA-1 540939a,
which the release run of e10dd45 rebuilt) was drawn with the default draw of the record run
and nine further seeds (``make drc-windows-vex_asap7``).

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

Every draw passed. Together they checked 93 of the 96 windows that hold the block's shapes
(96.9%), which meets the 95% asked for, and 93 of all 121 (76.9%). None of the 25 windows
in the notch was drawn, and the three left outside it were not drawn in ten runs::

  not checked (column, row from the southwest):
  1,3 6,5 10,0, and 6..10 x 6..10 in the notch

The final GDS of the revision 2.0 vex_asap7_1ghz (record run of 101583f, final DEF SHA-1
34e0dce, the same in the release run of e10dd45) was drawn in the same way (``make
drc-windows-vex_asap7_1ghz``).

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

Every draw passed. Together they checked 93 of the 96 windows that hold the block's shapes
(96.9%), and 93 of all 121 (76.9%), with the same three windows outside the notch left as
on vex_asap7 (1,3 6,5 10,0). The draws ran beside the release run.

The output of ``scripts/drc_windows.py`` for both release 2.0 layouts lists as not checked
exactly the 25 windows of columns and rows 6 to 10 and the three above, so every one of
the 93 checked windows lies outside the notch::

  drc windows: 93 of 121 windows checked (76.9%)
  drc windows: not checked (column, row from the southwest): 1,3 6,5 6,6 6,7 6,8 6,9 6,10 7,6 7,7 7,8 7,9 7,10 8,6 8,7 8,8 8,9 8,10 9,6 9,7 9,8 9,9 9,10 10,0 10,6 10,7 10,8 10,9 10,10

The item is closed for both ASAP7 levels of release 2.0, at 96.9% of the windows that hold
the block's shapes. The three windows left outside the notch were never checked, and some
20,000 stock markers a draw are not judged, as above.

Release 2.2 layouts
-------------------

The final GDS of the release 2.2 vex_asap7 (final DEF SHA-1 913e5cf, built by the record at
2d9f338 and again by the release runs of 2d9f338 and 1e51b24) was drawn with the default draw
of the release run of 1e51b24 and nine further seeds, each ``signoff run signoff/vex_asap7.toml
--only drc --seed N -j 2`` in the clone of that release run, on its layout, as ``make
drc-windows`` runs them. Seven draws ran side by side at a time, the first seven beside the
release run's own scripts, and each took 23 to 26 minutes. ``drc_violations`` is the
sign-off command's count of markers in the rules that it judges.

=====  ========  ================  ===========================  ==========
Seed   Verdict   Judged markers    Stock markers (rules)        Windows
                                                                so far
=====  ========  ================  ===========================  ==========
0      PASS      0                 21,043 (14)                  36
1      PASS      0                 22,438 (13)                  61
2      PASS      0                 21,845 (13)                  73
3      PASS      0                 20,474 (14)                  77
4      PASS      0                 20,521 (13)                  81
5      PASS      0                 20,716 (14)                  83
6      PASS      0                 20,846 (13)                  86
7      PASS      0                 20,965 (14)                  89
8      PASS      0                 22,379 (13)                  93
9      PASS      0                 22,315 (13)                  93
=====  ========  ================  ===========================  ==========

Every draw passed. Together they checked 93 of the 96 windows that hold the block's shapes
(96.9%), which meets the 95% asked for, and 93 of all 121 (76.9%). Seed 4's 36 window files
fell on 35 grid squares, two of them on one square, so it added one square fewer than it
drew. The three windows left outside the notch lie in the last column on the east edge and
at the notch's southwest corner::

  drc windows: 93 of 121 windows checked (76.9%)
  drc windows: not checked (column, row from the southwest): 6,5 6,6 6,7 6,8 6,9 6,10 7,6 7,7 7,8 7,9 7,10 8,6 8,7 8,8 8,9 8,10 9,6 9,7 9,8 9,9 9,10 10,0 10,4 10,6 10,7 10,8 10,9 10,10

The final GDS of the release 2.2 vex_asap7_1ghz (final DEF SHA-1 aadab57, the same in the
record and both release runs) was drawn in the same way, with each draw taking 24 to 29
minutes.

=====  ========  ================  ===========================  ==========
Seed   Verdict   Judged markers    Stock markers (rules)        Windows
                                                                so far
=====  ========  ================  ===========================  ==========
0      PASS      0                 22,010 (15)                  36
1      PASS      0                 22,441 (15)                  60
2      PASS      0                 22,122 (13)                  72
3      PASS      0                 20,324 (15)                  76
4      PASS      0                 21,007 (14)                  81
5      PASS      0                 22,021 (14)                  84
6      PASS      0                 21,745 (15)                  86
7      PASS      0                 21,078 (15)                  89
8      PASS      0                 21,847 (14)                  92
9      PASS      0                 22,649 (13)                  92
=====  ========  ================  ===========================  ==========

Every draw passed. Together they checked 92 of the 96 windows that hold the block's shapes
(95.8%), which meets the 95% asked for with one window to spare, and 92 of all 121 (76.0%).
None of the 25 windows in the notch was drawn, and four outside it were not drawn in ten
runs::

  drc windows: 92 of 121 windows checked (76.0%)
  drc windows: not checked (column, row from the southwest): 1,3 5,7 6,5 6,6 6,7 6,8 6,9 6,10 7,6 7,7 7,8 7,9 7,10 8,6 8,7 8,8 8,9 8,10 9,6 9,7 9,8 9,9 9,10 10,0 10,6 10,7 10,8 10,9 10,10

The item is closed for both ASAP7 levels of release 2.2, at 96.9% and 95.8% of the windows
that hold the block's shapes. The windows listed above outside the notch were never
checked, and some 20,000 stock markers a draw are not judged, as above.
