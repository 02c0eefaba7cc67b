reports_saved_goal := $(.DEFAULT_GOAL)

# timing at the macro pins and the registers' clock arrivals, on the hand-off netlist, parasitics and
# functional constraints, one session a corner
REPORT_MACROS = fakeram_256x64=9 fakeram7_256x34=2
report_libraries_SS = $(SLOW_LIBS) $(MACRO_LIBS)
report_libraries_FF = $(FAST_LIBS) $(MACRO_LIBS)
report_check_SS = setup
report_check_FF = hold
REPORT_INPUTS = $(call view,.v) $(call view,_func.sdc) $(PLATFORM_DONE)
REPORT_ENV = $(call environment,DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS) REPORT_NETLIST=$(call view,.v) \
  REPORT_SDC=$(call view,_func.sdc)

# a session of a report script: $(1) is the script, $(2) names its log, $(3) are its own settings
define report_session
@mkdir -p $(@D) $(RELEASE_DIR)/logs
@$(REPORT_ENV) $(3) $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit $(1) > $(RELEASE_DIR)/logs/$(2).log 2>&1 \
  || { tail -n 3 $(RELEASE_DIR)/logs/$(2).log; rm -f $@; exit 1; }
endef

.PHONY: macro-pins clock-arrivals

# worst setup slack at SS and hold slack at FF at each macro's input pins, from its read data and at
# its clock gate's enable
macro-pins: $(RELEASE_DIR)/reports/macro_pins.rpt
$(RELEASE_DIR)/reports/macro_pins.rpt: $(RELEASE_DIR)/reports/macro_pins_SS.rpt $(RELEASE_DIR)/reports/macro_pins_FF.rpt
	cat $^ > $@

$(RELEASE_DIR)/reports/macro_pins_%.rpt: flow/macro_pins.tcl $(call view,_%.spef) $(REPORT_INPUTS)
	$(call report_session,$<,macro_pins_$*,REPORT_CORNER=$* REPORT_CHECK=$(report_check_$*) \
	  REPORT_LIBS='$(report_libraries_$*)' REPORT_SPEF=$(call view,_$*.spef) REPORT_MACROS='$(REPORT_MACROS)' REPORT_OUTPUT=$@)
	@grep '^macro pins:' $(RELEASE_DIR)/logs/macro_pins_$*.log

# each register's clock arrival at SS, and the spread of each clock gate's branch
clock-arrivals: $(RELEASE_DIR)/reports/clock_arrivals.rpt
$(RELEASE_DIR)/reports/clock_arrivals.rpt: flow/clock_arrivals.tcl $(call view,_SS.spef) $(REPORT_INPUTS)
	$(call report_session,$<,clock_arrivals,REPORT_CORNER=SS REPORT_LIBS='$(report_libraries_SS)' \
	  REPORT_SPEF=$(call view,_SS.spef) REPORT_OUTPUT=$@ REPORT_LISTING=$(RELEASE_DIR)/reports/clock_arrivals.tsv)
	@grep '^clock arrivals:' $(RELEASE_DIR)/logs/clock_arrivals.log

# every timed path from scan_en and scan_mode in the shift mode at SS, TT and FF, with the delay from
# the port to each end, on the hand-off netlist and parasitics under the shift constraints, which
# pick their reference pins in each corner's session as the sign-off command's sessions do
report_libraries_TT = $(TYPICAL_LIBS) $(MACRO_LIBS)
report_parasitics_SS = $(call view,_SS.spef)
report_parasitics_TT = $(call view,_SS.spef)
report_parasitics_FF = $(call view,_FF.spef)
SCAN_ENABLE_CORNERS = SS TT FF

.PHONY: scan-enable
scan-enable: $(RELEASE_DIR)/reports/scan_enable.rpt
$(RELEASE_DIR)/reports/scan_enable.rpt: $(SCAN_ENABLE_CORNERS:%=$(RELEASE_DIR)/reports/scan_enable_%.tsv)
	head -n 1 $< > $@
	for file in $^; do tail -n +2 $$file; done >> $@
	cat $(SCAN_ENABLE_CORNERS:%=$(RELEASE_DIR)/reports/scan_enable_%_paths.rpt) > $(RELEASE_DIR)/reports/scan_enable_paths.rpt

$(RELEASE_DIR)/reports/scan_enable_%.tsv: flow/scan_enable.tcl $$(report_parasitics_$$*) $(call view,.v) $(SHIFT_SDC_FILE) \
    $(SDC_SOURCES) $(PLATFORM_DONE)
	$(call report_session,$<,scan_enable_$*,REPORT_CORNER=$* REPORT_MODE=shift REPORT_LIBS='$(report_libraries_$*)' \
	  REPORT_SPEF=$(report_parasitics_$*) REPORT_SDC=$(SHIFT_SDC_FILE) REPORT_PORTS='scan_en scan_mode' \
	  REPORT_OUTPUT=$@ REPORT_PATHS=$(RELEASE_DIR)/reports/scan_enable_$*_paths.rpt)
	@grep '^scan enable:' $(RELEASE_DIR)/logs/scan_enable_$*.log

# keep the including makefile's default goal
.DEFAULT_GOAL := $(reports_saved_goal)
