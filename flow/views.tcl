set corner $::env(VIEWS_CORNER)
set stem $::env(VIEWS_DIR)/$::env(DESIGN_NICKNAME)_$corner

# One corner is loaded per session. With several, every model takes the slow corner's
# clock-to-output delays, which hides hold misses at the chip.
read_db $::env(VIEWS_ODB)
foreach file $::env($::env(VIEWS_LIBERTY)) {
  read_liberty $file
}
read_sdc $::env(VIEWS_SDC)

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef

# The kit has one set of rules. The corner's spread of capacitance goes into the SPEF's
# unit, which is how sign-off times the slow and fast corners too.
set scale $::env(VIEWS_CAPACITANCE_SCALE)
if {$scale != 1} {
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
    error "views: no capacitance unit of 1 PF in $stem.spef"
  }
  set channel [open $stem.spef w]
  puts -nonewline $channel $text
  close $channel
}
read_spef $stem.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_NICKNAME)_$corner -cell_name $::env(DESIGN_NAME) $stem.lib

# The model's area is the sum of the cells. The chip counts the block by its outline, so
# the area is set to the die's, notch included.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $unit / $unit}]
set channel [open $stem.lib]
set text [read $channel]
close $channel
if {[regsub {(\n\s*area : )[0-9.]+;} $text "\\1[format %.4f $die_area];" text] != 1} {
  error "views: no single area attribute in $stem.lib"
}
set channel [open $stem.lib w]
puts -nonewline $channel $text
close $channel
puts "views: $stem.lib and $stem.spef at $corner, capacitance times $scale, area [format %.4f $die_area] um2"
