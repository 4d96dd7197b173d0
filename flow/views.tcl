set corner $::env(VIEWS_CORNER)
set stem $::env(VIEWS_DIR)/$::env(DESIGN_NICKNAME)_$corner

# One corner is loaded per session. With several, every model takes the slow corner's
# clock-to-output delays, which hides hold misses at the chip.
read_db $::env(VIEWS_ODB)
foreach file $::env($::env(VIEWS_LIBERTY)) {
  read_liberty $file
}
read_sdc $::env(VIEWS_SDC)

# parasitics
if {[info exists ::env(EXTRACTION_EXE)]} {
  # Where the level names an extractor, the routed DEF is extracted in a fresh session as
  # sign-off and the post-route stage extract it, because this session holds the platform's
  # via resistance, a tenth of the technology LEF's.
  set ::env(EXTRACTION_DEF) $stem.def
  set ::env(EXTRACTION_SPEF) $stem.spef
  file delete $stem.spef
  write_def $stem.def
  exec $::env(EXTRACTION_EXE) -no_init -exit -threads $::env(NUM_CORES) [file join [file dirname [file normalize [info script]]] extract.tcl] \
    >$stem.extract.log 2>@1
  if {![file exists $stem.spef]} {
    error "views: no extraction in $stem.spef, see $stem.extract.log"
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
}

# The kit has one set of rules. The corner's spread of capacitance goes into the SPEF's
# unit, which is how sign-off times the slow and fast corners too.
set scale $::env(VIEWS_CAPACITANCE_SCALE)
if {$scale != 1} {
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
    error "views: no capacitance unit of 1 PF in $stem.spef"
  }
  set channel [open $stem.spef w]
  puts -nonewline $channel $text
  close $channel
}
read_spef $stem.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_NICKNAME)_$corner -cell_name $::env(DESIGN_NAME) $stem.lib

# The model's area is the sum of the cells. The chip counts the block by its outline, so
# the area is set to the die's, notch included.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $unit / $unit}]
set channel [open $stem.lib]
set text [read $channel]
close $channel
if {[regsub {(\n\s*area : )[0-9.]+;} $text "\\1[format %.4f $die_area];" text] != 1} {
  error "views: no single area attribute in $stem.lib"
}
set channel [open $stem.lib w]
puts -nonewline $channel $text
close $channel
puts "views: $stem.lib and $stem.spef at $corner, capacitance times $scale, area [format %.4f $die_area] um2"

# hand-off constraints, one file a mode
# Each mode's constraint file is replayed in a safe interpreter and written back as plain
# commands, so that the hand-off keeps its clock, margins, case analysis, drive and load.
# The port delays count from a virtual clock in place of the sign-off helper's register,
# with the mean register arrival of this corner as its source latency. A latency without
# -source is dropped once a chip flow propagates every clock.
proc query_text {args} {
  return "\[[list {*}$args]\]"
}

proc record {command args} {
  set words [list $command]
  foreach word $args {
    if {[string is double -strict $word]} {
      set word [format %.6g $word]
    }
    lappend words $word
  }
  set line [join $words]
  if {$command eq "set_clock_uncertainty"} {
    regsub {\[get_clocks (\w+)\]} $line {[get_clocks {\1 \1_virtual}]} line
  }
  lappend ::handoff $line

  if {$command eq "create_clock" && [string match {*\[get_ports *} $line]} {
    set ::handoff_clock [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set period [lindex $words [expr {[lsearch -exact $words -period] + 1}]]
    lappend ::handoff "" \
      "# ports count from ${::handoff_clock}_virtual. Its early and late source latencies are the mean clock" \
      "# arrivals at this layout's registers at $::corner, which the chip replaces by its own figures once its" \
      "# clock tree stands." \
      "create_clock -name ${::handoff_clock}_virtual -period $period"
    set ::latency_line [llength $::handoff]
    lappend ::handoff "set_clock_latency -source 0 \[get_clocks ${::handoff_clock}_virtual\]"
  }
}

proc mean_reference {clock} {
  return [list -clock ${clock}_virtual]
}

proc skip_helper {path} {
  if {![string match */signoff/sdc.tcl $path]} {
    error "views: the constraints source $path, which the hand-off can't carry"
  }
}

foreach sdc $::env(VIEWS_MODE_SDC) {
  regexp {([^_]+)\.sdc$} [file tail $sdc] -> mode
  set handoff {}
  set handoff_clock ""
  set replay [interp create -safe]
  foreach query {get_ports get_clocks get_pins get_nets all_inputs all_outputs} {
    $replay alias $query query_text $query
  }
  # Unknown values held on inner pins, for the spares and the configuration ties, serve the
  # block's own timing and stay out of the hand-off, which constrains the ports.
  $replay alias set_logic_dc list
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load set_input_delay set_output_delay} {
    $replay alias $command record $command
  }
  $replay alias at_mean_arrival mean_reference
  $replay alias source skip_helper

  set channel [open $sdc]
  set command ""
  while {[gets $channel line] >= 0} {
    append command $line \n
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string match #* $text]} {
      lappend handoff $text
    } else {
      $replay eval $text
    }
  }
  close $channel
  interp delete $replay
  if {$handoff_clock eq ""} {
    error "views: no clock on a port in $sdc"
  }

  # mean arrival under the mode's own case analysis and drive
  foreach line $handoff {
    if {$line ne "" && ![string match #* $line]} {
      eval $line
    }
  }
  set_propagated_clock [get_clocks $handoff_clock]
  set registers [all_registers -rise_clock $handoff_clock -edge_triggered -clock_pins]
  set sum_early 0.0
  set sum_late 0.0
  set counted 0
  foreach pin $registers {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    # The spare flops see no clock edge without the inner holds that the hand-off leaves out,
    # and their arrival reads infinite.
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    set sum_early [expr {$sum_early + $early}]
    set sum_late [expr {$sum_late + $late}]
    incr counted
  }
  if {!$counted} {
    error "views: no register arrival of $handoff_clock in mode $mode"
  }

  # Inputs are timed for setup against the early arrival and for hold against the late
  # one, so the mean of each stands in for the register that sign-off takes at the mean.
  set early [format %.6g [expr {$sum_early / $counted}]]
  set late [format %.6g [expr {$sum_late / $counted}]]
  set latency "$early to $late"
  lset handoff $latency_line [join [list \
    "set_clock_latency -source -early $early \[get_clocks ${handoff_clock}_virtual\]" \
    "set_clock_latency -source -late $late \[get_clocks ${handoff_clock}_virtual\]"] \n]

  set path $::env(VIEWS_DIR)/$::env(DESIGN_NICKNAME)_${mode}_$corner.sdc
  set channel [open $path w]
  puts $channel [regsub -all {\n{3,}} [string trim [join $handoff \n]] "\n\n"]
  close $channel
  puts "views: $path, latency $latency from $counted of [llength $registers] registers"
}
