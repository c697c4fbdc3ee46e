source [file join [file dirname [info script]] .. flow settings.tcl]
set stage_input $::env(GATING_STAGE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
if {[info exists ::env(GATING_SPEF)]} {
  read_spef -corner slow $::env(GATING_SPEF)
} else {
  estimate_parasitics -placement
}

# GATING CHECKS
# The setup check of every clock gate's enable at SS, worst first. A gate named in GATING_NEW
# must exist, so that a renamed gate cannot drop out of the list unseen.
set rows {}
foreach pin [get_pins -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set path [get_property $cell full_name]
  lappend rows [list [get_property $pin slack_max] $path]
}
if {[llength $rows] == 0} {
  puts "gating slack: no clock gate found"
  exit 1
}
set status 0
foreach pattern $::env(GATING_NEW) {
  set found 0
  foreach row $rows {
    if {[string match $pattern [lindex $row 1]]} {
      puts [format "NEW %8.1f ps  %s" [lindex $row 0] [lindex $row 1]]
      set found 1
      if {[lindex $row 0] < 0} {
        set status 1
      }
    }
  }
  if {!$found} {
    puts "gating slack: no gate matches $pattern"
    set status 1
  }
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  puts [format "WORST %8.1f ps  %s" {*}$row]
}
puts [format "GATES %d" [llength $rows]]
puts [expr {$status ? "FAIL" : "PASS"}]
exit $status
