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
# The SDC's port delays count from the mean register arrival, which it measures as it is
# read, so the parasitics come first and the tree counts as built.
read_extracted $spef_file
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set_cmd_units -time ns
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

# Swap to regular Vt every cell whose slack lies above each threshold in turn, from the
# highest down, and stop before a threshold that leaves less setup slack than KEEP_NS.
proc swap {entries to} {
  foreach entry $entries {
    lassign $entry slack name original regular
    replace_cell [get_cells $name] [expr {$to eq "regular" ? $regular : $original}]
  }
}
set thresholds [env_value THRESHOLDS_NS "0.200 0.150 0.140 0.130 0.120 0.110 0.100 0.090 0.080"]
puts [format "%-14s %8s %14s %12s %10s" "slack above" "cells" "setup slack" "leakage mW" "saved"]
set swapped {}
set kept_threshold none
set above inf
foreach threshold $thresholds {
  set step {}
  foreach entry $candidates {
    set slack [lindex $entry 0]
    if {$slack > $threshold && ($above eq "inf" || $slack <= $above)} {
      lappend step $entry
    }
  }
  set above $threshold
  swap $step regular
  set slack [setup_slack]
  set leakage [leakage_mw]
  puts [format "%-14s %8d %14.4f %12.4f %9.1f%%" "$threshold ns" [expr {[llength $swapped] + [llength $step]}] \
    $slack $leakage [expr {100.0 * (1.0 - $leakage / $leakage_before)}]]
  if {$slack < $keep_ns} {
    swap $step back
    break
  }
  set swapped [concat $swapped $step]
  set kept_threshold $threshold
}

set slack_after [setup_slack]
set leakage_after [leakage_mw]
puts [format "vt swap: %d cells to regular Vt (slack above %s ns), setup slack %.4f ns (kept at least %s), leakage %.4f mW, %.1f%% less" \
  [llength $swapped] $kept_threshold $slack_after $keep_ns $leakage_after [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
