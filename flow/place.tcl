# The flow's own global placement starts every cell at the centre. This hook starts
# each unit in its guide box instead and places again from there. The guides are soft:
# the placer is free to move every cell.

# Guide boxes in fractions of the outline, each for the cells whose names match. The
# first match wins, so the ALUs' operand registers go with the ALUs, not the sequencer.
# Names read from the netlist keep the backslash before a bracket.
# Boxes anchored at the corner keep their distance from the inner corner in units of
# the height, so that the datapath stays as compact in the wide IHP outline as in the
# square ASAP7 one. A square outline takes every box as written.
set guides {
  alu0         {(^|[./])u_alu0[./]|u_sequencer[./]g_slot\\?\[0\\?\][./](operand|ex)_}  corner {0.50 0.25 0.75 0.50}
  alu1         {(^|[./])u_alu1[./]|u_sequencer[./]g_slot\\?\[1\\?\][./](operand|ex)_}  corner {0.50 0.00 0.75 0.25}
  bank0        {(^|[./])u_bank0[./]}         corner {0.17 0.25 0.33 0.50}
  bank1        {(^|[./])u_bank1[./]}         corner {0.33 0.25 0.50 0.50}
  bank2        {(^|[./])u_bank2[./]}         corner {0.17 0.00 0.33 0.25}
  bank3        {(^|[./])u_bank3[./]}         corner {0.33 0.00 0.50 0.25}
  memory       {(^|[./])u_memory[./]}        corner {0.42 0.40 0.58 0.50}
  issue_buffer {(^|[./])u_issue_buffer[./]}  edge   {0.00 0.38 0.17 0.50}
  decode       {(^|[./])u_decode[./]}        edge   {0.00 0.25 0.17 0.38}
  sequencer    {(^|[./])u_sequencer[./]}     edge   {0.00 0.12 0.17 0.25}
  tracker      {(^|[./])u_tracker[./]}       edge   {0.00 0.00 0.17 0.12}
  accumulator  {(^|[./])u_mul[./].*accumulator} edge {0.00 0.50 0.50 0.60}
  slice0       {(^|[./])u_mul[./](u_slice0|g_lane\\?\[0\\?\])[./]}  edge  {0.00 0.60 0.25 1.00}
  slice1       {(^|[./])u_mul[./](g_second|g_lane\\?\[1\\?\])[./]}  edge  {0.25 0.60 0.50 1.00}
  multiplier   {(^|[./])u_mul[./]}           edge   {0.00 0.60 0.50 1.00}
}

set block [ord::get_db_block]

# With two slices, slice 0 takes the west half of the multiplier's quarter, beside the
# mul_* pins whose requests it serves, and slice 1 the east half, nearer the banks and
# slot 1. One slice keeps the whole quarter.
set second_slice 0
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])u_mul[./]g_second[./]} [$inst getName]]} {
    set second_slice 1
    break
  }
}
if {!$second_slice} {
  set kept {}
  foreach {unit pattern anchor box} $guides {
    if {$unit ni {slice0 slice1}} {
      lappend kept $unit $pattern $anchor $box
    }
  }
  set guides $kept
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set keep_x [expr {$width / 2 - ([$die xMax] - [$core xMax])}]
set keep_y [expr {$height / 2 - ([$die yMax] - [$core yMax])}]

# Clamp a point into the L core, out of the notch.
proc into_core {x y} {
  upvar core core keep_x keep_x keep_y keep_y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  if {$x > $keep_x && $y > $keep_y} {
    if {$x - $keep_x < $y - $keep_y} {
      set x $keep_x
    } else {
      set y $keep_y
    }
  }
  list $x $y
}

# units by name, every movable cell unplaced
set owned {}
set free {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
  $inst setPlacementStatus NONE
  set name [$inst getName]
  set owner ""
  foreach {unit pattern anchor box} $guides {
    if {[regexp $pattern $name]} {
      set owner $unit
      break
    }
  }
  if {$owner eq ""} {
    lappend free $inst
  } else {
    dict lappend owned $owner $inst
  }
}

# seeds in the boxes
expr {srand(1)}
set squeeze [expr {double($height) / $width}]
foreach {unit pattern anchor box} $guides {
  # A flat netlist names only registers, so a unit of pure logic may have no cell here
  # and is left to follow its neighbours.
  if {![dict exists $owned $unit]} {
    puts "guide $unit: no cell carries the name"
    continue
  }
  lassign $box left bottom right top
  if {$anchor eq "corner"} {
    set left [expr {0.5 + ($left - 0.5) * $squeeze}]
    set right [expr {0.5 + ($right - 0.5) * $squeeze}]
  }
  foreach inst [dict get $owned $unit] {
    set x [expr {int(($left + rand() * ($right - $left)) * $width)}]
    set y [expr {int(($bottom + rand() * ($top - $bottom)) * $height)}]
    $inst setLocation {*}[into_core $x $y]
    $inst setPlacementStatus PLACED
  }
  puts [format "guide %-12s %6d cells" $unit [llength [dict get $owned $unit]]]
}

# Other cells start at the mean of their placed neighbours.
for {set pass 0} {$pass < 4 && [llength $free]} {incr pass} {
  set waiting {}
  foreach inst $free {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation {*}[into_core [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      $inst setPlacementStatus PLACED
    } else {
      lappend waiting $inst
    }
  }
  set free $waiting
}
foreach inst $free {
  $inst setLocation {*}[into_core [expr {$width / 4}] [expr {$height / 4}]]
  $inst setPlacementStatus PLACED
}

global_placement -skip_initial_place -timing_driven -routability_driven \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) \
  -max_phi_coef $::env(MAX_PLACE_STEP_COEF) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
estimate_parasitics -placement

# Each spare register group moves to the middle of its unit's named cells, ahead of the
# scan stitch, and the detailed placement legalizes it there.
source [file join [file dirname [info script]] spare_cells.tcl]
set units [spare_units]
set register_groups {}
set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [spare_group $name] kind owner
  if {$kind eq "register"} {
    dict lappend register_groups $owner $inst
    continue
  }
  if {$kind ne ""} continue
  dict for {unit pattern} $units {
    if {[regexp $pattern $name]} {
      dict lappend unit_cells $unit $inst
      break
    }
  }
}
dict for {unit group} $register_groups {
  if {![dict exists $unit_cells $unit]} {
    error "spare register group of $unit: no cell of the unit carries its name"
  }
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $unit_cells $unit] {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [dict get $unit_cells $unit]]
  lassign [into_core [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  foreach inst $group {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  puts [format "spare register group of %-10s %d cells to the middle of %d unit cells, %.1f %.1f um" $unit \
    [llength $group] $count [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

source [file join [file dirname [info script]] scan stitch.tcl]

# The repair steps after this one merge tie cells and rebuild those with many loads, so the
# logic groups and every tie pair are held as dont_touch again from here on. The register
# groups' flops and gates stay free, since the tree builder stops on a dont_touch sink.
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex [spare_group $name] 0] eq "logic" || [tie_pair_cell $name]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spare marks: $held logic group and tie pair cells dont_touch again"
