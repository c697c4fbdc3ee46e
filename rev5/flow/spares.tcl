set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
  string map {\\ ""} $name
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# FIRST PLACEMENT
# The spare clusters follow the data flow, so a quick placement without timing shows where each
# unit's logic lies. The real placement then starts again around the fixed clusters.
global_placement -density $place_density -random_seed $place_seed

# UNIT CENTRES
# Each unit's standard cells are split into its clusters by a few rounds of k-means, seeded at
# quantiles along x.
proc unit_points {include exclude} {
  set points {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [plain_name [$inst getName]]
    if {![string match $include $name]} continue
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    lassign [$inst getLocation] x y
    lappend points [list [um $x] [um $y]]
  }
  return $points
}

proc kmeans {points count} {
  set sorted [lsort -real -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sx sy n
      if {$n == 0} {
        set centre
      } else {
        list [expr {$sx / $n}] [expr {$sy / $n}]
      }
    }]
  }
  return $centres
}

set spare_insts {}

# FREE SITES
# Taps, macros with their halo and the clock gate square at the core centre are taken. Every
# spare keeps a site of space on both sides, so that its pins stay reachable.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  lappend rows [list $y [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
proc take {x0 y0 x1 y1} {
  lappend ::taken [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set core [$block getCoreArea]
lassign $clock_gate_center gate_x gate_y
set gate_x [expr {[$core xMin] + $gate_x * [$core dx]}]
set gate_y [expr {[$core yMin] + $gate_y * [$core dy]}]
set gate_half [expr {round($spare_gate_keepout / 2.0 * $dbu)}]
take [expr {$gate_x - $gate_half}] [expr {$gate_y - $gate_half}] [expr {$gate_x + $gate_half}] [expr {$gate_y + $gate_half}]

proc free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# A cluster is laid out in rows of spare_row_cells cells, each cell on the next free site of its
# row, starting from the row nearest the centre and spreading up and down.
proc place_cluster {masters cx cy} {
  set cx [expr {round($cx * $::dbu)}]
  set cy [expr {round($cy * $::dbu)}]
  set order [lsort -integer -index 1 [lmap row $::rows { list $row [expr {abs([lindex $row 0] - $cy)}] }]]
  set places {}
  set pending $masters
  set gap $::site_width
  foreach entry $order {
    if {![llength $pending]} break
    lassign [lindex $entry 0] y x_min x_max orient
    set line [lrange $pending 0 [expr {$::spare_row_cells - 1}]]
    set width 0
    foreach master $line {
      incr width [expr {[$master getWidth] + $gap}]
    }
    set start [expr {$cx - $width / 2}]
    set start [expr {$x_min + (($start - $x_min) / $::site_width) * $::site_width}]
    set placed_line {}
    for {set shift 0} {$shift < 40} {incr shift} {
      foreach sign {1 -1} {
        set x [expr {$start + $sign * $shift * 4 * $::site_width}]
        if {$x < $x_min || $x + $width > $x_max} continue
        if {[free [expr {$x - $gap}] $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
          set placed_line $x
          break
        }
      }
      if {$placed_line ne ""} break
    }
    if {$placed_line eq ""} continue
    set x $placed_line
    foreach master $line {
      lappend places [list $x $y $orient]
      incr x [expr {[$master getWidth] + $gap}]
    }
    take [expr {$placed_line - $gap}] $y [expr {$placed_line + $width}] [expr {$y + $::row_height}]
    set pending [lrange $pending [llength $line] end]
  }
  if {[llength $pending]} {
    error "spares: no room for a cluster at [um $cx] [um $cy]"
  }
  return $places
}

# CLUSTERS
# The spare cells come with the netlist, named by cluster. Each cluster takes the sites nearest
# the centre it was given, its clock gate and flip-flops first.
set cluster_index 0
set cluster_record {}
foreach spec $spare_units {
  lassign $spec unit include exclude count register_clusters
  set points [unit_points $include $exclude]
  if {[llength $points] < $count} {
    error "spares: unit $unit has [llength $points] cells for $count clusters"
  }
  foreach centre [kmeans $points $count] {
    lassign $centre cx cy
    set prefix [format "spare_c%02d_" $cluster_index]
    incr cluster_index
    set insts {}
    foreach inst [$block getInsts] {
      if {[string match $prefix* [$inst getName]]} {
        set master [[$inst getMaster] getName]
        set rank [expr {[string match ICG* $master] ? 0 : [string match *enable_inv [$inst getName]] ? 1 : [string match SDF* $master] ? 2 : 3}]
        lappend insts [list $rank [$inst getName] $inst]
      }
    }
    if {![llength $insts]} {
      error "spares: no cells of $prefix in the netlist"
    }
    set insts [lmap entry [lsort -integer -index 0 [lsort -index 1 $insts]] { lindex $entry 2 }]
    set places [place_cluster [lmap inst $insts { $inst getMaster }] $cx $cy]
    foreach inst $insts place $places {
      lassign $place x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend spare_insts $inst
    }
    lappend cluster_record [format "%s %-16s %8.2f %8.2f %3d cells" [string trimright $prefix _] $unit $cx $cy [llength $insts]]
  }
}
global_connect

# GUARDS
# Repair and tie splitting leave the spare logic, its tie cells and their nets alone. The spare
# flip-flops and clock gates stay free until the tree is built, since the tree builder stops on a
# sink that it may not touch.
foreach inst $spare_insts {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} continue
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets spare_c*_lo]
set_dont_touch [get_nets spare_c*_hi]

file mkdir $layout_dir/reports
set report [open $layout_dir/reports/spare_clusters.txt w]
puts $report [join $cluster_record \n]
close $report
puts "spares: [llength $spare_insts] cells placed in $cluster_index clusters"
