set stage_input 5_place
source flow/setup.tcl

# SCAN ORDER BY CLOCK GROUP
source rev4/flow/scan_order.tcl
detailed_placement

# CLOCK TREE
set_wire_rc -clock -layer M5
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options \
  -sink_clustering_max_diameter $clock_cluster_diameter

# TIMING AGAINST THE TREE
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
with_scan_enable_free {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# REPORTS
report_clock_skew > $layout_dir/reports/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $layout_dir/reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $layout_dir/reports/cts_hold.txt
report_worst_slack -max
report_worst_slack -min
save_stage 6_cts
