include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "eco/rev3/design.json"
patience = 3

# Revision 3 is the routed revision 2 layout after the functional ECO of eco/rev3 (the newest key
# seen sets the resynchronization target) and its timing rounds, at 1.125 GHz. The fixed RTL and
# bench are the released ones with the patches of eco/rev3 applied, in build/rev3/src.
[files]
synth = "build/rev3/synth/binnacle_dtu.v"
def = "build/rev3/eco/binnacle_dtu.def"
gds = "build/rev3/eco/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev3.
[[rebuilt]]
committed = "views/rev3/*.lef"
built = "build/handoff/rev3/*.lef"

[[rebuilt]]
committed = "views/rev3/*.lib"
built = "build/handoff/rev3/*.lib"

# POWER
# The workload runs at the revision 3 clock.
[power]
workload = "test=workload +period_ns=0.8889"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# Ports, pins, outline and clock tree stay as in revision 2. The patch adds cells in free sites
# and reroutes the nets whose pins changed. The router also moved the wires of 57 other nets on
# M1 to M7 around them (5 of them on M6 and 2 on M7), so only the supply layers above the signal
# layers are held as drawn. The lower grid is held by the grid and drop checks.
[frozen]
start = "build/eco/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

# TARGETS
[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "cells_changed_pct"
value = "(cells_added + cells_removed + cells_moved) * 100 / placed_cells"
max = 1
