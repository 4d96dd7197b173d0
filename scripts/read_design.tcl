# A placed DEF needs openroad with the kit's LEF, and a Verilog netlist runs in sta, or in
# openroad with the LEF.
proc env_list {name} {
  global env
  if {[info exists env($name)]} {
    return [string trim $env($name)]
  }
  return ""
}

set liberty_files [env_list LIBERTY]
set lef_files [env_list LEF]
set def_file [env_list DEF]
set netlist [env_list NETLIST]
set top [env_list TOP]
if {$top eq ""} {
  set top trona_vex
}
set in_openroad [llength [info commands ord::get_db]]

if {$liberty_files eq ""} {
  fail "LIBERTY is not set"
}
if {($def_file eq "") == ($netlist eq "")} {
  fail "set exactly one of NETLIST and DEF"
}
if {$in_openroad && $lef_files eq ""} {
  fail "openroad needs the kit's LEF in LEF"
}
if {$def_file ne "" && !$in_openroad} {
  fail "a DEF is read by openroad"
}
foreach file [concat $liberty_files $lef_files $def_file $netlist] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

suppress_msg 1212
if {[catch {
  foreach file $liberty_files {
    read_liberty $file
  }
  if {$in_openroad} {
    foreach file $lef_files {
      read_lef $file
    }
  }
  if {$def_file ne ""} {
    read_def $def_file
    set design_file $def_file
  } else {
    read_verilog $netlist
    link_design $top
    set design_file "$netlist (top $top)"
  }
} message]} {
  fail "the design does not load: $message"
}
puts "read $design_file with [llength $liberty_files] Liberty and [llength $lef_files] LEF files"

# Reads the SPEF and fails when a driver that has a load lacks parasitics. A driver without
# loads, such as an unused input bit or an unconnected adder output, has no wire to annotate.
proc read_extracted {spef_file} {
  if {[catch {read_spef $spef_file} message]} {
    fail "the SPEF does not read: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
  }
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded drivers have no parasitics in $spef_file, first [lindex $unannotated 0]"
  }
}
