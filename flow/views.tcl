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
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $layout_dir/views_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/views.lef
}

# HEADERS
# The views are committed and compared with each rebuild, so the writer's own comments, whose
# first line carries its version, give way to a first line that names this script and the revision.
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : 1}]
set period [format %.1f [get_property [get_clocks clk] period]]
set views [list views_$view_corner.lib ${design}_$view_corner.lib \
  "/* Binnacle-DTU revision $revision, $view_corner corner, clk $period ps: written by flow/views.tcl from $stage_input */\n/* Early (minimum) arcs are the timing groups with an sdf_cond. */"]
if {$view_corner eq "slow"} {
  lappend views views.lef $design.lef "# Binnacle-DTU revision $revision abstract: written by flow/views.tcl from $stage_input"
}
foreach {written final header} $views {
  set input [open $layout_dir/$written]
  set lines [split [read -nonewline $input] \n]
  close $input
  set output [open $layout_dir/$final w]
  puts $output $header
  foreach line $lines {
    if {![regexp {^\s*(/\*.*\*/|#.*)$} $line]} {
      puts $output $line
    }
  }
  close $output
  file delete $layout_dir/$written
}
