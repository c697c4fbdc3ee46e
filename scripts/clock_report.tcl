source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $layout_dir/$design.def
set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "build/checks/clock_report"}]
# One corner a session, because a pin's arrival properties take the worst of every corner loaded.
set scene $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $scene]

proc fail {message} {
  puts "clock-report: $message"
  puts FAIL
  exit 1
}

# Runs a report and returns its text.
proc captured {args} {
  with_output_to_variable text { {*}$args }
  return $text
}

foreach path [list $def_file $constraints] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
file mkdir $report_dir

if {[catch {
  # LIBRARIES AND LAYOUT
  define_corners $scene
  foreach lib [corner_libs $process] {
    read_liberty -corner $scene $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def_file

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  # The derates are set back to 1 so that the figures describe the tree itself. Sign-off times
  # the same tree with them.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # PARASITICS
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/${design}_$scene.spef
  read_spef $report_dir/${design}_$scene.spef
} message]} {
  fail $message
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts them: fill and decap cells are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "the core of $def_file has no area"
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    BLOCK        { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    CORE_SPACER  {}
    default      { set cell_area [expr {$cell_area + $area}] }
  }
}
if {$scene eq "slow"} {
  puts [format "FIGURE core_area_um2 %.1f" $core_area]
  puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
  puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
  puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
  puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# UNCLOCKED REGISTERS
set unclocked [captured check_setup -no_clock -verbose]
set unclocked_file $report_dir/unclocked_$scene.txt
set stream [open $unclocked_file w]
puts $stream $unclocked
close $stream
if {[regexp {\S} $unclocked]} {
  fail "registers without a clock, see $unclocked_file"
}

# INSERTION DELAY AND SKEW
set clocks [get_clocks *]
if {[llength $clocks] == 0} {
  fail "no clock in $constraints"
}
foreach clock $clocks {
  set name [get_name $clock]
  set text [captured report_clock_latency -clocks $clock]
  set report $report_dir/latency_${name}_$scene.txt
  set stream [open $report w]
  puts $stream $text
  close $stream
  # The rising edge of the clock at every register and macro clock pin.
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*\n\s*(-?[\d.]+) skew} $text \
          -> earliest latest skew]} {
    fail "no latency of $name at $scene in $report"
  }
  puts "FIGURE clock_${name}_${scene}_insertion_min_ps $earliest"
  puts "FIGURE clock_${name}_${scene}_insertion_max_ps $latest"
  puts "FIGURE clock_${name}_${scene}_skew_ps $skew"
}

# GATED GROUPS
# Each clock pin of a register or macro belongs to the nearest clock gate above it in the tree,
# or to its clock's root port where no gate is.
proc clock_source {net} {
  if {[dict exists $::net_groups $net]} {
    return [dict get $::net_groups $net]
  }
  set group ""
  foreach bterm [$net getBTerms] {
    set group [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::clock_gate_master $master]} {
      set group [$inst getName]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set group [clock_source [$input getNet]]
        }
      }
    }
  }
  if {$group eq ""} {
    fail "clock net [$net getName] has no driver"
  }
  dict set ::net_groups $net $group
  return $group
}

set net_groups [dict create]
set group_arrivals [dict create]
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register clock pin"
}
foreach pin $sinks {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    fail "[get_full_name $pin] has no clock net"
  }
  set group [clock_source $net]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string is alpha $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict lappend group_arrivals $group $arrival
}

set rows {}
dict for {group arrivals} $group_arrivals {
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  lappend rows [list $group [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
}
set rows [lsort -real -decreasing -index 4 $rows]
set report $report_dir/gated_groups_$scene.txt
set stream [open $report w]
puts $stream [format "%-72s %6s %9s %9s %8s" group sinks "min ps" "max ps" "skew ps"]
foreach row $rows {
  puts $stream [format "%-72s %6d %9.2f %9.2f %8.2f" {*}$row]
}
close $stream
set worst [lindex $rows 0]
puts "FIGURE clock_groups_${scene} [llength $rows]"
puts [format "FIGURE clock_group_${scene}_worst_skew_ps %.2f" [lindex $worst 4]]
puts "clock-report: widest group at $scene is [lindex $worst 0] with [lindex $worst 1] sinks, see $report"

puts PASS
