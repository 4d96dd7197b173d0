# Feed points of the static drop check, where the chip's grid meets the block's top
# straps, printed as the [power] sources of the sign-off configuration.
#
# FEED_MODE=crossings: the chip continues both top layers at the block's own pitch, so
# every crossing of a net's straps on FEED_LOWER and FEED_UPPER is a point (ASAP7).
# FEED_MODE=chip_straps: the chip's straps run across the block's straps on FEED_UPPER at
# FEED_PITCH, at FEED_OFFSET_VDD and FEED_OFFSET_VSS, and meet them away from their ends
# by FEED_END_GAP (IHP).

foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(FEED_MODE)
set out [open $::env(FEED_OUT) w]

proc straps {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "feed points: net $net has no strap on $layer"
  }
  return $boxes
}

foreach net {VDD VSS} {
  set points {}
  if {$mode eq "crossings"} {
    foreach lower [straps $net $::env(FEED_LOWER)] {
      lassign $lower lx0 ly0 lx1 ly1
      foreach upper [straps $net $::env(FEED_UPPER)] {
        lassign $upper ux0 uy0 ux1 uy1
        set x0 [expr {max($lx0, $ux0)}]
        set x1 [expr {min($lx1, $ux1)}]
        set y0 [expr {max($ly0, $uy0)}]
        set y1 [expr {min($ly1, $uy1)}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend points [list [expr {($x0 + $x1) / 2 / $unit}] [expr {($y0 + $y1) / 2 / $unit}]]
        }
      }
    }
  } elseif {$mode eq "chip_straps"} {
    set pitch $::env(FEED_PITCH)
    set offset $::env(FEED_OFFSET_$net)
    set gap $::env(FEED_END_GAP)
    foreach strap [straps $net $::env(FEED_UPPER)] {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2 / $unit}]
      for {set y $offset} {$y < [[$block getDieArea] yMax] / $unit} {set y [expr {$y + $pitch}]} {
        if {$y >= $y0 / $unit + $gap && $y <= $y1 / $unit - $gap} {
          lappend points [list $x $y]
        }
      }
    }
  } else {
    error "feed points: unknown FEED_MODE $mode"
  }
  if {![llength $points]} {
    error "feed points: no point found for $net"
  }
  set layer $::env(FEED_UPPER)
  set entries [lmap point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    format {["%s", %.3f, %.3f]} $layer {*}$point
  }]
  puts $out "sources.$net = \[[join $entries {, }]\]"
  puts "feed points: [llength $points] for $net"
}
close $out
