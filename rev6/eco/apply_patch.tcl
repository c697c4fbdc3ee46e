# PLAN FILE
# The plan script writes the plan as a Tcl dictionary of gates and moves.
proc read_plan {path} {
  set stream [open $path]
  set plan [read $stream]
  close $stream
  return $plan
}

# NAMES
# The database escapes the brackets of hierarchical names, the netlist and the plan do not.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points that a cell joined to this net should sit near. A net that fans out far counts by its
# driver alone.
proc net_points {net} {
  set points {}
  set drivers {}
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      lappend drivers [centre [$iterm getInst]]
    }
  }
  if {[llength $iterms] <= 8 || [llength $drivers] == 0} {
    foreach iterm $iterms {
      lappend points [centre [$iterm getInst]]
    }
  } else {
    set points $drivers
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# A spare is free while its inputs sit on tie nets or nowhere and nothing reads its outputs.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    }
  }
  return 1
}

# The tie net of the spare cluster nearest to a point, for a constant in the plan.
proc nearest_tie {value point} {
  set kind [expr {$value ? "TIEHI*" : "TIELO*"}]
  set best "NULL"
  set best_distance {}
  foreach inst $::apply_ties {
    if {![string match $kind [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set best [$iterm getNet]
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "apply_patch: no spare tie cell for a constant $value"
  }
  return $best
}

proc mean_point {points fallback} {
  if {[llength $points] == 0} {
    return $fallback
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# APPLY
# Connects the plan's gates to free spare cells and moves its load pins. No cell is created, removed,
# moved or resized. Returns the nets whose connections changed.
proc apply_patch {plan_path} {
  set block [ord::get_db_block]
  set plan [read_plan $plan_path]
  set gates [dict get $plan gates]
  set moves [dict get $plan moves]
  set cell_count [llength [$block getInsts]]

  # INDEX BY NAME
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [plain_name [$net getName]] $net
  }
  set insts [dict create]
  set spares [dict create]
  set ::apply_ties {}
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    dict set insts $name $inst
    if {[string match spare_* $name]} {
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        lappend ::apply_ties $inst
      } elseif {[spare_is_free $inst]} {
        dict lappend spares $master $inst
      }
    }
  }

  # CHECKS BEFORE ANY EDIT
  set plan_nets [dict create]
  foreach gate $gates {
    dict for {pin name} [dict get $gate outputs] {
      if {[dict exists $nets $name] || [dict exists $plan_nets $name]} {
        error "apply_patch: plan net $name exists already"
      }
      dict set plan_nets $name [dict get $gate name]
    }
  }
  proc known {name} {
    upvar nets nets plan_nets plan_nets
    return [expr {[dict exists $nets $name] || [dict exists $plan_nets $name] || $name in {1'b0 1'b1}}]
  }
  set needed [dict create]
  foreach gate $gates {
    dict incr needed [dict get $gate cell]
    dict for {pin name} [dict get $gate inputs] {
      if {![known $name]} {
        error "apply_patch: gate [dict get $gate name] reads $name, which is no net"
      }
    }
  }
  dict for {master count} $needed {
    set free [expr {[dict exists $spares $master] ? [llength [dict get $spares $master]] : 0}]
    if {$free < $count} {
      error "apply_patch: $count spare $master needed, $free free"
    }
  }
  foreach move $moves {
    set instance [dict get $move instance]
    if {![dict exists $insts $instance]} {
      error "apply_patch: no instance $instance"
    }
    set iterm [[dict get $insts $instance] findITerm [dict get $move pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "apply_patch: $instance/[dict get $move pin] is not connected"
    }
    if {[plain_name [[$iterm getNet] getName]] ne [dict get $move from]} {
      error "apply_patch: $instance/[dict get $move pin] is on [plain_name [[$iterm getNet] getName]], not on [dict get $move from]"
    }
    if {![known [dict get $move to]]} {
      error "apply_patch: $instance/[dict get $move pin] would move to [dict get $move to], which is no net"
    }
  }

  # PLAN NETS
  set changed [dict create]
  dict for {name gate_name} $plan_nets {
    set net [odb::dbNet_create $block $name]
    dict set nets $name $net
    dict set changed $net 1
  }

  # SPARE CHOICE
  # Each gate takes the free spare of its type nearest to the pins it joins: the drivers of the nets
  # it reads, the load pins that move to its output and the spares already chosen for its neighbours.
  set core [$block getCoreArea]
  set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set chosen [dict create]
  set report {}
  foreach gate $gates {
    set gate_name [dict get $gate name]
    set points {}
    dict for {pin name} [dict get $gate inputs] {
      if {[dict exists $plan_nets $name]} {
        set driver [dict get $plan_nets $name]
        if {[dict exists $chosen $driver]} {
          lappend points [centre [dict get $chosen $driver]]
        }
      } elseif {[dict exists $nets $name]} {
        lappend points {*}[net_points [dict get $nets $name]]
      }
    }
    set outputs [dict values [dict get $gate outputs]]
    foreach move $moves {
      if {[dict get $move to] in $outputs} {
        lappend points [centre [dict get $insts [dict get $move instance]]]
      }
    }
    foreach other $gates {
      if {[dict exists $chosen [dict get $other name]]} {
        foreach name [dict values [dict get $other inputs]] {
          if {$name in $outputs} {
            lappend points [centre [dict get $chosen [dict get $other name]]]
          }
        }
      }
    }
    set target [mean_point $points $core_centre]

    set master [dict get $gate cell]
    set best {}
    set best_distance {}
    foreach inst [dict get $spares $master] {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    dict set chosen $gate_name $best
    # A used spare is logic like any other: the base flow's dont_touch guarded it only while unused.
    $best setDoNotTouch 0
    lappend report [format "%-28s %-22s %-36s %8.2f um from the centre of its pins" $gate_name $master [$best getName] \
      [expr {double($best_distance) / [[ord::get_db] getDbuPerMicron]}]]

    # INPUTS AND OUTPUTS
    dict for {pin name} [dict merge [dict get $gate inputs] [dict get $gate outputs]] {
      set iterm [$best findITerm $pin]
      if {$iterm eq "NULL"} {
        error "apply_patch: $master has no pin $pin"
      }
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        $old_net setDoNotTouch 0
        $iterm disconnect
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
          dict unset changed $old_net
          odb::dbNet_destroy $old_net
        } else {
          dict set changed $old_net 1
        }
      }
      if {$name in {1'b0 1'b1}} {
        set net [nearest_tie [string index $name end] [centre $best]]
      } else {
        set net [dict get $nets $name]
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set changed $net 1
    }
  }

  # LOAD PINS
  foreach move $moves {
    set inst [dict get $insts [dict get $move instance]]
    set iterm [$inst findITerm [dict get $move pin]]
    set from [$iterm getNet]
    set name [dict get $move to]
    if {$name in {1'b0 1'b1}} {
      set to [nearest_tie [string index $name end] [centre $inst]]
    } else {
      set to [dict get $nets $name]
    }
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    dict set changed $from 1
    dict set changed $to 1
  }

  # CHECKS AFTER THE EDIT
  if {[llength [$block getInsts]] != $cell_count} {
    error "apply_patch: the cell count changed from $cell_count to [llength [$block getInsts]]"
  }
  dict for {name gate_name} $plan_nets {
    set drivers 0
    foreach iterm [[dict get $nets $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "apply_patch: plan net $name has $drivers drivers"
    }
  }

  foreach line $report {
    puts "apply_patch: $line"
  }
  puts "apply_patch: [llength $gates] spare cells used, [llength $moves] load pins moved, [dict size $changed] nets changed"
  return [dict keys $changed]
}

# The changed nets are routed again, so their old wires go first.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
