# scan_en must reach every scan flop through a buffer tree, upright, with no net of the
# tree above the fanout limit. IHP's Liberty limits fanout to 8. ASAP7's sets none, so
# twice the scan stitch's own fanout of 16 is allowed there.
set block [ord::get_db_block]
set fanout_limit [expr {[[ord::get_db] findMaster sg13g2_buf_4] ne "NULL" ? 8 : 32}]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan enable: no net on scan_en"
}

# Walk the tree level by level, keeping the polarity of each net. Hold repair's delay cells
# (HB on ASAP7, dlygate on IHP) count as buffers, since the walk stopped at one on
# vex_asap7_1ghz and left its 16 loads uncounted.
set nets [list [list [$port getNet] 0]]
set buffers 0
set depth 0
set enable_pins 0
set crowded {}
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net inverted
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set stage_inverts [regexp -nocase {inv} $master]
      if {$stage_inverts || [regexp -nocase {buf|^HB[0-9]|dlygate} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ $stage_inverts}]]
          }
        }
      } elseif {$inverted} {
        error "scan enable: [$inst getName] gets scan_en inverted"
      } else {
        incr enable_pins
      }
    }
    if {$loads > $fanout_limit} {
      lappend crowded "[$net getName] ($loads loads)"
    }
  }
  set nets $next
  incr depth
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x|^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

puts "scan enable: $enable_pins enable pins through $buffers buffers in $depth levels, $scan_flops scan flops"
if {[llength $crowded]} {
  error "scan enable: nets over a fanout of $fanout_limit: [join [lrange $crowded 0 9] {, }]"
}
if {$enable_pins < $scan_flops} {
  error "scan enable: $enable_pins enable pins reached for $scan_flops scan flops"
}
