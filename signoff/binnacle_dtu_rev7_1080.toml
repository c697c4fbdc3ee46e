include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "rev7/design.json"
patience = 3

# Revision 7 at 925.9 ps (1.08 GHz): the layout of binnacle_dtu_rev7.toml, with views written at
# this clock.
[files]
synth = "build/rev7/spares/binnacle_dtu.v"
def = "build/rev7/layout/binnacle_dtu.def"
gds = "build/rev7/layout/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "925.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev7_1080.
[[rebuilt]]
committed = "views/rev7_1080/*.lef"
built = "build/handoff/rev7_1080/*.lef"

[[rebuilt]]
committed = "views/rev7_1080/*.lib"
built = "build/handoff/rev7_1080/*.lib"

# POWER
[power]
workload = "test=workload +period_ns=0.9259"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# The chip swaps this part in for revision 1, so its ports, pins and outline are revision 1's.
[frozen]
start = "build/layout/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS
[[goal]]
figure = "period_clk_ns"
max = 0.9259

[[goal]]
figure = "power_mw"
max = 65.0

# OWN CHECKS SEEN TO FAIL
# The checks that read the clock: the rest are those of binnacle_dtu_rev7.toml on the same files.
[[fault]]
name = "handoff_sdc_of_the_faster_part"
build = '''sed -i '1s/925[.]9/888.9/' build/handoff/rev7_1080/func.sdc'''
command = "make handoff-sdc HANDOFF_SDC=build/handoff/rev7_1080/func.sdc HANDOFF_PERIOD=925.9"
says = "the revision runs at 925.9 ps"
needs = ["build/handoff/rev7_1080/func.sdc"]

[[fault]]
name = "idle_window_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.[01].[.]u_window[.]u_window_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev7/layout/binnacle_dtu.v'''
command = "make idle-power LAYOUT_DIR=build/rev7/layout CLOCK_PERIOD_NS=0.9259 DESIGN_JSON=rev7/design.json IDLE_LIMIT_PCT=10 CHECK_OUT=build/checks/rev7_1080-fault"
says = "idle power over the limit"
needs = ["build/rev7/layout/binnacle_dtu.v", "build/rev7/layout/binnacle_dtu.def", "build/rev7/src/tb/binnacle_dtu_tb.sv", "build/rev7/src/tb/dtu_tb_pkg.sv"]

[[fault]]
name = "idle_case_slot_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.0.[.]u_window[.]u_slots[.]g_bank.[01].[.]g_group.[0-7].[.]u_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev7/layout/binnacle_dtu.v'''
command = "make idle-case LAYOUT_DIR=build/rev7/layout CLOCK_PERIOD_NS=0.9259 DESIGN_JSON=rev7/design.json IDLE_CASE_LIMIT_PCT=15 CHECK_OUT=build/checks/rev7_1080-fault"
says = "over the 15 % limit"
needs = ["build/rev7/layout/binnacle_dtu.v", "build/rev7/layout/binnacle_dtu.def", "build/rev7/src/tb/binnacle_dtu_tb.sv", "build/rev7/src/tb/dtu_tb_pkg.sv"]
