Power analysis of release 2.0
=============================

Release 2.0 draws 7.29 mW on vex_asap7, 8.36 mW on vex_asap7_1ghz and 36.81 mW on vex_sg13g2 at
the typical corner over the workload run's full-load window, as the sign-off command measures
it. This record takes that figure apart on the release 2.0 layouts (final DEF 540939a, 34e0dce
and dd03c96, built at e10dd45) and estimates what each means of the plan for release 2.1 can save.
Nothing here changes the released design. The figures were made at commit 65750ff by
``make power-analysis-<level>`` and ``make vt-swap-trial-<level>`` on the sign-off output of the
release run, and the whole output of the first target stands beside this file as
``power_analysis_<level>.txt``.

The scripts and how a cell is charged to a unit are described in scripts/README.rst (Helpers
that are not checks). Sign-off's own instance table gives every figure of full load. The flow's
power script, run on the same DEF with the sign-off extraction, gives the idle and partial
windows per cell and reads 7.280, 8.340 and 36.482 mW for full load, within 0.2%, 0.2% and 0.9%
of sign-off. The per-cycle trace is the workload run of the locked bench on the final netlist in
the four-state simulator, read over the same window (411 edges on vex_asap7, 412 on the others).

Where the power goes
--------------------

Sign-off's groups, in mW. The clock network is the tree's buffers and the clock gates, and the
registers' internal power holds their clock pins.

==============  ========  =========  =======  ======  ========  =========  =======  ======  ========  =========  =======  ======
Level           vex_asap7                             vex_asap7_1ghz                        vex_sg13g2
--------------  ------------------------------------  ------------------------------------  ------------------------------------
Group           internal  switching  leakage  total   internal  switching  leakage  total   internal  switching  leakage  total
==============  ========  =========  =======  ======  ========  =========  =======  ======  ========  =========  =======  ======
clock network   0.458     0.657      0.0001   1.115   0.607     0.761      0.0002   1.368   1.516     3.218      0.0003   4.734
registers       2.058     0.287      0.0030   2.348   2.292     0.324      0.0030   2.620   15.280    1.155      0.0027   16.438
combinational   1.462     2.348      0.0196   3.830   1.727     2.609      0.0332   4.368   4.451     11.182     0.0042   15.638
total           3.978     3.292      0.0228   7.293   4.626     3.694      0.0364   8.356   21.247    15.555     0.0073   36.810
==============  ========  =========  =======  ======  ========  =========  =======  ======  ========  =========  =======  ======

By unit, in mW and as a share of full load. Each slice is counted with its lane and result
register, a slot's registers with the logic that only they take, and each ALU by the logic
between its slot's operand registers and the bank words.

================================  ==============  ==============  ===============
Unit                              vex_asap7       vex_asap7_1ghz  vex_sg13g2
================================  ==============  ==============  ===============
multiplier slice 0                2.605  35.7%    2.883  34.5%    13.325  36.2%
clock network                     1.115  15.3%    1.368  16.4%    4.734  12.9%
bank words                        0.557   7.6%    0.628   7.5%    3.940  10.7%
ALU of slot 1                     0.475   6.5%    0.547   6.6%    2.990   8.1%
accumulator                       0.405   5.6%    0.450   5.4%    1.723   4.7%
slot 1 registers                  0.387   5.3%    0.439   5.3%    2.217   6.0%
slot 0 registers                  0.297   4.1%    0.342   4.1%    1.969   5.3%
memory unit                       0.293   4.0%    0.381   4.6%    1.559   4.2%
multiplier slice 1                0.264   3.6%    0.305   3.7%
sequencer and scoreboard          0.259   3.6%    0.291   3.5%    1.305   3.5%
issue buffer                      0.142   2.0%    0.158   1.9%    0.703   1.9%
completion tracker                0.142   1.9%    0.162   1.9%    0.845   2.3%
scalar multiply                   0.117   1.6%    0.142   1.7%    0.503   1.4%
decode                            0.110   1.5%    0.116   1.4%    0.640   1.7%
scan tree and hops                0.051   0.7%    0.060   0.7%    0.033   0.1%
accumulator read path             0.047   0.6%    0.054   0.6%    0.167   0.5%
other                             0.027   0.4%    0.030   0.4%    0.157   0.4%
================================  ==============  ==============  ===============

The reset tree (15 buffers on the ASAP7 levels, 69 on vex_sg13g2) draws nothing measurable,
since ``reset_q`` does not move in the window, and is counted under other. The scan tree row
holds the scan-enable buffers and the hold buffers on the chains' hops, which follow the
registers' outputs in functional mode.

The clock tree by level, in mW. Levels count buffers from the clock port down to the gates, and
from each gate down to the registers.

==========================  =====  =========  =====  =========  =====  =========
Level                       vex_asap7         vex_asap7_1ghz    vex_sg13g2
--------------------------  ----------------  ----------------  ----------------
Part of the tree            cells  mW         cells  mW         cells  mW
==========================  =====  =========  =====  =========  =====  =========
above the gates             47     0.328      55     0.429      34     1.024
clock gates                 100    0.070      100    0.081      85     0.433
first level below a gate    95     0.241      95     0.296      83     0.635
second level below          179    0.476      158    0.562      191    1.127
third and fourth level                        6      0.000      498    1.516
registers' clock pins              1.61              1.80              12.57
==========================  =====  =========  =====  =========  =====  =========

The last row is the registers' clock energy in the window, their enabled edges times the energy
of an edge at a register whose output never moved (1.30 fJ on ASAP7 and 53.7 fJ on IHP), out of
their internal power of 2.06, 2.29 and 15.28 mW. On IHP the scan flop with its reset is expensive to clock, so the
registers' clock pins are a third of full load, and on ASAP7 a fifth.

Leakage is 0.3%, 0.4% and 0.02% of full load at the typical corner. At the slow corner of ASAP7
it is 0.152 mW on vex_asap7 and 0.223 mW on vex_asap7_1ghz, 6.7 and 6.1 times the typical figure,
and the super-low Vt cells (4.2% and 7.8% of the cells) draw 57% and 67% of it.

The trace
---------

Every gated register of the block sits behind one of 100 clock gates on ASAP7 and 85 on IHP, the
always-enabled control gates included. In the mean cycle of the window 1,375 registers are
clocked on ASAP7 and 1,301 on IHP, and 3,254 and 2,536 are not. Slice 1 with its lane and
result register (14 gates), the scalar path (3), 28 of the 32 bank-word gates and 9 of the 10
memory-unit gates stay closed through the window. Every multiply beat of the window is read in
slot 0 (411 of 411 cycles) and every ALU beat written in slot 1 (411 of 411), so slice 0 holds a
valid beat in every cycle and slice 1 in none.

Of the enabled edges, 70.2% on ASAP7 and 71.9% on IHP load a register with the value it already
holds: 965 and 935 register clocks a cycle, worth 1.14 mW (15.6% of full load) on vex_asap7,
1.27 mW (15.2%) on vex_asap7_1ghz and 9.02 mW (24.5%) on vex_sg13g2 in register clock energy
alone. Much of that is data that happens to repeat, in the slice's sum and product stages (34 and
33 a cycle at 52% of their edges) and the accumulator. The part that the control already
knows is in groups that load the same value on most edges:

==============================================  =====  =============  ==========  ==========  ==========
Registers                                       flops  D = Q a cycle  vex_asap7   1 GHz       vex_sg13g2
==============================================  =====  =============  ==========  ==========  ==========
constant fields of the slots' read registers    116    108.6          0.184       0.210       1.320
constant side-band bits of the lanes            104    49.6           0.084       0.096       0.604
scoreboard owner stages                         96     91.9           0.156       0.177       1.120
scoreboard pending bits                         32     30.0           0.051       0.058       0.365
completion data of the tracker                  288    56.0           0.095       0.108       0.682
==============================================  =====  =============  ==========  ==========  ==========

The mW columns are the register and branch clock energy of those edges, the most that a gate of
their own could save before its own cost. The branch share is the tree below the gates divided
by the enabled edges (0.58 fJ an edge on vex_asap7, 14.0 fJ on vex_sg13g2). The slots' read
registers load 58 operation bits on every beat, and the owner stages of the scoreboard, whose
gate is always open, load an unchanged value on 96% of their edges. IHP has one lane, so 52 of
its side-band bits.

The logic of each unit against its valid bits (a unit's result is taken in a cycle when one of
its valid bits is set, or, for units without one, when one of its registers stores a new value
at the end of the cycle). Units that switch while nothing takes their result:

==============================  ======================  =================  ==========  ==========  ==========
Unit                            Fed by                  busy, not valid    vex_asap7   1 GHz       vex_sg13g2
==============================  ======================  =================  ==========  ==========  ==========
multiplier slice 1              bank read selects       411 of 411         0.242       0.280
memory unit                     TCM response port,      411 of 411         0.238       0.319       0.860
                                bank read selects
accumulator                     slice 0's dot rows      210 of 411         0.109       0.118       0.386
scalar multiply                 scalar operand ports    411 of 411         0.099       0.121       0.189
accumulator read path           carry-save pair         277 of 411         0.041       0.048       0.125
scan hops                       register outputs        411 of 411         0.051       0.060       0.033
decode, issue buffer            issue port              about 200          0.049       0.051       0.121
==============================  ======================  =================  ==========  ==========  ==========

The mW columns are each unit's logic power at the share of its toggles that fell in cycles with
nothing taken. Slice 1's operand selects follow slot 0's and slot 1's bank reads although its
input gate is closed. The memory unit's load path follows the TCM's response data, and the scalar
path the core's operands, which the bench changes while their valid is low. The accumulator's
compressors follow slice 0's rows in the chained phase, when no dot beat is in AC, and the read
adder follows the carry-save pair in the dot phase (G4).

The plan's arithmetic
---------------------

The flow's windows on the same layouts give idle 0.942, 1.185 and 3.734 mW and partial 2.042,
2.453 and 10.015 mW, so the ALU work of full load, twice the difference, is 2.20, 2.54 and
12.56 mW, and the multiply stream is the rest, 4.14 mW (57% of full load), 4.62 mW (55%) and
20.19 mW (55%). The split holds for the ALU itself. Partial load runs its ALU operations in slot 0
and full load in slot 1, and twice the rise of slot 0's ALU and registers from idle to partial
load (0.73 mW on vex_asap7, 4.85 mW on vex_sg13g2) comes within 14% and 5% of slot 1's ALU and
registers at full load (0.85 and 5.13 mW). It does not hold unit by unit for the shared units.
The issue buffer and the scalar path draw nearly as much idle as loaded, and the memory unit
half, because they follow the ports.

Every multiply of the window is in slot 0 and slice 0 is valid in every cycle, as the plan
says. The plan counted about 2,450 of 4,629 flops behind closed gates at full load; the trace
counts 3,254 not clocked in the mean cycle, because the control gates of the memory unit, the
scalar path and three quarters of the tracker entries are closed too. A tenth of full load
(0.73, 0.84 and 3.68 mW) is therefore to be found in the 45% that is not the multiply stream, or
in the stream's own registers and clock.

Means and their savings
-----------------------

Each means of the plan, and those that the figures above point to, with the saving that it is
expected to bring at full load and the basis of the estimate. Trials after the clock tree were
measured with the flow's power script on the trial's own clock-tree database, which reads
2.7%, 3.1% and 4.2% below sign-off on the release 2.0 databases of the three levels (7.097,
8.100 and 35.261 mW), and their savings are taken as they were measured. The first-beat gate
and the accumulator hold have records of their own in ``power_trials/`` with their patches, and
the downsizing in ``power_downsize.rst``. The clock-tree trial is kept as ``power_trials/clock_tree.patch``
and described below.

==============================================  ============  ==============  ============  ====================================
Means                                           vex_asap7     vex_asap7_1ghz  vex_sg13g2    Basis
==============================================  ============  ==============  ============  ====================================
first-beat gate for the operation fields (G5)   0.15  2.1%    0.20  2.4%      0.87  2.4%    trial after the clock tree: the
                                                                                            changed registers and gates, and
                                                                                            half the tree's estimated share
accumulator read adder held (G4)                0.02  0.3%    0.03  0.4%      0.08  0.2%    trial after the clock tree: the read
                                                                                            path's cells
clock tree below the gates                      0.03  0.4%    0.21  2.6%      0.40  1.1%    trial, routed and judged by the
                                                                                            sign-off command
post-route downsizing                           0.32  4.4%    0.25  3.0%      0.70  1.9%    trial, routed and judged by the
                                                                                            sign-off command
own gates for the scoreboard's owner stages     0.20  2.8%    0.23  2.7%      1.44  3.9%    trace: two thirds of the clock energy
and pending bits and the tracker's data                                                     of their edges with D equal to Q
isolation of slice 1's operand selects          0.12  1.7%    0.14  1.7%                    trace: half of the logic power of
                                                                                            busy cycles with nothing taken
isolation of the accumulator's compressors      0.10  1.3%    0.11  1.3%      0.35  0.9%    trace: nine tenths of it
outside dot beats
isolation behind the TCM response and           0.19  2.6%    0.25  2.9%      0.58  1.6%    trace: half of it, with decode and
scalar operand ports                                                                        the issue buffer
sum                                             1.13  15.5%   1.42  17.0%     4.42  12.0%
==============================================  ============  ==============  ============  ====================================

The first-beat gate's trial realized 0.12 mW of the 0.27 mW that the trace gave its registers
on vex_asap7, or 0.18 mW with its share of the tree, about two thirds, and 0.97 of 1.92 mW on
vex_sg13g2, half. The same share is taken for the other register gates of the trace. The
accumulator hold realized 0.024 of the read path's 0.025 mW after the clock tree, nearly all,
because the AND gates sit at the head of its cone, so isolation of a cone of its own (the
compressors) is taken at nine tenths. Slice 1's operand selects, the load path and the scalar
path share cells with working units, which an isolation gate at the unit's own inputs cannot
stop, so half is taken. The port-driven share depends on what the chip drives on an idle
port, which the bench changes at random; a TCM that holds its response data and a core that
holds its operands would save it with no change to the block.

The Vt swap by slack, recorded for the chip's budget at the slow corner and not for the goal,
moved 360 and 396 low and super-low Vt cells with more than 140 and 150 ps of setup slack to
regular Vt and lowered the slow-corner leakage by 3.9% and 4.0% (0.006 and 0.009 mW), with
setup kept above 10 ps. The next step of 10 ps in slack broke setup, because the cells with
slack to spare share paths. The downsizing trial, whose power recovery also changes Vt, took
the super-low Vt share from 5.1% to 2.9% on vex_asap7 and cut its typical leakage by 37%. The
two were not combined.

The clock-tree trial (``clock_tree.patch``) lets the ASAP7 leaves aim at a 70 ps slew with
clusters of up to 40 sinks over 80 um, which took the trunk above the gates from 47 to 27
cells, and builds the IHP tree from cells of drive 2 to 8 without the drive-16 trunk cells.
Routed and judged by the sign-off command's power, slack and clocks checks, the clock network
fell by 10% to 12% on each level, but on vex_asap7 the repair after the new tree spent most of
it again in logic. On vex_sg13g2 the trial took setup from +348 to +49 ps, on the path from
``tcm_req_ready`` into the memory unit's port gate, whose gate now sits above the registers'
mean arrival, and its port registers came within 99.6 ps of the 100 ps window before the
post-route repair (86.3 ps after it). Insertion delay at the slow corner moved from 243 to 253
ps, 271 to 242 ps and 1,164 to 1,223 ps. That trial is not ready to take as it is on IHP.

The sums above overlap: downsizing shrinks logic whose switching isolation removes, and the
register gates share the tree with the first-beat gate. A fifth of each sum is held back for
that overlap and for the estimates that rest on the trace alone, which gives the reachable
full-load figures:

==============  ===========  ===============  ===========  =============
Level           Release 2.0  Saving, 4/5 of   Reachable    A tenth below
                             the sum                       release 2.0
==============  ===========  ===============  ===========  =============
vex_asap7       7.29 mW      0.90 mW (12.4%)  6.39 mW      6.56 mW
vex_asap7_1ghz  8.36 mW      1.14 mW (13.6%)  7.22 mW      7.52 mW
vex_sg13g2      36.81 mW     3.54 mW (9.6%)   33.27 mW     33.13 mW
==============  ===========  ===============  ===========  =============

A tenth is within reach on both ASAP7 levels, with 2% and 4% of margin, and only with the means
beyond the plan: the plan's own four (G5, G4, the tree and downsizing) give 0.52, 0.69 and
2.05 mW, 7.1%, 8.3% and 5.6%. On vex_sg13g2 a tenth needs every means at its full estimate. Its
largest lever is the register clock, a third of its full load at 54 fJ an edge, so the gates of
the scoreboard and the tracker and the first-beat gate carry half of its saving. The
port-driven shares (0.19, 0.25 and 0.58 mW) come from the bench's idle port values, and the
clock-tree run found 0.23 mW of vex_asap7's idle power in hold-buffer chains on the
``tcm_rsp_data``, ``issue_op`` and ``issue_scalar`` inputs, which the bench toggles while the
block is idle.

Release 2.1
-----------

The trace was run again on the layouts of the release 2.1 record run (f6d692e), with every
means built, by ``make power-analysis-<level>``; the outputs stand beside this file as
``power_analysis_rev21_<level>.txt``, and the run records ``release21_<level>.rst`` give the
before and after tables of each level by group and unit. Full load at sign-off came to
6.485, 7.143 and 32.419 mW, 11.1%, 14.5% and 11.9% below release 2.0, against the reachable
6.39, 7.22 and 33.27 mW estimated above and the corrected 6.45, 7.30 and 33.75 mW of the plan.

==============================================  =====  ==============  ==============  ==============
Gating candidates, D = Q a cycle (mW)           flops  vex_asap7       vex_asap7_1ghz  vex_sg13g2
==============================================  =====  ==============  ==============  ==============
constant fields of the slots' read registers    116    108.6 to 21.6   108.6 to 21.6   108.6 to 21.6
                                                       (0.184, 0.037)  (0.210, 0.040)  (1.320, 0.275)
constant side-band bits of the lanes            104    49.6 to 7.4     49.6 to 7.4     49.6 to 7.4
                                                       (0.084, 0.013)  (0.096, 0.014)  (0.604, 0.094)
scoreboard owner stages                         96     91.9 to 20.1    91.9 to 20.1    91.9 to 20.1
                                                       (0.156, 0.035)  (0.177, 0.037)  (1.120, 0.256)
scoreboard pending bits                         32     30.0 to 6.1     30.0 to 6.1     30.0 to 6.1
                                                       (0.051, 0.010)  (0.058, 0.011)  (0.365, 0.077)
completion data of the tracker                  288    56.0 to 40.0    56.0 to 40.0    56.0 to 40.0
                                                       (0.095, 0.069)  (0.108, 0.074)  (0.682, 0.509)
all enabled register edges                             965 to 734      965 to 734      935 to 705
                                                       (1.138, 0.870)  (1.266, 0.968)  (9.016, 7.152)
==============================================  =====  ==============  ==============  ==============

The first-beat gate now loads the slots' operation fields once per operation, and the lanes'
side-band stages keep only their 4 beat bits on every beat (the trace's candidate group after
the change holds the 32, 32 and 16 flops of the beat fields, so its flop count differs from
the row's). The owner stages and pending bits fell by four fifths, as design review row H1's
gate for each register allows, and the tracker's data by the 29% of its done-marking edges
that row H2 expected; the rest of its edges are needed loads. Of the logic that switched for nothing, the scalar multiply, the memory
unit and the accumulator read path lost 68%, 27% and 87% of their power on vex_asap7.

Not run
-------

No trial combined the means, so the overlap is an estimate. The register gates of the
scoreboard and the tracker and the three isolations were not built: their figures are the
trace's, scaled by what the built trials realized. The trials after the clock tree were not
routed or judged by the sign-off command, except the downsizing, which was judged by the
command's power and slack checks alone. The trace reads the full-load window only, so the
idle and partial ratios of each means are the trials' own where they give them. The
slow-corner leakage of vex_sg13g2 was read but not judged, since IHP has one Vt. The flow's
power of the clock-tree databases reads 3% to 4% below sign-off, mostly in the wires, so the
savings of the tree are the least sure.
