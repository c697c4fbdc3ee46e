set stage_input netlist
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {name} {
  string map {\\ ""} $name
}

# GATED CLOCKS
# A spare clock gate hangs behind one of its unit's root gates, so that it toggles only while that
# unit works and costs nothing in idle. The unit's gates with the most registers serve in turn.
proc unit_gates {include exclude} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {![string match $::clock_gate_master [[$inst getMaster] getName]]} continue
    set name [plain_name [$inst getName]]
    if {![string match $include $name]} continue
    set skip 0
    foreach pattern [concat $exclude $::leaf_gate_paths] {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gates [list $name $net [llength [$net getITerms]]]
    }
  }
  if {![llength $gates]} {
    error "spares: no root clock gate matches $include"
  }
  return [lsort -integer -decreasing -index 2 [lsort -index 0 $gates]]
}

# INSTANCES
# Inputs of AND-type gates are tied high, all others low, so that every output rests at a fixed
# level. Each cluster has its own tie cells, so an input is freed by a change of metal alone.
set scan_enable [$block findNet $scan_enable_port]
set spare_count 0
proc spare {cluster master_name suffix} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [format "spare_c%02d_%s" $cluster $suffix]]
  incr ::spare_count
  return $inst
}

proc tie_inputs {inst low high} {
  set name [[$inst getMaster] getName]
  set net [expr {[string match {AND*} $name] || [string match {NAND*} $name] ? $high : $low}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

set cluster_index 0
foreach spec $spare_units {
  lassign $spec unit include exclude count register_clusters
  if {$register_clusters} {
    set gates [unit_gates $include $exclude]
  }
  for {set k 0} {$k < $count} {incr k} {
    set cluster $cluster_index
    incr cluster_index

    set tie_low [spare $cluster TIELOx1_ASAP7_75t_L tielo]
    set tie_high [spare $cluster TIEHIx1_ASAP7_75t_L tiehi]
    set low [odb::dbNet_create $block [format "spare_c%02d_lo" $cluster]]
    set high [odb::dbNet_create $block [format "spare_c%02d_hi" $cluster]]
    [$tie_low findITerm L] connect $low
    [$tie_high findITerm H] connect $high

    foreach {master_name copies} $spare_logic {
      for {set copy 0} {$copy < $copies} {incr copy} {
        tie_inputs [spare $cluster $master_name [lindex [split $master_name _] 0]_$copy] $low $high
      }
    }

    if {$k < $register_clusters} {
      lassign [lindex $gates [expr {$k % [llength $gates]}]] gate_name gate_net
      set gate [spare $cluster $spare_gate_master icg]
      [$gate findITerm CLK] connect $gate_net
      [$gate findITerm SE] connect $scan_enable
      set gated [odb::dbNet_create $block [format "spare_c%02d_clk" $cluster]]
      [$gate findITerm GCLK] connect $gated
      for {set copy 0} {$copy < $spare_flops} {incr copy} {
        set flop [spare $cluster $spare_flop_master flop_$copy]
        [$flop findITerm CLK] connect $gated
        [$flop findITerm D] connect $low
      }

      # A gate enable tied low would stop the clock in timing and leave the spare flip-flops
      # unclocked. The enable is the first flip-flop's state instead. One that powers up at 1
      # opens the gate for one edge, loads its tied 0 and so closes the gate for good.
      set state [odb::dbNet_create $block [format "spare_c%02d_flop_0_q" $cluster]]
      [[$block findInst [format "spare_c%02d_flop_0" $cluster]] findITerm QN] connect $state
      set enable [odb::dbNet_create $block [format "spare_c%02d_enable" $cluster]]
      set hold [spare $cluster $spare_hold_master enable_inv]
      [$hold findITerm A] connect $state
      [$hold findITerm Y] connect $enable
      [$gate findITerm ENA] connect $enable
      puts [format "spare_c%02d %-16s clock gate behind %s" $cluster $unit $gate_name]
    }
  }
}
write_verilog $::env(SPARE_NETLIST)
puts "spares: $spare_count cells in $cluster_index clusters"
