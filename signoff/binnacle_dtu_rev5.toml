include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "rev5/design.json"
patience = 3

# Revision 5 is revision 4's synthesized netlist laid out anew with spare cells in the base
# layers. Its RTL is revision 4's, in build/rev4/src.
[files]
synth = "build/rev5/synth/binnacle_dtu.v"
def = "build/rev5/layout/binnacle_dtu.def"
gds = "build/rev5/layout/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev5.
[[rebuilt]]
committed = "views/rev5/*.lef"
built = "build/handoff/rev5/*.lef"

[[rebuilt]]
committed = "views/rev5/*.lib"
built = "build/handoff/rev5/*.lib"

# POWER
[power]
workload = "test=workload +period_ns=0.8889"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# The chip swaps revision 5 in for revision 4, so its ports, pins and outline are revision 4's.
[frozen]
start = "build/rev4/layout/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS
[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "power_mw"
max = 65.0

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "four_state_undriven_afready"
build = '''sed -i -E "s/[.]atb_afready( *)[(]atb_afready[)]/.atb_afready\1()/" build/rev4/src/rtl/binnacle_dtu.sv'''
command = "make four-state DESIGN_JSON=rev5/design.json CHECK_OUT=build/checks/rev5-fault"
says = "unknown control outputs"
needs = ["build/rev4/src/rtl/binnacle_dtu.sv"]

[[fault]]
name = "gate_window_enable_stuck"
build = '''sed -i "/clock_gate u_window_gate/,/);/s/[.]enable\( *\)([^)]*)/.enable\1(1'b1)/" build/rev4/src/rtl/dtu_window.sv'''
command = "make gate-checks DESIGN_JSON=rev5/design.json CLOCK_PERIOD_NS=0.8889 CHECK_OUT=build/checks/rev5-fault"
says = "window clock gate opened while the unit was idle"
needs = ["build/rev4/src/rtl/dtu_window.sv", "build/rev4/src/tb/dtu_gate_checks.sv"]

# A spare flip-flop is cut from its chain, which the scan shift must see.
[[fault]]
name = "scan_spare_flop_cut"
build = '''sed -i "/SDFHx1_ASAP7_75t_R spare_c00_flop_0/,/;/s/[.]SI([^)]*)/.SI(1'b0)/" build/rev5/layout/binnacle_dtu.v'''
command = "make scan-shift LAYOUT_DIR=build/rev5/layout CHECK_OUT=build/checks/rev5-fault"
says = "does not give its pattern back"
needs = ["build/rev5/layout/binnacle_dtu.v", "build/rev5/layout/scan_chains.txt"]

[[fault]]
name = "idle_window_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.[01].[.]u_window[.]u_window_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev5/layout/binnacle_dtu.v'''
command = "make idle-power LAYOUT_DIR=build/rev5/layout CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=rev5/design.json IDLE_LIMIT_PCT=10 CHECK_OUT=build/checks/rev5-fault"
says = "idle power over the limit"
needs = ["build/rev5/layout/binnacle_dtu.v", "build/rev5/layout/binnacle_dtu.def", "build/rev4/src/tb/binnacle_dtu_tb.sv", "build/rev4/src/tb/dtu_tb_pkg.sv"]

[[fault]]
name = "slvt_everywhere"
build = '''sed -i -E "s/ ([A-Za-z0-9]+_ASAP7_75t)_[RL] / \1_SL /" build/rev5/layout/binnacle_dtu.def'''
command = "make vt-mix LAYOUT_DIR=build/rev5/layout LAYOUT_DEF=build/rev5/layout/binnacle_dtu.def"
says = "SLVT share"
needs = ["build/rev5/layout/binnacle_dtu.def"]

[[fault]]
name = "clock_root_cut"
build = '''sed -i "s/( clkbuf_0_clk A )//" build/rev5/layout/binnacle_dtu.def'''
command = "make clock-report LAYOUT_DIR=build/rev5/layout CHECK_OUT=build/checks/rev5-fault"
says = "registers without a clock"
needs = ["build/rev5/layout/binnacle_dtu.def"]

# A spare cluster's tie cell removed leaves its spares' inputs open, which the floorplan check's
# spare audit must see.
[[fault]]
name = "floorplan_spare_tie_missing"
build = '''sed -i "/^    - spare_c03_tielo TIELOx1_ASAP7_75t_L/,/;/d" build/rev5/layout/binnacle_dtu.def'''
command = "make floorplan LAYOUT_DIR=build/rev5/layout LAYOUT_DEF=build/rev5/layout/binnacle_dtu.def SPARE_AUDIT=--expect-unused"
says = "spare_c03: no tielo cell"
needs = ["build/rev5/layout/binnacle_dtu.def", "build/rev5/layout/4_pdn.def", "build/rev5/layout/scan_chains.txt"]
