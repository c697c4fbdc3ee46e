set stage_input netlist
source flow/setup.tcl

# OUTLINE
# Revision 4 replaces revision 3 in the chip, so the die comes from revision 3's layout and not
# from the cell area, which the clock gates of revision 4 have raised.
if {![file exists $outline_def]} {
  error "floorplan: no $outline_def, which make rev3 builds"
}
set outline [open $outline_def]
set units 0
while {[gets $outline line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} break
}
close $outline
if {$units == 0 || ![info exists die_x]} {
  error "floorplan: no units or die area in $outline_def"
}
set die_width [expr {double($die_x) / $units}]
set die_height [expr {double($die_y) / $units}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# RECORD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set record [format "core width       %8.3f um\n" $core_width]
append record [format "core height      %8.3f um\n" $core_height]
append record [format "core area        %8.1f um2\n" $core_area]
append record [format "die area         %8.1f um2 (%.3f x %.3f um, from %s)\n" [expr {$die_width * $die_height}] \
  $die_width $die_height $outline_def]
append record [format "cell area        %8.1f um2 (scan flip-flops counted)\n" $cell_area]
append record [format "macro area       %8.1f um2\n" $macro_area]
append record [format "utilization      %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set report [open $layout_dir/reports/floorplan.txt w]
puts $report $record
close $report
puts $record

source flow/scan_swap.tcl
save_stage 1_floorplan
