MACRO_CLOCK_DIR ?= $(CHECK_DIR)/macro_clocks
# the released netlist; make check-macro-clocks MACRO_CLOCK_NETLIST=build/synth/rtx_port.v before the layout
MACRO_CLOCK_NETLIST ?= $(RELEASE_DIR)/final.v

macro_clock_runs = --run '+test=workload' --run '+test=resets +seed=3' --run '+test=replay' --rates-run '+test=workload'
macro_clock_arguments = --design $(RELEASE_DESIGN_JSON) --monitor tests/macro_clock_monitor.sv $(macro_clock_runs) \
  --expect fakeram_256x64=9 --expect fakeram7_256x34=2
macro_clock_rtl = $(macro_clock_arguments) $(addprefix --model ,$(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(TIE_MODELS)) \
  --simulator '$(SIM_RTL_COMMAND)'

.PHONY: check-macro-clocks check-macro-clocks-self-test

check-macro-clocks: $$(MACRO_CLOCK_NETLIST) $(CELL_MODELS) checks/macro_clocks.py tests/macro_clock_monitor.sv
	$(PYTHON) checks/macro_clocks.py $(macro_clock_rtl) --work $(MACRO_CLOCK_DIR)/rtl
	$(PYTHON) checks/macro_clocks.py $(macro_clock_arguments) --netlist $(MACRO_CLOCK_NETLIST) --cells-listing $(CELL_MODELS) \
	  $(addprefix --model ,$(MACRO_MODELS)) --simulator '$(SIM_NETLIST_COMMAND)' --work $(MACRO_CLOCK_DIR)/netlist

# the script RAM's gate enable, registered once in a copy of the RTL, must show as lost accesses
check-macro-clocks-self-test: checks/macro_clocks.py tests/macro_clock_monitor.sv
	$(PYTHON) checks/macro_clocks.py $(macro_clock_rtl) --self-test --work $(MACRO_CLOCK_DIR)/rtl
