checks_saved_goal := $(.DEFAULT_GOAL)

CHECK_DIR ?= build/checks
CELL_MODELS = $(CHECK_DIR)/cells/cells.f
CELL_MODEL_SOURCE ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v
CLOCK_GATE_MODEL = tb/models/ICGx1_ASAP7_75t_R.v
# the RTL instantiates the kept ties of the revision bits
TIE_MODELS = tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v

# the routed netlist and the chain listing of the clock-tree stage, which stitches the chains for the
# last time
SCAN_NETLIST ?= $(RELEASE_DIR)/final.v
SCAN_LISTING ?= $(BACKEND_DIR)/reports/8_cts_scan_chains.txt
# the synthesized netlist is named in mk/flow.mk, read after this file, so the rule expands it late
KNOWN_OUTPUTS_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: checks check-scan-shift check-scan-shift-self-test check-known-outputs check-known-outputs-netlist \
  check-known-outputs-self-test

checks: check-scan-shift check-scan-shift-self-test check-known-outputs check-known-outputs-netlist \
  check-known-outputs-self-test

$(CELL_MODELS): checks/cell_models.py
	$(PYTHON) checks/cell_models.py --source $(CELL_MODEL_SOURCE) --output $(@D)

scan_shift_arguments = --netlist $(SCAN_NETLIST) --cells-listing $(CELL_MODELS) $(addprefix --macro-model ,$(MACRO_MODELS)) \
  --bench tests/scan_shift_tb.sv --simulator '$(SIM_NETLIST_COMMAND)'

check-scan-shift: $(SCAN_NETLIST) $(CELL_MODELS) checks/scan_shift.py tests/scan_shift_tb.sv
	$(PYTHON) checks/scan_shift.py $(scan_shift_arguments) --listing $(SCAN_LISTING) --work $(CHECK_DIR)/scan_shift

# one SI pin moved in a copy of the netlist must fail the trace and the simulation
check-scan-shift-self-test: $(SCAN_NETLIST) $(CELL_MODELS) checks/scan_shift.py tests/scan_shift_tb.sv
	$(PYTHON) checks/scan_shift.py $(scan_shift_arguments) --self-test --work $(CHECK_DIR)/scan_shift

known_outputs_rtl = --design $(RELEASE_DESIGN_JSON) $(addprefix --model ,$(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(TIE_MODELS)) \
  --bench tests/known_outputs_tb.sv --simulator '$(SIM_RTL_COMMAND)'

check-known-outputs: checks/known_outputs.py tests/known_outputs_tb.sv
	$(PYTHON) checks/known_outputs.py $(known_outputs_rtl) --work $(CHECK_DIR)/known_outputs/rtl

check-known-outputs-netlist: $$(KNOWN_OUTPUTS_NETLIST) $(CELL_MODELS) checks/known_outputs.py tests/known_outputs_tb.sv
	$(PYTHON) checks/known_outputs.py --netlist $< --cells-listing $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) \
	  --bench tests/known_outputs_tb.sv --simulator '$(SIM_NETLIST_COMMAND)' --work $(CHECK_DIR)/known_outputs/netlist

# pcs_tx_ready left undriven must show as an unknown pcs_tx_valid
check-known-outputs-self-test: checks/known_outputs.py tests/known_outputs_tb.sv
	$(PYTHON) checks/known_outputs.py $(known_outputs_rtl) --self-test --work $(CHECK_DIR)/known_outputs/rtl

# The bench's capture run at 0.8 to 1.0 ns with seeds 1 to 5, with the eighth-beat aiming off, with a
# planted one-cycle shift of capture_full in STATUS, and on release 1.3's RTL (Test plan, Capture port).
# It reads release 1.3 from git, so it needs the history; it is not part of make ci or make signoff.
CAPTURE_REFERENCE ?= 80aece9
CAPTURE_JOBS ?= 3
CAPTURE_PERIODS ?= 0.8,0.833,0.9,1.0
CAPTURE_SEEDS ?= 1,2,3,4,5

.PHONY: capture-runs check-capture-runs-self-test
capture-runs: checks/capture_runs.py $(RELEASE_DESIGN_JSON)
	$(PYTHON) checks/capture_runs.py --design $(RELEASE_DESIGN_JSON) $(addprefix --model ,$(CLOCK_GATE_MODEL) $(TIE_MODELS)) \
	  --simulator '$(SIM_RTL_COMMAND)' --reference $(CAPTURE_REFERENCE) --jobs $(CAPTURE_JOBS) \
	  --periods $(CAPTURE_PERIODS) --seeds $(CAPTURE_SEEDS) --work $(CHECK_DIR)/capture_runs

# the judgement of the runs on written logs: a pass without offset -1, a log without a verdict, a fault
# run that fails a check of the bench's own, and the like must be refused
check-capture-runs-self-test: checks/capture_runs.py
	$(PYTHON) checks/capture_runs.py --self-test

# keep the including makefile's default goal
.DEFAULT_GOAL := $(checks_saved_goal)
