Flow means of release 2.1
=========================

Three means of release 2.1 are in the flow: downsizing in the post-route stage of every
level, the clock tree of the 1 GHz grade, and IHP hand-off SPEF files from sign-off's
extraction. They were laid out on the RTL of release 2.0 with the first-beat gate and the
accumulator hold (42457b1). Each level was synthesized and built to the clock tree at
4 threads, then judged with the flow's power script after the clock tree
(``make power-ratio-<level> POWER_STAGE=cts``, placement estimate, typical corner). The
routed levels were judged with ``signoff run signoff/<level>.toml --only power,slack,clocks``
and the port-register window with ``scripts/clock_tree.tcl`` on that run's SPEF files.

Post-route downsizing
---------------------

The stage of runs/power_trials/downsize.patch was taken as it stood, with one change. Its
second and later hold repairs used an option that only the router's own repair has, which
now comes from ``ECO_HOLD_OPTIONS`` in the tool's make include. Each level ran the stage twice
on one routed database, once with the script before the change and once after. On vex_sg13g2
the recovery held at a quarter of the setup margin, and on the ASAP7 levels only with the
cells within four margins of a miss kept. The stage's summary on vex_sg13g2::

    power recovery: 4262 cells smaller, 14 of the same size, 26 larger, cell area 545399.6 to 530394.5 um2
    after  setup -0.0354, hold 0.0783
    round 2 slow setup 0.0513 hold 0.2696, fast setup 2.1588 hold 0.0783

==============  ================  ======================  ======================  ================
Level           Run               Sign-off power (mW)     Setup, slow (ps)        Hold, fast (ps)
==============  ================  ======================  ======================  ================
vex_sg13g2      without / with    34.939 / 34.241         +273.1 / +51.6          +78.7 / +77.6
vex_asap7       without / with    not run / 6.778         +30.1 / +10.1 (stage)   +11.4 / +11.2 (stage)
vex_asap7_1ghz  without / with    not run / not run       +42.6 / +10.5 (stage)   +11.6 / +11.3 (stage)
==============  ================  ======================  ======================  ================

Clock tree
----------

After the clock tree, with the flow's power script (mW, full load, idle, partial load and
the tree's buffers and gates):

==============  ===============================  ===============================
Level           Release 2.0 tree                 Trial tree
==============  ===============================  ===============================
vex_asap7       6.833, 0.902, 1.927, 0.892       6.882, 0.961, 1.983, 0.912
vex_asap7_1ghz  7.772, 1.062, 2.228, 1.019       7.702, 1.008, 2.165, 0.947
vex_sg13g2      33.421, 3.211, 9.156, 3.149      33.371, 3.195, 9.025, 3.092
==============  ===============================  ===============================

The trial's leaves (70 ps, clusters of 40 over 80 um) cost vex_asap7 0.05 mW, in the tree and
in the logic that the repair after it added, so only the 1 GHz grade takes them, in its own
config.mk. vex_asap7 keeps the tree of release 2.0.

On vex_sg13g2 both trees were routed with downsizing. The path from ``tcm_req_ready`` into
``u_memory.u_port_gate`` is not the limit on this RTL. Its worst end from that port kept
+1.71 ns at the slow corner with sign-off's SPEF, and the port gate's clock arrives 0.62 ns
after the edge against a register mean of 1.35 ns, as in the release tree. The tree fails the
port-register window instead, as does the release tree on this layout:

===========================  ==========  =========  =========  ===========  ================
vex_sg13g2, with downsizing  Sign-off    Setup,     Hold,      Insertion    Port registers
                             power (mW)  slow (ps)  fast (ps)  delay, slow  from the mean,
                                                               (ps)         slow / fast (ps)
===========================  ==========  =========  =========  ===========  ================
release 2.0 tree             34.241      +51.6      +77.6      1,088.8      107.2 / 51.9
trial tree                   34.088      +51.1      +81.2      1,288.4      103.5 / 48.1
===========================  ==========  =========  =========  ===========  ================

The registers that miss are early ones (``u_memory.outstanding_q[0]`` at 981.7 ps in the release
tree, ``u_mul.scalar_valid_q`` at 1,184.8 ps in the trial tree). The post-route stage only
mends late port registers, and the same miss (106.1 ps) is in the layout without downsizing,
so it comes with this RTL's placement and tree, not with either means. A buffer in front of
each early port register's clock pin in the clock-tree hook was tried. The flow's placement
estimate put no port register more than 80 ps early, so it changed nothing, and it was not
kept. The IHP tree therefore stays as released: it saves 0.15 mW but does not meet the
100 ps window, and neither does the released one.

Hand-off SPEF on IHP
--------------------

The IHP views now write the routed DEF and extract it in a fresh OpenROAD session with the
post-route stage's script, so they carry the technology LEF's via resistance. The views check
compares each corner's SPEF with the stage's extraction of the final layout, all but the date
and the capacitance unit. On the release tree layout with downsizing every corner was equal,
and ``make check-views-extraction-bad-input``, which holds the views to the stage's SPEF
before its repair, failed as it must.

Not done
--------

- ``make final-vex_asap7`` stops in its final report on this RTL. The scan-enable check finds
  ``net1730`` with 35 clock-gate test-enable loads (limit 32), driven by ``rebuffer1730``, a
  buffer that the repair in placement put into the scan_en tree. It is there with either
  tree. The post-route stage of vex_asap7 was run from the filled database instead, and the
  fault is left to the placement repair.
- The port-register window of vex_sg13g2 (107.2 ps at the slow corner, limit 100 ps) is open
  on this RTL with either tree. Sign-off's clocks check passes, since its limit is 2% of the
  period.
- On the ASAP7 levels sign-off judged only the layout with downsizing, and on vex_asap7 its
  power (6.778 mW) is the sum of the power check's instance table, read before the run's
  clocks check had ended. The layouts without downsizing were not judged, so the ASAP7
  savings and sign-off's setup and hold there are not measured; the slack columns are the
  stage's own.
- The final RTL was not laid out. Idle and partial load, the 1 GHz families, the scan hops,
  electrical checks, DRC, LVS and IR drop were not run on the routed levels.

Later
-----

The two open items above were closed on the frozen RTL of revision 2.1. The scan stitch now
removes the inverter pairs that placement puts ahead of the clock gates' test enables, as it
removes the port's buffers, so every gate joins the scan_en tree at a fanout of 16 (df40f61),
and ``make final-vex_asap7`` passes its final report. The post-route stage gives each leaf of
port registers that come earlier than its window before the mean one buffer of delay
(3399194, 548a898), which brought the IHP window inside 100 ps. With that, the IHP tree of
drive 2 to 8 met the conditions of design review row H4 on the frozen RTL and was taken
(f6d692e); the run records of release 2.1 give the figures of every level.
