set stem $::env(VIEWS_DIR)/$::env(DESIGN_NICKNAME)
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]

# netlist without the cells that have no signal pin (taps and fill)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $stem.v

write_abstract_lef -bloat_occupied_layers $stem.lef

# The abstract blocks each layer over the whole die. The notch is left to the chip's
# SRAM, so every obstruction is cut back to the L, and where the technology has an
# OVERLAP layer the L is drawn there as the block's outline.
proc l_shape {x0 y0 x1 y1 width height} {
  set rects {}
  foreach {left bottom right top} [list 0 0 $width [expr {$height / 2}] 0 [expr {$height / 2}] [expr {$width / 2}] $height] {
    set cut [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
    lassign $cut a b c d
    if {$a < $c && $b < $d} {
      lappend rects $cut
    }
  }
  return $rects
}

# Layers above the supply pins are left to the chip. The abstract counts them as in use
# only because the notch obstructions reach them, so their obstructions are dropped.
set top_level 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

set channel [open $stem.lef]
set lines [split [read $channel] \n]
close $channel
set out {}
set in_obs 0
set obs_rects 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    if {[$tech findLayer OVERLAP] ne "NULL"} {
      lappend out "    LAYER OVERLAP ;"
      foreach rect [l_shape 0 0 $width $height $width $height] {
        lappend out "     RECT  [join $rect { }] ;"
      }
    }
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> name]} {
    set skip [expr {[[$tech findLayer $name] getRoutingLevel] > $top_level}]
    if {$skip} continue
  } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$skip} continue
    foreach rect [l_shape $x0 $y0 $x1 $y1 $width $height] {
      lappend out "${indent}RECT  [join $rect { }] ;"
      incr obs_rects
    }
    continue
  } elseif {$in_obs} {
    error "views: unexpected line in the abstract's obstructions: $line"
  }
  lappend out $line
}
if {!$obs_rects} {
  error "views: the abstract $stem.lef has no obstruction"
}
set channel [open $stem.lef w]
puts -nonewline $channel [join $out \n]
close $channel
puts "views: $stem.v without [llength $physical] physical cells ([join $physical {, }]), $stem.lef with $obs_rects obstructions on the L"
