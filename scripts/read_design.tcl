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
