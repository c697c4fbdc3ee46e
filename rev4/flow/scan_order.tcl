set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each clk chain is traced back from its scan output. The last pin before the last flip-flop
# stays the chain's tail, and the net at the first flip-flop's scan input, which comes from the
# scan input port, stays its head.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc from_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set chain_heads {}
set chain_tails {}
set chain_lengths {}
set core_flops {}
set old_shift_nets {}
for {set index 1} {$index < $scan_chain_count} {incr index} {
  # The tail moves back only over buffers that serve the scan output alone. A cell that also
  # feeds the logic, as repair leaves after splitting a QN net, keeps its input.
  set tail [$block findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan order: chain $index ends at the undriven net [$net getName]"
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {[$net getITermCount] + [$net getBTermCount] != 2} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  set flops {}
  set head ""
  while {$head eq ""} {
    if {[from_port $net]} {
      set head $net
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan order: chain $index is open at [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $driver]
      set net [[$driver findITerm SI] getNet]
      lappend old_shift_nets $net
      continue
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "scan order: chain $index passes $master [$driver getName]"
    }
    # A buffer fed by the port belongs to the scan input, any other buffer or inverter to the chain.
    set input [[$driver findITerm A] getNet]
    if {[from_port $input]} {
      if {[llength $flops] == 0} {
        error "scan order: chain $index holds no flip-flop"
      }
      set head [[[lindex $flops 0] findITerm SI] getNet]
    } else {
      set net $input
    }
  }
  lappend chain_heads $head
  lappend chain_tails $tail
  lappend chain_lengths [llength $flops]
  lappend core_flops {*}$flops
}

# GROUPS BY CLOCK GATE
# A flip-flop belongs to the clock gate that drives its clock pin, or to the root group.
set groups [dict create]
foreach inst $core_flops {
  set group root
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match $clock_gate_master [[[$iterm getInst] getMaster] getName]]} {
      set group [[$iterm getInst] getName]
    }
  }
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Walks placed entries in bands of the first coordinate, back and forth along the second.
proc serpentine {entries band_width axis} {
  set keyed [lmap entry $entries {
    lassign $entry item x y
    if {$axis eq "x"} {
      set band [expr {int($x / $band_width)}]
      list $band [expr {$band % 2 ? -$y : $y}] $item
    } else {
      set band [expr {int($y / $band_width)}]
      list $band [expr {$band % 2 ? -$x : $x}] $item
    }
  }]
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# ORDER
# Neighbours on a chain behind different gates differ in clock arrival by tens of ps, which gave
# a hold buffer on most shift hops. Groups therefore follow each other in vertical stripes by
# their centres, and each group is walked in rows, so that neighbours mostly share a leaf of the
# tree. Every chain keeps its length.
set centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  lappend centres [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set order {}
foreach group [serpentine $centres $scan_group_stripe x] {
  lappend order {*}[serpentine [dict get $groups $group] 5.0 y]
}

set chains {}
set first 0
foreach length $chain_lengths {
  set chain [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match $synchronizer_first_stage [string map {\\ ""} [[lindex $chain $end] getName]]]} {
    set chain [lreplace $chain $end-1 $end [lindex $chain $end] [lindex $chain $end-1]]
    incr end -1
  }
  lappend chains $chain
}

# STITCH
foreach chain $chains head $chain_heads tail $chain_tails {
  set previous $head
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
}

# DEAD SHIFT BUFFERS
# Buffers and inverters left on the old shift wires now drive nothing.
set removed 0
foreach net $old_shift_nets {
  while {[$net getBTermCount] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan order: [llength $core_flops] flip-flops of clk in [dict size $groups] clock groups, $removed shift buffers removed"
