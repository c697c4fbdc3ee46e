set stage_input 3_pins
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 climb through M5, M6 and M7 straps 5.4 um apart to an M8 and M9 mesh at
# 10.8 um, whose M9 straps are the block pins. M7 takes only the widths of its width table, and
# the M6-M7 and M8-M9 cuts are spread to the pitches that the kit's via spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $lower_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $lower_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.16 -pitch $lower_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch $upper_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch $upper_strap_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the M4 supply pins of a macro every 1.08 um, so that a macro drawing 8 mW
# stays within the drop limit. Few signals cross a macro on M5. The grid ends at the macro's
# edge, because a halo there cut the core straps off the rails beside the macro.
define_pdn_grid -name macros -macro -cells [list $window_macro $fifo_macro] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
