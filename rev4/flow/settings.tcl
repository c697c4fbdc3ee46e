source tools/layout_hooks.tcl

# GENERAL
# The released setup has already applied its own thread count by the time this file is read.
set thread_count 6
set_thread_count $thread_count

# FLOORPLAN
set outline_def build/rev3/eco/binnacle_dtu.def

# SCAN
set scan_group_stripe 20.0       ;# um, stripes in which the clock groups follow each other on a chain

# CLOCK TREE
# SLVT buffers take about 60 ps off the insertion delay of an LVT tree of the same structure, and
# the wider leaf clusters save about a tenth of the buffers.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_diameter 60    ;# um across a leaf's sinks

# ROUTING
# Hold repair on the global routes pads every endpoint that meets hold by less than about 10 ps,
# which gave about 1,000 buffers on top of the tree stage's. The tree stage already repairs to
# 10 ps, and the extracted hold slack at FF came out no worse than the estimate on the global
# routes, so the margin here is set just under zero. That leaves the padding out and still
# mends every real miss.
if {$stage_input eq "6_cts"} {
  set hold_margin -0.01          ;# ps
}
