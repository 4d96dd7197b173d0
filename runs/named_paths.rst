Named paths after placement
===========================

The paths that the requirements single out as risks were timed by name on both placed
layouts with scripts/named_paths.tcl, at the slow corner in func mode with ideal clocks,
placement parasitics, the 5% derates and the setup uncertainty. The layouts were built in a
fresh clone from the commit that runs the flow's make on one job. The script reports the worst
path of each group and fails where a group matches no cell or no path.

==========================================  ================  ================
Group (worst endpoint)                      vex_asap7 slack   vex_sg13g2 slack
==========================================  ================  ================
Issue decision to a clock-gate enable       +140.9 ps         +0.97 ns
Bank words through the read multiplexers    +429.0 ps         +1.88 ns
Multiplier slice, M1 to M3                  +75.8 ps          +0.40 ns
Carry-save accumulator                      +105.9 ps         +0.74 ns
tcm_req_ready (unregistered input)          +80.9 ps          +0.53 ns
==========================================  ================  ================

On ASAP7 the gate-enable endpoint was a completion-tracker entry gate, on IHP the scoreboard
gate. The worst multiplier path ends in the slice's product register (bit 47 on ASAP7, bit 63
on IHP), which is the carry-propagate add of M3. The tcm_req_ready path ends in the request
port register, which it pops. None of these is the worst path of the level: that runs from the
slots' operand and width registers through the ALU to the bank words (runs: first placement).

Not judged here: clock skew, hold and routed parasitics.
