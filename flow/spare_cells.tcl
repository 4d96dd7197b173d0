# Spare cells and tie pairs are found by name. Names read from a netlist keep a backslash
# before a bracket, those from the timing network do not.

# logic N, register UNIT, or nothing for a cell of the design's own
proc spare_group {name} {
  if {[regexp {^u_spares\.logic_group\\?\[([0-9]+)\\?\]\.} $name -> index]} {
    return [list logic $index]
  }
  if {[regexp {^u_spares\.u_register_([a-z]+)(_tie)?\.} $name -> unit]} {
    return [list register $unit]
  }
  return {}
}

# a cell of a tie pair: the configuration ties of the decode and the spare groups' own
proc tie_pair_cell {name} {
  regexp {(^|\.)(u_config_tie_[0-9]+|u_tie|u_[a-z_]+_tie)\.u_(high|low)$} $name
}

# every cell that the floorplan step must leave as it is
proc spare_kept_cells {} {
  set kept {}
  foreach cell [get_cells -quiet *] {
    set name [get_full_name $cell]
    if {[string match u_spares.* $name] || [tie_pair_cell $name]} {
      lappend kept $cell
    }
  }
  return $kept
}

# The units that register groups stand beside, by the names of their cells. The first match
# wins. The ALUs are pure logic in a flat netlist, so their slots' operand and result
# registers, which the placement guides keep with them, stand for them.
proc spare_units {} {
  return {
    alu        {(^|[./])u_alu[01][./]|u_sequencer[./]g_slot\\?\[[01]\\?\][./](operand|ex)_}
    decode     {(^|[./])u_decode[./]}
    sequencer  {(^|[./])u_sequencer[./]}
    tracker    {(^|[./])u_tracker[./]}
    memory     {(^|[./])u_memory[./]}
    multiplier {(^|[./])u_mul[./]}
  }
}
