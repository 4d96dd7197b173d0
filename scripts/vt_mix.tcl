set slvt_limit_pct 25.0

proc fail {message} {
  puts "vt mix: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] read_design.tcl]

# Fill, tap and decap cells carry no function and are left out, so that filling a layout
# cannot lower the share.
# The spare cells are counted apart from the design's own.
array set count {R 0 L 0 SL 0 other 0}
array set spare_count {R 0 L 0 SL 0 other 0}
set physical 0
set cells 0
set spares 0
if {[catch {
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)|^sg13g2_(fill|decap)} $master]} {
      incr physical
      continue
    }
    set flavour other
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
      if {![info exists count($flavour)] || $flavour eq "other"} {
        fail "cell $master has an unknown Vt suffix"
      }
    }
    if {[string match u_spares.* [get_full_name $cell]]} {
      incr spares
      incr spare_count($flavour)
    } else {
      incr cells
      incr count($flavour)
    }
  }
} message]} {
  fail "counting cells: $message"
}

if {$cells == 0} {
  fail "no cell found"
}

puts [format "%-30s %6d" "cells" $cells]
puts [format "%-30s %6d" "left out (fill, tap, decap)" $physical]
foreach {flavour label} {R "regular Vt (_R)" L "low Vt (_L)" SL "super-low Vt (_SL)" other "without an ASAP7 Vt suffix"} {
  puts [format "%-30s %6d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}

puts [format "%-30s %6d  (%d regular, %d low, %d super-low Vt)" "spare cells, counted apart" $spares \
  $spare_count(R) $spare_count(L) $spare_count(SL)]

if {$count(R) + $count(L) + $count(SL) == 0} {
  puts "no cell carries an ASAP7 Vt suffix, so none is counted as SLVT"
}

set share [expr {100.0 * $count(SL) / $cells}]
set verdict [expr {$share <= $slvt_limit_pct ? "PASS" : "FAIL"}]
puts [format "vt mix: %s %.1f%% of %d cells are SLVT (target at most %.0f%%)" $verdict $share $cells $slvt_limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
