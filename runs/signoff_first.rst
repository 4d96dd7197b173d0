First whole sign-off run
========================

The first whole sign-off runs took both levels from the routed databases of run 5 (runs: the
two routing records), at the commit that adds the clock tree, routing and final stages. Every
check passed on both levels except three:

::

  rtl        error  read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
                    read_verilog: ... rtl/vex_beat_alu.sv:39: ERROR: syntax error, unexpected TOK_CONSTVAL
  structure  fail   27 unread inputs not listed under [[allow]] what = "unread_input":
                    issue_op[37], issue_op[38], ...
  record     error  runs/signoff.csv has no row for vex_asap7: run once with --record, and commit it

The RTL reader turned the bank's word array, written word by word from eight gated clocks, into
a memory cell that no library holds, and its fallback reader does not take a function's return
statement. The bank now keeps each word in a register of its own and builds the read array from
them, which synthesizes to the same cells (18,847 and 29,280) and passes the same bench runs.
The mutant check's note that survivors could not be tried for equivalence named the same memory
cell. Bits [63:37] of issue_op are reserved by the interface description and read by nothing, so
they are allowed with that reason. The record is written by the next whole run.

DRC on IHP ran the main and the extra rules on the 1.28 mm2 die in tiles and took about an hour
of the run. IR drop was judged with the block's supply pins as ideal feeds in this run (0.70% on
ASAP7, 0.19% on IHP); the next runs use feed points where the chip's grid meets the top straps.
