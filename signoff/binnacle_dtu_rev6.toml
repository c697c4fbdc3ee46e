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
# and new wires only.
[frozen]
start = "build/rev5/layout/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]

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

[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "power_mw"
max = 65.0
