proc fail {message} {
  puts "handoff-sdc: $message"
  puts FAIL
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: handoff_sdc.tcl FUNC_SDC PERIOD_PS"
}
lassign $argv sdc_file expected
if {![file isfile $sdc_file]} {
  fail "missing $sdc_file"
}

# SDC STAND-INS
# Each command that the file may use records what it is given, and nothing else runs.
set clocks [dict create]
set input_delays [list]

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  dict set ::clocks $name [lindex $args [expr {[lsearch $args -period] + 1}]]
}

proc set_input_delay {args} {
  set ports [lindex $args end]
  set max [lsearch $args -max]
  if {$max >= 0} {
    lappend ::input_delays [list $ports [lindex $args [expr {$max + 1}]]]
  }
}

proc get_ports {args} { return [list ports [lindex $args end]] }
proc get_clocks {args} { return [lindex $args end] }
proc all_inputs {args} { return all_inputs }
proc all_outputs {args} { return all_outputs }
proc at_mean_arrival {clock} { return [list -clock $clock] }
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
    set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay set_max_transition
    set_clock_groups set_disable_timing get_lib_cells get_pins get_cells get_nets set_dont_touch
    set_propagated_clock set_clock_latency set_input_transition} {
  proc $command {args} { return "" }
}

rename source tcl_source
proc source {file} {
  if {[string match /opt/signoff/* $file]} {
    return
  }
  uplevel 1 [list tcl_source $file]
}

# READ ALONE
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  fail "$sdc_file does not read alone: $message"
}
if {![dict exists $clocks clk]} {
  fail "$sdc_file creates no clock clk"
}
set period [dict get $clocks clk]
puts "FIGURE handoff_clk_period_ps $period"

set access_delay ""
foreach entry $input_delays {
  lassign $entry ports delay
  if {[string match *acc* $ports]} {
    set access_delay $delay
  }
}
if {$access_delay eq ""} {
  fail "$sdc_file sets no input delay on the access ports"
}
puts "FIGURE handoff_access_input_delay_ps [format %.1f $access_delay]"

if {abs($period - $expected) > 0.05} {
  fail "$sdc_file times clk at $period ps, the revision runs at $expected ps"
}
if {abs($access_delay - 0.45 * $expected) > 0.05} {
  fail "$sdc_file gives the access ports [format %.1f $access_delay] ps, 45 % of $expected ps is [format %.1f [expr {0.45 * $expected}]]"
}
puts "handoff-sdc: $sdc_file times clk at $period ps with the access budget of that period"
puts PASS
