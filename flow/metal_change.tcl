source $::env(SCRIPTS_DIR)/load.tcl
set start ../$::env(METAL_START)
load_design $start/6_final.odb $start/6_1_fill.sdc

set block [ord::get_db_block]
set summary [open $::env(RESULTS_DIR)/metal_summary.txt w]
proc say {text} {
  global summary
  puts "metal change: $text"
  puts $summary $text
  flush $summary
}
proc fail {text} {
  say "FAIL $text"
  error "metal change: $text"
}

# cells and places before the change
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Pins are named INSTANCE/PIN as the database holds them, brackets escaped or not.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc find_pin {name} {
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    fail "no instance pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "[[$inst getMaster] getName] has no pin [string range $name [expr {$slash + 1}] end] ($name)"
  }
  return $iterm
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# The flow holds the spare cells and ties as dont_touch, which refuses a new connection
# (ODB-0370), so the mark is taken off the cell and its nets for the move and put back.
proc reconnect {iterm net} {
  set former [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $former $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$former ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# An open pin that a change joins gets a net of its own.
proc net_of {iterm} {
  global touched
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[^A-Za-z0-9]+} [pin_name $iterm] _]_metal]
    reconnect $iterm $net
    dict set touched [$net getName] $net
    say "[pin_name $iterm]: open, now on [$net getName]"
  }
  return $net
}

proc move_pin {iterm net} {
  global touched
  set former [$iterm getNet]
  if {$former eq $net} {
    fail "[pin_name $iterm] is already on [net_name $net]"
  }
  reconnect $iterm $net
  foreach changed [list $former $net] {
    if {$changed ne "NULL"} {
      dict set touched [$changed getName] $changed
    }
  }
  say "[pin_name $iterm]: [net_name $former] to [net_name $net]"
}

# change list
# connect A/P to B/Q puts A/P on the net of B/Q, move A/P to B/Q puts every load of A/P there, disconnect A/P opens it
global_route -start_incremental
set touched {}
set count 0
set number 0
set channel [open $::env(METAL_CHANGES)]
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  lassign $words verb first to second
  if {![llength $words]} {
    continue
  } elseif {$verb eq "connect" && $to eq "to" && [llength $words] == 4} {
    move_pin [find_pin $first] [net_of [find_pin $second]]
  } elseif {$verb eq "move" && $to eq "to" && [llength $words] == 4} {
    set from [[find_pin $first] getNet]
    set loads {}
    if {$from ne "NULL"} {
      foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    if {![llength $loads]} {
      fail "line $number: $first drives no pin"
    }
    set net [net_of [find_pin $second]]
    foreach iterm $loads {
      move_pin $iterm $net
    }
  } elseif {$verb eq "disconnect" && [llength $words] == 2} {
    move_pin [find_pin $first] NULL
  } else {
    fail "line $number is no change: [string trim $line]"
  }
  incr count
}
close $channel
if {!$count} {
  fail "no change in $::env(METAL_CHANGES)"
}

# one driver a net
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  if {$drivers > 1} {
    fail "$name has $drivers drivers"
  }
}

# wires of every touched net
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
say "$count changes, [dict size $touched] nets touched: [lsort [dict keys $touched]]"
global_route -end_incremental

# Where the router stops on a pin without an access point (DRT-1231), or ends with
# violations, on a net that was not touched, that net's old wires stand in the way. They are
# destroyed as well and the route runs again, for a few rounds at most.
set rounds $::env(METAL_ROUTE_ROUNDS)
set rerouted $touched
set route_options {}
if {[info exists ::env(METAL_ROUTE_OPTIONS)]} {
  set route_options $::env(METAL_ROUTE_OPTIONS)
}
set report $::env(REPORTS_DIR)/metal_route_drc.rpt
proc pin_net {name} {
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

for {set round 1} {1} {incr round} {
  set route_log ""
  file delete $report
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      {*}$route_options -verbose 1]
  } message]

  set stuck {}
  set blocked_pins {}
  foreach {- pin_name} [regexp -all -inline {No access point for ([^\s()]+)} "$route_log\n$message"] {
    set pin_name [string trimright $pin_name .,:]
    set net [pin_net $pin_name]
    if {$net eq "NULL"} {
      fail "round $round: no access point for $pin_name, which is on no net"
    }
    lappend blocked_pins $pin_name
    dict set stuck [$net getName] $net
  }
  if {$failed && ![dict size $stuck]} {
    fail "round $round: the router stopped: $message"
  }
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all {violation type:} $text]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set stuck $name $net
      }
    }
  }
  if {!$failed && !$violations} {
    break
  }

  set again {}
  dict for {name net} $stuck {
    if {![dict exists $rerouted $name]} {
      dict set again $name $net
    }
  }
  set state "round $round: $violations violations and [llength $blocked_pins] pins without access point\
    [lrange $blocked_pins 0 9] on [dict size $stuck] nets"
  if {![dict size $again]} {
    fail "$state, every one of them routed again already: [lrange [lsort [dict keys $stuck]] 0 19]"
  }
  if {$round >= $rounds} {
    fail "$state after $rounds rounds: [lrange [lsort [dict keys $stuck]] 0 19]"
  }
  say "$state, [dict size $again] untouched nets routed again: [lsort [dict keys $again]]"
  set rerouted [dict merge $rerouted $again]
  global_route -start_incremental
  destroy_wires [dict values $again]
  global_route -end_incremental
}
say "routed in $round rounds, [dict size $rerouted] nets routed again"

# the change stays in the metal
set places_after [cell_places]
set added {}
set removed {}
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend added $name
  } elseif {[dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend removed $name
  }
}
say "cells added [llength $added], removed [llength $removed], moved or resized [llength $moved]"
if {[llength $added] || [llength $removed] || [llength $moved]} {
  fail "the base layers changed: added {[lrange $added 0 9]} removed {[lrange $removed 0 9]} moved {[lrange $moved 0 9]}"
}

set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  fail "touched nets left without wire: $unrouted"
}
close $summary

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
