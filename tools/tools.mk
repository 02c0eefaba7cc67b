.SECONDEXPANSION:

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 4

# laypnr pads hold ends that already meet the margin unless told to leave them
HOLD_REPAIR_OPTIONS = -hold_missed_only
# laypnr's setup repair after the tree rebuilt 368 cones and added 495 net buffers for one end
# 1.9 ps short (release 1.3, first tree); with -few_cells it changes the cells of failing paths alone
SETUP_REPAIR_OPTIONS = -few_cells
# laypnr's set_net_routing keeps the long nets on the upper layers
NET_LAYERS_SCRIPT = tools/net_layers.tcl
# the hand-off timing models are timed as the sign-off timer times the flat block
HANDOFF_MODEL_SCRIPT = tools/timing_model.tcl

SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
SYNTH_SCRIPT = tools/synth.tcl

.PHONY: synth
synth: $$(SYNTH_NETLIST)

$(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.stamp
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/$*.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/$*.log; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/$*.counts.txt

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.stamp
	@mkdir -p $(PNR_DIR)/logs $(REPORTS_DIR)
	$(FLOW_ENV) STAGE_INPUT=$(if $(previous_$*),$(PNR_DIR)/$(previous_$*).odb) STAGE_OUTPUT=$(PNR_DIR)/$* \
	  $(PNR) -threads $(PNR_THREADS) -no_init -exit $(call stage_script,$*) > $(PNR_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/logs/$*.log; rm -f $@; exit 1; }
	@grep -E '^(floorplan|macro|channel|pins|taps|scan|place):' $(PNR_DIR)/logs/$*.log || true

EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4

# the reference comes from the RTL, and the job runs in the real folder with its inputs one below
.PHONY: equiv
equiv: $$(EQUIV_DATABASE) $(DESIGN_JSON) $$(DESIGN_FILES) tools/equiv_job.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH) ref --top $(DESIGN_TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix -I ,$(DESIGN_INCLUDES)) $(addprefix -D ,$(DESIGN_DEFINES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(DESIGN_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 40 $(EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --top $(DESIGN_TOP) --work $(EQUIV_DIR) --reference $(EQUIV_DIR)/inputs/reference.v \
	  --findings $(EQUIV_DIR)/findings.txt --netlist $(EQUIV_NETLIST) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	  $(addprefix --constant ,$(EQUIV_CONSTANTS)) --hints $(SYNTH_DIR)/stages --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS)
	cd $$(realpath $(EQUIV_DIR)) && { $(EQ) --config job.yaml > check.log 2>&1 || { tail -n 40 check.log; exit 1; }; }
	@grep -m 1 'Verdict' $(EQUIV_DIR)/check.log | sed 's/.*Verdict/Verdict/'

# a layout stage after placement: $(1) is the stage, read from $(BACKEND_DIR) and written there
define backend_stage
@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
$(BACKEND_ENV) STAGE_INPUT=$(BACKEND_DIR)/$(previous_$(1)).odb STAGE_OUTPUT=$(BACKEND_DIR)/$(1) \
  $(STAGE_TIMER) -f '$(1): %e s wall, %M kB peak' -o $(BACKEND_DIR)/logs/$(1).time \
  $(PNR) -threads $(BACKEND_THREADS) -no_init -exit $(call stage_script,$(1)) > $(BACKEND_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 40 $(BACKEND_DIR)/logs/$(1).log; rm -f $(BACKEND_DIR)/$(1).odb; exit 1; }
@grep -E '^$(call stage_name,$(1)):' $(BACKEND_DIR)/logs/$(1).log || true
@cat $(BACKEND_DIR)/logs/$(1).time
endef

# simulation commands of the check scripts, which fill in {files}, {top} and {plusargs};
# netlists run on the kit's cell models with their specify blocks off
SIM_RTL_COMMAND = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top} {plusargs}
SIM_NETLIST_COMMAND = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -f {files} --top {top} {plusargs}

# a session of the hand-off script: $(1) names its log, $(2) are its own settings
define handoff_session
@mkdir -p $(HANDOFF_DIR)/logs $(@D)
@$(HANDOFF_ENV) $(2) $(STAGE_TIMER) -f '$(1): %e s wall, %M kB peak' -o $(HANDOFF_DIR)/logs/$(1).time \
  $(PNR) -threads $(PNR_THREADS) -no_init -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 40 $(HANDOFF_DIR)/logs/$(1).log; rm -f $@; exit 1; }
@grep -E '^handoff:' $(HANDOFF_DIR)/logs/$(1).log || true
@cat $(HANDOFF_DIR)/logs/$(1).time
endef

# the hold path from one port at SS, gate by gate, in the sign-off timer and in laypnr, by default
# and with its inputs timed one by one
DIAGNOSIS_PORT ?= cap_ready
DIAGNOSIS_TIMERS = signoff router router_one_by_one
diagnosis_label_signoff = sign-off timer
diagnosis_label_router = router, default
diagnosis_label_router_one_by_one = router, inputs one by one
diagnosis_command_signoff = $(STA) -threads $(STA_THREADS) -no_init -no_splash -exit
diagnosis_command_router = $(PNR) -threads $(PNR_THREADS) -no_init -exit
diagnosis_command_router_one_by_one = $(diagnosis_command_router)
diagnosis_inputs_router_one_by_one = one by one
diagnosis_work = $(RELEASE_DIR)/logs/model_diagnosis
diagnosis_settings = DESIGN_TOP=$(DESIGN_TOP) DIAGNOSIS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' DIAGNOSIS_NETLIST=$(call view,.v) \
  DIAGNOSIS_SPEF=$(call view,_SS.spef) DIAGNOSIS_SDC=$(HANDOFF_DIR)/work/timing_model.sdc DIAGNOSIS_PORT=$(DIAGNOSIS_PORT) \
  HANDOFF_MODEL_SCRIPT=$(HANDOFF_MODEL_SCRIPT)

# one timer's session: $(1) names it
define diagnosis_session
@$(diagnosis_settings) DIAGNOSIS_TIMER='$(diagnosis_label_$(1))' DIAGNOSIS_INPUTS='$(diagnosis_inputs_$(1))' DIAGNOSIS_OUTPUT=$(diagnosis_work)/$(1).txt \
  DIAGNOSIS_STAGES=$(diagnosis_work)/$(1).tsv $(diagnosis_command_$(1)) tools/model_diagnosis.tcl > $(diagnosis_work)/$(1).log 2>&1 \
  || { tail -n 3 $(diagnosis_work)/$(1).log; exit 1; }
@grep '^diagnosis:' $(diagnosis_work)/$(1).log

endef

.PHONY: model-diagnosis
model-diagnosis: $$(call view,.v) $$(call view,_SS.spef) $$(HANDOFF_DIR)/work/timing_model.sdc tools/model_diagnosis.tcl \
    $(HANDOFF_MODEL_SCRIPT) $$(PLATFORM_DONE)
	@rm -rf $(diagnosis_work)
	@mkdir -p $(diagnosis_work) $(RELEASE_DIR)/reports
	$(foreach timer,$(DIAGNOSIS_TIMERS),$(call diagnosis_session,$(timer)))
	@for timer in $(filter-out signoff,$(DIAGNOSIS_TIMERS)); do \
	  cmp -s <(cut -f 1,2 $(diagnosis_work)/signoff.tsv) <(cut -f 1,2 $(diagnosis_work)/$$timer.tsv) \
	    || { echo "diagnosis: $$timer takes another path than the sign-off timer"; exit 1; }; \
	done
	@{ printf 'stage\tcell'; printf '\t%s' $(foreach timer,$(DIAGNOSIS_TIMERS),'$(diagnosis_label_$(timer))'); echo; \
	  paste $(diagnosis_work)/signoff.tsv $(foreach timer,$(filter-out signoff,$(DIAGNOSIS_TIMERS)),<(cut -f 3 $(diagnosis_work)/$(timer).tsv)); \
	  echo; cat $(foreach timer,$(DIAGNOSIS_TIMERS),$(diagnosis_work)/$(timer).txt); } > $(RELEASE_DIR)/reports/model_diagnosis.rpt
	@sed '/^$$/q' $(RELEASE_DIR)/reports/model_diagnosis.rpt
