lassign $argv source port target

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "    pin(\"$port\") \{" $text]
if {$start < 0} {
  puts stderr "no pin $port in $source"
  exit 1
}
set depth 0
for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
  switch -- [string index $text $at] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
if {$depth != 0} {
  puts stderr "unbalanced pin group for $port in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]][string range $text [expr {$at + 2}] end]"
close $channel
