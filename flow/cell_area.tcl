# scan twin of a plain flop, or nothing
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QN?x([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavor]} {
    return "SDF${edge}x${drive}_${flavor}"
  }
  if {[regexp {^sg13g2_(df[a-z]+_[0-9])$} $name -> flop]} {
    return "sg13g2_s$flop"
  }
  return ""
}

# Cell area in um2 with every flop counted at the area of its scan twin, since the
# flops are swapped after the floorplan and the outline must already hold them.
proc scan_counted_area {block} {
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne ""} {
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        error "scan twin $twin_name of [$master getName] is not in the libraries"
      }
      set master $twin
      incr flops
    } elseif {[regexp {^DFF|^sg13g2_df} [$master getName]]} {
      error "[$inst getName] is a register ([$master getName]) without a scan twin"
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  return [list $area $flops]
}
