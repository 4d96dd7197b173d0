proc fail {message} {
  puts "family paths: FAIL $message"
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
set rc_file [env_value RC]
set stage [env_value STAGE]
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
if {$spef_file ne ""} {
  read_extracted $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# A layout without a tree has no clock buffers and would be timed as ideal.
set clock_buffers [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf*]
if {[llength $clock_buffers] == 0} {
  fail "no clock tree buffer (clkbuf*) in $design_file"
}

# The SDC's port delays count from the mean register arrival, which it measures as it is
# read, so the parasitics come first and the tree counts as built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set_cmd_units -time ns
set_propagated_clock [all_clocks]
set period [get_property [lindex [all_clocks] 0] period]

proc cells_named {args} {
  set found {}
  foreach pattern $args {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      fail "no cell matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

proc ports_named {args} {
  set found {}
  foreach pattern $args {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}

set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set slice0 [cells_named u_mul.u_slice0.*]
set slice1 [cells_named u_mul.g_second.u_slice1.*]
set multiplier [cells_named u_mul.*]
set sequencer [cells_named u_sequencer.*]
set banks [cells_named u_bank*]
set tracker [cells_named u_tracker.*]

# families of the closure plan: label, then the -from and -to of their paths
set families [list \
  slice0_accumulate   [list -from $slice0 -to [cells_named u_mul.u_slice0.ac_*]] \
  slice1_accumulate   [list -from $slice1 -to [cells_named u_mul.g_second.u_slice1.ac_*]] \
  multiplier_array    [list -from $multiplier -to [cells_named u_mul.u_slice0.g_m* u_mul.u_slice0.m3_* \
                         u_mul.g_second.u_slice1.g_m* u_mul.g_second.u_slice1.m3_*]] \
  accumulator         [list -from $multiplier -to [cells_named u_mul.accumulator_*]] \
  accumulator_tracker [list -from [cells_named u_mul.accumulator_* u_mul.accread_q*] -to $tracker] \
  multiplier_bank     [list -from $multiplier -to $banks] \
  lane_pipeline       [list -from [cells_named u_mul.g_lane*] -to [cells_named u_mul.g_lane*]] \
  alu_bank            [list -from $sequencer -to $banks] \
  gate_enable         [list -from $sequencer -to $gate_enables] \
  issue_memory        [list -from $sequencer -to [cells_named u_memory.*]] \
  memory_tracker      [list -from [cells_named u_memory.*] -to $tracker] \
  west_inputs         [list -from [ports_named issue_* mul_valid mul_op* mul_a* mul_b*]] \
  west_outputs        [list -to [ports_named issue_ready completion_* mul_ready mul_result*]] \
  tcm_inputs          [list -from [ports_named tcm_rsp_data*]] \
  tcm_outputs         [list -to [ports_named tcm_req_valid tcm_req_write tcm_req_addr* tcm_req_wdata* tcm_req_be*]] \
  tcm_req_ready       [list -from [ports_named tcm_req_ready]] \
  tcm_rsp_valid       [list -from [ports_named tcm_rsp_valid]] \
  rst_n               [list -from [ports_named rst_n]] \
  reset_tree          [list -from [cells_named reset_q*]] \
  issue_owner         [list -from [cells_named u_sequencer.owner_stage_q* u_sequencer.g_forward.owner_slice_q*]] \
  addend_forward      [list -from [cells_named u_mul.g_forward.g_slice*.slice_result_q*] \
                         -to [cells_named u_mul.g_lane*.m3_addend_q* u_mul.g_lane*.ac_addend_q*]] \
]

puts "family paths: $stage, $parasitics, period [format %.3f $period] ns, propagated clocks"
puts [format "%-20s %11s  %s" family "slack (ps)" "worst path"]
set negative 0
foreach {family arguments} $families {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} {
    fail "no timed path for $family"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {$slack < 0} {
    incr negative
  }
  puts [format "%-20s %11.1f  %s -> %s" $family [expr {$slack * 1e3}] $start $end]
}

if {$negative > 0} {
  puts "FAIL family paths: $negative families with negative setup slack"
  exit 1
}
puts "PASS family paths: every family meets setup"
