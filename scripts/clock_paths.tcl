# Clock paths of a layout after its tree is built: for every register, the buffers and clock
# gates between the clock port and its clock pin, counted by depth with the mean, earliest
# and latest arrival at the corner of the Liberty given (in the SDC's time unit), the spare
# flops apart, and the path to the latest register cell by cell with the rise and fall
# arrival at each output.
#
# ODB: the database; LIBERTY: the cell views of one corner; SDC: the constraints.
read_db $::env(ODB)
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

# the clock input of a buffer, an inverter or a clock gate
proc clock_input {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {CLK A I}} {
      return $pin
    }
  }
  return ""
}

proc is_gate {master} {
  return [expr {[string match -nocase *ICG* $master] || [string match -nocase *lgcp* $master]}]
}

set registers [all_registers -edge_triggered -clock_pins]
set table [dict create]
set rows {}
set sum 0.0
set unclocked 0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    # Only a spare flop may stand without a clock, when a trial has taken its gate off.
    if {![string match u_spares.* [get_full_name $pin]]} {
      error "clock paths: no clock arrival at [get_full_name $pin]"
    }
    incr unclocked
    continue
  }
  set buffers 0
  set gates 0
  set path {}
  set at $pin
  while {[set driver [driver_of $at]] ne ""} {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set path [linsert $path 0 [list [get_full_name $inst] $master \
      [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]]
    if {[is_gate $master]} {
      incr gates
    } else {
      incr buffers
    }
    set at [clock_input $inst]
    if {$at eq "" || [llength $path] > 40} {
      error "clock paths: the clock path of [get_full_name $pin] ends at $master"
    }
  }
  set spare [string match u_spares.* [get_full_name $pin]]
  dict lappend table [list $buffers $gates $spare] $arrival
  set sum [expr {$sum + $arrival}]
  lappend rows [list $arrival [get_full_name $pin] $path]
}
if {![llength $rows]} {
  error "clock paths: no register"
}
puts [format "clock paths: %d registers, mean arrival %.4g; %d spare flops without a clock" [llength $rows] [expr {$sum / [llength $rows]}] $unclocked]
puts "clock paths: buffers and inverters, gates, spare: registers, mean, earliest and latest arrival"
foreach key [lsort [dict keys $table]] {
  set values [dict get $table $key]
  puts [format "clock paths: %3d %3d %3s: %5d registers, %.4g, %.4g, %.4g" {*}[lreplace $key 2 2 [expr {[lindex $key 2] ? "yes" : "no"}]] \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set latest [lindex [lsort -real -index 0 $rows] end]
puts "clock paths: to the latest register [lindex $latest 1], from the clock port"
foreach step [lindex $latest 2] {
  lassign $step name master rise fall
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set unit [$block getDbUnitsPerMicron]
  set fanout [expr {[llength [get_pins -of_objects [get_nets -of_objects [lindex [get_pins -of_objects [get_cells $name] -filter direction==output] 0]]]] - 1}]
  puts [format "clock paths:   %-38s %-22s at %7.2f %7.2f um, fanout %3d, output rise %.4g fall %.4g" $name $master \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}] $fanout $rise $fall]
}
