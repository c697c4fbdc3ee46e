set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc plain_name {name} {
  string map {\\ ""} $name
}

# SCAN FLIP-FLOPS BY CLOCK
set register_chain {}
set core_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters} continue
  if {![string match SDFH* $master]} {
    error "scan stitch: [$inst getName] ($master) is not a rising-edge scan flip-flop"
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  switch $port {
    reg_clk { lappend register_chain $entry }
    clk     { lappend core_flops $entry }
    default { error "scan stitch: [$inst getName] is clocked from '$port'" }
  }
}

# CHAINS BY LOCATION
# Chain 0 takes the reg_clk flip-flops. The clk flip-flops are cut into vertical stripes of
# equal count, one a chain, and each stripe is walked in bands of 5 um from south to north,
# west to east and back, so that the shift wires stay short.
proc walk {entries} {
  set keyed [lmap entry $entries {
    lassign $entry name x y
    set band [expr {int($y / 5.0)}]
    list $band [expr {$band % 2 ? -$x : $x}] $name
  }]
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set chains [list [walk $register_chain]]
set stripes [expr {$scan_chain_count - 1}]
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * $total / $stripes}]
  set last [expr {($stripe + 1) * $total / $stripes - 1}]
  lappend chains [walk [lrange $by_x $first $last]]
}

# CHAIN ENDS
# A synchronizer's first stage may go metastable, so it never drives a scan output: it swaps
# places with the flip-flop before it.
set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match $synchronizer_first_stage [plain_name [lindex $chain $end]]]} {
    set chain [lreplace $chain $end-1 $end [lindex $chain $end] [lindex $chain $end-1]]
    incr end -1
  }
  if {[string match $synchronizer_first_stage [plain_name [lindex $chain end]]]} {
    error "scan stitch: every flip-flop of a chain is a synchronizer's first stage"
  }
  lappend fixed $chain
}
set chains $fixed

# STITCH
# Each shift output is the flip-flop's own QN net. The scan output port leaves the constant that
# synthesis gave it for a net of its own, driven through a buffer from the last flip-flop.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and tie cells that drove a net nobody reads any more.
proc drop_dead_drivers {net} {
  if {[$net getBTermCount] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_dead_drivers $input
    }
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set previous [$scan_in getNet]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set constant [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
  $scan_out connect $out_net
  drop_dead_drivers $constant
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[$block findInst [lindex $chain end]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  incr index
}
