include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "design.json"

# The timing audit checks every port bit on its own, about 3 s each at SS on the routed block, and
# needed more than the default hour in func.
patience = 3

[files]
synth = "build/synth/binnacle_dtu.v"
def = "build/layout/binnacle_dtu.def"
gds = "build/layout/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev1.
[[rebuilt]]
committed = "views/rev1/*.lef"
built = "build/handoff/rev1/*.lef"

[[rebuilt]]
committed = "views/rev1/*.lib"
built = "build/handoff/rev1/*.lib"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "four_state_undriven_afready"
build = '''sed -i -E "s/[.]atb_afready( *)[(]atb_afready[)]/.atb_afready\1()/" rtl/binnacle_dtu.sv'''
command = "make four-state"
says = "unknown control outputs"

# The gate checks see three mutants of the clock gating that no port shows.
[[fault]]
name = "gate_read_test_enable_inverted"
build = '''sed -i "/u_read_gate/,/);/s/[.]test_enable (scan_en)/.test_enable (!scan_en)/" rtl/ram_128x64.sv'''
command = "make gate-checks"
says = "read clock pulsed after a cycle with ren_in low"

[[fault]]
name = "gate_macro_write_enable_stuck"
build = '''sed -i "s/[.]wen_in    (write_enable)/.wen_in    (1'b1)/" rtl/ram_128x64.sv'''
command = "make gate-checks"
says = "wen_in high in a cycle without a write clock pulse"

[[fault]]
name = "gate_slot_pass_enable_stuck"
build = '''sed -i "s/state_here != EMPTY || state_ahead != EMPTY || force_here/state_here != EMPTY || 1'b1 || force_here/" rtl/dtu_window.sv'''
command = "make gate-checks"
says = "clock gate opened while the unit was idle"

[[fault]]
name = "scan_chain_cut"
build = '''sed -i "0,/[.]SI([^)]*)/s//.SI(1'b0)/" build/layout/binnacle_dtu.v'''
command = "make scan-shift"
says = "does not give its pattern back"
needs = ["build/layout/binnacle_dtu.v", "build/layout/scan_chains.txt"]

[[fault]]
name = "idle_compressor_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .u_compressor[.]/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/layout/binnacle_dtu.v'''
command = "make idle-power"
says = "idle power over the limit"
needs = ["build/layout/binnacle_dtu.v", "build/layout/binnacle_dtu.def"]

[[fault]]
name = "slvt_everywhere"
build = '''sed -i -E "s/ ([A-Za-z0-9]+_ASAP7_75t)_[RL] / \1_SL /" build/layout/binnacle_dtu.def'''
command = "make vt-mix"
says = "SLVT share"
needs = ["build/layout/binnacle_dtu.def"]

[[fault]]
name = "clock_root_cut"
build = '''sed -i "s/( clkbuf_0_clk A )//" build/layout/binnacle_dtu.def'''
command = "make clock-report"
says = "registers without a clock"
needs = ["build/layout/binnacle_dtu.def"]

[[fault]]
name = "floorplan_macro_turned"
build = '''sed -i "0,/fakeregfile_128x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//fakeregfile_128x64 + FIXED ( \1 \2 ) S ;/" build/layout/binnacle_dtu.def'''
command = "make floorplan"
says = "orientation S"
needs = ["build/layout/binnacle_dtu.def", "build/layout/4_pdn.def", "build/layout/scan_chains.txt"]
