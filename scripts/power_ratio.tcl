proc fail {message} {
  puts "power ratio: FAIL $message"
  exit 1
}

proc env_value {name {default ""}} {
  global env
  if {[info exists env($name)] && [string trim $env($name)] ne ""} {
    return [string trim $env($name)]
  }
  return $default
}

# idle and partial load over full load
set level [env_value LEVEL]
array set idle_target {vex_asap7 0.20 vex_asap7_1ghz 0.20 vex_sg13g2 0.15}
array set partial_target {vex_asap7 0.40 vex_asap7_1ghz 0.40 vex_sg13g2 0.40}
if {![info exists idle_target($level)]} {
  fail "LEVEL must be vex_asap7, vex_asap7_1ghz or vex_sg13g2, not '$level'"
}
set least_annotated_pct 95.0

set windows {full idle partial}
foreach window $windows {
  set name [string toupper $window]_ACTIVITY
  set activity_file($window) [env_value $name]
  if {$activity_file($window) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $activity_file($window)]} {
    fail "cannot read $activity_file($window)"
  }
}
set scope [env_value SCOPE vex_tb/dut]
set instance_dir [env_value INSTANCE_DIR]
if {$instance_dir ne "" && ![file isdirectory $instance_dir]} {
  fail "INSTANCE_DIR '$instance_dir' is not a folder"
}
set sdc_file [env_value SDC]
set spef_file [env_value SPEF]
set rc_file [env_value RC]
if {$sdc_file eq "" || ![file readable $sdc_file]} {
  fail "cannot read the SDC '$sdc_file'"
}
if {$spef_file eq "" && ($rc_file eq "" || ![file readable $rc_file])} {
  fail "without a SPEF the placement estimate needs the layer RC script in RC"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "cannot read $spef_file"
}

source [file join [file dirname [info script]] read_design.tcl]
if {$def_file eq ""} {
  fail "the placement estimate and the check of placed cells need a DEF"
}

# constraints and parasitics
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set clocks [get_clocks -quiet *]
if {[llength $clocks] != 1} {
  fail "expected one clock in $sdc_file, found [llength $clocks]"
}
set_cmd_units -time ns
set period_ns [get_property $clocks period]
if {$spef_file ne ""} {
  read_extracted $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate, layer RC from $rc_file"
}
puts "parasitics: $parasitics"
puts "clock [get_full_name $clocks], period $period_ns ns"

# nets by name, without the escapes that the simulator and the database add
proc plain_name {name} {
  string map {\\ {}} $name
}
foreach net [get_nets -quiet *] {
  set net_by_name([plain_name [get_full_name $net]]) $net
}
if {[array size net_by_name] == 0} {
  fail "the design has no nets"
}

# spare cells, whose power is given apart and stays in the totals
set spare_cells [get_cells -quiet u_spares.*]

# leaf pins that carry power, and the clock network below each clock gate
proc is_gate_cell {master} {
  regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$|^sg13g2_s?lgcp_[0-9]+$} $master
}
set leaf_pins {}
set gates {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[is_gate_cell [get_property $cell ref_name]]} {
    lappend gates $cell
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      lappend leaf_pins $pin
    }
  }
}
if {[llength $gates] == 0} {
  fail "no clock-gate cell in the design"
}

proc is_repeater {cell} {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  expr {$lib_cell ni {"" NULL} && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}
set gated_pins {}
set gated_nets {}
foreach gate $gates {
  set pending [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend gated_nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend gated_pins $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "input" && [is_repeater $cell]} {
        lappend pending [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
puts "[llength $leaf_pins] leaf pins, [llength $gates] clock gates driving [llength $gated_nets] gated clock nets"

# Reads one SAIF and sets the activity of every pin on each net of the scope. The
# simulator writes the nets of the scope alone, so read_saif, which wants the pins of
# each leaf instance, would annotate only the ports.
proc annotate {window file} {
  global scope net_by_name leaf_pins

  # clear the window before, so that a net missing here cannot keep its old activity
  foreach pin $leaf_pins {
    sta::unset_power_pin_activity $pin
  }

  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $text -> scale unit]} {
    fail "$file has no TIMESCALE"
  }
  if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $text -> duration]} {
    fail "$file has no DURATION"
  }
  set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  set duration_ns [expr {$duration * $scale * $unit_ns}]
  if {$duration_ns <= 0} {
    fail "$file covers no time"
  }

  set path {}
  set nets 0
  set matched 0
  set unknown_nets 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
      lappend path $instance
      continue
    }
    if {![regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
      continue
    }
    if {[join $path /] ne $scope} {
      continue
    }
    incr nets
    set name [plain_name $name]
    if {![info exists net_by_name($name)]} {
      continue
    }
    incr matched
    if {$tx > 0} {
      incr unknown_nets
    }
    # transitions a second, as the power engine keeps them
    set density [expr {$tc / $duration_ns * 1e9}]
    set duty [expr {double($t1) / $duration}]
    foreach pin [get_pins -quiet -of_objects $net_by_name($name)] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  if {$nets == 0} {
    fail "$file holds no net under $scope"
  }
  puts [format "%-8s %s: %.1f ns, %d nets, %d of them in the design, %d unknown for a while" \
    $window $file $duration_ns $nets $matched $unknown_nets]
  return $duration_ns
}

# the activity of a port is read on a cell pin of its net
proc first_load {port} {
  set net [get_nets -quiet $port]
  set load [lindex [get_pins -quiet -of_objects $net -filter "direction == input"] 0]
  if {$load eq ""} {
    fail "port $port drives no cell"
  }
  return $load
}
set clock_port [get_full_name [lindex [get_property $clocks sources] 0]]

proc origin {pin} {
  lindex [get_property $pin activity] 2
}

# one window: activity, checks and power
set misses {}
if {[catch {
foreach window $windows {
  set duration($window) [annotate $window $activity_file($window)]

  set annotated 0
  foreach pin $leaf_pins {
    if {[origin $pin] eq "user"} {
      incr annotated
    }
  }
  set annotated_pct($window) [expr {100.0 * $annotated / [llength $leaf_pins]}]
  if {$annotated_pct($window) < $least_annotated_pct} {
    lappend misses "$window: [format %.1f $annotated_pct($window)]% of pins annotated"
  }

  # Gated clocks must toggle as simulated, since a clock rate on a closed gate would
  # hide every saving of the gates.
  set defaulted {}
  foreach pin $gated_pins {
    if {[origin $pin] ne "user"} {
      lappend defaulted "[get_full_name $pin] ([origin $pin])"
    }
  }
  set toggles 0.0
  foreach net $gated_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
      set toggles [expr {$toggles + [lindex [get_property [lindex $driver 0] activity] 0]}]
    }
  }
  set gated_rate($window) [expr {$toggles / [llength $gated_nets] * $period_ns * 1e-9 / 2.0}]
  if {[llength $defaulted] > 0} {
    lappend misses "$window: [llength $defaulted] gated clock pins without simulated activity, first [lindex $defaulted 0]"
  }

  # scan_en held low, and the clock at the period of the SDC
  set scan_enable [get_property [first_load scan_en] activity]
  if {[lindex $scan_enable 2] ne "user" || [lindex $scan_enable 0] != 0 || [lindex $scan_enable 1] != 0} {
    lappend misses "$window: scan_en is not held at 0 ($scan_enable)"
  }
  set clock_rate [expr {[lindex [get_property [first_load $clock_port] activity] 0] * $period_ns * 1e-9 / 2.0}]
  if {abs($clock_rate - 1.0) > 0.01} {
    lappend misses "$window: the simulated clock runs at [format %.3f $clock_rate] of the SDC's rate"
  }

  set figures [sta::design_power [sta::cmd_scene]]
  set power($window,spares) 0.0
  foreach cell $spare_cells {
    set power($window,spares) [expr {$power($window,spares) + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] * 1e3}]
  }

  # each instance's power of the window, for the analysis by unit
  if {$instance_dir ne ""} {
    set table [open $instance_dir/$window.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach cell [get_cells *] {
      puts $table [join [list [plain_name [get_full_name $cell]] [get_property $cell ref_name] \
        {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
    }
    close $table
  }
  foreach {key index} {internal 0 switching 1 leakage 2 total 3 clock 15} {
    set power($window,$key) [expr {[lindex $figures $index] * 1e3}]
  }
  if {$power($window,total) <= 0} {
    lappend misses "$window: no power"
  }
}
} message]} {
  puts $::errorInfo
  fail "the power analysis stopped: $message"
}

# report
puts ""
puts [format "%-8s %10s %10s %10s %10s %10s %10s %12s %12s" window "ns" "total mW" "internal" "switching" \
  "leakage" "clock" "pins annot." "gated clk"]
foreach window $windows {
  puts [format "%-8s %10.1f %10.4f %10.4f %10.4f %10.5f %10.4f %11.1f%% %11.3f" $window $duration($window) \
    $power($window,total) $power($window,internal) $power($window,switching) $power($window,leakage) \
    $power($window,clock) $annotated_pct($window) $gated_rate($window)]
}
puts "gated clk: mean toggle rate of the gated clock nets over that of the clock"
puts [format "spare cells, counted apart: %d, %s" [llength $spare_cells] \
  [join [lmap window $windows {format "%s %.4f mW" $window $power($window,spares)}] ", "]]
puts ""

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "  $miss"
  }
  fail "the inputs are not fit to judge ([llength $misses] findings)"
}

set failed 0
foreach {window target} [list idle $idle_target($level) partial $partial_target($level)] {
  set ratio [expr {$power($window,total) / $power(full,total)}]
  set verdict [expr {$ratio <= $target ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%-4s %s %-8s over full load %5.1f%%, at most %.0f%%" $verdict $level $window \
    [expr {100.0 * $ratio}] [expr {100.0 * $target}]]
}
if {$failed} {
  fail "a ratio is above its target"
}
puts "power ratio: PASS"
