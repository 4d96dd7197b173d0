proc fail {message} {
  puts "cone power: FAIL $message"
  exit 1
}

proc env_value {name {default ""}} {
  global env
  if {[info exists env($name)] && [string trim $env($name)] ne ""} {
    return [string trim $env($name)]
  }
  return $default
}

set activity_file [env_value ACTIVITY]
set from_patterns [env_value FROM]
set to_patterns [env_value TO]
set scope [env_value SCOPE vex_tb/dut]
set sdc_file [env_value SDC]
set rc_file [env_value RC]
if {$activity_file eq "" || ![file readable $activity_file]} {
  fail "cannot read the activity file '$activity_file'"
}
if {$from_patterns eq "" || $to_patterns eq ""} {
  fail "FROM and TO must name the registers at both ends of the cone"
}
if {$sdc_file eq "" || ![file readable $sdc_file]} {
  fail "cannot read the SDC '$sdc_file'"
}
if {$rc_file eq "" || ![file readable $rc_file]} {
  fail "the placement estimate needs the layer RC script in RC"
}

source [file join [file dirname [info script]] read_design.tcl]
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
source $rc_file
estimate_parasitics -placement
set_cmd_units -time ns
set period_ns [get_property [lindex [all_clocks] 0] period]

proc cells_named {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      fail "no cell matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

# combinational cells on a path from the FROM registers to the TO registers
set from_cells [cells_named $from_patterns]
set to_cells [cells_named $to_patterns]
set from_pins [get_pins -of_objects $from_cells -filter "direction == output"]
set to_pins [get_pins -of_objects $to_cells -filter "direction == input"]
foreach cell [get_fanout -from $from_pins -only_cells] {
  set downstream([get_full_name $cell]) 1
}
foreach cell [all_registers -cells] {
  unset -nocomplain downstream([get_full_name $cell])
}
set cone {}
foreach cell [get_fanin -to $to_pins -only_cells] {
  set name [get_full_name $cell]
  if {[info exists downstream($name)]} {
    lappend cone $cell
  }
}
if {[llength $cone] == 0} {
  fail "no combinational cell lies between FROM and TO"
}

# activity on every pin of each simulated net, as the power ratio script sets it
proc plain_name {name} {
  string map {\\ {}} $name
}
foreach net [get_nets -quiet *] {
  set net_by_name([plain_name [get_full_name $net]]) $net
}
set channel [open $activity_file r]
set text [read $channel]
close $channel
if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $text -> duration]} {
  fail "$activity_file has no DURATION"
}
if {![regexp {\(TIMESCALE\s+1\s*ps\)} $text]} {
  fail "$activity_file is not in ps"
}
set cycles [expr {$duration / ($period_ns * 1000.0)}]
set path {}
set matched 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
    lappend path $instance
    continue
  }
  if {![regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+\d+\)\s*\(TC\s+(\d+)\)} $line -> name t0 t1 tc]} {
    continue
  }
  set name [plain_name $name]
  if {[join $path /] ne $scope || ![info exists net_by_name($name)]} {
    continue
  }
  incr matched
  set toggles($name) $tc
  foreach pin [get_pins -quiet -of_objects $net_by_name($name)] {
    sta::set_power_pin_activity $pin [expr {$tc / ($duration * 1e-12)}] [expr {double($t1) / $duration}]
  }
}
if {$matched == 0} {
  fail "$activity_file holds no net of the design under $scope"
}

# mean transitions a cycle on the output nets of a group of cells
proc toggle_rate {cells} {
  global toggles cycles
  set sum 0.0
  set nets 0
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set name [plain_name [get_full_name $net]]
    if {![info exists toggles($name)]} {
      fail "net $name has no simulated activity"
    }
    set sum [expr {$sum + $toggles($name)}]
    incr nets
  }
  expr {$nets == 0 ? 0.0 : $sum / $nets / $cycles}
}

set design [sta::design_power [sta::cmd_scene]]
set internal 0.0
set switching 0.0
set leakage 0.0
foreach cell $cone {
  lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage [expr {$leakage + $cell_leakage}]
  set name [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_ASAP7_75t_(R|L|SL)$|^sg13g2_} $name {} kind
  regsub {_?[0-9p]+$|x[0-9p]+$} $kind {} kind
  incr kinds($kind)
}
set total [expr {$internal + $switching + $leakage}]

puts "cone power: [llength $from_cells] registers ($from_patterns) to [llength $to_cells] ($to_patterns)"
puts [format "window %.1f cycles of %.3f ns, %d nets annotated" $cycles $period_ns $matched]
puts [format "%-26s %8d" "cells in the cone" [llength $cone]]
puts [format "%-26s %8.3f" "transitions/cycle, from" [toggle_rate $from_cells]]
puts [format "%-26s %8.3f" "transitions/cycle, cone" [toggle_rate $cone]]
puts [format "%-26s %8.3f" "transitions/cycle, to" [toggle_rate $to_cells]]
puts [format "%-26s %8.4f mW (internal %.4f, switching %.4f, leakage %.5f)" "cone power" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts [format "%-26s %8.4f mW, cone %.2f%%" "design power" [expr {[lindex $design 3] * 1e3}] \
  [expr {100.0 * $total / [lindex $design 3]}]]
# the cone's cells by name, for a table of power by instance
set cells_file [env_value CELLS]
if {$cells_file ne ""} {
  set channel [open $cells_file w]
  foreach cell $cone {
    puts $channel [get_full_name $cell]
  }
  close $channel
}

set mix {}
foreach kind [lsort [array names kinds]] {
  lappend mix "$kind $kinds($kind)"
}
puts "cells by function: [join $mix {, }]"
