source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set registers [all_registers -cells]
set gate_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ ICG* || ref_name =~ sg13g2_slgcp*"] \
  -filter "direction == input && name != CLK"]

proc cells_named {pattern} {
  set found [get_cells $pattern]
  if {![llength $found]} {
    error "no cell matches $pattern"
  }
  return $found
}

proc worst {label args} {
  puts "== $label"
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no timed path for $label"
  }
  report_checks -path_delay max -group_path_count 1 -format end {*}$args
}

# issue decision to the slots' clock-gate enables
worst "issue decision to clock-gate enable" \
  -from [cells_named u_sequencer.*] -to $gate_inputs

# bank words through the read multiplexers
worst "bank read multiplexers" -from [cells_named u_bank*.word*]

# multiplier array stages
worst "32x32 multiply, M1 to M3" -from [cells_named u_mul.u_slice0.*] -to [cells_named u_mul.u_slice0.*]

# carry-save accumulator
worst "64-bit accumulate" -to [cells_named u_mul.accumulator*]

# unregistered TCM ready
worst "tcm_req_ready" -from [get_ports tcm_req_ready]
