source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUT
# A round starts from the routed revision 1 database or from the round before it. Only cells of
# the same footprint in another threshold flavour are allowed, which keeps every cell and wire
# where it stands, so the extracted parasitics of revision 1 still hold.
set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set clk_period $::env(ECO_PERIOD)
set input_db $::env(ECO_INPUT_DB)
set input_spef $::env(ECO_INPUT_SPEF)
set setup_margin $::env(ECO_SETUP_MARGIN)

set layout_dir [file dirname $input_db]
set stage_input [file rootname [file tail $input_db]]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $input_spef
}
set layout_dir $eco_dir
file mkdir $eco_dir/reports

# BEFORE
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [slack_summary]

# THRESHOLD SWAPS
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $setup_margin

# AFTER
set changed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne $master} {
    incr changed
  }
}
set removed [expr {[dict size $masters] - [llength [$block getInsts]]}]
set report [open $eco_dir/reports/round_$round.txt w]
puts $report "round $round at $clk_period ps"
puts $report "before\n$before"
puts $report "after\n[slack_summary]"
puts $report "instances changed $changed of [dict size $masters], removed $removed"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $eco_dir/reports/round_${round}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $eco_dir/reports/round_${round}_hold.txt

# OUTPUT
write_db $eco_dir/round_$round.odb
write_def $eco_dir/round_$round.def
write_verilog $eco_dir/round_$round.v
