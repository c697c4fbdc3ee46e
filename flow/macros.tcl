set stage_input 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $path]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# M5 TRACKS
# A macro pin is a sliver on the macro's edge. Where an M5 track crosses it, the router drops a
# via onto the pin against the macro's M4 supply stripes and leaves spacing faults, so a pair of
# macros standing back to back is moved east to where both pin edges lie farthest from a track.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc track_clearance {left right} {
  set before [expr {($left - $::m5_origin) % $::m5_step}]
  set after [expr {$::m5_step - $before - ($right - $left)}]
  expr {min($before, $after)}
}

proc clear_of_tracks {x width} {
  set start [expr {round($x * $::dbu)}]
  set size [expr {round($width * $::dbu)}]
  set depth [expr {round($::macro_pin_depth * $::dbu)}]
  set best_left $start
  set best -1
  for {set left $start} {$left < $start + $::m5_step} {incr left} {
    set right [expr {$left + 2 * $size}]
    set clearance [expr {min([track_clearance $left [expr {$left + $depth}]], \
                             [track_clearance [expr {$right - $depth}] $right])}]
    if {$clearance > $best} {
      set best $clearance
      set best_left $left
    }
  }
  if {$best <= 0} {
    error "no place near $x keeps the macro pins off the M5 tracks"
  }
  expr {double($best_left) / $::dbu}
}

# WINDOW ROWS
# Each core's four macros, sorted by name, are its even bank then its odd bank. Pins sit on the
# macro's west edge, so R0 faces west and MY faces east: the outer macros face the logic beside
# the row and the inner ones face the gap that holds the slot state, head and C4 registers.
set placed {}
foreach core_index {0 1} {
  set macros [find_macros $window_macro [lindex $window_paths $core_index]]
  if {[llength $macros] != 4} {
    error "window $core_index: found [llength $macros] $window_macro macros, expected 4"
  }
  lassign [macro_size [lindex $macros 0]] width height
  if {$core_index == 0} {
    set y [expr {$core_top - $height}]
  } else {
    set y $core_bottom
  }
  set x [clear_of_tracks [expr {$core_left + $window_row_start * $core_width}] $width]
  foreach name $macros orient {R0 MY R0 MY} step [list $width [expr {$width + $bank_gap}] $width $width] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend placed [list $name $x $y $width $height $orient]
    set x [expr {$step > $width ? [clear_of_tracks [expr {$x + $step}] $width] : $x + $width}]
  }
}

# TRACE FIFO
# The two FIFO macros stand back to back in the east third, halfway up: one faces the packer to
# the west, the other the skid and ATB registers towards the east edge.
set macros [find_macros $fifo_macro $fifo_path]
if {[llength $macros] != 2} {
  error "trace FIFO: found [llength $macros] $fifo_macro macros, expected 2"
}
lassign [macro_size [lindex $macros 0]] width height
set x [clear_of_tracks [expr {$core_left + $fifo_start * $core_width}] $width]
set y [snap [expr {($core_bottom + $core_top - $height) / 2}] $height_step]
foreach name $macros orient {R0 MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  lappend placed [list $name $x $y $width $height $orient]
  set x [expr {$x + $width}]
}

# CHANNEL CHECK
# Every macro's pin edge must face at least min_pin_channel of free core, and a strip of rows
# beside a macro must be empty or at least min_row_strip wide.
proc free_run {x y direction} {
  set edge [expr {$direction < 0 ? $::core_left : $::core_right}]
  set run [expr {abs($edge - $x)}]
  foreach other $::placed {
    lassign $other name left bottom width height
    if {$y < $bottom || $y > $bottom + $height} continue
    if {$direction < 0 && $left + $width <= $x + 1e-6} {
      set run [expr {min($run, $x - $left - $width)}]
    } elseif {$direction > 0 && $left >= $x - 1e-6} {
      set run [expr {min($run, $left - $x)}]
    }
  }
  return $run
}
foreach macro $placed {
  lassign $macro name left bottom width height orient
  set middle [expr {$bottom + $height / 2}]
  set west [free_run $left $middle -1]
  set east [free_run [expr {$left + $width}] $middle 1]
  set facing [expr {$orient eq "R0" ? $west : $east}]
  if {$facing < $min_pin_channel} {
    error "$name: [format %.2f $facing] um in front of its pins"
  }
  foreach run [list $west $east] {
    if {$run > 1e-6 && $run < $min_row_strip} {
      error "$name: a row strip of [format %.2f $run] um beside it"
    }
  }
  foreach gap [list [expr {$bottom - $core_bottom}] [expr {$core_top - $bottom - $height}]] {
    if {$gap > 1e-6 && $gap < $min_row_strip} {
      error "$name: a row strip of [format %.2f $gap] um above or below it"
    }
  }
  puts [format "macro %-50s %-2s at %8.3f %8.3f  free west %6.2f east %6.2f" $name $orient $left $bottom $west $east]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PIN EDGE
# The band along a pin edge holds the pins and the ends of the macro's M4 supply stripes. An M5
# via inside it (a track runs 8 nm from each pin) left end-of-line and spacing faults against
# those stripe ends, so M5 is blocked over the band and the pins are reached from outside.
set m5 [[ord::get_db_tech] findLayer M5]
foreach macro $placed {
  lassign $macro name left bottom width height orient
  set edge [expr {$orient eq "R0" ? $left : $left + $width - $macro_pin_band}]
  odb::dbObstruction_create $block $m5 [expr {round($edge * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($edge + $macro_pin_band) * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
}

# KEEP-OUTS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
