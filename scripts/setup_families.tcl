proc fail {message} {
  puts "setup families: FAIL $message"
  exit 1
}

proc env_value {name {default ""}} {
  global env
  if {[info exists env($name)] && [string trim $env($name)] ne ""} {
    return [string trim $env($name)]
  }
  return $default
}

# The margin is what a shorter period takes from a register-to-register path (ns). A path
# from or to a port keeps its budget as a share of the period, so it loses the margin less
# that share.
set margin [env_value MARGIN]
if {![string is double -strict $margin]} {
  fail "MARGIN must be a number of ns, not '$margin'"
}
set sdc_file [env_value SDC]
set spef_file [env_value SPEF]
set limit [env_value LIMIT 0]
if {$sdc_file eq "" || ![file readable $sdc_file]} {
  fail "cannot read the SDC '$sdc_file'"
}
if {$spef_file eq "" || ![file readable $spef_file]} {
  fail "cannot read the SPEF '$spef_file'"
}

source [file join [file dirname [info script]] read_design.tcl]
read_extracted $spef_file

# The SDC's port delays count from the mean register arrival, which it measures as it is
# read, with the tree counted as built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "the SDC does not read: $message"
}
set_cmd_units -time ns
set_propagated_clock [all_clocks]

# port budgets as shares of the period, by port group
set port_shares {
  west_input  {^(rst_n|issue_valid|issue_op|issue_scalar|mul_valid|mul_op|mul_a|mul_b)(\[|$)}  0.45
  west_output {^(issue_ready|completion_valid|completion_data|mul_ready|mul_result_valid|mul_result)(\[|$)}  0.50
  tcm_input   {^tcm_(req_ready|rsp_valid|rsp_data)(\[|$)}  0.40
  tcm_output  {^tcm_(req_valid|req_write|req_addr|req_wdata|req_be)(\[|$)}  0.40
  scan_input  {^scan_(en|in)(\[|$)}  0.35
  scan_output {^scan_out(\[|$)}  0.35
}

proc port_class {name} {
  global port_shares
  foreach {class pattern share} $port_shares {
    if {[regexp $pattern $name]} {
      return [list $class $share]
    }
  }
  fail "port $name is in no budget group"
}

# Families: a path joins the first whose start and end patterns both match its start and
# end names (pin or port). Register names keep their hierarchy with dots.
set families {
  slice0_accumulate   {u_mul\.u_slice0\.}                          {u_mul\.u_slice0\.ac_}
  slice1_accumulate   {u_mul\.g_second\.u_slice1\.}                {u_mul\.g_second\.u_slice1\.ac_}
  multiplier_array    {u_mul\.}                                    {u_mul\.(u_slice0|g_second\.u_slice1)\.}
  accumulator         {u_mul\.}                                    {u_mul\.accumulator_}
  accumulator_tracker {u_mul\.}                                    {u_tracker\.}
  multiplier_bank     {u_mul\.}                                    {u_bank[0-3]\.}
  lane_pipeline       {u_mul\.}                                    {u_mul\.}
  gate_enable         {.}                                          {\.u_icg/(ENA|SE)$}
  alu_bank            {u_sequencer\.|u_alu[01]\.}                  {u_bank[0-3]\.}
  alu_tracker         {u_sequencer\.|u_alu[01]\.}                  {u_tracker\.}
  issue_memory        {u_sequencer\.}                              {u_memory\.}
  sequencer           {u_sequencer\.|u_decode\.|u_issue_buffer\.}  {u_sequencer\.|u_decode\.|u_issue_buffer\.}
  bank_read           {u_bank[0-3]\.}                              {.}
  memory_tracker      {u_memory\.}                                 {u_tracker\.}
  memory              {u_memory\.}                                 {.}
  tracker             {u_tracker\.}                                {.}
  other               {.}                                          {.}
}

proc family_of {start end} {
  global families
  foreach {family start_pattern end_pattern} $families {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $family
    }
  }
  return other
}

# every setup endpoint below its threshold, one path each
set widest [expr {$margin > $limit ? $margin : $limit}]
set paths [find_timing_paths -path_delay max -slack_max $widest -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set kept 0
array set count {}
array set worst {}
array set worst_path {}
array set threshold_of {}
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set share 0.0
  set start_class reg
  set end_class reg
  if {[get_ports -quiet $start] ne ""} {
    lassign [port_class $start] start_class share
  }
  if {[get_ports -quiet $end] ne ""} {
    lassign [port_class $end] end_class end_share
    set share [expr {max($share, $end_share)}]
  }
  set threshold [expr {$limit + $margin * (1.0 - $share)}]
  if {$slack >= $threshold} {
    continue
  }
  incr kept
  if {$start_class ne "reg"} {
    set family "$start_class [regsub {\[.*} $start {}]"
  } elseif {$end_class ne "reg"} {
    set family "$end_class [regsub {\[.*} $end {}]"
  } else {
    set family [family_of $start $end]
  }
  if {![info exists count($family)]} {
    set count($family) 0
    set worst($family) $slack
  }
  incr count($family)
  set threshold_of($family) $threshold
  if {$slack <= $worst($family)} {
    set worst($family) $slack
    set worst_path($family) "$start -> $end"
  }
}

puts [format "setup families: %d endpoints below their thresholds (margin %.3f ns, limit %.3f ns)" $kept $margin $limit]
puts [format "%-34s %9s %11s %11s  %s" family endpoints "worst (ps)" "below (ps)" "worst path"]
foreach family [lsort [array names count]] {
  puts [format "%-34s %9d %11.1f %11.1f  %s" $family $count($family) [expr {$worst($family) * 1e3}] \
    [expr {$threshold_of($family) * 1e3}] $worst_path($family)]
}
