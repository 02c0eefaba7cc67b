include = "signoff/rtx_port.limits.toml"
design = "design.json"

# the layout under sign-off, release 1.2.1: the metal-only change on the release 1.2 layout; its
# stages have the parasitics of the routed stage before them extracted here
[vars]
layout = "build/eco/final"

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
reason = "held by case analysis in each mode, and changed by the tester only between shift and capture"

[[allow]]
what = "constant_output"
names = ["cap_status[7]"]
reason = "bit 7 of the capture status is reserved and 0 by the interface specification"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so in the RTL scan_in is unread and scan_out is tied low"

# release 1.2.1 is a metal-only change on the routed release 1.2 layout, which make start rebuilds
# from its commit in build/start/source
[frozen]
start = "build/start/source/build/eco/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1"]
# the nets whose M1-layer shapes differ, all of them V1 vias on cell pins; make eco-compare fails
# unless this list names exactly those nets and each via's M1 shape lies inside an M1 pin shape
except = [
  # the nets whose pins the patch changes (14)
  "_003641_", "_003813_", "_023546_", "_023672_", "metal_net_spare_c04_1", "metal_net_spare_c04_2",
  "metal_net_spare_c04_4", "metal_net_spare_c05_21", "metal_net_spare_c05_23",
  "metal_net_spare_c06_21", "metal_net_spare_c13_23", "metal_net_spare_c15_21",
  "metal_net_spare_c15_23", "metal_net_spare_c16_21",
  # the spare inputs cut from their cluster ties (6)
  "spare_c04_tie", "spare_c05_tie", "spare_c06_tie", "spare_c13_tie", "spare_c15_tie",
  "spare_c16_tie",
  # the revision tie's net of bit 0 (1)
  "eco_net_022061",
  # the neighbours that the incremental route moved, with their pins unchanged (13)
  "_004501_", "_004576_", "_004651_", "_004876_", "_009239_", "_029319_", "_029325_", "_035633_",
  "_035801_", "eco_net_022078", "net38017", "net38025", "net38042",
]
reason = "release 1.2.1 rewires spare cells and the bit-0 revision tie of release 1.2 in V1 to V6 and M2 to M7 alone; the excepted nets are the patch's changed nets, the spare inputs cut from their ties, the revision tie's net and the neighbours that the router moved, and on each of them the one M1-layer difference is a V1 via added, removed or moved whose M1 shape lies inside an M1 pin shape of the start (make eco-compare); M1 on every other net is judged here, and the M1 mask as a whole by the project's mask comparison (make check-masks)"

[power]
workload = "test=workload"

# release 1.2.1: a metal-only change adds no cell to release 1.2's 56,060, and keeps the standard
# cells' power on the workload within release 1.2's goal
[[goal]]
figure = "placed_cells"
min = 56060
max = 56060

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.3
