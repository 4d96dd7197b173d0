# Spare cells and tie pairs of a placed or routed layout against the synthesized netlist and
# the RTL. Sourced by the floorplan check and the final spare check, with the block loaded
# and block, level, kit, netlist_file, spare_reach and register_reach set.
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
source [file join [file dirname [info script]] .. flow cell_area.tcl]

proc spare_kind {name master} {
  if {[regexp {^(DFF|SDF|sg13g2_s?df)} $master]} {
    return flop
  }
  if {[regexp {^ICG|^sg13g2_slgcp} $master]} {
    return gate
  }
  if {[tie_pair_cell $name]} {
    return tie
  }
  return logic
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare and tie pair cells of the netlist, by name without escapes
set expected [dict create]
if {[catch {open $netlist_file} channel]} {
  result spare_netlist 0 "cannot read $netlist_file"
} else {
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\($} $line -> master name]} continue
    if {[string match u_spares.* $name] || [tie_pair_cell $name]} {
      dict set expected $name $master
    }
  }
  close $channel
  result spare_netlist [expr {[dict size $expected] > 0}] "[dict size $expected] spare and tie pair cells in [file tail $netlist_file]"
}

# logic groups that the RTL asks for
set rtl_file [file join [file dirname [info script]] .. rtl $kit vex_spares.sv]
set rtl_groups ""
if {![catch {open $rtl_file} channel]} {
  regexp {localparam\s+int\s+LOGIC_GROUPS\s*=\s*([0-9]+)\s*;} [read $channel] -> rtl_groups
  close $channel
}

# the layout's spare and tie pair cells
set found [dict create]
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  if {[string match u_spares.* $name] || [tie_pair_cell $name]} {
    dict set found $name $inst
  }
}

# counts by kind, each against the netlist
set wanted {}
set have {}
set missing {}
set changed {}
dict for {name master} $expected {
  set kind [spare_kind $name $master]
  dict incr wanted $kind
  if {![dict exists $found $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $found $name]
  dict incr have $kind
  set placed_master [[$inst getMaster] getName]
  set twin [scan_twin $master]
  if {$placed_master ne $master && $placed_master ne $twin} {
    lappend changed "$name $master to $placed_master"
  }
}
set pairs_wanted [expr {[dict exists $wanted tie] ? [dict get $wanted tie] / 2 : 0}]
set pair_cells {}
foreach name [dict keys $found] {
  if {[tie_pair_cell $name]} {
    dict lappend pair_cells [regsub {\.u_(high|low)$} $name {}] $name
  }
}
set pairs_have 0
dict for {pair names} $pair_cells {
  if {[llength $names] == 2} {
    incr pairs_have
  }
}
foreach {check kind label} {spare_logic logic "spare logic cells" spare_flops flop "spare flops" spare_gates gate "spare clock gates"} {
  set count [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
  set total [expr {[dict exists $wanted $kind] ? [dict get $wanted $kind] : 0}]
  set lost [lmap name $missing {if {[spare_kind $name [dict get $expected $name]] ne $kind} continue; set name}]
  result $check [expr {$total > 0 && $count == $total}] "$count of the netlist's $total $label placed [lrange $lost 0 2]"
}
result tie_pairs [expr {$pairs_wanted > 0 && $pairs_have == $pairs_wanted}] "$pairs_have of the netlist's $pairs_wanted tie pairs placed whole"
result spare_masters [expr {[llength $changed] == 0}] "[llength $changed] spare or tie pair cells off their netlist cell [lrange $changed 0 2]"

# logic groups, whole and fixed
set groups [dict create]
set loose {}
foreach name [dict keys $found] {
  lassign [spare_group $name] kind index
  if {$kind eq "logic"} {
    dict lappend groups $index [dict get $found $name]
    if {![[dict get $found $name] isFixed]} {
      lappend loose $name
    }
  }
}
set group_size 0
dict for {name master} $expected {
  if {[lindex [spare_group $name] 0] eq "logic" && [lindex [spare_group $name] 1] == 0} {
    incr group_size
  }
}
set whole 0
dict for {index cells} $groups {
  if {[llength $cells] == $group_size} {
    incr whole
  }
}
result spare_groups [expr {$rtl_groups ne "" && $whole == $rtl_groups}] \
  "$whole whole logic groups of $group_size cells, LOGIC_GROUPS is [expr {$rtl_groups eq "" ? "not found in $rtl_file" : $rtl_groups}]"
result spare_fixed [expr {[llength $loose] == 0}] "[llength $loose] logic group cells not fixed [lrange $loose 0 2]"

# none in the notch or its keep-out
set die [$block getDieArea]
set core [$block getCoreArea]
set keep_x [expr {[$die xMax] / 2 - ([$die xMax] - [$core xMax])}]
set keep_y [expr {[$die yMax] / 2 - ([$die yMax] - [$core yMax])}]
set in_keep_out {}
dict for {name inst} $found {
  set box [$inst getBBox]
  if {[$box xMax] > $keep_x && [$box yMax] > $keep_y} {
    lappend in_keep_out $name
  }
}
result spare_notch [expr {[llength $in_keep_out] == 0}] \
  "[llength $in_keep_out] spare or tie pair cells in the notch or its keep-out [lrange $in_keep_out 0 2]"

# reach from every register to the nearest logic group cell
set group_points {}
dict for {index cells} $groups {
  foreach inst $cells {
    lappend group_points [list {*}[centre $inst] $index]
  }
}
set worst -1
set worst_register ""
set worst_group ""
if {[llength $group_points]} {
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|sg13g2_s?df)} [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set nearest inf
    foreach point $group_points {
      lassign $point point_x point_y index
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set group $index
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register [$inst getName]
      set worst_group $group
    }
  }
}
set limit [expr {$spare_reach * [$block getDbUnitsPerMicron]}]
result spare_reach [expr {$worst >= 0 && $worst <= $limit}] \
  [format "worst register %.2f um from the nearest logic group cell (%s to logic_group\[%s\]), at most %.1f" \
    [microns $worst] $worst_register $worst_group $spare_reach]

# register groups beside their units
set register_groups {}
set unit_sums {}
dict for {name inst} $found {
  lassign [spare_group $name] kind unit
  if {$kind eq "register"} {
    dict lappend register_groups $unit $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[llength [spare_group $name]]} continue
  dict for {unit pattern} [spare_units] {
    if {[regexp $pattern $name]} {
      lassign [centre $inst] x y
      if {![dict exists $unit_sums $unit]} {
        dict set unit_sums $unit {0 0 0}
      }
      lassign [dict get $unit_sums $unit] sum_x sum_y count
      dict set unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
      break
    }
  }
}
set register_limit [expr {$register_reach * [$block getDbUnitsPerMicron]}]
set far {}
set figures {}
dict for {unit cells} $register_groups {
  if {![dict exists $unit_sums $unit]} {
    lappend far "$unit (no cell of the unit)"
    continue
  }
  lassign [dict get $unit_sums $unit] sum_x sum_y count
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set farthest 0
  foreach inst $cells {
    lassign [centre $inst] x y
    set farthest [expr {max($farthest, abs($x - $middle_x) + abs($y - $middle_y))}]
  }
  lappend figures [format "%s %.1f" $unit [microns $farthest]]
  if {$farthest > $register_limit} {
    lappend far $unit
  }
}
result spare_register_reach [expr {[dict size $register_groups] > 0 && [llength $far] == 0}] \
  "[dict size $register_groups] register groups, farthest cell from the middle of its unit's cells (um): [join $figures {, }], at most $register_reach [lrange $far 0 2]"
