include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "rev4/design.json"
patience = 3

# Revision 4 is revision 3's function with lower power, laid out anew at 1.125 GHz from its own
# synthesis. Its RTL is revision 3's copy with the patches of rev4/ applied, in build/rev4/src.
[files]
synth = "build/rev4/synth/binnacle_dtu.v"
def = "build/rev4/layout/binnacle_dtu.def"
gds = "build/rev4/layout/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev4.
[[rebuilt]]
committed = "views/rev4/*.lef"
built = "build/handoff/rev4/*.lef"

[[rebuilt]]
committed = "views/rev4/*.lib"
built = "build/handoff/rev4/*.lib"

# POWER
[power]
workload = "test=workload +period_ns=0.8889"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# The chip swaps revision 4 in for revision 3, so its ports, pins and outline are revision 3's.
[frozen]
start = "build/rev3/eco/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS
[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "power_mw"
max = 65.0

# OWN CHECKS SEEN TO FAIL
# The window gate stands above the window's formerly free-running registers. Stuck open it changes
# no port, so only the gate checks see it.
[[fault]]
name = "gate_window_enable_stuck"
build = '''sed -i "/clock_gate u_window_gate/,/);/s/[.]enable\( *\)([^)]*)/.enable\1(1'b1)/" build/rev4/src/rtl/dtu_window.sv'''
command = "make gate-checks DESIGN_JSON=rev4/design.json CLOCK_PERIOD_NS=0.8889 CHECK_OUT=build/checks/rev4-fault"
says = "window clock gate opened while the unit was idle"
needs = ["build/rev4/src/rtl/dtu_window.sv", "build/rev4/src/tb/dtu_gate_checks.sv"]

# The same two gates stuck open in the routed netlist raise idle power to about 12 % of full load,
# over revision 4's limit of 10 %.
[[fault]]
name = "idle_window_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.[01].[.]u_window[.]u_window_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev4/layout/binnacle_dtu.v'''
command = "make idle-power LAYOUT_DIR=build/rev4/layout CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=rev4/design.json IDLE_LIMIT_PCT=10 CHECK_OUT=build/checks/rev4-fault"
says = "idle power over the limit"
needs = ["build/rev4/layout/binnacle_dtu.v", "build/rev4/layout/binnacle_dtu.def", "build/rev4/src/tb/binnacle_dtu_tb.sv", "build/rev4/src/tb/dtu_tb_pkg.sv"]
