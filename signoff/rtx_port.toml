include = "signoff/rtx_port.limits.toml"
design = "eco/design.json"

# the layout under sign-off, release 1.2: the ECO on the release 1.1 layout; its stages have the
# parasitics of the routed stage before them extracted here
[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/rtx_port.v"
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

# release 1.2 is an ECO on the routed release 1.1 layout, which make rebuilds unchanged in build/pnr
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "clock_tree", "pins", "outline", "ports"]
except = [
  # the two spare flip-flops of each cluster, new sinks on ungated leaf nets of clk
  "spare_c*_24", "spare_c*_25",
  # slew buffers and remapped gates of release 1.1 on the old read-data and decode cones, which
  # went dead when those cones were replaced
  "load_slew37279", "load_slew37299", "load_slew37359", "load_slew39293", "remap41154", "remap41155",
  # gates of the old cones of u_csr.invalid and u_csr.host_rdata bits 0 to 3, 17 and 24, which went
  # dead when the new cones took their registers (13_eco_logic_removed.txt of the ECO's logic stage)
  "_058366_", "_058367_", "_058368_", "_058369_", "_058370_", "_058371_",
  "_058372_", "_058373_", "_058374_", "_058375_", "_058376_", "_058380_",
  "_058381_", "_058390_", "_058423_", "_058426_", "_058428_", "_058429_",
  "_058430_", "_058452_", "_058454_", "_058455_", "_058456_", "_058457_",
  "_058458_", "_058459_", "_058460_", "_058461_", "_058464_", "_058465_",
  "_058466_", "_058467_", "_058468_", "_058469_", "_058470_", "_058471_",
  "_058472_", "_058473_", "_058474_", "_058475_", "_058476_", "_058477_",
  "_058478_", "_058479_", "_058480_", "_058481_", "_058482_", "_058483_",
  "_058484_", "_058485_", "_058486_", "_058487_", "_058488_", "_058489_",
  "_058490_", "_058491_", "_058492_", "_058493_", "_058494_", "_058495_",
  "_058496_", "_058497_", "_058498_", "_058499_", "_058500_", "_058501_",
  "_058502_", "_058503_", "_058505_", "_058506_", "_058507_", "_058508_",
  "_058509_", "_058512_", "_058513_", "_058514_", "_058516_", "_058518_",
  "_058519_", "_058520_", "_058521_", "_058522_", "_058523_", "_058524_",
  "_058525_", "_058526_", "_058527_", "_058528_", "_058529_", "_058530_",
  "_058798_", "_058799_", "_058800_", "_058801_", "_058802_", "_058803_",
  "_058805_", "_058806_", "_058807_", "_058808_", "_058809_", "_058810_",
  "_058811_", "_058812_", "_058813_", "_058814_", "_058815_", "_058924_",
  "_058925_", "_058926_", "_058927_", "_058928_", "_058929_", "_058930_",
  "_058931_", "_058932_", "_058934_", "_058937_", "_058938_", "_058939_",
  "_058940_", "_058941_", "_058942_", "_084588_", "_084589_", "_084590_",
  "_084591_", "_084592_", "_084596_", "_084597_",
]
reason = "the ECO replaces the next-state cones of seven csr registers, removes the gates that go dead, and clocks the spare flip-flops from leaf nets of clk"

[power]
workload = "test=workload"

# release 1.1: the repair and hold buffers of release 1.0 (8,073) halved, and the standard cells'
# power on the workload 10% below release 1.0's 31.4 mW; release 1.2 keeps both, with its 513
# spare cells on top of the placed cells
[[goal]]
figure = "placed_cells"
max = 56513

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.3
