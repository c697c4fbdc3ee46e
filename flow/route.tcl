set stage_input 6_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $layout_dir/reports/congestion.rpt $layout_dir/reports/congestion_repair.rpt
global_route -congestion_report_file $layout_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
with_scan_enable_free {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
with_scan_enable_free {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $layout_dir/reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $layout_dir/reports/global_route_hold.txt
report_worst_slack -max
report_worst_slack -min

# ROUTE SUMMARY
# Each entry of a congestion report is one gcell edge over its adjusted capacity. The router
# writes no report when there is none.
set summary [open $layout_dir/reports/route.txt w]
foreach {step name} {placement congestion.rpt repair congestion_repair.rpt} {
  set edges 0
  if {[file exists $layout_dir/reports/$name]} {
    set congestion [open $layout_dir/reports/$name]
    set edges [regexp -all {violation type} [read $congestion]]
    close $congestion
  }
  puts $summary "global route after $step: $edges gcell edges over adjusted capacity"
}
puts $summary [slack_summary]
close $summary
save_stage 7_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed $route_seed
save_stage 7_route
