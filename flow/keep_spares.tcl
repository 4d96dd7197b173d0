source [file join [file dirname [info script]] spare_cells.tcl]

# The floorplan step removes every cell whose output reaches no port and gives every tie a
# new name and place. Spare cells and tie pairs are kept as dont_touch until the floorplan
# hook has fixed them.
set kept [spare_kept_cells]
set spares 0
set ties 0
foreach cell $kept {
  set name [get_full_name $cell]
  if {[string match u_spares.* $name]} {
    incr spares
  }
  if {[tie_pair_cell $name]} {
    incr ties
  }
}
if {$spares == 0 || $ties == 0} {
  error "spare marks: $spares cells under u_spares and $ties tie pair cells, the netlist must hold both"
}
set_dont_touch $kept
puts "spare marks: [llength $kept] cells dont_touch, $spares under u_spares, $ties in tie pairs"
