source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keep_x [expr {[$die xMax] / 2 - ([$die xMax] - [$core xMax])}]
set keep_y [expr {[$die yMax] / 2 - ([$die yMax] - [$core yMax])}]

# logic groups by index
set groups [dict create]
foreach inst [$block getInsts] {
  lassign [spare_group [$inst getName]] kind index
  if {$kind eq "logic"} {
    dict lappend groups $index $inst
  }
}
if {![dict size $groups]} {
  error "spare grid: no logic group in the netlist"
}

# rows, bottom up
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set site [[lindex $rows 0 3] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Each group is a block of three rows, its widest cells first, each into the row that is
# shortest so far. Every group has the same cells, so the first one sets the layout.
set rows_per_group 3
proc group_role {name} {
  regsub {^u_spares\.logic_group\\?\[[0-9]+\\?\]\.} $name {} role
  return $role
}
set cells {}
foreach inst [dict get $groups [lindex [lsort -integer [dict keys $groups]] 0]] {
  lappend cells [list [group_role [$inst getName]] [[$inst getMaster] getWidth]]
}
set lanes [lrepeat $rows_per_group {}]
set lane_widths [lrepeat $rows_per_group 0]
foreach cell [lsort -integer -decreasing -index 1 [lsort -index 0 $cells]] {
  set shortest 0
  for {set lane 1} {$lane < $rows_per_group} {incr lane} {
    if {[lindex $lane_widths $lane] < [lindex $lane_widths $shortest]} {
      set shortest $lane
    }
  }
  lset lanes $shortest end+1 [lindex $cell 0]
  lset lane_widths $shortest [expr {[lindex $lane_widths $shortest] + [lindex $cell 1]}]
}
set block_width [tcl::mathfunc::max {*}$lane_widths]
set block_height [expr {$rows_per_group * $row_height}]

# The reach counts from a register to the farthest cell of its nearest group, so the
# group's own half width and height come off it. Block centres keep one row height
# clear of the core edges, the notch keep-out and the row ends.
set reach [expr {$::env(SPARE_REACH) * $unit}]
set margin [expr {($block_width + $block_height) / 2.0}]
set inset_x [expr {$block_width / 2.0 + $row_height}]
set inset_y [expr {$block_height / 2.0 + $row_height}]
set left [expr {[$core xMin] + $inset_x}]
set right [expr {[$core xMax] - $inset_x}]
set bottom [expr {[$core yMin] + $inset_y}]
set top [expr {[$core yMax] - $inset_y}]
set inner_x [expr {$keep_x - $inset_x}]
set inner_y [expr {$keep_y - $inset_y}]

# A checkerboard lattice with column pitch sx and row pitch sy leaves no point farther
# than (sx + sy) / 2 from a lattice point. The outer rows and columns stand on the inset
# lines, so an edge register is up to the inset farther. Even counts put a point in every
# corner. Points in the notch move onto its nearer inner edge, and those deeper than a
# pitch are left out, since their neighbours reach the edge.
set radius [expr {$reach - $margin - max($inset_x, $inset_y)}]
proc lattice {left bottom right top inner_x inner_y columns rows} {
  set pitch_x [expr {($right - $left) / $columns}]
  set pitch_y [expr {($top - $bottom) / $rows}]
  set points {}
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j [expr {$i % 2}]} {$j <= $rows} {incr j 2} {
      set x [expr {$left + $i * $pitch_x}]
      set y [expr {$bottom + $j * $pitch_y}]
      if {$x > $inner_x && $y > $inner_y} {
        if {min($x - $inner_x, $y - $inner_y) >= min($pitch_x, $pitch_y)} continue
        if {$x - $inner_x < $y - $inner_y} {
          set x $inner_x
        } else {
          set y $inner_y
        }
      }
      lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
  lsort -unique $points
}

set best {}
for {set columns 2} {($right - $left) / $columns >= $radius / 4.0} {incr columns 2} {
  set pitch_x [expr {($right - $left) / $columns}]
  if {$pitch_x >= 2 * $radius} continue
  set rows_needed [expr {int(ceil(($top - $bottom) / (2 * $radius - $pitch_x)))}]
  set grid_rows [expr {$rows_needed + $rows_needed % 2}]
  set points [lattice $left $bottom $right $top $inner_x $inner_y $columns $grid_rows]
  if {![llength $best] || [llength $points] < [llength [lindex $best 0]]} {
    set best [list $points $columns $grid_rows]
  }
}
lassign $best points columns grid_rows
puts [format "spare grid: %d points, %d by %d lattice at %.2f x %.2f um" [llength $points] $columns $grid_rows \
  [expr {($right - $left) / $columns / $unit}] [expr {($top - $bottom) / $grid_rows / $unit}]]

if {[llength $points] != [dict size $groups]} {
  error "spare grid: the grid has [llength $points] points and the netlist [dict size $groups] logic groups;\
    LOGIC_GROUPS in vex_spares.sv must be [llength $points]"
}

# The tap step of some kits puts taps in columns at a fixed pitch from each row's start,
# and skips a tap that would overlap a fixed cell. Blocks stand one site clear of them.
set tap_columns {}
if {[info exists ::env(SPARE_TAP_DISTANCE)]} {
  set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
  set distance [expr {$::env(SPARE_TAP_DISTANCE) * $unit}]
  set row_start [lindex $rows 0 1]
  foreach pitch [list [expr {$tap_width * int(2 * $distance / $tap_width) / 2}] [expr {$tap_width * int($distance / $tap_width)}]] {
    for {set x [expr {$row_start + $pitch}]} {$x < [$core xMax]} {incr x $pitch} {
      lappend tap_columns [list [expr {$x - $site_width}] [expr {$x + $tap_width + $site_width}]]
    }
  }
}

# groups in index order onto the points from west to east, each column from south to north
set report {}
set centres {}
foreach index [lsort -integer [dict keys $groups]] point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y
  set roles {}
  foreach inst [dict get $groups $index] {
    dict set roles [group_role [$inst getName]] $inst
  }

  set first_row -1
  set gap inf
  for {set row 0} {$row + $rows_per_group <= [llength $rows]} {incr row} {
    set offset [expr {abs([lindex $rows $row 0] + $block_height / 2.0 - $y)}]
    if {$offset < $gap} {
      set first_row $row
      set gap $offset
    }
  }
  set row_start [lindex $rows $first_row 1]
  set block_x [expr {$row_start + round(($x - $block_width / 2.0 - $row_start) / $site_width) * $site_width}]
  foreach column $tap_columns {
    lassign $column low high
    if {$block_x < $high && $block_x + $block_width > $low} {
      set to_left [expr {$low - $block_width}]
      set to_left [expr {$row_start + (($to_left - $row_start) / $site_width) * $site_width}]
      set to_right [expr {$row_start + (($high - $row_start + $site_width - 1) / $site_width) * $site_width}]
      set block_x [expr {$block_x - $to_left < $to_right - $block_x ? $to_left : $to_right}]
    }
  }

  set count 0
  set lane_row $first_row
  foreach lane $lanes {
    lassign [lindex $rows $lane_row] row_y row_left row_right row
    set cell_x $block_x
    foreach role $lane {
      if {![dict exists $roles $role]} {
        error "spare grid: logic group $index has no cell $role"
      }
      set inst [dict get $roles $role]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
      incr count
    }
    if {$block_x < $row_left || $cell_x > $row_right} {
      error "spare grid: logic group $index leaves row [$row getName]"
    }
    incr lane_row
  }
  if {$count != [dict size $roles]} {
    error "spare grid: logic group $index holds [dict size $roles] cells, the first group [llength $cells]"
  }
  lappend centres [list [expr {$block_x + $block_width / 2.0}] [expr {[lindex $rows $first_row 0] + $block_height / 2.0}]]
  lappend report [format "logic_group\[%d\] %.3f %.3f" $index [expr {double($block_x) / $unit}] \
    [expr {double([lindex $rows $first_row 0]) / $unit}]]
}
puts [format "spare grid: %d logic groups of %d cells fixed, each a block of %.3f x %.3f um" \
  [dict size $groups] [llength $cells] [expr {double($block_width) / $unit}] [expr {double($block_height) / $unit}]]
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/spare_grid.txt w]
  puts $file [join $report \n]
  close $file
}

# coverage of the L by the placed blocks, sampled at a twenty-fifth of the reach
set step [expr {$reach / 25.0}]
set worst 0
for {set y [$core yMin]} {$y <= [$core yMax]} {set y [expr {$y + $step}]} {
  set x_end [expr {$y > $keep_y ? $keep_x : [$core xMax]}]
  for {set x [$core xMin]} {$x <= $x_end} {set x [expr {$x + $step}]} {
    set nearest inf
    foreach point $centres {
      lassign $point point_x point_y
      set nearest [expr {min($nearest, abs($x - $point_x) + abs($y - $point_y))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
set limit [expr {$reach - $margin}]
puts [format "spare grid: every sample of the L within %.2f um of a block centre, at most %.2f" \
  [expr {$worst / $unit}] [expr {$limit / $unit}]]
if {$worst > $limit} {
  error "spare grid: a sample of the L lies [expr {$worst / $unit}] um from the nearest block centre"
}
# The marks of the floorplan step's hook come off now, because the power grid, the scan
# swap and the tree stop on or skip a dont_touch cell.
unset_dont_touch [spare_kept_cells]

source [file join [file dirname [info script]] scan swap.tcl]
