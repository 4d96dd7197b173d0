# Clock trial: takes the spare register groups' clock gates off the clock in a copy of a
# level's placed database, so that the flow's tree step can run again without them among
# its sinks. The copy is written back in place; the level's own database is never read
# for writing.
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
  if {![string match {u_spares.u_register_*.u_gate.u_icg} [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock trial: [$inst getName] has no clock pin on a net"
  }
  $pin disconnect
  incr cut
}
if {$cut != $::env(TRIAL_GATES)} {
  error "clock trial: $cut spare clock gates found, where the RTL has $::env(TRIAL_GATES)"
}
puts "clock trial: $cut spare clock gates taken off the clock"
write_db $::env(TRIAL_ODB)
