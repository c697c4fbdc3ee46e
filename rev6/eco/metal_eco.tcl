set stage_input 8_finish
set ::clock_tree_built 1
source flow/setup.tcl

# INPUT
# Revision 5's routed database with its fill, its extracted wires, and the patch plan.
set eco_dir $::env(REV6_ECO_DIR)
set round $::env(REV6_ROUND)
set input_spef $::env(REV6_INPUT_SPEF)
set layout_dir $eco_dir
file mkdir $eco_dir/reports
foreach corner [dict keys $corners] {
  read_spef -corner $corner $input_spef
}
set before [slack_summary]
write_def $eco_dir/round_${round}_before.def

# PATCH
# Only spare cells and new wires: no cell is added, removed, moved or resized, the fill stays,
# and nothing is legalized.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source rev6/eco/apply_patch.tcl
set changed [apply_patch $::env(REV6_PLAN)]
destroy_wires $changed
global_route -end_incremental -congestion_report_file $eco_dir/reports/round_${round}_congestion.rpt

set names [open $eco_dir/reports/round_${round}_nets.txt w]
foreach net $changed {
  puts $names [$net getName]
}
close $names

# ROUTE
detailed_route -output_drc $eco_dir/reports/round_${round}_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed $route_seed
check_placement -verbose

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $eco_dir/round_$round.odb
write_def $eco_dir/round_$round.def
write_verilog $eco_dir/round_$round.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/round_$round.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $eco_dir/round_$round.spef
}
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $eco_dir/reports/round_${round}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $eco_dir/reports/round_${round}_hold.txt
file delete $eco_dir/reports/round_${round}_changed_nets.txt
foreach net $changed {
  report_checks -through [get_nets [$net getName]] -path_delay max -corner slow -format end \
    >> $eco_dir/reports/round_${round}_changed_nets.txt
}
set report [open $eco_dir/reports/round_$round.txt w]
puts $report "ECO round $round\nbefore:\n$before\nafter:\n[slack_summary]\nnets changed: [llength $changed]"
close $report
