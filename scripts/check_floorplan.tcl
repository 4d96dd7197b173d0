source [file join [file dirname [info script]] release_rows.tcl]

set failures 0
set checks 0

proc result {name passed detail} {
  global failures checks
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc report {name detail} {
  puts [format "%-4s %-22s %s" INFO $name $detail]
}

proc finish {} {
  global failures checks
  puts "floorplan check: $checks checks, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# interior overlap of a box with the notch
proc in_notch {box} {
  global notch_x notch_y die
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y && [$box xMin] < [$die xMax] && [$box yMin] < [$die yMax]}
}

# Inner corner of the part of the notch that a block leaves free. Rows, cells, pins and
# supply shapes that cross an edge of the notch push that edge outwards.
proc free_notch {block} {
  set die [$block getDieArea]
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      lappend boxes {*}[$swire getWires]
    }
  }

  set free_x $notch_x
  set free_y $notch_y
  foreach box $boxes {
    if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
      continue
    }
    if {[$box xMin] < $notch_x} {
      set free_x [expr {max($free_x, [$box xMax])}]
    } elseif {[$box yMin] < $notch_y} {
      set free_y [expr {max($free_y, [$box yMax])}]
    } else {
      set free_x [expr {max($free_x, [$box xMax])}]
      set free_y [expr {max($free_y, [$box yMax])}]
    }
  }
  list $free_x $free_y
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB)|^sg13g2_(buf|inv|dlygate)} $master
}

proc is_inverter {master} {
  regexp {^INV|^sg13g2_inv} $master
}

# Loads of a net that are reached through buffers and inverters: scan data pins and
# scan outputs, each with the parity of the inverters on the way.
proc scan_loads {net inverted} {
  global scan_data_pin
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
      lappend found [list iterm $iterm $inverted]
    } elseif {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ [is_inverter $master]}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

# inputs: the level, its placed DEF, its flow settings, its synthesis counts and the
# release tables of its pins and abstract
foreach {variable name} {level CHECK_LEVEL def_file CHECK_DEF config_file CHECK_CONFIG counts_file CHECK_COUNTS
    pins_table CHECK_RELEASE_PINS abstract_table CHECK_RELEASE_ABSTRACT} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
  set $variable $::env($name)
}

# settings by level
set platforms $::env(FLOW_HOME)/platforms
switch $level {
  vex_asap7 - vex_asap7_1ghz {
    set lefs [list $platforms/asap7/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
      lappend lefs $platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set macro_lef $platforms/asap7/lef/fakeram7_128x64.lef
    set tcm_macro fakeram7_128x64
    set tcm_array 2
    set tcm_halo_x 8.795
    set tcm_halo_y 3.915
    set top_signal_layer M6
    set top_supply_layer M9
    set scan_flop {^SDF[HL]x}
    set plain_flop {^DFF}
    set scan_data_pin SI
    set scan_enable_pin SE
  }
  vex_sg13g2 {
    set lefs [list $platforms/ihp-sg13g2/lef/sg13g2_tech.lef $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
    set macro_lef $platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
    set tcm_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
    set tcm_array 1
    set tcm_halo_x 10.0
    set tcm_halo_y 10.0
    set top_signal_layer Metal5
    set top_supply_layer TopMetal1
    set scan_flop {^sg13g2_sdf}
    set plain_flop {^sg13g2_df}
    set scan_data_pin SCD
    set scan_enable_pin SCE
  }
  default {
    puts "FAIL inputs                 unknown level $level"
    finish
  }
}
set chain_count 8

# The 1 GHz grade takes the outline, pins and keep-outs of vex_asap7, so it is held equal
# to that level's placed DEF as well.
set reference_file ""
if {$level eq "vex_asap7_1ghz"} {
  set reference_level vex_asap7
  if {![info exists ::env(CHECK_REFERENCE_DEF)] || $::env(CHECK_REFERENCE_DEF) eq ""} {
    result reference 0 "CHECK_REFERENCE_DEF is not set, the placed DEF of $reference_level is needed"
  } else {
    set reference_file $::env(CHECK_REFERENCE_DEF)
  }
}

# inputs
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $def_file
} message]} {
  result inputs 0 "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  result inputs 0 "$def_file holds no placed design"
  finish
}
result inputs 1 "$def_file, [llength [$block getInsts]] cells"

# reference level, in a database of its own
set reference_block NULL
if {$reference_file ne ""} {
  if {![file readable $reference_file]} {
    result reference 0 "cannot read $reference_file"
  } elseif {[catch {
    set reference_db [odb::dbDatabase_create]
    foreach lef [list {*}$lefs $macro_lef] {
      odb::read_lef $reference_db $lef
    }
    set reference_chip [odb::read_def [$reference_db getTech] $reference_file]
  } message]} {
    result reference 0 "cannot read $reference_file: $message"
  } elseif {$reference_chip eq "NULL" || [$reference_chip getBlock] eq "NULL" || [llength [[$reference_chip getBlock] getInsts]] == 0} {
    result reference 0 "$reference_file holds no placed design"
  } else {
    set reference_block [$reference_chip getBlock]
    result reference 1 "$reference_file of $reference_level, [llength [$reference_block getInsts]] cells"
  }
}

set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set width [microns [$die dx]]
set height [microns [$die dy]]

# outline of the release abstract
if {[catch {table_rows $abstract_table {item name direction layer rectangles_um}} abstract_rows]} {
  result release_outline 0 "cannot read the release abstract table: $abstract_rows"
} else {
  set size [lindex [lsearch -inline -exact -index 0 $abstract_rows size] 4]
  set origin [lindex [lsearch -inline -exact -index 0 $abstract_rows origin] 4]
  set outline [list $width $height [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]]]
  set released [list {*}$size {*}$origin]
  set same [expr {[llength $released] == 4}]
  foreach value $outline expected $released {
    if {![string is double -strict $expected] || abs($value - $expected) >= 0.5 / [$block getDbUnitsPerMicron]} {
      set same 0
    }
  }
  set found [format "die %.3f x %.3f um, origin %.3f %.3f" {*}$outline]
  if {$same} {
    result release_outline 1 "$found, as in [file tail $abstract_table]"
  } else {
    result release_outline 0 "$found, where [file tail $abstract_table] has size $size and origin $origin"
  }
}

# utilization of the L
set row_area 0.0
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  if {[in_notch $box]} {
    incr rows_in_notch
  }
}
set cell_area 0.0
set macros {}
set cells_in_notch {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[in_notch [$inst getBBox]]} {
    lappend cells_in_notch [$inst getName]
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# The outline is kept from release 1.1, so the synthesized cell area with every flop at its
# scan twin's area is reported against the rows, not held to a target. Placement adds ties,
# port buffers, the scan enable tree and repairs on top, which the line shows beside it.
set synthesized_area ""
if {![catch {open $counts_file} channel]} {
  foreach line [split [read $channel] \n] {
    if {[regexp {^scan_area_um2\s+([0-9.]+)} $line -> value]} {
      set synthesized_area $value
    }
  }
  close $channel
}
if {$row_area <= 0} {
  result utilization 0 "no rows"
} elseif {$synthesized_area eq ""} {
  result utilization 0 "no scan_area_um2 in $counts_file"
} else {
  report utilization [format "%.1f%% (%.0f um2 of synthesized cells, scan flops counted, in %.0f um2 of rows) on the kept outline, %.1f%% once placed" \
    [expr {100.0 * $synthesized_area / $row_area}] $synthesized_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}
result placement [expr {$unplaced == 0}] "$unplaced cells unplaced"
result macros [expr {[llength $macros] == 0}] "[llength $macros] macros [lrange $macros 0 4]"

# notch
result notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows in the notch"
result notch_cells [expr {[llength $cells_in_notch] == 0}] "[llength $cells_in_notch] cells in the notch [lrange $cells_in_notch 0 4]"
set wires_in_notch {}
set supply_shapes 0
set supply_too_high {}
set top_supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[in_notch $sbox]} {
        lappend wires_in_notch [$net getName]
      }
      if {[$sbox isVia]} {
        if {[$sbox getTechVia] ne "NULL"} {
          set layer [[$sbox getTechVia] getTopLayer]
        } else {
          set layer [[$sbox getBlockVia] getTopLayer]
        }
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$net getSigType] in {POWER GROUND}} {
        incr supply_shapes
        if {[$layer getRoutingLevel] > $top_supply_level || [$layer getRoutingLevel] == 0} {
          lappend supply_too_high "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[catch {in_notch [$wire getBBox]} inside]} {
      lappend wires_in_notch "[$net getName] (wire unreadable)"
    } elseif {$inside} {
      lappend wires_in_notch [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        lappend wires_in_notch [$bterm getName]
      }
    }
  }
}
set wires_in_notch [lsort -unique $wires_in_notch]
result notch_wires [expr {[llength $wires_in_notch] == 0}] "[llength $wires_in_notch] nets or pins in the notch [lrange $wires_in_notch 0 4]"

# TCM array and its spare
set macro [[ord::get_db] findMaster $tcm_macro]
set array_width [expr {$tcm_array * [$macro getWidth]}]
set array_height [expr {$tcm_array * [$macro getHeight]}]
lassign [free_notch $block] free_x free_y
set free_width [expr {[$die xMax] - $free_x}]
set free_height [expr {[$die yMax] - $free_y}]

# both sides together, in database units, against twice the stated spare
set unit [$block getDbUnitsPerMicron]
set halo_ok [expr {$free_width - $array_width >= round(2 * $tcm_halo_x * $unit) \
  && $free_height - $array_height >= round(2 * $tcm_halo_y * $unit)}]
result notch_halo $halo_ok \
  [format "free notch %.3f x %.3f um around %d x %d %s (%.2f x %.2f um) leaves %.3f um in x and %.3f um in y on each side, at least %.3f and %.3f" \
    [microns $free_width] [microns $free_height] $tcm_array $tcm_array $tcm_macro \
    [microns $array_width] [microns $array_height] \
    [expr {[microns [expr {$free_width - $array_width}]] / 2}] [expr {[microns [expr {$free_height - $array_height}]] / 2}] \
    $tcm_halo_x $tcm_halo_y]

# supply straps
if {$supply_shapes == 0} {
  result supply_layers 0 "no supply shapes in $def_file"
} else {
  result supply_layers [expr {[llength $supply_too_high] == 0}] \
    "[llength $supply_too_high] shapes above $top_supply_layer of $supply_shapes [lrange $supply_too_high 0 2]"
}

# supply pins of every cell
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins off their supply net [lrange $unconnected 0 3]"

# routing layers and spare reach in the flow settings
proc flow_settings {file settings} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*include\s+(.*\S)\s*$} $line -> path]} {
      set path [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "[file dirname $file]/"] $path]
      if {[string first {$(} $path] >= 0} {
        error "cannot follow include $path"
      }
      set settings [flow_settings $path $settings]
    } elseif {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|SPARE_REACH|SPARE_REGISTER_REACH)\s*(\??=)\s*(\S+)} $line -> key operator value]} {
      if {$operator eq "=" || ![dict exists $settings $key]} {
        dict set settings $key $value
      }
    }
  }
  return $settings
}

if {[catch {flow_settings $config_file {}} settings]} {
  result routing_layers 0 "cannot read $config_file: $settings"
} else {
  set top_signal_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  if {![dict exists $settings MIN_ROUTING_LAYER] || ![dict exists $settings MAX_ROUTING_LAYER]} {
    result routing_layers 0 "$config_file sets no MIN_ROUTING_LAYER and MAX_ROUTING_LAYER"
  } else {
    set low_layer [[ord::get_db_tech] findLayer [dict get $settings MIN_ROUTING_LAYER]]
    set high_layer [[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]]
    if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
      result routing_layers 0 "unknown layer in [dict values $settings]"
    } else {
      result routing_layers [expr {[$high_layer getRoutingLevel] <= $top_signal_level && [$low_layer getRoutingLevel] >= 1}] \
        "[$low_layer getName] to [$high_layer getName], allowed up to $top_signal_layer"
    }
  }
}

# pin edges
proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set groups {
  west {^(issue_|completion_|mul_)|^clk$|^rst_n$}
  notch_horizontal {^tcm_req_(valid|write|addr|wdata|be)}
  notch_vertical {^tcm_rsp_|^tcm_req_ready$}
  south {^scan_}
}
set misplaced {}
set west_pins {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {edge pattern} $groups {
    if {[regexp $pattern $name]} {
      set wanted $edge
    }
  }
  set found [pin_edge $bterm]
  if {$wanted eq "" || $found ne [list $wanted]} {
    lappend misplaced "$name on [expr {$found eq "" ? "no pin" : $found}]"
  }
  if {$wanted eq "west"} {
    lappend west_pins $bterm
  }
}
result pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"

# west order, north to south
set bands {mul {^mul_} clock {^(clk|rst_n)$} issue {^issue_} completion {^completion_}}
foreach {band pattern} $bands {
  set band_low($band) {}
  set band_high($band) {}
  foreach bterm $west_pins {
    if {[regexp $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
      set y [pin_y $bterm]
      if {$band_low($band) eq "" || $y < $band_low($band)} {
        set band_low($band) $y
      }
      if {$band_high($band) eq "" || $y > $band_high($band)} {
        set band_high($band) $y
      }
    }
  }
}
set order_ok 1
set previous ""
foreach {band pattern} $bands {
  if {$band_low($band) eq ""} {
    set order_ok 0
    continue
  }
  if {$previous ne "" && $band_high($band) >= $band_low($previous)} {
    set order_ok 0
  }
  set previous $band
}
result west_order $order_ok "mul_*, clk and rst_n, issue_*, completion_* from north to south"
set middle_tolerance [expr {[$die dy] / 20}]
set centred [expr {$band_low(clock) ne "" && $band_low(clock) >= $notch_y - $middle_tolerance && $band_high(clock) <= $notch_y + $middle_tolerance}]
result clock_reset_pins $centred [format "clk and rst_n within %.1f um of half height" [microns $middle_tolerance]]

# pins against the release table
proc compare_release {name what index ours release} {
  set differ {}
  dict for {pin fields} $ours {
    if {![dict exists $release $pin]} {
      continue
    }
    set value [lindex $fields $index]
    set expected [lindex [dict get $release $pin] $index]
    if {$value ne $expected} {
      lappend differ "$pin $value where the table has $expected"
    }
  }
  if {[llength $differ]} {
    result $name 0 "[llength $differ] of [dict size $ours] pins differ in $what from the release table: [lrange $differ 0 1]"
  } else {
    result $name 1 "[dict size $ours] pins, each with its $what of release 1.1"
  }
}

if {[catch {table_rows $pins_table {pin direction edge order layer shapes_um}} release_rows]} {
  result release_pins 0 "cannot read the release pin table: $release_rows"
} else {
  set release [dict create]
  foreach row $release_rows {
    dict set release [lindex $row 0] [lrange $row 1 end]
  }
  set ours [dict create]
  foreach row [pin_rows $block] {
    dict set ours [lindex $row 0] [lrange $row 1 end]
  }
  set extra [lmap pin [dict keys $ours] {if {[dict exists $release $pin]} continue; set pin}]
  set missing [lmap pin [dict keys $release] {if {[dict exists $ours $pin]} continue; set pin}]
  set detail "[dict size $ours] pins, [dict size $release] in [file tail $pins_table]"
  if {[llength $extra]} {
    append detail ", [llength $extra] not in the table [lrange $extra 0 2]"
  }
  if {[llength $missing]} {
    append detail ", [llength $missing] missing [lrange $missing 0 2]"
  }
  result release_pins [expr {![llength $extra] && ![llength $missing]}] $detail
  compare_release release_direction direction 0 $ours $release
  compare_release release_edge edge 1 $ours $release
  compare_release release_order "order along the edge" 2 $ours $release
  compare_release release_layer layer 3 $ours $release
  compare_release release_shapes shapes 4 $ours $release
}

# scan flops
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_flop $master]} {
    lappend scan_flops $inst
  } elseif {[regexp $plain_flop $master]} {
    lappend plain_flops [$inst getName]
  }
}
result scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

# chains
set lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set length 0
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [$object getName]"
      } elseif {$inverted} {
        lappend chain_faults "chain $chain reaches scan_out inverted"
      }
      break
    }
    set inst [$object getInst]
    if {![regexp $scan_flop [[$inst getMaster] getName]]} {
      lappend chain_faults "chain $chain passes [$inst getName]"
      break
    }
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] again"
      break
    }
    dict set visited [$inst getName] $chain
    incr length
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
      set output [$inst findITerm QN]
      set inverted [expr {!$inverted}]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$inst getName]"
      break
    }
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
  set spread -1
}
result scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "lengths [join $lengths {, }], $unchained scan flops outside the chains [lrange $chain_faults 0 2]"
result scan_balance [expr {$spread >= 0 && $spread <= 1}] "longest minus shortest chain: $spread flops"

# scan enable
set enable_faults 0
set example ""
foreach inst $scan_flops {
  set iterm [$inst findITerm $scan_enable_pin]
  set inverted 0
  set reached 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]]} {
      set reached [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && !$inverted}]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![is_repeater [[$driver getMaster] getName]]} {
      break
    }
    set inverted [expr {$inverted ^ [is_inverter [[$driver getMaster] getName]]}]
    set iterm ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
  if {!$reached} {
    incr enable_faults
    set example [$inst getName]
  }
}
result scan_enable [expr {$enable_faults == 0 && [llength $scan_flops] > 0}] \
  "$enable_faults scan flops not driven from scan_en through buffers $example"

# spare cells
set kit [expr {$level eq "vex_sg13g2" ? "sg13g2" : "asap7"}]
if {![info exists ::env(CHECK_NETLIST)]} {
  result spare_netlist 0 "CHECK_NETLIST is not set"
} elseif {[catch {dict get $settings SPARE_REACH} spare_reach] || [catch {dict get $settings SPARE_REGISTER_REACH} register_reach]} {
  result spare_reach 0 "$config_file sets no SPARE_REACH and SPARE_REGISTER_REACH"
} else {
  set netlist_file $::env(CHECK_NETLIST)
  source [file join [file dirname [info script]] spare_checks.tcl]
}

# equality with the reference level
proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc floorplan_records {block} {
  dict set records die [list [box_microns [$block getDieArea]]]
  dict set records core [list [box_microns [$block getCoreArea]]]

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [microns $x] [microns $y] [$row getOrient] [[$row getSite] getName] \
      [microns [$row getSpacing]] [$row getSiteCount] [$row getDirection]]
  }
  dict set records rows [lsort -real -index 1 [lsort -real -index 0 $rows]]

  set pins {}
  set supply_pins {}
  set along {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
      }
    }
    set shapes [lsort $shapes]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [list [$bterm getName] [$bterm getSigType] $shapes]
      continue
    }
    set edge [pin_edge $bterm]
    lappend pins [list [$bterm getName] $edge $shapes]
    if {[llength $shapes]} {
      lassign [lindex $shapes 0] layer x_low y_low x_high y_high
      set x [expr {($x_low + $x_high) / 2}]
      set y [expr {($y_low + $y_high) / 2}]
      switch $edge {
        west {
          set position [expr {-$y}]
        }
        notch_vertical {
          set position $y
        }
        default {
          set position $x
        }
      }
      dict lappend along $edge [list $position [$bterm getName]]
    }
  }
  dict set records pins [lsort -index 0 $pins]
  dict set records supply_pins [lsort -index 0 $supply_pins]
  set order {}
  foreach edge [lsort [dict keys $along]] {
    set index 0
    foreach entry [lsort -real -index 0 [dict get $along $edge]] {
      lappend order [list $edge [incr index] [lindex $entry 1]]
    }
  }
  dict set records pin_order $order

  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [list {*}[box_microns [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  dict set records blockages [lsort $blockages]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [list [[$box getTechLayer] getName] {*}[box_microns $box] \
      [$obstruction isSlotObstruction] [$obstruction isFillObstruction] [$obstruction isPushedDown] \
      [expr {[$obstruction hasMinSpacing] ? [microns [$obstruction getMinSpacing]] : "-"}] \
      [expr {[$obstruction hasEffectiveWidth] ? [microns [$obstruction getEffectiveWidth]] : "-"}]]
  }
  dict set records obstructions [lsort $obstructions]

  set die [$block getDieArea]
  lassign [free_notch $block] free_x free_y
  dict set records notch [list [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] \
    [microns [expr {([$die yMin] + [$die yMax]) / 2}]] [microns $free_x] [microns $free_y]]]
  return $records
}

proc compare {name what records reference_records} {
  global reference_level
  set ours [dict get $records $name]
  set theirs [dict get $reference_records $name]
  set extra {}
  foreach record $ours {
    if {$record ni $theirs} {
      lappend extra $record
    }
  }
  set missing {}
  foreach record $theirs {
    if {$record ni $ours} {
      lappend missing $record
    }
  }
  if {![llength $extra] && ![llength $missing]} {
    result same_$name 1 "$what equal to $reference_level, [llength $ours] compared"
  } else {
    result same_$name 0 "$what differ from $reference_level in [llength $extra] of [llength $ours]: [lrange $extra 0 1] where $reference_level has [lrange $missing 0 1]"
  }
}

if {$reference_block ne "NULL"} {
  set records [floorplan_records $block]
  set reference_records [floorplan_records $reference_block]
  compare die "die box" $records $reference_records
  compare core "core box" $records $reference_records
  compare rows "rows (origin, orientation, site, step, sites)" $records $reference_records
  compare pins "pins (edge, layer, shapes)" $records $reference_records
  compare pin_order "pin order along each edge" $records $reference_records
  if {![llength [dict get $records supply_pins]] && ![llength [dict get $reference_records supply_pins]]} {
    report same_supply_pins "neither DEF holds supply pins"
  } else {
    compare supply_pins "supply pins (shapes)" $records $reference_records
  }
  compare blockages "placement blockages" $records $reference_records
  compare obstructions "routing obstructions" $records $reference_records
  compare notch "notch (die centre and free corner)" $records $reference_records
}

finish
