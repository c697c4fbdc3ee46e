include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "rev6/design.json"
patience = 3

# Revision 6 is revision 5 with the window's idle case fixed by a metal-only ECO. Its RTL is
# revision 4's copy with the patches of rev6/ applied, in build/rev6/src, and equivalence compares
# the layout with that RTL's synthesis plus revision 5's spare cells.
[files]
synth = "build/rev6/spares/binnacle_dtu.v"
def = "build/rev6/eco/binnacle_dtu.def"
gds = "build/rev6/eco/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev6.
[[rebuilt]]
committed = "views/rev6/*.lef"
built = "build/handoff/rev6/*.lef"

[[rebuilt]]
committed = "views/rev6/*.lib"
built = "build/handoff/rev6/*.lib"

# POWER
[power]
workload = "test=workload +period_ns=0.8889"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# Revision 6 uses the base masks of revision 5: the same cells in the same places, the same tree,
# and new wires only. The ECO's routes reach M7 and V6, so only the layers above are held.
[frozen]
start = "build/rev5/layout/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO changes the connections of 15 nets (rev6/eco, round 1) and the router moved no other.
[[goal]]
figure = "nets_rerouted"
max = 15

[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "power_mw"
max = 65.0

# OWN CHECKS SEEN TO FAIL
# Revision 5's pass enable put back into revision 6's window: the twelve runs still pass, and only
# the parked-window run of the gate checks sees the slot-state gates open.
[[fault]]
name = "gate_revision5_pass_enable"
build = '''sed -i 's/(state_here != EMPTY || force_here)/(state_here != EMPTY || state_ahead != EMPTY || force_here)/' build/rev6/src/rtl/dtu_window.sv'''
command = "make rev6-gate-checks CHECK_OUT=build/checks/rev6-fault"
says = "a clock gate opened while both windows were parked"
needs = ["build/rev6/src/rtl/dtu_window.sv", "build/rev6/src/tb/dtu_gate_checks.sv"]

# The gate of core 0's head group stuck open in the routed netlist. The window gate is open in the
# parked window anyway, so it would show nothing there.
[[fault]]
name = "idle_case_slot_gate_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.0.[.]u_window[.]u_slots[.]g_bank.1.[.]g_group.3.[.]u_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev6/eco/binnacle_dtu.v'''
command = "make idle-case LAYOUT_DIR=build/rev6/eco CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=rev6/design.json CHECK_OUT=build/checks/rev6-fault"
says = "slot-state gates open in the parked window"
needs = ["build/rev6/eco/binnacle_dtu.v", "build/rev6/eco/binnacle_dtu.def", "build/rev6/src/tb/binnacle_dtu_tb.sv", "build/rev6/src/tb/dtu_tb_pkg.sv"]

[[fault]]
name = "four_state_undriven_afready"
build = '''sed -i -E "s/[.]atb_afready( *)[(]atb_afready[)]/.atb_afready\1()/" build/rev6/src/rtl/binnacle_dtu.sv'''
command = "make four-state DESIGN_JSON=rev6/design.json CHECK_OUT=build/checks/rev6-fault"
says = "unknown control outputs"
needs = ["build/rev6/src/rtl/binnacle_dtu.sv"]

[[fault]]
name = "scan_spare_flop_cut"
build = '''sed -i "/SDFHx1_ASAP7_75t_R spare_c00_flop_0/,/;/s/[.]SI([^)]*)/.SI(1'b0)/" build/rev6/eco/binnacle_dtu.v'''
command = "make scan-shift LAYOUT_DIR=build/rev6/eco CHECK_OUT=build/checks/rev6-fault"
says = "does not give its pattern back"
needs = ["build/rev6/eco/binnacle_dtu.v", "build/rev6/eco/scan_chains.txt"]

[[fault]]
name = "idle_window_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.[01].[.]u_window[.]u_window_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev6/eco/binnacle_dtu.v'''
command = "make idle-power LAYOUT_DIR=build/rev6/eco CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=rev6/design.json IDLE_LIMIT_PCT=10 CHECK_OUT=build/checks/rev6-fault"
says = "idle power over the limit"
needs = ["build/rev6/eco/binnacle_dtu.v", "build/rev6/eco/binnacle_dtu.def", "build/rev6/src/tb/binnacle_dtu_tb.sv", "build/rev6/src/tb/dtu_tb_pkg.sv"]

[[fault]]
name = "slvt_everywhere"
build = '''sed -i -E "s/ ([A-Za-z0-9]+_ASAP7_75t)_[RL] / \1_SL /" build/rev6/eco/binnacle_dtu.def'''
command = "make vt-mix LAYOUT_DIR=build/rev6/eco LAYOUT_DEF=build/rev6/eco/binnacle_dtu.def"
says = "SLVT share"
needs = ["build/rev6/eco/binnacle_dtu.def"]

[[fault]]
name = "clock_root_cut"
build = '''sed -i "s/( clkbuf_0_clk A )//" build/rev6/eco/binnacle_dtu.def'''
command = "make clock-report LAYOUT_DIR=build/rev6/eco CHECK_OUT=build/checks/rev6-fault"
says = "registers without a clock"
needs = ["build/rev6/eco/binnacle_dtu.def"]

[[fault]]
name = "floorplan_spare_tie_missing"
build = '''sed -i "/^    - spare_c03_tielo TIELOx1_ASAP7_75t_L/,/;/d" build/rev6/eco/binnacle_dtu.def'''
command = "make floorplan LAYOUT_DIR=build/rev6/eco LAYOUT_DEF=build/rev6/eco/binnacle_dtu.def SPARE_AUDIT=--tracks"
says = "spare_c03: no tielo cell"
needs = ["build/rev6/eco/binnacle_dtu.def", "build/rev6/eco/4_pdn.def", "build/rev6/eco/scan_chains.txt"]
