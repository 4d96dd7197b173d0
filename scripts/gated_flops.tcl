set target_pct 90.0

proc fail {message} {
  puts "gated flops: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] read_design.tcl]

# clock-gate cells of both kits, with their enable pins
proc gate_enable_pin {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} $master]} {
    return ENA
  }
  if {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master]} {
    return GATE
  }
  return ""
}

proc driver_pin {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  return ""
}

# Follows a clock net back to its source through buffers, inverters and clock gates, and
# returns gated, always_enabled, direct or other. A gate whose enable is a constant 1 is
# passed through, so that a working gate further up still counts.
proc clock_source {net} {
  global net_source
  set key [get_full_name $net]
  if {[info exists net_source($key)]} {
    return $net_source($key)
  }

  set result other
  set driver [driver_pin $net]
  if {$driver eq ""} {
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      set result direct
    }
  } else {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    set enable_pin [gate_enable_pin $cell]
    if {$enable_pin ne ""} {
      set enable [get_pins [get_full_name $cell]/$enable_pin]
      set clock_in [get_pins [get_full_name $cell]/CLK]
      set upstream [clock_source [get_nets -of_objects $clock_in]]
      if {[sta::pin_sim_logic_value $enable] ne "1"} {
        set result gated
      } elseif {$upstream eq "gated"} {
        set result gated
      } else {
        set result always_enabled
      }
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $input] == 1} {
        set result [clock_source [get_nets -of_objects $input]]
      }
    }
  }
  set net_source($key) $result
  return $result
}

# every flop by the source of its clock, the spare flops apart from the design's own
array set count {gated 0 always_enabled 0 direct 0 other 0}
array set spare_count {gated 0 always_enabled 0 direct 0 other 0}
set flops 0
set spare_flops 0
if {[catch {
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $clock_pin]
    set source [expr {$net eq "" ? "other" : [clock_source $net]}]
    if {[string match u_spares.* [get_full_name [get_cells -of_objects $clock_pin]]]} {
      incr spare_flops
      incr spare_count($source)
    } else {
      incr flops
      incr count($source)
    }
  }
} message]} {
  fail "tracing the clocks: $message"
}

if {$flops == 0} {
  fail "no flop found in $netlist"
}

set share [expr {100.0 * $count(gated) / $flops}]
puts [format "%-36s %6d" "flops" $flops]
puts [format "%-36s %6d" "behind a clock gate" $count(gated)]
puts [format "%-36s %6d  (counted as not gated)" "behind an always-enabled gate only" $count(always_enabled)]
puts [format "%-36s %6d" "clocked straight from a port" $count(direct)]
puts [format "%-36s %6d" "clocked from other logic" $count(other)]
puts [format "%-36s %6.1f%%" "share gated" $share]
puts [format "%-36s %6d  (%d behind their own gates)" "spare flops, counted apart" $spare_flops $spare_count(gated)]

set verdict [expr {$share >= $target_pct ? "PASS" : "FAIL"}]
puts [format "gated flops: %s %.1f%% of %d flops behind clock gates (target at least %.0f%%)" \
  $verdict $share $flops $target_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
