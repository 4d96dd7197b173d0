lassign $argv source missing target

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set at [lsearch -regexp $lines {^set_input_delay }]
if {$at < 0} {
  puts stderr "no set_input_delay in $source"
  exit 1
}
if {[file exists $missing]} {
  puts stderr "$missing exists"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join [linsert $lines $at "source $missing"] \n]
close $channel
