set stage_input 2_macros
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle [expr {$die_height / 2}]

proc span {from to} {
  format %.3f-%.3f $from $to
}

# WEST EDGE
# Core 0 owns ports 0 and 1 and the north half, core 1 ports 2 and 3 and the south half.
set_io_pin_constraint -pin_names [get_ports {acc0_* acc1_*}] \
  -region left:[span [expr {$middle + 1}] [expr {$die_height - $pin_corner_avoidance}]]
set_io_pin_constraint -pin_names [get_ports {acc2_* acc3_*}] \
  -region left:[span $pin_corner_avoidance [expr {$middle - 1}]]

# EAST EDGE
set_io_pin_constraint -pin_names [get_ports atb_*] \
  -region right:[span $pin_corner_avoidance [expr {$die_height - $pin_corner_avoidance}]]

# SOUTH EDGE
# The register port takes the stretch west of core 1's window row, with scan chain 0, which holds
# the reg_clk flip-flops. Clock, reset and the other scan pins go east of that row, so that no
# port wire has to cross a macro.
set window_start [expr {$core_margin + $window_row_start * ($die_width - 2 * $core_margin)}]
set register_pins [get_ports {reg_* scan_in[0] scan_out[0]}]
set_io_pin_constraint -pin_names $register_pins \
  -region bottom:[span $pin_corner_avoidance [expr {$window_start - 4}]]
set core_pins {clk rst_n scan_en test_mode}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  lappend core_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $core_pins] \
  -region bottom:[span [expr {0.6 * $die_width}] [expr {0.95 * $die_width}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
