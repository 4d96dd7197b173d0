source [file join [file dirname [info script]] release_rows.tcl]

set level $::env(DESIGN_NICKNAME)
set top $::env(DESIGN_NAME)
set views $::env(CHECK_VIEWS)
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$level.lef"}]
set corners $::env(CHECK_CORNERS)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc lookup {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc slurp {path} {
  if {![file isfile $path]} {
    error "views check: $path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ports of the netlist, one entry a bit
set netlist [slurp $views/$level.v]
if {![regexp -indices "(?:^|\n)module $top \\(\[^;\]*\\);\n" $netlist header]} {
  error "views check: no module $top in $views/$level.v"
}
set body [string range $netlist [expr {[lindex $header 1] + 1}] end]
set ports {}
set declared 0
foreach line [split $body \n] {
  if {[string trim $line] eq ""} break
  if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*$} $line -> direction msb lsb name]} {
    error "views check: unparsed port declaration in the netlist: $line"
  }
  incr declared
  if {$msb eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {![dict size $ports]} {
  error "views check: the netlist declares no port"
}

# inputs that no cell reads carry no arc
set cells_text [string range $body [string first "\n\n" $body] end]
set unread {}
dict for {name direction} $ports {
  if {$direction eq "input" && [string first "($name)" $cells_text] < 0 && [string first " $name;" $cells_text] < 0} {
    lappend unread $name
  }
}
puts "netlist: [dict size $ports] port bits in $declared declarations, [llength $unread] inputs read by no cell: [join [lsort -dictionary $unread] { }]"

# die from the routed DEF
set channel [open $::env(CHECK_DEF)]
set die ""
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_unit]} continue
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $channel
if {$die eq "" || ![info exists def_unit]} {
  error "views check: no rectangular DIEAREA and units in $::env(CHECK_DEF)"
}
lassign $die x0 y0 x1 y1
set width [expr {double($x1 - $x0) / $def_unit}]
set height [expr {double($y1 - $y0) / $def_unit}]
set die_area [expr {$width * $height}]
set l_area [expr {0.75 * $die_area}]
puts [format "die: %.3f x %.3f um, %.4f um2, L %.4f um2" $width $height $die_area $l_area]

# abstract
read_lef $::env(TECH_LEF)
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views check: no macro $top in $abstract"
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_width [expr {double([$master getWidth]) / $unit}]
set lef_height [expr {double([$master getHeight]) / $unit}]
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  fail [format "lef: size %.3f x %.3f, die %.3f x %.3f" $lef_width $lef_height $width $height]
}
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict lappend supplies $type [$mterm getName]
    continue
  }
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
if {[lsort [dict keys $lef_ports]] ne [lsort [dict keys $ports]]} {
  fail "lef: pins differ from the netlist's ports"
}
dict for {name direction} $ports {
  if {[dict exists $lef_ports $name] && [dict get $lef_ports $name] ne $direction} {
    fail "lef: $name is [dict get $lef_ports $name], the netlist's port is $direction"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fail "lef: no [string tolower $type] pin"
  }
}

# obstructions: the L on every layer up to the supply pins, nothing over the notch or above
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set bx0 [expr {double([$box xMin]) / $unit}]
  set by0 [expr {double([$box yMin]) / $unit}]
  set bx1 [expr {double([$box xMax]) / $unit}]
  set by1 [expr {double([$box yMax]) / $unit}]
  if {$bx1 > $notch_x + 0.0005 && $by1 > $notch_y + 0.0005} {
    fail "lef: obstruction on $layer over the notch: $bx0 $by0 $bx1 $by1"
  }
  dict set covered $layer [expr {[lookup $covered $layer 0.0] + ($bx1 - $bx0) * ($by1 - $by0)}]
}
set top_supply 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set top_supply [expr {max($top_supply, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set layers_checked 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_supply && [dict exists $covered [$layer getName]]} {
    fail "lef: [$layer getName], above the supply pins, is obstructed"
  }
  set routing [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_supply}]
  if {!$routing && [$layer getType] ne "OVERLAP"} continue
  set area [lookup $covered [$layer getName] 0.0]
  if {abs($area - $l_area) > 0.01} {
    fail [format "lef: %s obstructs %.4f um2 of the L's %.4f" [$layer getName] $area $l_area]
  }
  incr layers_checked
}
puts "lef: [dict size $lef_ports] signal pins, supplies [dict values $supplies], L obstructed on $layers_checked layers"

# The 1 GHz grade must drop into the place of vex_asap7, so its abstract is held to that
# level's: size, every pin's direction, use and shapes, and every obstruction.
proc lef_macro {path top} {
  set text [slurp $path]
  if {![regexp -indices "(?:^|\n)MACRO $top\n" $text start] || ![regexp -indices -start [lindex $start 1] "\nEND $top\n" $text end]} {
    error "views check: no macro $top in $path"
  }
  set shapes {}
  set owner ""
  set layer ""
  foreach line [split [string range $text [lindex $start 1] [lindex $end 0]] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE - ORIGIN - CLASS - SYMMETRY - SITE { lappend shapes [list macro {*}$words] }
      PIN { set owner "pin [lindex $words 1]" }
      OBS { set owner obs }
      DIRECTION - USE - SHAPE { lappend shapes [list $owner {*}$words] }
      LAYER { set layer [lindex $words 1] }
      RECT - POLYGON { lappend shapes [list $owner $layer {*}$words] }
    }
  }
  return [lsort -unique $shapes]
}

if {[info exists ::env(CHECK_REFERENCE_LEF)]} {
  set reference $::env(CHECK_REFERENCE_LEF)
  set own [lef_macro $abstract $top]
  set theirs [lef_macro $reference $top]
  set missing [lmap shape $theirs {if {$shape in $own} continue; set shape}]
  set extra [lmap shape $own {if {$shape in $theirs} continue; set shape}]
  if {[llength $missing] || [llength $extra]} {
    fail "lef: [llength $extra] lines differ from [file tail $reference], first [lindex $extra 0], and [llength $missing] of its lines are missing, first [lindex $missing 0]"
  } else {
    puts "lef: equal to [file tail $reference] in size, [llength [lsearch -all -index 0 -glob $own {pin *}]] pin lines and [llength [lsearch -all -index 0 -exact $own obs]] obstruction lines"
  }
}

# The abstract must stay that of release 1.1, so that every level drops into the same
# chip floorplan: size, origin, every pin's direction and rectangles by layer, and every
# obstruction.
if {![info exists ::env(CHECK_RELEASE_ABSTRACT)]} {
  fail "lef: CHECK_RELEASE_ABSTRACT is not set"
} elseif {[catch {table_rows $::env(CHECK_RELEASE_ABSTRACT) {item name direction layer rectangles_um}} released]} {
  fail "lef: cannot read the release table: $released"
} elseif {[catch {abstract_rows $abstract $top} built]} {
  fail "lef: $built"
} else {
  set table [file tail $::env(CHECK_RELEASE_ABSTRACT)]
  set released [lmap row $released {join $row { }}]
  set built [lmap row $built {join $row { }}]
  set missing [lmap row $released {if {$row in $built} continue; set row}]
  set extra [lmap row $built {if {$row in $released} continue; set row}]
  if {[llength $missing] || [llength $extra]} {
    fail "lef: [llength $extra] of [llength $built] rows differ from $table, first {[lindex $extra 0]}, and [llength $missing] of its rows are missing, first {[lindex $missing 0]}"
  } else {
    puts "lef: equal to $table in size, origin, [llength [lsearch -all $built {pin *}]] pin rows and [llength [lsearch -all $built {obs *}]] obstruction rows"
  }
}

# timing models, one a corner
set clock_to_output {}
foreach corner $corners {
  set path $views/${level}_$corner.lib
  if {$corner eq [lindex $corners 0]} {
    set path $::env(CHECK_SLOW_LIBERTY)
  }
  set library_name ${level}_$corner
  read_liberty $path
  set cell [get_lib_cells -quiet $library_name/$top]
  if {[llength $cell] != 1} {
    fail "liberty $corner: no cell $top in library $library_name"
    continue
  }
  set area [get_property $cell area]
  if {abs($area - $die_area) > 0.01 + 1e-6 * $die_area} {
    fail [format "liberty %s: area %.4f, die %.4f" $corner $area $die_area]
  }

  set lib_ports {}
  foreach pin [get_lib_pins $library_name/$top/*] {
    if {[$pin is_bus]} continue
    dict set lib_ports [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $ports] {
    if {![dict exists $lib_ports $name]} {
      fail "liberty $corner: no pin $name"
    } elseif {[dict get $lib_ports $name] ne [dict get $ports $name]} {
      fail "liberty $corner: $name is [dict get $lib_ports $name], the netlist's port is [dict get $ports $name]"
    }
  }
  foreach name [dict keys $lib_ports] {
    if {![dict exists $ports $name]} {
      fail "liberty $corner: pin $name is no port of the netlist"
    }
  }

  set roles {}
  foreach arcs [[lindex $cell 0] timing_arc_sets] {
    set from [$arcs from]
    set from_name [expr {$from eq "NULL" ? "" : [get_name $from]}]
    dict lappend roles [get_name [$arcs to]] "$from_name:[$arcs role]"
  }
  set counts {setup 0 hold 0 output 0}
  dict for {name direction} $ports {
    set found [lookup $roles $name {}]
    if {$name eq "clk"} continue
    if {$direction eq "input"} {
      foreach role {setup hold} {
        if {"clk:$role" in $found} {
          dict incr counts $role
        } elseif {$name ni $unread} {
          fail "liberty $corner: no $role arc from clk on $name"
        }
      }
    } elseif {"clk:Reg Clk to Q" in $found} {
      dict incr counts output
    } else {
      fail "liberty $corner: no clock-to-output arc on $name"
    }
  }
  puts "liberty $corner: [dict size $lib_ports] pins, setup on [dict get $counts setup], hold on [dict get $counts hold], clock-to-output on [dict get $counts output], area [format %.4f $area]"

  # first value of the first clock-to-output table, to see the corners apart
  if {[regexp {timing_type : rising_edge;.*?cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} [slurp $path] -> value]} {
    lappend clock_to_output $value
  } else {
    fail "liberty $corner: no clock-to-output table"
  }
}
set ordered [lsort -real -decreasing $clock_to_output]
if {[llength $clock_to_output] == [llength $corners] && ($ordered ne $clock_to_output || [llength [lsort -unique $clock_to_output]] != [llength $corners])} {
  fail "liberty: clock-to-output does not fall from slow to fast: $clock_to_output"
}
puts "liberty: first clock-to-output entry by corner: $clock_to_output"

# parasitics, one file a corner
foreach corner $corners {
  set spef [slurp $views/${level}_$corner.spef]
  if {![regexp {\*DESIGN "([^"]+)"} $spef -> design] || $design ne $top} {
    fail "spef $corner: design is not $top"
  }
  if {![regexp {\n\*PORTS\n(.*?)\n\n} $spef -> section]} {
    fail "spef $corner: no port section"
    continue
  }
  set spef_ports {}
  foreach line [split $section \n] {
    if {![regexp {^(\S+) ([IOB])} $line -> name direction]} {
      fail "spef $corner: unparsed port line: $line"
      continue
    }
    dict set spef_ports $name [dict get {I input O output B inout} $direction]
  }
  if {[lsort [dict keys $spef_ports]] ne [lsort [dict keys $ports]]} {
    fail "spef $corner: ports differ from the netlist's"
  }
  dict for {name direction} $spef_ports {
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
      fail "spef $corner: $name is $direction, the netlist's port is [dict get $ports $name]"
    }
  }
  set nets [regexp -all {\n\*D_NET } $spef]
  if {!$nets} {
    fail "spef $corner: no net"
  }
  puts "spef $corner: [dict size $spef_ports] ports, $nets nets"

  # Where the post-route stage times the layout on its own extraction, the views must carry
  # exactly that extraction, with only the date and the capacitance unit changed.
  if {[info exists ::env(CHECK_EXTRACTION_SPEF)]} {
    set reference [slurp $::env(CHECK_EXTRACTION_SPEF)]
    set pattern {\n\*(DATE|C_UNIT) [^\n]*}
    if {[regsub -all $pattern $spef {}] ne [regsub -all $pattern $reference {}]} {
      fail "spef $corner: differs from the post-route extraction [file tail $::env(CHECK_EXTRACTION_SPEF)]"
    } else {
      puts "spef $corner: equal to the post-route extraction [file tail $::env(CHECK_EXTRACTION_SPEF)]"
    }
  }
}

if {[llength $failures]} {
  puts "views check: FAIL, [llength $failures] faults"
  exit 1
}
puts "views check: PASS"
