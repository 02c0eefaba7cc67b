flat_saved_goal := $(.DEFAULT_GOAL)
# the views are named in mk/handoff.mk, read after this file
.SECONDEXPANSION:

# Flat chip-level timing (checks/flat_timing.py): four copies of the final netlist under one top, each
# with its own parasitics, clocked through a stand-in chip tree at two slews at the copies' clock ports,
# against the block alone under its own constraints, and the hand-off timing models in the same top.
# one folder for each sign-off run, so that make release keeps the tables of make signoff
FLAT_DIR ?= build/flat/$(notdir $(SIGNOFF_OUT))
FLAT_COPIES ?= 4
FLAT_JOBS ?= 6
FLAT_THREADS ?= 2
# Hold inside every copy of the flat top is to be at least the block's own figure of release 1.4,
# 4.751 ps at FF (+4.8 ps at one decimal), read here to the 0.01 ps of the report.
FLAT_HOLD_PS ?= 4.75
# Hold inside the block alone is to be at least that figure plus the largest flat loss of the release 1.4
# baseline at each corner and mode (run 38), which was 0.00 ps at every corner and mode.
FLAT_ALONE_HOLD ?= *=4.75
# more options of checks/flat_timing.py, for example '--corner FF --mode func' for a short run
FLAT_OPTIONS ?=
# the sign-off run whose figures the block alone must reproduce within 0.5 ps
FLAT_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

FLAT_MODELS = $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(call view,_$(corner).lib))
FLAT_SOURCES = checks/flat_timing.py checks/flat_timing.tcl $(RELEASE_DIR)/final.v $(RELEASE_DIR)/final.spef \
  $(SDC_SOURCES) $(SHIFT_SDC_FILE) $(call view,_func.sdc) $(call view,_shift.sdc) $(call view,.lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call view,_$(corner).lib)) $(PLATFORM_DONE)

.PHONY: flat-timing check-flat-timing-self-test

# The report is written before the verdict, so that a failing run keeps its tables.
flat-timing: $$(FLAT_SOURCES)
	@mkdir -p $(FLAT_DIR)
	@test -f $(FLAT_SIGNOFF_REPORT) || { echo "flat timing: no sign-off report $(FLAT_SIGNOFF_REPORT)"; exit 1; }
	@echo "flat timing: $(FLAT_COPIES) copies of $(RELEASE_DIR)/final.v against $(FLAT_SIGNOFF_REPORT), log in $(FLAT_DIR)/flat_timing.log"
	@$(call environment,SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS) \
	  $(STAGE_TIMER) -f 'flat timing: %e s wall, %M kB peak' -o $(FLAT_DIR)/flat_timing.time \
	  $(PYTHON) checks/flat_timing.py --netlist $(RELEASE_DIR)/final.v --top $(DESIGN_TOP) --copies $(FLAT_COPIES) \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(RELEASE_DIR)/final.spef) \
	  --sdc func=$(SDC_FILE) --sdc shift=$(SHIFT_SDC_FILE) \
	  --flat-sdc func=$(call view,_func.sdc) --flat-sdc shift=$(call view,_shift.sdc) \
	  $(FLAT_MODELS) --model-lef $(call view,.lef) --signoff-report $(FLAT_SIGNOFF_REPORT) \
	  --flat-hold $(FLAT_HOLD_PS) --alone-hold '$(FLAT_ALONE_HOLD)' --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
	  $(FLAT_OPTIONS) --work $(FLAT_DIR)/work --report $(FLAT_DIR)/flat_timing.rpt > $(FLAT_DIR)/flat_timing.log 2>&1 \
	  || { grep -E '^(fail|flat timing)' $(FLAT_DIR)/flat_timing.rpt 2>/dev/null | tail -n 20 || tail -n 20 $(FLAT_DIR)/flat_timing.log; exit 1; }
	@grep -E '^flat timing:' $(FLAT_DIR)/flat_timing.rpt
	@cat $(FLAT_DIR)/flat_timing.time

# the small case with each fault planted once: every one must fail, and the clean case pass
check-flat-timing-self-test: checks/flat_timing.py checks/flat_timing.tcl tests/cases/flat/mini.v tests/cases/flat/mini.sdc \
    $$(PLATFORM_DONE)
	$(PYTHON) checks/flat_timing.py --self-test --platform $(PLATFORM_DIR) --jobs 4 --work build/flat/self_test

.DEFAULT_GOAL := $(flat_saved_goal)
