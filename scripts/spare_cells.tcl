set failures 0
set checks 0

proc result {name passed detail} {
  global failures checks
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach {variable name} {level SPARE_LEVEL def_file SPARE_DEF netlist_file SPARE_NETLIST spare_reach SPARE_REACH
    register_reach SPARE_REGISTER_REACH} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs                 $name is not set"
    exit 1
  }
  set $variable $::env($name)
}

set platforms $::env(FLOW_HOME)/platforms
if {$level eq "vex_sg13g2"} {
  set kit sg13g2
  set lefs [list $platforms/ihp-sg13g2/lef/sg13g2_tech.lef $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
} else {
  set kit asap7
  set lefs [list $platforms/asap7/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  puts "FAIL inputs                 cannot read $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
result inputs [expr {[llength [$block getInsts]] > 0}] "$def_file, [llength [$block getInsts]] cells"

source [file join [file dirname [info script]] spare_checks.tcl]

puts "spare cells: $checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
