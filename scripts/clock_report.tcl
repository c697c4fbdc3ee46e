source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $layout_dir/$design.def
set report_dir build/checks/clock_report
set scenes {slow SS fast FF}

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
  define_corners {*}[dict keys $scenes]
  dict for {corner process} $scenes {
    foreach lib [corner_libs $process] {
      read_liberty -corner $corner $lib
    }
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
  write_spef $report_dir/$design.spef
  read_spef $report_dir/$design.spef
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
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# UNCLOCKED REGISTERS
set unclocked [captured check_setup -no_clock -verbose]
set unclocked_file $report_dir/unclocked.txt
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
  foreach scene [dict keys $scenes] {
    set text [captured report_clock_latency -clocks $clock -scenes $scene]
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
}

puts PASS
