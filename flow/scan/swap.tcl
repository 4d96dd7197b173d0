set block [ord::get_db_block]
set db [ord::get_db]

# plain flop masters and their scan twins
set twin_rules {
  {^DFFHQN(x[0-9])_} {SDFH\1_}
  {^DFFLQN(x[0-9])_} {SDFL\1_}
  {^sg13g2_dfrbp_}   {sg13g2_sdfrbp_}
  {^sg13g2_dfrbpq_}  {sg13g2_sdfrbpq_}
}
set plain_flop {^(DFF|sg13g2_df)}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp $plain_flop [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan swap: no plain flop in the design"
}

set swapped 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set twin "NULL"
  foreach {from to} $twin_rules {
    if {[regsub $from $master_name $to twin_name]} {
      set twin [$db findMaster $twin_name]
      break
    }
  }
  if {$twin eq "NULL"} {
    error "scan swap: [$inst getName] ($master_name) has no scan twin"
  }

  # the twin has more pins, so it replaces the flop under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: $twin_name has no pin $pin"
    }
    $iterm connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins"
