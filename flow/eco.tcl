source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out_dir $::env(ECO_RESULTS)
set summary [open $out_dir/eco_summary.txt w]
proc say {text} {
  global summary
  puts "eco: $text"
  puts $summary $text
  flush $summary
}

# the sign-off constraints, with the tree built
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# routed extraction for every corner
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]
define_process_corner -ext_model_index 0 X
proc annotate {stem} {
  global out_dir extract_script
  if {![info exists ::env(EXTRACTION_EXE)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/$stem.spef
    foreach corner [sta::corners] {
      read_spef -corner [$corner name] $out_dir/$stem.spef
    }
    return
  }

  # Where the level names an extractor, the routed DEF is extracted as sign-off extracts it,
  # and each corner reads a copy whose capacitance unit carries that corner's scale.
  set ::env(EXTRACTION_DEF) $out_dir/$stem.def
  set ::env(EXTRACTION_SPEF) $out_dir/$stem.spef
  file delete $::env(EXTRACTION_SPEF)
  write_def $::env(EXTRACTION_DEF)
  exec $::env(EXTRACTION_EXE) -no_init -exit -threads $::env(NUM_CORES) $extract_script >$out_dir/$stem.log 2>@1
  if {![file exists $::env(EXTRACTION_SPEF)]} {
    error "eco: no extraction in $::env(EXTRACTION_SPEF), see $out_dir/$stem.log"
  }
  set channel [open $::env(EXTRACTION_SPEF)]
  set text [read $channel]
  close $channel
  foreach corner [sta::corners] {
    set name [$corner name]
    set scale [dict get $::env(CORNER_CAPACITANCE_SCALE) $name]
    set scaled $text
    if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
      error "eco: no capacitance unit of 1 PF in $::env(EXTRACTION_SPEF)"
    }
    set channel [open $out_dir/${stem}_$name.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $name $out_dir/${stem}_$name.spef
  }

  # The port delays take their reference register from the clock arrivals at the time the
  # constraints are read, so they are read again on the extraction.
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}
annotate eco_before

proc figures {} {
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
proc report_figures {when figures} {
  lassign $figures setup hold slew capacitance fanout
  say [format "%-6s setup %s, hold %s, slew violations %d, capacitance violations %d, fanout violations %d" \
    $when [sta::format_time $setup 4] [sta::format_time $hold 4] $slew $capacitance $fanout]
  set corners {}
  foreach corner [sta::corners] {
    set name [$corner name]
    lappend corners [format "%s setup %.4f hold %.4f" $name [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
  }
  say "$when [join $corners {, }]"
}

set block [ord::get_db_block]
set before [figures]
report_figures before $before
report_checks -path_delay max -group_path_count 3 -format end > $out_dir/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 3 -format end > $out_dir/eco_hold_before.rpt

# cells before the repair, fill aside
remove_fillers
proc cells_and_nets {} {
  set masters {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict lappend nets [$inst getName] [$net getName]
      }
    }
  }
  list $masters $nets
}

lassign [cells_and_nets] masters former_nets

# Port registers whose clock comes late are fed from their gate's output through one new
# buffer. The tree builder's useful skew can delay a gated branch that holds a scan chain's
# end, which is a port register, past the window that the port budgets assume. Registers
# that come early by more than the window get one buffer for each leaf that holds them, since a
# buffer for each register cost 0.18 mW on vex_sg13g2.
set port_clock_nets {}
if {[info exists ::env(PORT_CLOCK_WINDOW)]} {
  # times in seconds, the window given in ns
  set window [expr {$::env(PORT_CLOCK_WINDOW) * 1e-9}]
  set port_names {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set port_names [get_full_name $port] 1
  }
  set clock_port [get_full_name [lindex [get_property [all_clocks] sources] 0]]
  set port_registers {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq $clock_port || $name eq "scan_en"} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {![dict exists $port_names [get_full_name $pin]]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![dict exists $port_names [get_full_name $pin]]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  set arrivals {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    if {[dict exists $port_registers $name]} {
      dict set arrivals $name [list $clock_pin [sta::time_ui_sta [get_property $clock_pin arrival_max_rise]]]
    }
  }
  set total 0.0
  dict for {name entry} $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / max(1, [dict size $arrivals])}]
  say [format "port registers: %d, late clock arrival mean %.1f ps, window %.1f ps" [dict size $arrivals] \
    [expr {$mean * 1e12}] [expr {$window * 1e12}]]

  set port_buffer_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
  set count 0
  set early_registers {}
  dict for {name entry} $arrivals {
    lassign $entry clock_pin time
    set iterm [sta::sta_to_db_pin $clock_pin]
    set register [$iterm getInst]

    # early registers of one leaf share one buffer of delay, placed among them
    if {$mean - $time > $window} {
      dict lappend early_registers [[$iterm getNet] getName] $iterm
      say [format "%s: %.1f ps before the mean" $name [expr {($mean - $time) * 1e12}]]
      continue
    }
    if {$time - $mean <= $window} {
      continue
    }

    # walk up the tree to the gate, counting inversions
    set leaf_net [$iterm getNet]
    set net $leaf_net
    set inversions 0
    set gate_net ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^ICG|slgcp} $master]} {
        set gate_net $net
        break
      }
      if {![regexp -nocase {buf|inv} $master]} {
        break
      }
      if {[regexp -nocase {inv} $master]} {
        incr inversions
      }
      set net NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
        }
      }
    }
    if {$gate_net eq "" || $inversions % 2} {
      say [format "%s: %.1f ps after the mean, no gate output of its polarity found, left as it is" $name [expr {($time - $mean) * 1e12}]]
      continue
    }

    lassign [$register getLocation] x y
    set buffer [odb::dbInst_create $block $port_buffer_master "port_clock_buffer_$count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "port_clock_net_$count"]
    $buffer_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $gate_net
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $buffer_net
      }
    }
    $iterm disconnect
    $iterm connect $buffer_net
    lappend port_clock_nets $leaf_net $gate_net $buffer_net
    say [format "%s: %.1f ps after the mean, fed from %s through %s" $name [expr {($time - $mean) * 1e12}] [$gate_net getName] [$buffer getName]]
    incr count
  }
  set delayed 0
  dict for {leaf_name iterms} $early_registers {
    set leaf_net [$block findNet $leaf_name]
    set x_sum 0
    set y_sum 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "port_clock_delay_$delayed"]
    $buffer setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "port_clock_delay_net_$delayed"]
    $buffer_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $leaf_net
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $buffer_net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lappend port_clock_nets $leaf_net $buffer_net
    say "[llength $iterms] early port registers of $leaf_name delayed through [$buffer getName]"
    incr delayed
  }
  say "$count port registers fed from their gate's output, $delayed leaves of early ones delayed"
}

# repair at the routed extraction, with the flow's margins
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# power recovery
proc cell_sizes {} {
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set sizes [$inst getName] [list [$master getName] [expr {[$master getWidth] * [$master getHeight]}]]
  }
  return $sizes
}
proc cell_area {sizes} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach entry [dict values $sizes] {
    set area [expr {$area + [lindex $entry 1]}]
  }
  expr {$area / $unit / $unit}
}
proc cells_within {slack} {
  set cells {}
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

report_figures repaired [figures]
set before_recovery [cell_sizes]

# The repair takes a whole recovery back when it ends under its aim, as it did on ASAP7 at the
# full setup margin, so the aim is lowered until one holds. On the 1 GHz grade none held until
# the cells within eight margins of a miss were kept as they are. The rounds after the routing
# bring setup back to the margin.
foreach {share keep_within} {0.5 0 0.25 0 0 0 0.5 4 0.5 8 0.25 8} {
  set kept_cells [cells_within [expr {$::env(SETUP_SLACK_MARGIN) * $keep_within}]]
  if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
  }
  repair_timing -recover_power 100 -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * $share}] -verbose
  if {[llength $kept_cells]} {
    unset_dont_touch $kept_cells
  }
  set after_recovery [cell_sizes]
  if {$after_recovery ne $before_recovery} {
    say [format "power recovery aimed at %.0f%% of the setup margin, %d cells kept" [expr {$share * 100}] \
      [llength $kept_cells]]
    break
  }
}
set smaller 0
set same 0
set larger 0
dict for {name entry} $after_recovery {
  if {![dict exists $before_recovery $name]} {
    continue
  }
  set area [lindex [dict get $before_recovery $name] 1]
  if {[lindex $entry 0] eq [lindex [dict get $before_recovery $name] 0]} {
    continue
  } elseif {[lindex $entry 1] < $area} {
    incr smaller
  } elseif {[lindex $entry 1] == $area} {
    incr same
  } else {
    incr larger
  }
}
say [format "power recovery: %d cells smaller, %d of the same size, %d larger, cell area %.1f to %.1f um2" \
  $smaller $same $larger [cell_area $before_recovery] [cell_area $after_recovery]]
report_figures recovered [figures]

# Hold is repaired again, since smaller drivers can make short paths faster. Where the
# repair pads ends that already meet the margin, ECO_HOLD_OPTIONS stops that, because a
# second padding added hundreds of buffers where nothing missed.
set hold_again_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_again_options -verbose

# Only new and resized cells move in legalization, so that the rest of the routing stands,
# and every net on them is routed again. A cell that the repair moved without resizing it
# counts as resized, since its old wires no longer reach its pins (30 open nets on vex_sg13g2).
proc route_changes {masters former_nets extra_nets} {
  global summary
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend resized $inst
    } else {
      lappend kept $inst
    }
  }
  set removed [expr {[dict size $masters] - [llength $kept] - [llength $resized]}]
  say "[llength $added] cells added, [llength $resized] resized, $removed removed"
  foreach inst [concat $added $resized] {
    puts $summary "  [$inst getName] [[$inst getMaster] getName]"
  }

  set changed [concat $added $resized]
  if {![llength $changed] && !$removed} {
    global_route -end_incremental
    say "nothing to repair, the routing stands as it was"
    return
  }
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }

  # A buffer taken out joins its two nets, whose old wires end at its pins.
  dict for {name net_names} $former_nets {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    foreach net_name $net_names {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set nets $net_name $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  say "[dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

route_changes $masters $former_nets $port_clock_nets

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the repaired layout at the same extraction
annotate eco_after
report_figures after [figures]

# The new wires of resized cells can take back setup slack that the recovery gave away, so
# setup is repaired again on the extraction, for a few rounds at most.
for {set round 1} {$round <= 3 && [worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {incr round} {
  remove_fillers
  lassign [cells_and_nets] masters former_nets
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_again_options -verbose
  route_changes $masters $former_nets {}
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  annotate eco_after
  report_figures "round $round" [figures]
}
report_checks -path_delay max -group_path_count 3 -format end > $out_dir/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 3 -format end > $out_dir/eco_hold_after.rpt
close $summary

write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
