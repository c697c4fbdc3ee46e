include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "design.json"
patience = 3

# Revision 2 is the revision 1 layout after the timing ECO rounds of eco/, at 1.125 GHz.
[files]
synth = "build/synth/binnacle_dtu.v"
def = "build/eco/binnacle_dtu.def"
gds = "build/eco/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev2.
[[rebuilt]]
committed = "views/rev2/*.lef"
built = "build/handoff/rev2/*.lef"

[[rebuilt]]
committed = "views/rev2/*.lib"
built = "build/handoff/rev2/*.lib"

# POWER
# The workload runs at the revision 2 clock.
[power]
workload = "test=workload +period_ns=0.8889"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# Pins, macros, grid, clock gates and the clock tree stay as in revision 1, and no cell moves:
# the rounds change only the threshold flavour of cells in place.
[frozen]
start = "build/layout/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "cells_changed_pct"
value = "(cells_added + cells_moved) * 100 / placed_cells"
max = 3
