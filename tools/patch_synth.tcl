set top $env(PATCH_TOP)
set out $env(PATCH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# CELL CHOICE
# As for the design, so that the patch cells are of the kinds that the layout already holds.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*]

# DESIGN
read_rtl -top $top $env(PATCH_RTL)
set_design_rules -same_polarity
read_sdc $env(PATCH_SDC)

# SYNTHESIS
synthesize -effort high

# REPORTS AND NETLIST
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat $out/$top.v
