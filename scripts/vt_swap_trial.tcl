proc fail {message} {
  puts "vt swap: FAIL $message"
  exit 1
}

proc env_value {name {default ""}} {
  global env
  if {[info exists env($name)] && [string trim $env($name)] ne ""} {
    return [string trim $env($name)]
  }
  return $default
}

set sdc_file [env_value SDC]
set spef_file [env_value SPEF]
set keep_ns [env_value KEEP_NS 0.010]
if {$sdc_file eq "" || $spef_file eq ""} {
  fail "SDC and SPEF must be set"
}
source [file join [file dirname [info script]] read_design.tcl]
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set_cmd_units -time ns
read_extracted $spef_file
set_propagated_clock [all_clocks]

# the timer's own unit is the second
proc setup_slack {} {
  expr {[sta::worst_slack_cmd max] * 1e9}
}

proc leakage_mw {} {
  expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e3}
}

# The clock network keeps its cells, so that the tree and the port registers stay as signed off.
proc in_clock_network {name master} {
  expr {[string match clkbuf_* $name] || [string match clkload* $name] || [string match ICG* $master]}
}

# low and super-low Vt cells, by the worst setup slack at their outputs
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
    continue
  }
  set name [get_full_name $cell]
  if {[in_clock_network $name $master]} {
    continue
  }
  set slack {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack eq ""} {
    continue
  }
  set target [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {$target eq ""} {
    continue
  }
  lappend candidates [list $slack $name [lindex [get_lib_cells */$master] 0] [lindex $target 0]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

set slack_before [setup_slack]
set leakage_before [leakage_mw]
puts [format "vt swap: %d low and super-low Vt cells outside the clock network, setup slack %.4f ns, leakage %.4f mW" \
  [llength $candidates] $slack_before $leakage_before]
if {$slack_before < $keep_ns} {
  fail "the layout has only [format %.4f $slack_before] ns of setup slack, under the $keep_ns ns to keep"
}

# Swap to regular Vt in batches from the most slack down, and take a batch back in halves
# where it leaves less setup slack than KEEP_NS.
proc swap {batch to} {
  foreach entry $batch {
    lassign $entry slack name original regular
    replace_cell [get_cells $name] [expr {$to eq "regular" ? $regular : $original}]
  }
}
set swapped 0
set batch_size [expr {max(1, [llength $candidates] / 20)}]
set rest $candidates
while {[llength $rest] > 0} {
  set batch [lrange $rest 0 [expr {$batch_size - 1}]]
  set rest [lrange $rest $batch_size end]
  while {[llength $batch] > 0} {
    swap $batch regular
    if {[setup_slack] >= $keep_ns} {
      incr swapped [llength $batch]
      break
    }
    swap $batch back
    if {[llength $batch] == 1} {
      break
    }
    set rest [concat [lrange $batch [expr {[llength $batch] / 2}] end] $rest]
    set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
  }
  if {[lindex $batch 0 0] ne "" && [lindex $batch 0 0] < $keep_ns} {
    break
  }
}

set slack_after [setup_slack]
set leakage_after [leakage_mw]
puts [format "vt swap: %d cells to regular Vt, setup slack %.4f ns (kept at least %s), leakage %.4f mW, %.1f%% less" \
  $swapped $slack_after $keep_ns $leakage_after [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
