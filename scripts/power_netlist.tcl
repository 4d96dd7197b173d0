proc fail {message} {
  puts "power netlist: FAIL $message"
  exit 1
}

proc env_value {name} {
  global env
  if {[info exists env($name)]} {
    return [string trim $env($name)]
  }
  return ""
}

set out_dir [env_value OUT_DIR]
set sdc_file [env_value SDC]
set spef_file [env_value SPEF]
if {$out_dir eq "" || ![file isdirectory $out_dir]} {
  fail "OUT_DIR must name a folder"
}
source [file join [file dirname [info script]] read_design.tcl]
if {$def_file eq ""} {
  fail "the pins and places come from a DEF"
}
set block [ord::get_db_block]

# every signal pin of every instance, and the ports
set table [open $out_dir/pins.tsv w]
puts $table "instance\tmaster\tpin\tdirection\tnet"
set instances 0
set pins 0
foreach inst [$block getInsts] {
  incr instances
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set connected 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $table [join [list $name $master [$mterm getName] [string tolower [$mterm getIoType]] [$net getName]] \t]
    incr pins
    incr connected
  }
  if {$connected == 0} {
    puts $table [join [list $name $master - - -] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $table [join [list [$bterm getName] PORT [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]] \t]
}
close $table
if {$instances == 0 || $pins == 0} {
  fail "no instance or pin in $def_file"
}
puts "power netlist: $instances instances, $pins signal pins in $out_dir/pins.tsv"

# Leakage of each cell at the corner of the Liberty files, which needs no activity, and with
# a SPEF the worst setup slack at the cell's output pins.
if {$sdc_file eq "" || ![file readable $sdc_file]} {
  fail "cannot read the SDC '$sdc_file'"
}
# The SDC's port delays count from the mean register arrival, which it measures as it is
# read, so the parasitics come first and the tree counts as built.
if {$spef_file ne ""} {
  read_extracted $spef_file
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set_cmd_units -time ns
if {$spef_file ne ""} {
  set_propagated_clock [all_clocks]
}

set table [open $out_dir/cells.tsv w]
puts $table "instance\tmaster\tleakage_w\tslack_ns"
set cells 0
set leakage_total 0.0
foreach cell [get_cells *] {
  set power [sta::instance_power $cell [sta::cmd_scene]]
  if {[llength $power] != 4} {
    fail "no power for [get_full_name $cell]"
  }
  set leakage [lindex $power 2]
  set slack -
  if {$spef_file ne ""} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq "-" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] $leakage $slack] \t]
  set leakage_total [expr {$leakage_total + $leakage}]
  incr cells
}
close $table
puts [format "power netlist: %d cells, leakage %.4f mW at this corner, in %s/cells.tsv" $cells [expr {$leakage_total * 1e3}] $out_dir]
