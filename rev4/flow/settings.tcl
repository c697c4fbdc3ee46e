source tools/layout_hooks.tcl

# GENERAL
# The released setup has already applied its own thread count by the time this file is read.
set thread_count 6
set_thread_count $thread_count

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set scan_group_stripe 20.0       ;# um, width of the stripes in which clock groups follow on a chain
