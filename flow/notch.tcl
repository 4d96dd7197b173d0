source [file join [file dirname [info script]] cell_area.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]

# the notch and its margin, in database units
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set keep_x [expr {$notch_x - ([$die xMax] - [$core xMax])}]
set keep_y [expr {$notch_y - ([$die yMax] - [$core yMax])}]

# cut the rows
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y} continue
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set pitch [$row getSpacing]
  set sites [expr {($keep_x - $origin_x) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $pitch
}

# keep cells and wires out
create_blockage -region [list [expr {double($keep_x) / $unit}] [expr {double($keep_y) / $unit}] $width $height]

# The obstructions stand one spacing inside the notch, so that a wire or pin can reach
# the notch edge and none can cross it. The router takes an obstruction as wide metal,
# which on ASAP7's M4 to M7 needs three times the least spacing.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set spacing [$layer getSpacing [expr {[$die xMax] / 2}] 0]
  set notch [list [expr {double($notch_x + $spacing) / $unit}] [expr {double($notch_y + $spacing) / $unit}] $width $height]
  create_obstruction -region $notch -layer [$layer getName]
}

# utilization of the L
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $unit / $unit}]
}
lassign [scan_counted_area $block] cell_area flops
puts [format "L core %.1f um2 in rows, cells %.1f um2 with %d flops at scan twin area, utilization %.1f%%" \
  $row_area $cell_area $flops [expr {100.0 * $cell_area / $row_area}]]
