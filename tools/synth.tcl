set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views in ns and pF come last.
set_thread_count $env(SYNTH_THREADS)
read_liberty {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# CELL CHOICE
# Flip-flops must have a scan twin for the swap after floorplan, and DFFHQx4 has none. Scan flip-flops
# come from that swap and clock gates from the RTL. Flip-flops stay RVT. The flop with asynchronous
# clear stays allowed for the reset synchronizers, the only registers that need it.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL]

# DESIGN
set parameters {}
if {[info exists env(VALUE_CACHE_ENTRIES)] && $env(VALUE_CACHE_ENTRIES) ne ""} {
    lappend parameters -parameter VALUE_CACHE_ENTRIES=$env(VALUE_CACHE_ENTRIES)
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
set_reset_inputs {rst_n reg_rst_n}

# Registers keep their RTL names and polarity, so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in names only: logic is optimised across their borders and the cells are then grouped
# back into them, which gives the cell count by unit.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates that are always open in some mode and the synchronizer chains must stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == reset_synchronizer || ref_name == synchronizer"]

# SYNTHESIS
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# NETLIST
write_netlist -flat -paths $out/$top.v
