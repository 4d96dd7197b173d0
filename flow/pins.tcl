set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]

# Ports of the named buses and bits, in the order given, bits ascending.
proc ports {bases} {
  set names {}
  foreach base $bases {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || ([regexp {^(.*)\[[0-9]+\]$} $name -> stem] && $stem eq $base)} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "no port is named $base"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track positions of a layer between two coordinates, in database units.
proc tracks {layer low high} {
  set layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set found {}
  foreach position $all {
    if {$position >= min($low, $high) && $position <= max($low, $high)} {
      lappend found $position
    }
  }
  if {$low > $high} {
    set found [lreverse $found]
  }
  return $found
}

# Pick count tracks spread evenly over the list.
proc spread {tracks count} {
  set last [expr {[llength $tracks] - 1}]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on [llength $tracks] tracks"
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    set step [expr {$count > 1 ? double($last) / ($count - 1) : 0}]
    lappend picked [lindex $tracks [expr {int(round($index * $step))}]]
  }
  return $picked
}

# Take every fourth track from the start of the list.
proc packed {tracks count} {
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {4 * $index}]]
    if {$track eq ""} {
      error "$count pins do not fit at four tracks a pin"
    }
    lappend picked $track
  }
  return $picked
}

# Pin length: enough for the layer's least area and at least two pitches.
proc pin_length {layer} {
  set layer [[ord::get_db_tech] findLayer $layer]
  set grid [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]
  set length [expr {max(double([$layer getArea]) / [$layer getWidth], 2 * [$layer getPitch])}]
  expr {int(ceil($length / $grid)) * $grid}
}

# Place pins on tracks against an edge of the L. The edge is the line x = edge for a
# horizontal layer and y = edge for a vertical one, and the pin reaches into the block
# on the side given (1 towards larger coordinates, -1 towards smaller).
proc place_on_edge {names layer positions edge side} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [[[ord::get_db_tech] findLayer $layer] getWidth]
  set length [pin_length $layer]
  set depth [expr {$edge + $side * $length / 2}]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  foreach name $names position $positions {
    if {$horizontal} {
      set location [list [expr {double($depth) / $unit}] [expr {double($position) / $unit}]]
      set size [list [expr {double($length) / $unit}] [expr {double($wire) / $unit}]]
    } else {
      set location [list [expr {double($position) / $unit}] [expr {double($depth) / $unit}]]
      set size [list [expr {double($wire) / $unit}] [expr {double($length) / $unit}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# pin layers, a horizontal one for vertical edges and a vertical one for horizontal edges
lassign [dict get {asap7 {M4 M5} ihp-sg13g2 {Metal3 Metal2}} $::env(PLATFORM)] across along
set inset [expr {[$core yMin] - [$die yMin]}]
set middle [expr {$height / 2}]

# west edge, north half: scalar multiply
set names [ports {mul_valid mul_ready mul_op mul_a mul_b mul_result_valid mul_result}]
set lanes [tracks $across [expr {$height - $inset}] [expr {$middle + $inset}]]
place_on_edge $names $across [spread $lanes [llength $names]] 0 1

# clock and reset at half the height
set lanes [tracks $across [expr {$middle - $inset}] [expr {$middle + $inset}]]
set centre [expr {[llength $lanes] / 2}]
place_on_edge {clk rst_n} $across [lrange $lanes $centre [expr {$centre + 1}]] 0 1

# west edge, south half: issue, then completion
set names [ports {issue_valid issue_ready issue_op issue_scalar completion_valid completion_data}]
set lanes [tracks $across [expr {$middle - $inset}] $inset]
place_on_edge $names $across [spread $lanes [llength $names]] 0 1

# TCM requests on the horizontal edge of the notch, responses and tcm_req_ready on its
# vertical edge, each packed from the inner corner
set names [ports {tcm_req_valid tcm_req_write tcm_req_addr tcm_req_wdata tcm_req_be}]
set lanes [tracks $along [expr {$width / 2 + $inset}] $width]
place_on_edge $names $along [packed $lanes [llength $names]] $middle -1

set names [ports {tcm_req_ready tcm_rsp_valid tcm_rsp_data}]
set lanes [tracks $across [expr {$middle + $inset}] $height]
place_on_edge $names $across [packed $lanes [llength $names]] [expr {$width / 2}] -1

# south edge: scan chains side by side, scan_en in the middle
set names {}
foreach chain [lrange [ports {scan_in}] 0 3] {
  lappend names $chain [string map {scan_in scan_out} $chain]
}
lappend names scan_en
foreach chain [lrange [ports {scan_in}] 4 end] {
  lappend names $chain [string map {scan_in scan_out} $chain]
}
set lanes [tracks $along $inset [expr {$width - $inset}]]
place_on_edge $names $along [spread $lanes [llength $names]] 0 1

# Every port has a pin, and every pin touches an edge of the L: the outer edges, or
# the two edges of the notch, which lie inside the die's box.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "port [$bterm getName] has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set outer [expr {$x0 == 0 || $y0 == 0 || ($y1 == $height && $x1 <= $width / 2) || ($x1 == $width && $y1 <= $height / 2)}]
      set inner [expr {($y1 == $height / 2 && $x0 >= $width / 2) || ($x1 == $width / 2 && $y0 >= $height / 2)}]
      if {!$outer && !$inner} {
        error "pin of [$bterm getName] at ($x0 $y0 $x1 $y1) is off the edge of the L"
      }
    }
  }
}
