handoff_saved_goal := $(.DEFAULT_GOAL)

# the views are made from the final database of RELEASE_DIR
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
STA ?= sta
STA_THREADS ?= 4

HANDOFF_ENV = $(call environment,PLATFORM_DIR DESIGN_TOP SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS MAX_ROUTING_LAYER) \
  HANDOFF_DATABASE=$(RELEASE_DIR)/final.odb HANDOFF_SPEF=$(RELEASE_DIR)/final.spef
HANDOFF_SOURCES = flow/handoff.tcl $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.spef $(PLATFORM_DONE)
view = $(HANDOFF_DIR)/$(DESIGN_TOP)$(1)
source_constraints_func = $(SDC_FILE)
source_constraints_shift = $(SHIFT_SDC_FILE)

HANDOFF_VIEWS = $(call view,.gds) $(call view,.lef) $(call view,.v) $(foreach corner,$(HANDOFF_CORNERS),$(call view,_$(corner).lib)) \
  $(call view,_SS.spef) $(call view,_FF.spef) $(foreach mode,$(HANDOFF_MODES),$(call view,_$(mode).sdc)) $(call view,.scan)
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports/abstract.rpt $(HANDOFF_DIR)/reports/liberty.rpt $(HANDOFF_DIR)/reports/parasitics.rpt \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/reports/%_constraints.rpt) $(HANDOFF_DIR)/reports/scan_description.rpt \
  $(HANDOFF_DIR)/reports/ir.rpt $(HANDOFF_DIR)/reports/ir.png $(HANDOFF_DIR)/reports/ir_limit.rpt

.PHONY: handoff handoff-views clean-handoff
.PRECIOUS: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/work/%.figures) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/work/liberty_%.flat)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@ls -l $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)

# layout and netlist as routed
$(call view,.gds): $(RELEASE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(call view,.v): $(RELEASE_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The platform's extraction rules hold one corner, so both parasitics views are the final
# extraction and differ only in name.
$(call view,_SS.spef) $(call view,_FF.spef): $(RELEASE_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(call view,.lef): $(HANDOFF_SOURCES)
	$(call handoff_session,abstract,HANDOFF_STEP=abstract HANDOFF_OUTPUT=$@)

# one file for each mode, and the figures that it must reproduce
$(call view,_%.sdc) $(HANDOFF_DIR)/work/%.figures: $$(source_constraints_$$*) $(wildcard constraints/*.sdc) $(HANDOFF_SOURCES)
	@mkdir -p $(HANDOFF_DIR)/work
	$(call handoff_session,constraints_$*,HANDOFF_STEP=constraints HANDOFF_SDC=$< HANDOFF_OUTPUT=$(call view,_$*.sdc) \
	  HANDOFF_FIGURES=$(HANDOFF_DIR)/work/$*.figures)

# The timing models are written without the drivers and loads of the ports, since OpenSTA's model
# writer counts the clock port's driving cell into every arc. Every line that starts one of those
# commands is dropped, and none may be left in a form that the filter missed. The derates stay:
# the writer puts them into the setup and hold arcs, but not into the clock-to-output and clock
# tree arcs, which the chip level derates as it derates its own cells.
$(HANDOFF_DIR)/work/timing_model.sdc: $(call view,_func.sdc)
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_(driving_cell|load)[[:space:]]' $< > $@
	@if grep -n -E 'set_(driving_cell|load)' $@; then rm $@; exit 1; fi

# The router's timer is set to time the block as the sign-off timer does (HANDOFF_MODEL_SCRIPT), since
# the chip level times the model with that timer.
HANDOFF_MODEL_SCRIPT ?=
$(call view,_%.lib): $(HANDOFF_DIR)/work/timing_model.sdc $(HANDOFF_SOURCES) $(HANDOFF_MODEL_SCRIPT)
	$(call handoff_session,model_$*,HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_SDC=$< HANDOFF_OUTPUT=$@ \
	  HANDOFF_MODEL_SCRIPT=$(HANDOFF_MODEL_SCRIPT))

# checks of the views: $(1) names the check and its script, $(2) is the timer, $(3) its settings
define handoff_check
@mkdir -p $(@D) $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
@$(3) $(STAGE_TIMER) -f '$(1) check: %e s wall, %M kB peak' -o $(HANDOFF_DIR)/logs/check_$(1).time \
  $(2) checks/handoff_$(1).tcl > $(HANDOFF_DIR)/logs/check_$(1).log 2>&1 \
  || { tail -n 40 $(HANDOFF_DIR)/logs/check_$(1).log; exit 1; }
@grep -E '^(pass|fail|arc|$(1)):' $(HANDOFF_DIR)/logs/check_$(1).log | tee $@
@cat $(HANDOFF_DIR)/logs/check_$(1).time
endef
OPENROAD_CHECK = $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit
STA_CHECK = $(STA) -threads $(STA_THREADS) -no_init -no_splash -exit

$(HANDOFF_DIR)/reports/%_constraints.rpt: $(call view,_%.sdc) $(HANDOFF_DIR)/work/%.figures $(HANDOFF_SOURCES)
	$(call handoff_session,recheck_$*,HANDOFF_STEP=recheck HANDOFF_SDC=$< HANDOFF_FIGURES=$(HANDOFF_DIR)/work/$*.figures \
	  HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/reports/abstract.rpt: $(call view,.lef) $(RELEASE_DIR)/final.def checks/handoff_abstract.tcl $(PLATFORM_DONE)
	$(call handoff_check,abstract,$(OPENROAD_CHECK),$(call environment,DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS MAX_ROUTING_LAYER) \
	  CHECK_LEF=$< CHECK_DEF=$(RELEASE_DIR)/final.def)

# a step of a check with a log of its own: $(1) the check, $(2) the step, $(3) the timer, $(4) its settings
define handoff_check_step
@mkdir -p $(@D) $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
@$(4) $(STAGE_TIMER) -f '$(1) $(2): %e s wall, %M kB peak' -o $(HANDOFF_DIR)/logs/check_$(1)_$(2).time \
  $(3) checks/handoff_$(1).tcl > $(HANDOFF_DIR)/logs/check_$(1)_$(2).log 2>&1 \
  || { grep -m 20 -E '^(fail|arc):' $(HANDOFF_DIR)/logs/check_$(1)_$(2).log; tail -n 3 $(HANDOFF_DIR)/logs/check_$(1)_$(2).log; exit 1; }
@grep -E '^(pass|arc|$(1)):' $(HANDOFF_DIR)/logs/check_$(1)_$(2).log
@cat $(HANDOFF_DIR)/logs/check_$(1)_$(2).time
endef

# Each corner's model is compared with the flat block at that corner, one session each, since a
# session with several models loaded gives the fast one the slow delays. The extraction rules hold
# one corner, so TT takes the one extraction too.
LIBERTY_TOLERANCE_PS = 2
liberty_libraries_SS = $(SLOW_LIBS) $(MACRO_LIBS)
liberty_libraries_TT = $(TYPICAL_LIBS) $(MACRO_LIBS)
liberty_libraries_FF = $(FAST_LIBS) $(MACRO_LIBS)
liberty_parasitics_SS = $(call view,_SS.spef)
liberty_parasitics_TT = $(call view,_SS.spef)
liberty_parasitics_FF = $(call view,_FF.spef)

# Ports bounded only by set_max_delay -ignore_clock_latency are left out: the model holds the block's
# clock latency inside its setup arcs, where that option cannot take it out again.
LIBERTY_UNCOMPARED = rst_n reg_rst_n scan_in*
liberty_settings = DESIGN_TOP=$(DESIGN_TOP) CHECK_VIEWS=$(HANDOFF_DIR) CHECK_WORK=$(HANDOFF_DIR)/work \
  CHECK_SDC=$(HANDOFF_DIR)/work/timing_model.sdc

$(HANDOFF_DIR)/work/liberty_%.flat: $(call view,.v) $$(liberty_parasitics_$$*) $(HANDOFF_DIR)/work/timing_model.sdc \
    checks/handoff_liberty.tcl $(PLATFORM_DONE)
	$(call handoff_check_step,liberty,flat_$*,$(STA_CHECK),$(liberty_settings) CHECK_STEP=flat CHECK_CORNER=$* \
	  CHECK_LIBS='$(liberty_libraries_$*)' CHECK_SPEF=$(liberty_parasitics_$*) CHECK_FIGURES=$@)

$(HANDOFF_DIR)/reports/liberty_%.rpt: $(call view,_%.lib) $(HANDOFF_DIR)/work/liberty_%.flat checks/handoff_liberty.tcl
	$(call handoff_check_step,liberty,model_$*,$(STA_CHECK),$(liberty_settings) CHECK_STEP=model CHECK_CORNER=$* \
	  CHECK_FIGURES=$(HANDOFF_DIR)/work/liberty_$*.flat CHECK_REPORT=$(HANDOFF_DIR)/work/liberty_$*.table \
	  CHECK_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) CHECK_UNCOMPARED='$(LIBERTY_UNCOMPARED)')
	@cp $(HANDOFF_DIR)/work/liberty_$*.table $@

$(HANDOFF_DIR)/reports/liberty.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(call view,_$(corner).lib) $(HANDOFF_DIR)/reports/liberty_$(corner).rpt) \
    $(call view,.v) checks/handoff_liberty.tcl
	$(call handoff_check_step,liberty,ports,$(STA_CHECK),$(liberty_settings) CHECK_STEP=ports CHECK_CORNERS='$(HANDOFF_CORNERS)')
	@grep -h -E '^(pass|fail):' $(HANDOFF_DIR)/logs/check_liberty_ports.log \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/logs/check_liberty_model_$(corner).log) > $@
	@grep -h -E '^arc:' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/logs/check_liberty_model_$(corner).log) >> $@

# the chains as the routed netlist has them, and a broken chain and a loop that the trace must refuse
$(call view,.scan): $(call view,.v) flow/scan_description.py $(PLATFORM_DONE)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(PYTHON) flow/scan_description.py --netlist $< $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) --output $@ \
	  > $(HANDOFF_DIR)/logs/scan.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/scan.log; exit 1; }
	@tail -n 2 $(HANDOFF_DIR)/logs/scan.log

$(HANDOFF_DIR)/reports/scan_description.rpt: $(call view,.v) flow/scan_description.py $(PLATFORM_DONE)
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work/scan
	$(PYTHON) flow/scan_description.py --self-test --netlist $< $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --work $(HANDOFF_DIR)/work/scan > $(HANDOFF_DIR)/logs/scan_self_test.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/scan_self_test.log; exit 1; }
	@grep '^self-test:' $(HANDOFF_DIR)/logs/scan_self_test.log | tee $@

# Static IR drop on the typical corner's supply, with the workload's activity as the sign-off run
# recorded it and the macros at the specification's figures in place of their Liberty power. The
# report sets the sign-off run's own figures of the same layout beside the flow's.
IR_SUPPLY_VOLTS = 0.7
IR_LIMIT_PCT = 2.5
IR_MACRO_MW = fakeram_256x64 6.0 fakeram7_256x34 3.0
IR_ACTIVITY = $(SIGNOFF_OUT)/activity/activity.tcl
IR_SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json
IR_WORK = $(HANDOFF_DIR)/work/ir

$(HANDOFF_DIR)/reports/ir.rpt: flow/ir_report.tcl $(call view,_func.sdc) $(HANDOFF_SOURCES) $(RELEASE_DIR)/final.def \
    $$(IR_ACTIVITY) $$(IR_SIGNOFF_REPORT)
	$(call handoff_session,ir,HANDOFF_STEP=ir HANDOFF_SDC=$(call view,_func.sdc) HANDOFF_OUTPUT=$@ IR_WORK=$(IR_WORK) \
	  IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_MACRO_MW='$(IR_MACRO_MW)' \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_SIGNOFF_REPORT=$(IR_SIGNOFF_REPORT) \
	  IR_LAYOUT_DIGEST=$$(sha256sum $(RELEASE_DIR)/final.def | cut -d ' ' -f 1))
	@grep -E '^ir:' $(HANDOFF_DIR)/logs/ir.log

# The sign-off run's records that the IR report reads, which only make signoff-run writes. They are
# matched by pattern, since SIGNOFF_OUT is set after this file is read.
%/activity/activity.tcl %/report.json:
	@echo "ir: no $@, which the IR report needs: run the sign-off of this layout first (make signoff-run)"; exit 1

$(HANDOFF_DIR)/reports/ir.png: $(HANDOFF_DIR)/reports/ir.rpt flow/ir_map.py
	$(PYTHON) flow/ir_map.py --rail VDD=$(IR_WORK)/VDD.voltage.csv=$(IR_SUPPLY_VOLTS) --rail VSS=$(IR_WORK)/VSS.voltage.csv=0 \
	  --macros $(IR_WORK)/macros.csv --die $$(cat $(IR_WORK)/die.txt) --supply $(IR_SUPPLY_VOLTS) --limit-pct $(IR_LIMIT_PCT) \
	  --output $@

# the report is kept when a rail is over the limit, and this step fails
$(HANDOFF_DIR)/reports/ir_limit.rpt: $(HANDOFF_DIR)/reports/ir.rpt
	@grep -E '^(VDD|VSS) +worst ' $< > $@.new
	@if [ $$(wc -l < $@.new) -ne 2 ] || grep -E ' over ' $@.new; then \
	  rm -f $@.new; echo "ir: a rail is over the $(IR_LIMIT_PCT) % limit, or the report lacks one"; exit 1; fi
	@mv $@.new $@
	@cat $@

$(HANDOFF_DIR)/reports/parasitics.rpt: $(call view,_SS.spef) $(call view,_FF.spef) $(call view,.v) checks/handoff_parasitics.tcl $(PLATFORM_DONE)
	$(call handoff_check,parasitics,$(STA_CHECK),DESIGN_TOP=$(DESIGN_TOP) CHECK_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	  CHECK_NETLIST=$(call view,.v) CHECK_SPEFS='$(call view,_SS.spef) $(call view,_FF.spef)')

clean-handoff:
	rm -rf $(HANDOFF_DIR)

# keep the including makefile's default goal
.DEFAULT_GOAL := $(handoff_saved_goal)
