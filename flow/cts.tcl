set stage_input 5_place
source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE
set_wire_rc -clock -layer M5
# Everything above the root gates toggles in idle, so the tree may use buffers from x4 up, and a
# looser slew at the register pins lets a leaf drive more flip-flops. The builder aims at about
# four fifths of this limit.
set_max_transition $clock_max_slew -clock_path [all_clocks]
# Every macro clock pin is fed by its own clock gate, so each macro is a gated branch that the
# builder balances with the registers. Taking the macro pins off for the build, as is usual for
# memories on the root net, left their gates as bare sinks and clocked the macros about 250 ps
# after the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options \
  -sink_clustering_max_diameter $clock_cluster_diameter

# TIMING AGAINST THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands.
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
set macro_clocks $layout_dir/reports/cts_macro_clocks.txt
file delete $macro_clocks
foreach macro [get_cells -hierarchical -filter "ref_name == $window_macro || ref_name == $fifo_macro" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match *clk [get_name $pin]]} {
      set channel [open $macro_clocks a]
      puts $channel [get_full_name $pin]
      close $channel
      report_arrival -scene slow $pin >> $macro_clocks
    }
  }
}
report_clock_skew > $layout_dir/reports/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $layout_dir/reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $layout_dir/reports/cts_hold.txt
report_worst_slack -max
report_worst_slack -min
save_stage 6_cts
