include = "signoff/rtx_port.limits.toml"
design = "design.json"

# the layout under sign-off, release 1.4: rtl/ laid out on every layer by the flow at 833 ps; the hold ECO has
# the parasitics of the routed stage before it extracted here
[vars]
layout = "build/pnr/final"
# the bench run whose activity the power check reads; make replay-power gives it the replay run
power_run = "test=workload"

[files]
synth = "build/synth/rtx_port.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle"]
reason = "the register request toggle enters clk through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_toggle"]
reason = "the acknowledge toggle returns to reg_clk through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_write", "u_reg_port.host_addr", "u_reg_port.host_wdata"]
reason = "loaded when an access is launched and held until the next one, and the core reads them only on host_req, which follows the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.answer_rdata", "u_reg_port.answer_error"]
reason = "loaded when the core answers and held until the next answer, and reg_clk takes them only once the synchronized acknowledge toggle matches the request"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "the synchronized core reset enters reg_clk through sync_bit, whose two flip-flops retime both of its edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset_sync.stage2"]
reason = "the synchronized register reset enters clk through sync_bit, whose two flip-flops retime both of its edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the asynchronous pins of its own domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains and have no test bypass, so shifting leaves their structure as in the functional mode"

# test inputs
[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "held at 0 in func; in shift each is timed against the clock of the registers that it reaches, and the tester changes scan_en only between shift and capture and scan_mode only between test and functional operation"

[[allow]]
what = "constant_output"
names = ["cap_status[7]"]
reason = "bit 7 of the capture status is reserved and 0 by the interface specification"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so in the RTL scan_in is unread and scan_out is tied low"

[power]
workload = "$power_run"

# release 1.4, the 1.2 GHz grade: the period of the grade; the macros keep release 1.3's goal, which
# covers its access rates at 1.2 times the edges (about 75.3 mW); the standard cells take release
# 1.3's 28.3 mW scaled by the clock; the cell count leaves room for the faster grade's repair
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "macro_power_mw"
max = 78.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 34.0

[[goal]]
figure = "placed_cells"
max = 58000
