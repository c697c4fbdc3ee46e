source [file join [file dirname [info script]] .. .. flow settings.tcl]

# INPUT
# The routed revision 2 database after its timing round, and the mapped patch logic.
set eco_dir $::env(REV3_ECO_DIR)
set input_db $::env(REV3_INPUT_DB)
set clk_period $::env(REV3_PERIOD)
source $::env(REV3_PATCH_CELLS)

set layout_dir [file dirname $input_db]
set stage_input [file rootname [file tail $input_db]]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set layout_dir $eco_dir
file mkdir $eco_dir/reports

set block [ord::get_db_block]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(REV3_INPUT_SPEF)
}
set before [slack_summary]

# The fill goes first, and the router records the edits that follow.
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# REGISTERS
# Registers keep their RTL names, followed by the kind of flip-flop after a dollar sign. The
# database escapes the brackets of the names.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set mark [string first "\$" $name]
  if {$mark > 0} {
    dict set registers [string range $name 0 [expr {$mark - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "functional ECO: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "functional ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The scan flip-flops have only QN, so every register is read inverted.
proc register_n {name} {
  return [pin_net [register $name] QN]
}

# New names carry no brackets, so that the netlist reads them as plain names.
proc new_net {name} {
  set name [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "functional ECO: net $name exists"
  }
  lappend ::touched_nets $net
  return $net
}

# TAPS
# The C2 key and valid registers drive the slot lookup, the slowest paths of the window. The patch
# reads them through a buffer of its own placed beside each register, so that its wires do not
# load those paths.
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set taps {}

proc tap {name register_name} {
  set flop [register $register_name]
  set source [pin_net $flop QN]
  lappend ::touched_nets $source
  set buffer [odb::dbInst_create $::block $::tap_master [string map {[ _ ] {}} "${name}_tap"]]
  [$buffer findITerm A] connect $source
  set net [new_net $name]
  [$buffer findITerm Y] connect $net
  lappend ::patch_instances $buffer
  lappend ::taps [list $buffer $flop]
  return $net
}

# PORTS OF EACH WINDOW'S PATCH
# Window w reads the keys and valids of ingress ports 2w and 2w+1 at C2. held_key is the released
# input of last_key, which is also the value that the resynchronization adder reads, in either
# polarity. The adder's loads move to newest_seen and newest_seen_n.
set touched_nets {}
set patch_instances {}
set load_moves 0
set window_count 2

for {set window 0} {$window < $window_count} {incr window} {
  set prefix "eco3_w${window}_"
  set window_path "g_window\[$window\].u_window"
  set ports [dict create]

  for {set bit 0} {$bit < 20} {incr bit} {
    set port [expr {2 * $window + $bit / 10}]
    dict set ports "key_n\[$bit\]" [tap "${prefix}key_n\[$bit\]" "g_ingress\[$port\].u_ingress.c1_key\[[expr {$bit % 10}]\]"]
  }
  for {set pipe 0} {$pipe < 2} {incr pipe} {
    dict set ports "valid_n\[$pipe\]" [tap "${prefix}valid_n\[$pipe\]" "g_ingress\[[expr {2 * $window + $pipe}]\].u_ingress.c1_valid"]
  }
  dict set ports restart_n [register_n u_registers.restart]
  dict set ports head_valid_n [register_n $window_path.head_valid]

  set held_nets {}
  set held_complements {}
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [register $window_path.last_key\[$bit\]]
    dict set ports "last_key_n\[$bit\]" [pin_net $flop QN]
    set held [pin_net $flop D]
    dict set ports "held_key\[$bit\]" $held
    lappend held_nets $held
    lappend touched_nets $held

    # The released mux ends in an inverter for some bits: its input is the complement.
    set complement "NULL"
    foreach iterm [$held getITerms] {
      if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set complement [[[$iterm getInst] findITerm A] getNet]
        set complement_driver [$iterm getInst]
      }
    }
    lappend held_complements [list $complement [expr {$complement eq "NULL" ? "" : $complement_driver}]]

    foreach output {newest_seen newest_seen_n last_key_next} {
      dict set ports "$output\[$bit\]" [new_net "$prefix$output\[$bit\]"]
    }
  }

  foreach port [dict keys $ports] {
    if {[lsearch -exact $touched_nets [dict get $ports $port]] < 0} {
      lappend touched_nets [dict get $ports $port]
    }
  }

  # PATCH CELLS
  set internal [dict create]
  foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "functional ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "$prefix$name"]
    lappend patch_instances $inst
    foreach {pin net_name} $pins {
      if {[dict exists $ports $net_name]} {
        set net [dict get $ports $net_name]
      } elseif {[dict exists $internal $net_name]} {
        set net [dict get $internal $net_name]
      } else {
        set net [new_net "$prefix$net_name"]
        dict set internal $net_name $net
      }
      [$inst findITerm $pin] connect $net
    }
  }

  # RECONNECTION
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [register $window_path.last_key\[$bit\]]
    set held [lindex $held_nets $bit]
    lassign [lindex $held_complements $bit] complement complement_driver
    foreach iterm [$held getITerms] {
      if {[$iterm getInst] ne $flop && ![$iterm isOutputSignal] && ![string match $prefix* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect [dict get $ports "newest_seen\[$bit\]"]
        incr load_moves
      }
    }
    if {$complement ne "NULL"} {
      lappend touched_nets $complement
      foreach iterm [$complement getITerms] {
        if {[$iterm getInst] ne $complement_driver && ![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect [dict get $ports "newest_seen_n\[$bit\]"]
          incr load_moves
        }
      }
    }
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [dict get $ports "last_key_next\[$bit\]"]
  }
}

# Outputs that nothing reads are removed with their cells, so that no patch cell floats.
set removed_cells 0
set pruning 1
while {$pruning} {
  set pruning 0
  foreach inst $patch_instances {
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set read 1
      }
    }
    if {!$read} {
      set index [lsearch -exact $patch_instances $inst]
      set patch_instances [lreplace $patch_instances $index $index]
      odb::dbInst_destroy $inst
      incr removed_cells
      set pruning 1
      break
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# Each patch cell starts at the mean position of the cells it joins, found by a few passes, and
# is then legalized into a free site. Every other cell is fixed meanwhile, so none moves.
set patch_set [dict create]
foreach inst $patch_instances {
  dict set patch_set $inst 1
}
set held_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_set $inst]} {
    dict set held_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    # A net that fans out far is represented by its driver alone.
    if {[llength $others] > 8} {
      set drivers {}
      foreach other $others {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      set others $drivers
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set logic_instances $patch_instances
foreach inst $patch_instances {
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
}
foreach pair $taps {
  lassign $pair buffer flop
  $buffer setLocation {*}[$flop getLocation]
  set logic_instances [lsearch -all -inline -not -exact $logic_instances $buffer]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $logic_instances {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }
}

detailed_placement
check_placement -verbose

dict for {inst status} $held_status {
  $inst setPlacementStatus $status
}
filler_placement $fill_cells
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires; the router keeps every other wire where it can.
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/functional_congestion.rpt
detailed_route -output_drc $eco_dir/reports/functional_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed $route_seed

# OUTPUT
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $eco_dir/functional.odb
write_def $eco_dir/functional.def
write_verilog $eco_dir/functional.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/functional.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $eco_dir/functional.spef
}
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $eco_dir/reports/functional_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $eco_dir/reports/functional_hold.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
  -through [get_nets eco3_w*_newest_seen*] > $eco_dir/reports/functional_patch_setup.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
  -through [get_nets eco3_w*_last_key_next*] >> $eco_dir/reports/functional_patch_setup.txt

set listing [open $eco_dir/reports/functional_nets.txt w]
foreach net [lsort -unique $touched_nets] {
  puts $listing [$net getName]
}
close $listing

# CHANGED CELLS
# Cells of the start database, fill aside, that are gone, stand elsewhere or have another master.
set removed 0
set moved 0
set resized 0
dict for {name start} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $start location master
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}

set report [open $eco_dir/reports/functional.txt w]
puts $report "functional ECO at $clk_period ps"
puts $report "before (revision 2)\n$before"
puts $report "after (own extraction)\n[slack_summary]"
puts $report "cells added [llength $patch_instances], of them [llength $taps] register taps, patch cells left unread $removed_cells"
puts $report "cells removed $removed, moved $moved, resized $resized of [dict size $start_places], fill aside"
puts $report "loads moved to the patch $load_moves, nets rerouted [llength [lsort -unique $touched_nets]]"
close $report
