set stage_input 4_pdn
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# Routability-driven spreading thins the packer's 40-word read select and the corners of the
# window macros, where global routing ran over its adjusted capacity.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ROOT CLOCK GATES
source [file join [file dirname [info script]] clock_gates.tcl]
save_stage 5_1_global_place
write_verilog $layout_dir/5_1_global_place.v

# TIE CELLS
# Synthesis leaves a single tie cell for every macro's write mask, so each load gets its own.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        dict set tie_pins [$master getName]/[$mterm getName] 1
      }
    }
  }
}
foreach pin [dict keys $tie_pins] {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$pin] 0]
}

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that no port drives logic or a long wire.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# REPAIR AND LEGALIZE
estimate_parasitics -placement
with_scan_enable_free {
  repair_design
}
detailed_placement
optimize_mirroring
# Root gates hold their slots through repair and the tree build.
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# PLACED TIMING
set report [open $layout_dir/reports/place.txt w]
puts $report [slack_summary]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $layout_dir/reports/place_setup.txt
report_worst_slack -max
report_tns -max
report_design_area
save_stage 5_place
