proc fail {message} {
  puts "clock tree: FAIL $message"
  exit 1
}

proc env_value {name {default ""}} {
  global env
  if {[info exists env($name)] && [string trim $env($name)] ne ""} {
    return [string trim $env($name)]
  }
  return $default
}

# port registers from the mean of their arrivals (ns)
set level [env_value LEVEL]
array set port_limit {vex_asap7 0.025 vex_asap7_1ghz 0.025 vex_sg13g2 0.100}
if {![info exists port_limit($level)]} {
  fail "LEVEL must be vex_asap7, vex_asap7_1ghz or vex_sg13g2, not '$level'"
}
set corner [env_value CORNER]
if {$corner eq ""} {
  fail "CORNER names the corner of the Liberty files in LIBERTY"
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
  fail "the clock tree is read from a DEF"
}

if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set clocks [get_clocks -quiet *]
if {[llength $clocks] != 1} {
  fail "expected one clock in $sdc_file, found [llength $clocks]"
}
set_cmd_units -time ns
set clock_port [lindex [get_property $clocks sources] 0]
set period_ns [get_property $clocks period]

if {$spef_file ne ""} {
  read_extracted $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate, layer RC from $rc_file"
}

# The tree must be in the layout. A placed database has only the gates on the clock, and
# its arrivals would stand for an ideal clock.
set tree_cells 0
foreach cell [get_cells -quiet *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell in {"" NULL} || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    continue
  }
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  if {$input ne "" && [sta::is_clock $input]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  fail "no buffer or inverter carries the clock in $def_file, so the clock tree is not built"
}
set_propagated_clock $clocks
puts "parasitics: $parasitics"
puts "corner $corner, clock [get_full_name $clocks] at $period_ns ns, $tree_cells clock buffers and inverters"

# Arrival of the rising edge at a clock pin, midway between the early and late derates
# (ns).
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin] ($early, $late)"
  }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# every register clock pin, the spare flops apart from the design's own
if {[catch {
  set register_of {}
  set arrivals {}
  set spare_arrivals {}
  set spare_flops 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]

    # A spare gate's functional enable is tied low, so in this mode its flops see no edge.
    if {[string match u_spares.* $name]} {
      incr spare_flops
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        lappend spare_arrivals [arrival $pin]
      }
      continue
    }
    set time [arrival $pin]
    dict set register_of $name $time
    lappend arrivals $time
  }
} message]} {
  fail "the arrivals were not found: $message"
}
if {[llength $arrivals] == 0} {
  fail "no register clock pin"
}
lassign [statistics $arrivals] first mean last
puts ""
puts [format "insertion delay over %d registers: min %.1f ps, mean %.1f ps, max %.1f ps" \
  [llength $arrivals] [expr {$first * 1e3}] [expr {$mean * 1e3}] [expr {$last * 1e3}]]
puts [format "global skew: %.1f ps" [expr {($last - $first) * 1e3}]]
if {[llength $spare_arrivals]} {
  lassign [statistics $spare_arrivals] spare_first spare_mean spare_last
  puts [format "spare flops, counted apart: %d, insertion delay min %.1f ps, mean %.1f ps, max %.1f ps" \
    $spare_flops [expr {$spare_first * 1e3}] [expr {$spare_mean * 1e3}] [expr {$spare_last * 1e3}]]
} else {
  puts "spare flops, counted apart: $spare_flops, no clock edge behind their gates, whose enables are tied low"
}

# Port registers take data from an input or drive an output through logic. scan_en is
# left out because case analysis holds it in this mode, and it reaches every flop.
set port_names {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set port_names [get_full_name $port] 1
}
set port_registers {}
if {[catch {
  foreach port [all_inputs] {
    if {$port eq $clock_port || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      puts "left out: [get_full_name $port], held at [sta::pin_sim_logic_value [sta::get_port_pin $port]]"
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[dict exists $port_names [get_full_name $pin]]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_of $name]} {
        dict set port_registers $name [dict get $register_of $name]
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[dict exists $port_names [get_full_name $pin]]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_of $name]} {
      dict set port_registers $name [dict get $register_of $name]
    }
  }
} message]} {
  fail "the port registers were not found: $message"
}
if {[dict size $port_registers] == 0} {
  fail "no register on a port path"
}

lassign [statistics [dict values $port_registers]] port_first port_mean port_last
set spread 0.0
set widest ""
dict for {name time} $port_registers {
  if {abs($time - $port_mean) >= $spread} {
    set spread [expr {abs($time - $port_mean)}]
    set widest $name
  }
}
set from_all [expr {max($port_last - $mean, $mean - $port_first)}]
puts [format "port registers: %d, arrival min %.1f ps, mean %.1f ps, max %.1f ps" [dict size $port_registers] \
  [expr {$port_first * 1e3}] [expr {$port_mean * 1e3}] [expr {$port_last * 1e3}]]
puts [format "farthest from their own mean: %.1f ps at %s" [expr {$spread * 1e3}] $widest]
puts [format "farthest from the mean of all registers: %.1f ps" [expr {$from_all * 1e3}]]

# Port delays count from the mean of all registers, so the wider of the two is judged.
set judged [expr {max($spread, $from_all)}]
set verdict [expr {$judged > $port_limit($level) ? "FAIL" : "PASS"}]
puts [format "%s %s %s port registers within %.1f ps of the mean, at most %.0f ps" $verdict $level $corner \
  [expr {$judged * 1e3}] [expr {$port_limit($level) * 1e3}]]
if {$verdict eq "FAIL"} {
  fail "port registers spread too wide"
}
puts "clock tree: PASS"
