set stage_input 7_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
source [file join [file dirname [info script]] scan_trace.tcl]

# FINAL DATABASE
# The DEF is written ahead of extraction, which drops the router's patches.
save_stage 8_finish
write_def $layout_dir/$design.def
write_verilog $layout_dir/$design.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $layout_dir/$design.spef
}
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $layout_dir/reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $layout_dir/reports/final_hold.txt
set report [open $layout_dir/reports/final.txt w]
puts $report [slack_summary]
close $report
report_design_area

# STATIC DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis. The values are the
# extraction rules' own. Each macro is charged its full draw at the raised clock, since its
# Liberty counts only the clock pins.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach macro [get_cells -hierarchical -filter "ref_name == $window_macro || ref_name == $fifo_macro" *] {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_power -corner slow
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $layout_dir/reports/ir_$net.csv
}
