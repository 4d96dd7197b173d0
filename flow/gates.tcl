# Each integrated clock gate is moved to the middle of the registers it clocks, so that
# the tree below it stays short and the tree builder can balance it against the others.
# Legalization then finds it a free site nearby.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set keep_x [expr {[$die xMax] / 2 - ([$die xMax] - [$core xMax])}]
set keep_y [expr {[$die yMax] / 2 - ([$die yMax] - [$core yMax])}]

set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx|^sg13g2_slgcp} [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue

  # middle of the registers behind the gate
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      set box [[$load getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} continue

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$sum_x / $count - $width / 2}]
  set y [expr {$sum_y / $count - $height / 2}]

  # clamp into the L, clear of the notch
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  if {$x + $width > $keep_x && $y + $height > $keep_y} {
    if {$x + $width - $keep_x < $y + $height - $keep_y} {
      set x [expr {$keep_x - $width}]
    } else {
      set y [expr {$keep_y - $height}]
    }
  }

  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "clock gates: %d moved beside their registers, %.0f um in all" \
  $moved [expr {$distance / [$block getDbUnitsPerMicron]}]]

detailed_placement
