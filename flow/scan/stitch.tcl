set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# kit cells
if {[$db findMaster BUFx4_ASAP7_75t_R] ne "NULL"} {
  set scan_flop {^SDF[HL]x}
  set scan_data SI
  set scan_enable SE
  set tree_buffer BUFx4_ASAP7_75t_R
  set out_buffer BUFx2_ASAP7_75t_R
  set out_inverter INVx2_ASAP7_75t_R
  set fanout 16
} else {
  set scan_flop {^sg13g2_sdf}
  set scan_data SCD
  set scan_enable SCE
  set tree_buffer sg13g2_buf_4
  set out_buffer sg13g2_buf_2
  set out_inverter sg13g2_inv_2
  # the kit's Liberty limits every output to a fanout of 8
  set fanout 8
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: [[$inst getMaster] getName] has no $direction pin"
}

# The port leaves the constant net that held it low. A tie or buffer that served only
# the port is removed with that net.
proc scan_free_port {block port_name spare_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[$old getName] eq $port_name} {
      $old rename $spare_name
    }
    scan_prune $old
  }
  set net [odb::dbNet_create $block $port_name]
  $bterm connect $net
  return $net
}

proc scan_prune {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp -nocase {tie|buf|inv} $master]} {
      error "scan stitch: [$net getName] is driven by $master, not by a tie"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_prune $input
    }
  }
  odb::dbNet_destroy $net
}

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|sg13g2_df)} $master]} {
    error "scan stitch: [$inst getName] ($master) was not swapped to a scan flop"
  }
  if {![regexp $scan_flop $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  lassign [scan_center $inst] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

# Chains are cut as stripes of equal count from west to east, so they differ by one flop
# at most. Each runs north up its stripe's west half and back south down its east half,
# so that both ends lie near the scan pins on the south edge.
set core [$block getCoreArea]
set bin_height [expr {([$core xMax] - [$core xMin]) / (4 * $chain_count)}]
set by_x [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set stripes {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set length [expr {$base + ($stripe < $extra ? 1 : 0)}]
  set members [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  set half [expr {($length + 1) / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set bin [expr {([$core yMax] - $y) / $bin_height}]
      if {$direction > 0} {
        set bin [expr {($y - [$core yMin]) / $bin_height}]
      }
      set sweep [expr {$bin % 2 ? -$x : $x}]
      lappend keyed [list $bin $sweep $flop]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    foreach item $sorted {
      lappend order [lindex $item 2]
    }
  }
  lappend stripes $order
}

# stripes go to the chains whose scan_in pins lie in the same order from west to east
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\]"
  }
  set x $chain
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set x [[lindex [$bpin getBoxes] 0] xMin]
    }
  }
  lappend pin_order [list $chain $x]
}
set chain_of_stripe {}
foreach item [lsort -integer -index 1 $pin_order] {
  lappend chain_of_stripe [lindex $item 0]
}

# chains
set report {}
foreach order $stripes chain $chain_of_stripe {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }

  # a flop with only QN inverts what it passes on
  set inverted 0
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set data [$inst findITerm $scan_data]
    if {[$data getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] is already stitched"
    }
    $data connect $net

    set output [$inst findITerm Q]
    set stage_inverts 0
    if {$output eq "NULL"} {
      set output [$inst findITerm QN]
      set stage_inverts 1
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [scan_net $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    set inverted [expr {$inverted ^ $stage_inverts}]
    incr position
  }

  # the port takes the chain's last output through a buffer, or an inverter where the
  # chain has inverted an odd number of times, so scan_out repeats scan_in
  set port_net [scan_free_port $block "scan_out\[$chain\]" "scan_out_tie_$chain"]
  lassign [scan_center [lindex $order end 0]] x y
  set driver_master [$db findMaster [expr {$inverted ? $out_inverter : $out_buffer}]]
  set driver [scan_cell $block $driver_master "scan_out_driver_$chain" $x $y]
  [scan_pin $driver input] connect $net
  [scan_pin $driver output] connect $port_net

  lappend report [list $chain [llength $order] $inverted [lmap flop $order {[lindex $flop 0] getName}]]
}

# scan_en tree, cut from the chains' own order so that each buffer's loads lie together.
# Its buffers are marked dont_touch, because repair otherwise takes them for its own and
# merges leaves to forty loads and more on ASAP7, whose Liberty sets no fanout limit.
set nodes {}
foreach order $stripes {
  foreach flop $order {
    lassign $flop inst x y
    lappend nodes [list [$inst findITerm $scan_enable] $x $y]
  }
}

# The clock gates' test enables join the tree too, sorted by place, taken from behind the
# port's buffers, which are removed. Left there, repair split them by drive alone, with 33
# loads on one buffer of the 1 GHz grade. Inverter pairs that timing-driven placement put
# ahead of the gates are removed in the same way, since repair later split the 110 gates
# behind one pair with 35 loads on one net.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan stitch: scan_en has no net"
}
set gate_nodes {}
set port_buffers {}
set enable_nets [list [list [$enable_port getNet] 0]]
while {[llength $enable_nets]} {
  lassign [lindex $enable_nets 0] net inverted
  set enable_nets [lrange $enable_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [regexp $scan_flop $master]} {
      continue
    }
    if {[regexp -nocase {^(BUF|sg13g2_buf)} $master]} {
      lappend port_buffers $inst
      lappend enable_nets [list [[scan_pin $inst output] getNet] $inverted]
      continue
    }
    if {[regexp -nocase {^(INV|sg13g2_inv)} $master]} {
      lappend port_buffers $inst
      lappend enable_nets [list [[scan_pin $inst output] getNet] [expr {!$inverted}]]
      continue
    }
    if {$inverted} {
      error "scan stitch: [$inst getName] gets scan_en inverted"
    }
    lassign [scan_center $inst] x y
    lappend gate_nodes [list $iterm $x $y]
  }
}
lappend nodes {*}[lsort -integer -index 1 [lsort -integer -index 2 $gate_nodes]]
set tree_master [$db findMaster $tree_buffer]
set tree_buffers {}
set level 0
set buffer_count 0
while {1} {
  set parents {}
  for {set first 0} {$first < [llength $nodes]} {incr first $fanout} {
    set group [lrange $nodes $first [expr {$first + $fanout - 1}]]
    set x_sum 0
    set y_sum 0
    foreach node $group {
      incr x_sum [lindex $node 1]
      incr y_sum [lindex $node 2]
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    set name "scan_enable_${level}_[llength $parents]"
    set buffer [scan_cell $block $tree_master "${name}_buffer" $x $y]
    lappend tree_buffers $buffer
    set net [scan_net $block $name]
    [scan_pin $buffer output] connect $net
    foreach node $group {
      [lindex $node 0] connect $net
    }
    lappend parents [list [scan_pin $buffer input] $x $y]
    incr buffer_count
  }
  set nodes $parents
  incr level
  if {[llength $nodes] == 1} {
    break
  }
}
[lindex $nodes 0 0] connect [$enable_port getNet]
set spare_nets [lmap buffer $port_buffers {[scan_pin $buffer output] getNet}]
foreach buffer $port_buffers {
  odb::dbInst_destroy $buffer
}
foreach net $spare_nets {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "scan stitch: [$net getName] still has loads after its port buffer went"
  }
  odb::dbNet_destroy $net
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# the new buffers and output repeaters join the supply nets
global_connect

puts "scan stitch: $flop_count flops in $chain_count chains, scan_en to them and [llength $gate_nodes] clock-gate test enables or inverter pairs through $buffer_count buffers in $level levels"
foreach chain $report {
  lassign $chain index length inverted
  puts "scan stitch: chain $index holds $length flops, output inverter [expr {$inverted ? {yes} : {no}}]"
}
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach chain $report {
    lassign $chain index length inverted names
    puts $file "chain $index $length $inverted"
    foreach name $names {
      puts $file "  $name"
    }
  }
  close $file
}
