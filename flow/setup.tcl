if {![info exists platform_dir]} {
  source [file join [file dirname [info script]] settings.tcl]
}
set_thread_count $thread_count
file mkdir $layout_dir/reports

# LIBRARIES
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach lib [corner_libs $process] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {$stage_input eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
} else {
  read_db $layout_dir/$stage_input.odb
}

# CONSTRAINTS
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# SCAN ENABLE
# The functional constraints hold scan_en at 0, which hides its net from the buffering repair and
# the shift paths from hold repair. Those steps run with it free. Setup repair keeps it held,
# because its paths at the functional period do not exist in either mode.
proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports $::scan_enable_port]
  uplevel 1 $body
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

# CLOCK OF A PIN
# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# SLACK SUMMARY
proc slack_summary {} {
  format "setup at slow: wns %.1f ps, tns %.1f ps\nhold at fast: wns %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]
}

# HOOKS
# Options that only the router's own commands take come from the tool folder, through LAYOUT_HOOKS.
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# SAVE
proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}
