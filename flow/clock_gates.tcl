set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT AND LEAF GATES
# Every gate of the root clock is a root gate unless a leaf pattern names it. A root gate whose
# enable reaches back to an input port stops the flow, because near the root it would see the
# clock too early for a port's late enable.
set root_gates {}
set leaf_gates {}
set leaf_matches [dict create]
foreach inst [$block getInsts] {
  if {![string match $clock_gate_master [[$inst getMaster] getName]]} continue
  if {[clock_port [$inst findITerm CLK]] ne $clock_gate_root_port} continue
  set name [string map {\\ ""} [$inst getName]]
  set leaf 0
  foreach pattern $leaf_gate_paths {
    if {[string match $pattern $name]} {
      dict incr leaf_matches $pattern
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaf_gates $inst
    continue
  }
  set ports {}
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      lappend ports [get_name $start]
    }
  }
  if {[llength $ports]} {
    error "clock gates: $name takes its enable from [join $ports {, }] and is not a leaf gate"
  }
  lappend root_gates $inst
}
foreach pattern $leaf_gate_paths {
  if {![dict exists $leaf_matches $pattern]} {
    error "clock gates: no gate of $clock_gate_root_port matches the leaf pattern $pattern"
  }
}
if {[llength $root_gates] == 0} {
  error "clock gates: no root gate of $clock_gate_root_port"
}

# CLUSTER SIZE
# The slots form a square at the middle of the core, each one row high and a gate width plus a
# gap wide, so that the cells that drive the enables can still stand among the gates.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gate_width 0
foreach inst $root_gates {
  set gate_width [expr {max($gate_width, [[$inst getMaster] getWidth])}]
}
set slot_width [expr {int(ceil($gate_width / $clock_gate_density / $site_width)) * $site_width}]
set side [expr {sqrt([llength $root_gates] * $gate_width * $row_height / $clock_gate_density)}]
set columns [expr {max(1, round($side / $slot_width))}]
set rows [expr {int(ceil(double([llength $root_gates]) / $columns))}]
lassign $clock_gate_center center_x center_y
set left [expr {[$core xMin] + round(($center_x * [$core dx] - $columns * $slot_width / 2.0) / $site_width) * $site_width}]
set bottom [expr {[$core yMin] + round(($center_y * [$core dy] - $rows * $row_height / 2.0) / $row_height) * $row_height}]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# SLOTS BY DIRECTION
# Global placement left each gate near its registers. The gates fill the columns from west to
# east in that order, and each column from south to north, so that every gated tree leaves the
# cluster on the side that faces its registers.
set by_x [lsort -integer -index 1 [lmap inst $root_gates { list $inst {*}[$inst getLocation] }]]
set margin [expr {($slot_width - $gate_width) / 2 / $site_width * $site_width}]
for {set column 0} {$column < $columns} {incr column} {
  set members [lrange $by_x [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
  set x [expr {$left + $column * $slot_width + $margin}]
  set y $bottom
  foreach member [lsort -integer -index 2 $members] {
    set inst [lindex $member 0]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr y $row_height
  }
}
puts [format "clock gates: %d root gates in %d columns of %d rows from %.2f %.2f um, %d leaf gates in place" \
  [llength $root_gates] $columns $rows [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
  [llength $leaf_gates]]
