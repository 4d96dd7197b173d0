set level $env(SYNTH_LEVEL)
set kit $env(SYNTH_KIT)
set out_dir $env(SYNTH_OUT)
set sdc_file $env(SYNTH_SDC)
set rtl_files $env(SYNTH_RTL)
set mul_slices $env(MUL_SLICES)
set threads $env(SYNTH_THREADS)
set platforms $env(FLOW_HOME)/platforms

# kit libraries and cell classes
switch $kit {
  asap7 {
    set lib_dir $platforms/asap7/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
      }
    }
    set lefs [list $platforms/asap7/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
      lappend lefs $platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }

    # the platform's own bars, then every flop and latch without a scan twin
    set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
    set flop_pattern {^(DFF|SDF)}
    set gate_pattern {^ICG}
    set tie_pattern {^TIE}
    set slvt_pattern {_SL$}
    set twin_map {{^DFFHQN(x[0-9])_} {SDFH\1_} {^DFFLQN(x[0-9])_} {SDFL\1_}}
  }
  sg13g2 {
    set libs [list $platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set lefs [list $platforms/ihp-sg13g2/lef/sg13g2_tech.lef $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
    set dont_use {sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
    set flop_pattern {^sg13g2_s?df}
    set gate_pattern {^sg13g2_s?lgcp}
    set tie_pattern {^sg13g2_tie}
    set slvt_pattern {}
    set twin_map {{^sg13g2_dfrbp_} {sg13g2_sdfrbp_} {^sg13g2_dfrbpq_} {sg13g2_sdfrbpq_}}
  }
  default {
    error "unknown kit $kit of level $level"
  }
}

read_liberty $libs
set_dont_use $dont_use
read_lef $lefs

# the level's slice count comes in as the define that the top takes as its default
puts "mul_slices $mul_slices"
read_rtl -top trona_vex -define VEX_MUL_SLICES=$mul_slices $rtl_files

# registers as written
# No reset input is named: the block is reset from reset_q, a register of rst_n, and naming the
# port would leave that reset to be mapped as data.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
link_design

# The always-enabled gates in front of the free-running port registers would be removed
# as constant, so every instantiated clock gate is held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ sg13g2_slgcp*"]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# spare cells and tie pairs, kept by name
# Their outputs are open or come from tie cells, so synthesis would remove the spares and fold
# the ties into constants. Every one is held, and counted apart from the design's own cells.
set spare_cells [get_cells -hierarchical -quiet -filter "full_name =~ u_spares.*"]
if {[llength $spare_cells] == 0} {
  error "no spare cell found under u_spares"
}
set tie_pair_cells [get_cells -hierarchical -quiet -filter "ref_name =~ TIEHI* || ref_name =~ TIELO* || ref_name =~ sg13g2_tie*"]
if {[llength $tie_pair_cells] == 0} {
  error "no tie-pair cell found"
}
set config_ties [get_cells -hierarchical -quiet -filter "full_name =~ u_decode.u_config_tie_*"]
if {[llength $config_ties] != 32} {
  error "[llength $config_ties] cells of the configuration tie pairs, not 32"
}
set_dont_touch $spare_cells
set_dont_touch $tie_pair_cells

set kept_names {}
foreach cell [concat $spare_cells $tie_pair_cells] {
  dict set kept_names [get_full_name $cell] 1
}

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv

set lib_list [open $out_dir/liberty.txt w]
puts $lib_list [join $libs \n]
close $lib_list

# cell counts, the design's own apart from the spares and tie pairs
# The areas count every cell, since the spares are placed too.
set cells 0
set logic_cells 0
set area 0.0
set scan_area 0.0
set flops 0
set gates 0
set slvt 0
set buffers 0
set ties 0
set spare_cells 0
set spare_flops 0
set spare_gates 0
set spare_area 0.0
set tie_pair_cells 0
set found_names {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells $master]
  set cell_area [get_property $lib_cell area]
  set name [get_full_name $cell]
  set kept [dict exists $kept_names $name]
  set area [expr {$area + $cell_area}]

  if {$kept} {
    dict set found_names $name 1
    if {[regexp $tie_pattern $master]} {
      incr tie_pair_cells
    } else {
      incr spare_cells
      set spare_area [expr {$spare_area + $cell_area}]
    }
  } else {
    incr cells
    if {[get_property $lib_cell is_buffer]} {
      incr buffers
    } elseif {[regexp $tie_pattern $master]} {
      incr ties
    } else {
      incr logic_cells
    }
  }

  if {$slvt_pattern ne "" && [regexp $slvt_pattern $master]} {
    incr slvt
  }

  if {[regexp $gate_pattern $master]} {
    if {$kept} {
      incr spare_gates
    } else {
      incr gates
    }
  }

  if {[regexp $flop_pattern $master]} {
    if {$kept} {
      incr spare_flops
    } else {
      incr flops
    }
    set twin $master
    foreach {from to} $twin_map {
      if {[regsub $from $master $to twin]} {
        break
      }
    }
    set twin_cell [get_lib_cells -quiet $twin]
    if {$twin eq $master || [llength $twin_cell] == 0} {
      error "flop $master of $name has no scan twin"
    }
    set cell_area [get_property $twin_cell area]
  }
  set scan_area [expr {$scan_area + $cell_area}]
}

set lost {}
foreach name [dict keys $kept_names] {
  if {![dict exists $found_names $name]} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  error "[llength $lost] kept cells missing from the netlist, first [lindex $lost 0]"
}

set report [open $out_dir/counts.txt w]
puts $report [format "%-22s %s" level $level]
puts $report [format "%-22s %s" mul_slices $mul_slices]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %d" logic_cells $logic_cells]
puts $report [format "%-22s %d" buffers $buffers]
puts $report [format "%-22s %d" ties $ties]
puts $report [format "%-22s %.1f" area_um2 $area]
puts $report [format "%-22s %.1f" scan_area_um2 $scan_area]
puts $report [format "%-22s %d" flops $flops]
puts $report [format "%-22s %d" clock_gates $gates]
if {$slvt_pattern ne ""} {
  puts $report [format "%-22s %d" slvt_cells $slvt]
  puts $report [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / ($cells + $spare_cells + $tie_pair_cells)}]]
}
puts $report [format "%-22s %d" spare_cells $spare_cells]
puts $report [format "%-22s %d" spare_flops $spare_flops]
puts $report [format "%-22s %d" spare_clock_gates $spare_gates]
puts $report [format "%-22s %.1f" spare_area_um2 $spare_area]
puts $report [format "%-22s %d" tie_pairs [expr {$tie_pair_cells / 2}]]
close $report
