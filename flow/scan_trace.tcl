# SCAN CHAIN RECORD
# Each chain is traced back from its scan output through the layout as it stands, so that the
# record holds the buffers and inverters that repair added. A chain that does not reach its own
# scan input stops the flow.
set block [ord::get_db_block]
set record [open $layout_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set inversions 0
  set clock ""
  while {1} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      error "scan trace: chain $index ends at the undriven net [$net getName]"
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 [string map {\\ ""} [$inst getName]]]
      set clock [clock_port [$inst findITerm CLK]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan trace: chain $index passes $master [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "scan trace: chain $index is open at [$inst getName]"
    }
  }
  if {$port ne "scan_in\[$index\]"} {
    error "scan trace: chain $index starts at $port"
  }
  set inverts [expr {$inversions % 2 ? "yes" : "no"}]
  puts $record "chain $index clock $clock in $port out scan_out\[$index\] length [llength $flops] inverts $inverts"
  foreach flop $flops {
    puts $record "  $flop"
  }
  puts "scan chain $index: [llength $flops] flip-flops, inverts $inverts"
}
close $record
