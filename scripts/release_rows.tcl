# edge of a pin's shapes on the L
proc pin_edge {bterm} {
  set die [[$bterm getBlock] getDieArea]
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        lappend edges west
      } elseif {[$box yMin] == [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        lappend edges notch_horizontal
      } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
        lappend edges notch_vertical
      } else {
        lappend edges other
      }
    }
  }
  return [lsort -unique $edges]
}

# One row a pin: name, direction, edge, order along the edge, layers and shapes in um.
# West pins count from the north, south pins from the west and notch pins from the inner
# corner outwards. Supply pins have neither edge nor order.
proc pin_rows {block} {
  set unit [$block getDbUnitsPerMicron]
  set digits [expr {int(ceil(log10($unit)))}]
  set edge_rank {west 0 south 1 notch_horizontal 2 notch_vertical 3}

  set pins {}
  set along {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach index {4 3 2 1} {
      set boxes [lsort -integer -index $index $boxes]
    }
    set boxes [lsort -dictionary -index 0 $boxes]

    set layers {}
    set shapes {}
    foreach box $boxes {
      lappend layers [lindex $box 0]
      set corners [lmap value [lrange $box 1 end] {format "%.*f" $digits [expr {double($value) / $unit}]}]
      lappend shapes "[lindex $box 0] [join $corners { }]"
    }
    set layers [expr {[llength $layers] ? [join [lsort -unique -dictionary $layers] ,] : "-"}]
    set shapes [expr {[llength $shapes] ? [join $shapes {; }] : "-"}]

    if {[$bterm getSigType] in {POWER GROUND}} {
      set edge -
    } else {
      set edge [join [pin_edge $bterm] ,]
      if {$edge eq ""} {
        set edge none
      }
    }
    dict set pins $name [list [string tolower [$bterm getIoType]] $edge $layers $shapes]

    if {$edge ni {- none}} {
      lassign [lindex $boxes 0] layer x_low y_low x_high y_high
      switch $edge {
        west {
          set position [expr {-($y_low + $y_high)}]
        }
        notch_vertical {
          set position [expr {$y_low + $y_high}]
        }
        default {
          set position [expr {$x_low + $x_high}]
        }
      }
      dict lappend along $edge [list $position $name]
    }
  }

  set order {}
  dict for {edge entries} $along {
    set index 0
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $entries]] {
      dict set order [lindex $entry 1] [incr index]
    }
  }

  set rows {}
  dict for {name fields} $pins {
    lassign $fields direction edge layers shapes
    set index [expr {[dict exists $order $name] ? [dict get $order $name] : "-"}]
    set rank [expr {[dict exists $edge_rank $edge] ? [dict get $edge_rank $edge] : ($edge eq "-" ? 5 : 4)}]
    lappend rows [list $rank [expr {$index eq "-" ? 0 : $index}] $name $direction $edge $index $layers $shapes]
  }
  set rows [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]]
  lmap row $rows {lrange $row 2 end}
}

# Rows of one macro of a LEF abstract: its size and origin, one row a pin and layer with the
# pin's direction and rectangles, and one row an obstruction layer, all in um. Antenna
# figures follow the routing inside the block and are left out. Any other statement that is
# not read here stops the script, so that no shape goes uncompared.
proc abstract_rows {path macro} {
  if {![file isfile $path]} {
    error "abstract rows: $path is missing"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set unit ""
  set inside 0
  set closed 0
  set size ""
  set origin {0 0}
  set owner ""
  set layer ""
  set directions {}
  set shapes {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] eq ";"} {
      set words [lrange $words 0 end-1]
    }
    if {!$inside} {
      if {[lrange $words 0 1] eq {DATABASE MICRONS}} {
        set unit [lindex $words 2]
      } elseif {$words eq [list MACRO $macro]} {
        set inside 1
      }
      continue
    }
    switch -glob -- [lindex $words 0] {
      "" - CLASS - FOREIGN - SYMMETRY - SITE - USE - SHAPE - PORT - ANTENNA* {}
      SIZE {
        if {[llength $words] != 4 || [lindex $words 2] ne "BY"} {
          error "abstract rows: unparsed line in $path: $line"
        }
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      ORIGIN {
        set origin [lrange $words 1 2]
      }
      PIN {
        set owner [list pin [lindex $words 1]]
        dict set directions [lindex $words 1] -
      }
      DIRECTION {
        dict set directions [lindex $owner 1] [string tolower [lindex $words 1]]
      }
      OBS {
        set owner obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {[llength $words] != 5 || $owner eq "" || $layer eq ""} {
          error "abstract rows: unparsed line in $path: $line"
        }
        dict lappend shapes [list {*}$owner $layer] [lrange $words 1 4]
      }
      END {
        if {[lindex $words 1] eq $macro} {
          set closed 1
          break
        }
        if {[llength $words] == 2 || $owner eq "obs"} {
          set owner ""
          set layer ""
        }
      }
      default {
        error "abstract rows: unparsed line in $path: $line"
      }
    }
  }
  if {!$closed || $size eq "" || $unit eq ""} {
    error "abstract rows: no complete macro $macro with its size and units in $path"
  }

  set digits [expr {int(ceil(log10($unit)))}]
  set rows [list \
    [list size $macro - - [join [lmap value $size {format %.*f $digits $value}] { }]] \
    [list origin $macro - - [join [lmap value $origin {format %.*f $digits $value}] { }]]]
  set pins {}
  set obstructions {}
  dict for {key rectangles} $shapes {
    set rectangles [lmap rectangle $rectangles {lmap value $rectangle {format %.*f $digits $value}}]
    foreach index {3 2 1 0} {
      set rectangles [lsort -real -index $index $rectangles]
    }
    set text [join [lmap rectangle $rectangles {join $rectangle { }}] {; }]
    if {[lindex $key 0] eq "pin"} {
      lassign $key kind name layer
      lappend pins [list pin $name [dict get $directions $name] $layer $text]
    } else {
      lappend obstructions [list obs - - [lindex $key 1] $text]
    }
  }
  dict for {name direction} $directions {
    if {![llength [lsearch -exact -index 1 $pins $name]]} {
      lappend pins [list pin $name $direction - -]
    }
  }
  lappend rows {*}[lsort -dictionary -index 1 [lsort -dictionary -index 3 $pins]]
  lappend rows {*}[lsort -dictionary -index 3 $obstructions]
  return $rows
}

# Rows of a table written by pin_table.tcl or abstract_table.tcl, after its comment lines
# and its column line, which must be the one given.
proc table_rows {path columns} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set header 0
  set rows {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {!$header} {
      if {$fields ne $columns} {
        error "$path: the column line is not [join $columns { }]"
      }
      set header 1
    } elseif {[llength $fields] != [llength $columns]} {
      error "$path: unparsed line: $line"
    } else {
      lappend rows $fields
    }
  }
  if {![llength $rows]} {
    error "$path holds no rows"
  }
  return $rows
}
