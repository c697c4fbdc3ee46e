include = ["signoff/binnacle_dtu.limits.toml", "signoff/binnacle_dtu.common.toml"]
design = "rev7/design.json"
patience = 3

# Revision 7 at 888.9 ps (1.125 GHz). Its RTL is revision 6's with the patches of rev7/, in
# build/rev7/src, synthesized and laid out anew with revision 5's spare cells, which equivalence
# finds in both netlists.
[files]
synth = "build/rev7/spares/binnacle_dtu.v"
def = "build/rev7/layout/binnacle_dtu.def"
gds = "build/rev7/layout/binnacle_dtu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# COMMITTED VIEWS
# make views renews them from build/handoff/rev7.
[[rebuilt]]
committed = "views/rev7/*.lef"
built = "build/handoff/rev7/*.lef"

[[rebuilt]]
committed = "views/rev7/*.lib"
built = "build/handoff/rev7/*.lib"

# POWER
[power]
workload = "test=workload +period_ns=0.8889"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# The chip swaps revision 7 in for revision 6, so its ports, pins and outline are revision 6's.
[frozen]
start = "build/rev6/eco/binnacle_dtu.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS
[[goal]]
figure = "period_clk_ns"
max = 0.8889

[[goal]]
figure = "power_mw"
max = 65.0

# REPAIRS UNDONE
# Each repair taken back out of the RTL must fail the bench.
[[fault]]
name = "flush_waits_for_empty_unit"
build = '''sed -i 's/assign flush_complete = flush_active \&\& mark_valid \&\& !mark_distance\[11\];/assign flush_complete = flush_active \&\& mark_valid \&\& bytes_out == bytes_in;/' build/rev7/src/rtl/dtu_atb_control.sv'''
fails = "bench"

[[fault]]
name = "register_ack_waits_for_request_low"
build = '''sed -i 's/end else if (reg_ack \&\& (request_dropped || !reg_req) \&\& !ack_seen) begin/end else if (reg_ack \&\& !reg_req \&\& !ack_seen) begin/' build/rev7/src/rtl/dtu_reg_port.sv'''
fails = "bench"

[[fault]]
name = "newest_key_kept_after_head"
build = '''sed -i 's/newest_valid_next = newest_fresh;/newest_valid_next = newest_valid;/' build/rev7/src/rtl/dtu_window.sv'''
fails = "bench"

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "handoff_sdc_without_period"
build = '''sed -i '1d' build/handoff/rev7/func.sdc'''
command = "make handoff-sdc HANDOFF_SDC=build/handoff/rev7/func.sdc HANDOFF_PERIOD=888.9"
says = "the revision runs at 888.9 ps"
needs = ["build/handoff/rev7/func.sdc"]

[[fault]]
name = "four_state_undriven_afready"
build = '''sed -i -E "s/[.]atb_afready( *)[(]atb_afready[)]/.atb_afready\1()/" build/rev7/src/rtl/binnacle_dtu.sv'''
command = "make four-state DESIGN_JSON=rev7/design.json CHECK_OUT=build/checks/rev7-fault"
says = "unknown control outputs"
needs = ["build/rev7/src/rtl/binnacle_dtu.sv"]

[[fault]]
name = "gate_revision5_pass_enable"
build = '''sed -i 's/(state_here != EMPTY || force_here)/(state_here != EMPTY || state_ahead != EMPTY || force_here)/' build/rev7/src/rtl/dtu_window.sv'''
command = "make rev7-gate-checks CHECK_OUT=build/checks/rev7-fault"
says = "a clock gate opened while both windows were parked"
needs = ["build/rev7/src/rtl/dtu_window.sv", "build/rev7/src/tb/dtu_gate_checks.sv"]

# Two mutants of the clock gating that no port shows and sign-off's mutants check leaves alive.
[[fault]]
name = "gate_read_test_enable_inverted"
build = '''sed -i "/u_read_gate/,/);/s/[.]test_enable (scan_en)/.test_enable (!scan_en)/" build/rev7/src/rtl/ram_128x64.sv'''
command = "make rev7-gate-checks CHECK_OUT=build/checks/rev7-fault"
says = "read clock pulsed after a cycle with ren_in low"
needs = ["build/rev7/src/rtl/ram_128x64.sv", "build/rev7/src/tb/dtu_gate_checks.sv"]

[[fault]]
name = "gate_macro_write_enable_stuck"
build = '''sed -i "s/[.]wen_in    (write_enable)/.wen_in    (1'b1)/" build/rev7/src/rtl/ram_128x64.sv'''
command = "make rev7-gate-checks CHECK_OUT=build/checks/rev7-fault"
says = "wen_in high in a cycle without a write clock pulse"
needs = ["build/rev7/src/rtl/ram_128x64.sv", "build/rev7/src/tb/dtu_gate_checks.sv"]

# Every slot-state gate of core 0 stuck open in the routed netlist: the parked window then idles
# over the limit.
[[fault]]
name = "idle_case_slot_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.0.[.]u_window[.]u_slots[.]g_bank.[01].[.]g_group.[0-7].[.]u_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev7/layout/binnacle_dtu.v'''
command = "make idle-case LAYOUT_DIR=build/rev7/layout CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=rev7/design.json IDLE_CASE_LIMIT_PCT=15 CHECK_OUT=build/checks/rev7-fault"
says = "over the 15 % limit"
needs = ["build/rev7/layout/binnacle_dtu.v", "build/rev7/layout/binnacle_dtu.def", "build/rev7/src/tb/binnacle_dtu_tb.sv", "build/rev7/src/tb/dtu_tb_pkg.sv"]

# A spare flip-flop is cut from its chain, which the scan shift must see.
[[fault]]
name = "scan_spare_flop_cut"
build = '''sed -i "/SDFHx1_ASAP7_75t_R spare_c00_flop_0/,/;/s/[.]SI([^)]*)/.SI(1'b0)/" build/rev7/layout/binnacle_dtu.v'''
command = "make scan-shift LAYOUT_DIR=build/rev7/layout CHECK_OUT=build/checks/rev7-fault"
says = "does not give its pattern back"
needs = ["build/rev7/layout/binnacle_dtu.v", "build/rev7/layout/scan_chains.txt"]

[[fault]]
name = "idle_window_gates_stuck_open"
build = '''sed -i "/ICGx[0-9]*_ASAP7_75t_[A-Z]* .g_window.[01].[.]u_window[.]u_window_gate/,/;/s/[.]ENA([^)]*)/.ENA(1'b1)/" build/rev7/layout/binnacle_dtu.v'''
command = "make idle-power LAYOUT_DIR=build/rev7/layout CLOCK_PERIOD_NS=0.8889 DESIGN_JSON=rev7/design.json IDLE_LIMIT_PCT=10 CHECK_OUT=build/checks/rev7-fault"
says = "idle power over the limit"
needs = ["build/rev7/layout/binnacle_dtu.v", "build/rev7/layout/binnacle_dtu.def", "build/rev7/src/tb/binnacle_dtu_tb.sv", "build/rev7/src/tb/dtu_tb_pkg.sv"]

[[fault]]
name = "slvt_everywhere"
build = '''sed -i -E "s/ ([A-Za-z0-9]+_ASAP7_75t)_[RL] / \1_SL /" build/rev7/layout/binnacle_dtu.def'''
command = "make vt-mix LAYOUT_DIR=build/rev7/layout LAYOUT_DEF=build/rev7/layout/binnacle_dtu.def"
says = "SLVT share"
needs = ["build/rev7/layout/binnacle_dtu.def"]

[[fault]]
name = "clock_root_cut"
build = '''sed -i "s/( clkbuf_0_clk A )//" build/rev7/layout/binnacle_dtu.def'''
command = "make clock-report LAYOUT_DIR=build/rev7/layout CHECK_OUT=build/checks/rev7-fault"
says = "registers without a clock"
needs = ["build/rev7/layout/binnacle_dtu.def"]

[[fault]]
name = "floorplan_spare_tie_missing"
build = '''sed -i "/^    - spare_c03_tielo TIELOx1_ASAP7_75t_L/,/;/d" build/rev7/layout/binnacle_dtu.def'''
command = "make floorplan LAYOUT_DIR=build/rev7/layout LAYOUT_DEF=build/rev7/layout/binnacle_dtu.def SPARE_AUDIT=--expect-unused"
says = "spare_c03: no tielo cell"
needs = ["build/rev7/layout/binnacle_dtu.def", "build/rev7/layout/4_pdn.def", "build/rev7/layout/scan_chains.txt"]
