backend_saved_goal := $(.DEFAULT_GOAL)

# the stages after placement run in BACKEND_DIR, which follows the placement by default
BACKEND_DIR ?= $(PNR_DIR)
BACKEND_THREADS ?= 8
STAGE_TIMER ?= /usr/bin/time
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
CLOCK_WIRE_LAYER = M5
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# the kit ships abstracts only for the fakeram macros, so their cells stay empty in the GDS
MACRO_GDS =
EMPTY_GDS_CELLS = fakeram.*
CELL_GDS = $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Skew limit of the clock check, in ps, held at release 1.3's 50 ps in the 833 ps grade. Sign-off holds
# the registers at ports to 5% of the period (41.65 ps) from the mean arrival in its own clocks check.
CLOCK_SKEW_LIMIT ?= 50

SHIFT_SDC_FILE = constraints/shift.sdc
# options of the hold and setup repairs that only some routers take, set with the tools
HOLD_REPAIR_OPTIONS ?=
SETUP_REPAIR_OPTIONS ?=

# the sign-off command's extraction of the routed stage, on which the hold ECO repairs
ECO_PARASITICS = $(BACKEND_DIR)/eco_parasitics/parasitics

BACKEND_VARIABLES = FAST_LIBS CLOCK_WIRE_LAYER RCX_RULES SHIFT_SDC_FILE HOLD_REPAIR_OPTIONS SETUP_REPAIR_OPTIONS ECO_PARASITICS \
  OPENROAD OPENROAD_THREADS
BACKEND_ENV = $(call environment,$(filter-out REPORTS_DIR,$(FLOW_VARIABLES)) $(BACKEND_VARIABLES)) \
  REPORTS_DIR='$(BACKEND_DIR)/reports'

BACKEND_STAGES = 8_cts 9_route_global 10_route_detail 11_eco 12_fill final
previous_8_cts = 7_place
previous_9_route_global = 8_cts
previous_10_route_detail = 9_route_global
previous_11_eco = 10_route_detail
previous_12_fill = 11_eco
previous_final = 12_fill
backend_sources = $(call stage_script,$(1)) flow/setup.tcl flow/corners.tcl flow/scan.tcl

.PHONY: cts route_global route_detail eco fill final gds backend backend-picture check-clock-tree check-gds-layers
.PRECIOUS: $(BACKEND_STAGES:%=$(BACKEND_DIR)/%.stamp) $(BACKEND_STAGES:%=$(BACKEND_DIR)/%.odb)

# this file is read before mk/flow.mk, so its names are expanded late
$(BACKEND_STAGES:%=$(BACKEND_DIR)/%.stamp): $(BACKEND_DIR)/%.stamp: $$(call backend_sources,$$*) \
    $(BACKEND_DIR)/$$(previous_$$*).odb $$(SDC_SOURCES) $$(SHIFT_SDC_FILE) $$(PLATFORM_DONE) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES) $(BACKEND_VARIABLES)) BACKEND_DIR=$(BACKEND_DIR))

$(BACKEND_STAGES:%=$(BACKEND_DIR)/%.odb): $(BACKEND_DIR)/%.odb: $(BACKEND_DIR)/%.stamp
	$(call backend_stage,$*)

$(BACKEND_DIR)/11_eco.stamp: $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef

# the final stage writes the released parasitics with the sign-off extractor
$(BACKEND_DIR)/final.stamp: flow/extract.tcl

$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef &: $(BACKEND_DIR)/10_route_detail.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D layout=$(BACKEND_DIR)/10_route_detail_signoff --only parasitics \
	  --out $(BACKEND_DIR)/eco_parasitics > $(BACKEND_DIR)/logs/eco_parasitics.log 2>&1 \
	  || { tail -n 20 $(BACKEND_DIR)/logs/eco_parasitics.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) ' $(BACKEND_DIR)/logs/eco_parasitics.log

cts: $(BACKEND_DIR)/8_cts.odb
route_global: $(BACKEND_DIR)/9_route_global.odb
route_detail: $(BACKEND_DIR)/10_route_detail.odb
eco: $(BACKEND_DIR)/11_eco.odb
fill: $(BACKEND_DIR)/12_fill.odb
final: $(BACKEND_DIR)/final.odb

# the DEF, netlist and parasitics come with the final database
$(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.spef: $(BACKEND_DIR)/final.odb
	@test -s $@

gds: $(BACKEND_DIR)/final.gds
$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.def flow/gds_merge.py $$(PLATFORM_DONE)
	$(STAGE_TIMER) -f 'gds: %e s wall, %M kB peak' -o $(BACKEND_DIR)/logs/gds.time \
	  $(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(DESIGN_TOP) --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --layer-map $(LAYER_MAP) --allow-empty '$(EMPTY_GDS_CELLS)' --output $@ $(CELL_GDS) $(MACRO_GDS) \
	  > $(BACKEND_DIR)/logs/gds.log 2>&1 || { tail -n 40 $(BACKEND_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(BACKEND_DIR)/logs/gds.log || true
	@cat $(BACKEND_DIR)/logs/gds.time

backend: $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/reports/final.png

backend-picture: $(BACKEND_DIR)/reports/final.png
$(BACKEND_DIR)/reports/final.png: $(BACKEND_DIR)/final.def flow/picture.tcl
	@mkdir -p $(@D) $(BACKEND_DIR)/logs
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit flow/picture.tcl > $(BACKEND_DIR)/logs/final.picture.log

# skew and latency of each clock at each corner, and clock-path slew where the constraints limit it,
# on the released parasitics, which come from the sign-off extractor
check-clock-tree: $(RELEASE_DIR)/final.def $(RELEASE_DIR)/final.spef checks/clock_tree.py checks/clock_tree.tcl
	$(call environment,$(FLOW_VARIABLES) FAST_LIBS TYPICAL_LIBS RCX_RULES) \
	  $(PYTHON) checks/clock_tree.py --def $< --spef $(word 2,$^) --mode func=$(SDC_FILE) --mode shift=$(SHIFT_SDC_FILE) \
	  --corner SS --corner TT --corner FF --max-skew $(CLOCK_SKEW_LIMIT) \
	  --report $(RELEASE_DIR)/reports/clock_tree.rpt --logs $(RELEASE_DIR)/logs \
	  --openroad $(OPENROAD) --threads $(OPENROAD_THREADS)

# copies of the functional constraints with a tighter, a missing and an unreadable clock-path slew limit,
# and a 5 ps skew limit, must each fail at SS for its own reason
.PHONY: check-clock-tree-self-test
check-clock-tree-self-test: $(RELEASE_DIR)/final.def $(RELEASE_DIR)/final.spef checks/clock_tree.py checks/clock_tree.tcl
	$(call environment,$(FLOW_VARIABLES) FAST_LIBS TYPICAL_LIBS RCX_RULES) \
	  $(PYTHON) checks/clock_tree.py --self-test --def $< --spef $(word 2,$^) --mode func=$(SDC_FILE) --corner SS \
	  --max-skew $(CLOCK_SKEW_LIMIT) --report $(RELEASE_DIR)/reports/clock_tree_self_test.rpt --logs $(RELEASE_DIR)/logs \
	  --openroad $(OPENROAD) --threads $(OPENROAD_THREADS)

check-gds-layers: $(RELEASE_DIR)/final.gds checks/gds_layers.py
	$(KLAYOUT_PYTHON) checks/gds_layers.py --self-test $<

# keep the including makefile's default goal
.DEFAULT_GOAL := $(backend_saved_goal)
