set level $::env(DESIGN_NICKNAME)
set sdc $::env(CHECK_SDC)
if {![regexp "^${level}_(\[a-z\]+)_(.+)\\.sdc\$" [file tail $sdc] -> mode corner]} {
  puts "FAIL  sdc: $sdc is not named ${level}_MODE_CORNER.sdc"
  exit 1
}
set label "sdc $mode $corner"
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL  $::label: $text"
}

# every file of the session must be there
set liberty $::env($::env(CHECK_LIBERTY))
foreach path [list $sdc $::env(CHECK_NETLIST) $::env(CHECK_SPEF) {*}$liberty] {
  if {![file isfile $path]} {
    fail "$path is missing"
    exit 1
  }
}

# plain SDC commands only, and no file named
set commands {create_clock set_clock_latency set_clock_uncertainty set_timing_derate set_case_analysis
  set_driving_cell set_load set_input_delay set_output_delay}
set queries {get_ports get_clocks all_inputs all_outputs}
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
set command ""
foreach line [split $text \n] {
  incr number
  append command $line \n
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string match #* $words]} continue
  regexp {^(\S+)} $words -> name
  if {$name eq "source"} {
    fail "line $number sources [lindex [split $words] 1]"
    continue
  }
  if {$name ni $commands} {
    fail "line $number: $name is no plain SDC command"
  }
  foreach {match query} [regexp -all -inline {(?:^|\s)\[(\w+)} $words] {
    if {$query ni $queries} {
      fail "line $number: $query is no object query"
    }
  }
  foreach {match path} [regexp -all -inline {(?:^|[\s\{])((?:/|\./|\.\./|~)\S*|[\w./-]+\.(?:tcl|sdc|lib|gz|v|spef|lef|def|odb|json))(?=[\s\}\]]|$)} $words] {
    fail "line $number names the file $path"
  }
}

# the views of the corner alone
foreach file $liberty {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc stopped: $message"
}

# constraints as the timer holds them
set scratch [file tempfile written .sdc]
close $scratch
write_sdc -no_timestamp $written
set channel [open $written]
set held [split [read $channel] \n]
close $channel
file delete $written

set clocks {}
set latency {}
set delays {input {} output {}}
# an object is one name, or several in braces
set patterns [string map [list OBJECT {(\{[^\}]*\}|[^\s\]]+)}] {
  clock {^create_clock -name (\S+) -period (\S+)\s*(?:\[get_ports OBJECT\])?}
  latency {^set_clock_latency -source (?:-\S+ )*(\S+) \[get_clocks OBJECT\]}
  delay {^set_(input|output)_delay (\S+) -clock \[get_clocks OBJECT\] .*\[get_ports OBJECT\]$}
}]
foreach line $held {
  if {[regexp [dict get $patterns clock] $line -> name period source]} {
    dict set clocks $name [list [format %g $period] [lindex $source 0]]
  } elseif {[regexp [dict get $patterns latency] $line -> value name]} {
    dict lappend latency [lindex $name 0] [format %g $value]
  } elseif {[regexp [dict get $patterns delay] $line -> direction value name ports]} {
    foreach port [lindex $ports 0] {
      dict set delays $direction $port [lindex $name 0]
    }
  }
}

set clock_ports {}
set described {}
dict for {name clock} $clocks {
  lassign $clock period source
  lappend clock_ports {*}$source
  set where [expr {$source eq "" ? "virtual" : "on $source"}]
  set late [expr {[dict exists $latency $name] ? ", source latency [dict get $latency $name]" : ""}]
  lappend described "$name $period $where$late"
}
if {![dict size $clocks]} {
  fail "no clock"
}

# every port but the clock's has its delay, against a clock with a source latency
set counts {input 0 output 0}
set totals {input 0 output 0}
set missing {input {} output {}}
set unlatched {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  dict incr totals $direction
  if {![dict exists $delays $direction $name]} {
    dict lappend missing $direction $name
    continue
  }
  dict incr counts $direction
  set reference [dict get $delays $direction $name]
  if {![dict exists $latency $reference] && $reference ni $unlatched} {
    lappend unlatched $reference
    fail "ports count from $reference, which has no source latency"
  }
}
dict for {direction names} $missing {
  if {[llength $names]} {
    set shown [lrange [lsort -dictionary $names] 0 7]
    fail "[llength $names] ${direction}s without an $direction delay: [join $shown { }][expr {[llength $names] > 8 ? " ..." : ""}]"
  }
}

puts "$label: clocks [join $described {; }], input delay on [dict get $counts input] of [dict get $totals input] inputs, output delay on [dict get $counts output] of [dict get $totals output] outputs"
if {$failures} {
  puts "$label: FAIL, $failures faults"
  exit 1
}
puts "$label: PASS"
