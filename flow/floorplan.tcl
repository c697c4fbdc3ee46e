set stage_input netlist
source [file join [file dirname [info script]] setup.tcl]

# CELL AREA
# Flip-flops are counted at the size of their scan twins, which replace them below.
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

# CORE SIZE
set needed_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($needed_area / $core_aspect) / $height_step) * $height_step}]
set core_width [expr {ceil($needed_area / $core_height / $width_step) * $width_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# RECORD
set core_area [expr {$core_width * $core_height}]
set record [format "core width       %8.3f um\n" $core_width]
append record [format "core height      %8.3f um\n" $core_height]
append record [format "core area        %8.1f um2\n" $core_area]
append record [format "die area         %8.1f um2 (%.3f x %.3f um)\n" [expr {$die_width * $die_height}] $die_width $die_height]
append record [format "cell area        %8.1f um2 (scan flip-flops counted)\n" $cell_area]
append record [format "macro area       %8.1f um2\n" $macro_area]
append record [format "utilization      %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set report [open $layout_dir/reports/floorplan.txt w]
puts $report $record
close $report
puts $record

source [file join [file dirname [info script]] scan_swap.tcl]
save_stage 1_floorplan
