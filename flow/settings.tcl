# GENERAL
set design binnacle_dtu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/$design.v"}]
set constraints [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap name {fakeregfile_128x64 fakeregfile_64x64} { file join $platform_dir lef $name.lef }]
set macro_libs [lmap name {fakeregfile_128x64 fakeregfile_64x64} { file join $platform_dir lib NLDM $name.lib }]

proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs [file join $::platform_dir lib NLDM asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  return [concat $libs $::macro_libs]
}
set corners {slow SS fast FF}

# Weak cells are barred, except the hold buffers HB*xp67, which hold repair needs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.5              ;# width over height
set core_margin 2.16             ;# core to die edge, um
set height_step 2.16             ;# rows (0.27) and M4 tracks (0.048) line up every 2.16 um
set width_step 0.432             ;# sites (0.054) and M5 tracks (0.048)
set row_site asap7sc7p5t

# SCAN
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
  DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
  DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
}
set scan_chain_count 8
set scan_enable_port scan_en
set synchronizer_first_stage {*_sync.stage\[0\]*}

# MACROS
set window_macro fakeregfile_128x64
set fifo_macro fakeregfile_64x64
set window_paths {{g_window\[0\].*} {g_window\[1\].*}}   ;# core 0, core 1
set fifo_path {u_trace_fifo.*}
set window_row_start 0.2         ;# share of the core width
set bank_gap 28.0                ;# um between a core's even and odd banks
set fifo_start 0.78              ;# share of the core width
set macro_halo 2.0               ;# um of keep-out around every macro
set macro_pin_depth 0.024        ;# pins reach this far into the macro from its edge
set macro_pin_band 0.1           ;# pins and the ends of the macro's M4 supply stripes
set min_pin_channel 6.0          ;# um in front of macro pins
set min_row_strip 14.0           ;# narrower row strips beside a macro get no taps

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 3.0

# POWER GRID
set rail_width 0.018
set lower_strap_pitch 5.4        ;# M5, M6 and M7
set upper_strap_pitch 10.8       ;# M8 and M9
set macro_strap_pitch 1.08       ;# M5 over the macros
set macro_power 0.008            ;# W a macro in the drop analysis, about its draw at 1.125 GHz

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30            ;# ps
set clock_max_slew 65            ;# ps on clock paths at the slow corner
set clock_cluster_diameter 40    ;# um across a leaf's sinks
set clock_gate_master ICG*
set clock_gate_root_port clk
set clock_gate_center {0.5 0.5}  ;# share of the core width and height
set clock_gate_density 0.5       ;# share of the cluster that the gates cover
# Gates enabled from accN_valid and atb_ready stay beside their registers.
set leaf_gate_paths {
  {g_ingress\[*\].u_ingress.u_c0_gate.*}
  {u_trace_fifo.g_output_data\[*\].u_output_gate.*}
  {u_trace_fifo.u_output_side_gate.*}
}
set hold_margin 10               ;# ps
set setup_margin 0               ;# ps

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_seed 0

# FINISH
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
