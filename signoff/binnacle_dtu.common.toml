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
