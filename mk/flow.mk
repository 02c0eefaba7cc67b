.SECONDEXPANSION:
.DELETE_ON_ERROR:

PYTHON ?= python3
OPENROAD ?= openroad
OPENROAD_THREADS ?= 4

PLATFORM_SOURCE ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PLATFORM_DIR ?= build/platform/asap7_m7
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
REPORTS_DIR ?= $(PNR_DIR)/reports
DESIGN_JSON ?= design.json

# design.json: top, sources, include folders and defines
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
  print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else value if isinstance(value, str) else " ".join(value))' 2>/dev/null)
DESIGN_TOP := $(or $(call design_field,top),rtx_port)
DESIGN_FILES = $(call design_field,files)
DESIGN_INCLUDES = $(call design_field,inc)
DESIGN_DEFINES = $(call design_field,defines)
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
SDC_FILE ?= constraints/func.sdc
# the mode files source the constraints that both modes share
SDC_SOURCES = $(SDC_FILE) constraints/common.sdc

# slow corner libraries; the first flavour gives taps, ties and the default flops
VT_ORDER ?= LVT RVT SLVT
PRIMARY_VT_TAG = $(patsubst %VT,%,$(firstword $(VT_ORDER)))
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBS = $(foreach vt,$(VT_ORDER),$(call slow_libs,$(vt)))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACROS = fakeram_256x64 fakeram7_256x34
MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
# outline fixed at RTL freeze: 360.72 x 90.18 um die, from run 02
FLOORPLAN_ROWS = 318
FLOORPLAN_SITES = 6600
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_ROUTING_LAYER = M4

# small cells that crowd pins, clock gates other than those instantiated, and flops without a scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE = $(DONT_USE) SDF*

# a script of the router's own that keeps given nets on given layers, set with the tools; none leaves them to the router
NET_LAYERS_SCRIPT ?=

FLOW_VARIABLES = FLOORPLAN_ROWS FLOORPLAN_SITES PLATFORM_DIR DESIGN_TOP SYNTH_NETLIST SDC_FILE VT_ORDER PRIMARY_VT_TAG SLOW_LIBS TECH_LEF \
  CELL_LEFS MACRO_LEFS MACRO_LIBS TAP_CELL DONT_USE REPORTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER NET_LAYERS_SCRIPT
SYNTH_VARIABLES = DESIGN_FILES DESIGN_INCLUDES DESIGN_DEFINES SYNTH_DONT_USE SYNTH_DIR
settings = $(foreach variable,$(1),$(variable)=$($(variable)))
environment = $(foreach variable,$(1),$(variable)='$($(variable))')
FLOW_ENV = $(call environment,$(FLOW_VARIABLES))
SYNTH_ENV = $(call environment,$(FLOW_VARIABLES) $(SYNTH_VARIABLES))

# content stamp: the sha256 of every input and the settings, rewritten only when they change.
# Stamps, netlist and databases come from pattern rules, so they are kept as precious, and a
# failed step removes its own output.
.PRECIOUS: $(SYNTH_DIR)/%.stamp $(SYNTH_DIR)/%.v $(PNR_DIR)/%.stamp $(PNR_DIR)/%.odb
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach line,$(1),'$(line)'); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE platform synth floorplan scan_swap macros pins taps pdn place picture clean-pnr
FORCE:

PLATFORM_DONE = $(PLATFORM_DIR).done
platform: $(PLATFORM_DONE)
$(PLATFORM_DONE): $(PLATFORM_DIR).stamp
	$(PYTHON) flow/setup_platform.py --source $(PLATFORM_SOURCE) --target $(PLATFORM_DIR) | tee $(PLATFORM_DIR).log
	touch $@
$(PLATFORM_DIR).stamp: flow/setup_platform.py FORCE
	$(call write_stamp,PLATFORM_SOURCE=$(PLATFORM_SOURCE))

synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/$(DESIGN_TOP).stamp: $(DESIGN_JSON) $$(DESIGN_FILES) $(SDC_SOURCES) $$(SYNTH_SCRIPT) $(PLATFORM_DONE) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES) $(SYNTH_VARIABLES)))

# stages of the layout, each from the database of the one before
STAGES = 1_floorplan 2_scan_swap 3_macros 4_pins 5_taps 6_pdn 7_place
$(foreach pair,$(join $(wordlist 2,$(words $(STAGES)),$(STAGES)),$(addprefix :,$(filter-out $(lastword $(STAGES)),$(STAGES)))), \
  $(eval previous_$(word 1,$(subst :, ,$(pair))) := $(word 2,$(subst :, ,$(pair)))))
stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
stage_script = flow/$(call stage_name,$(1)).tcl
stage_input = $(if $(previous_$(1)),$(PNR_DIR)/$(previous_$(1)).odb,$(SYNTH_NETLIST))
stage_sources = $(call stage_script,$(1)) flow/setup.tcl $(if $(filter 2_scan_swap 7_place,$(1)),flow/scan.tcl) \
  $(if $(filter 7_place,$(1)),flow/spares.tcl $(NET_LAYERS_SCRIPT))

$(PNR_DIR)/%.stamp: $$(call stage_sources,$$*) $$(call stage_input,$$*) $(SDC_SOURCES) $(PLATFORM_DONE) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES)))

$(foreach stage,$(STAGES),$(eval $(call stage_name,$(stage)): $(PNR_DIR)/$(stage).odb))

picture: $(REPORTS_DIR)/6_pdn.png $(REPORTS_DIR)/7_place.png
$(REPORTS_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_PNG=$@ \
	  $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/$*.picture.log

clean-pnr:
	rm -rf $(PNR_DIR)
