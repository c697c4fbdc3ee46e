source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since a second loaded corner leaks its delays into the model. The port
# drivers come off the constraints, or every arc would carry the clock port's buffer.
set view_corner $::env(VIEW_CORNER)
set corners [dict filter $corners key $view_corner]
set source_sdc [open $constraints]
set view_sdc [open $layout_dir/views_$view_corner.sdc w]
# Revision 2 writes its views at its own clock.
if {[info exists ::env(VIEW_CLOCK_PERIOD)]} {
  puts $view_sdc "set clk_period $::env(VIEW_CLOCK_PERIOD)"
}
foreach line [split [read $source_sdc] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
set constraints $layout_dir/views_$view_corner.sdc

set stage_input [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_finish"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_spef -corner $view_corner $layout_dir/$design.spef
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $layout_dir/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef
}
