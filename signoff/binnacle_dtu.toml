include = "signoff/binnacle_dtu.limits.toml"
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

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released by its own three-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register-port reset, released by its own three-stage synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets, which stay static while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*"]
reason = "register request level, brought into clk by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level*"]
reason = "register acknowledge level, brought back into reg_clk by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write*", "u_reg_port.held_addr*", "u_reg_port.held_wdata*"]
reason = "command words held on reg_clk from the request until the acknowledge, loaded on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_data*"]
reason = "read data held on clk from the acknowledge until the next access, loaded on reg_clk only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched into eight chains after the first global placement"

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
