census_saved_goal := $(.DEFAULT_GOAL)

# The buffers that the layout added, each traced to the net of the synthesized netlist that it serves,
# and the hold buffers by stage, mode and path kind with their ends' slack before the repair.
CENSUS_REPORT = $(BACKEND_DIR)/reports/census.md
HOLD_LISTS = func=9_route_global_hold_func shift=9_route_global_hold_shift eco_func=11_eco_func_hold eco_shift=11_eco_shift_hold
HOLD_CENSUSES = func=9_route_global_hold_census shift=9_route_global_shift_hold_census \
  eco_func=11_eco_func_hold_census eco_shift=11_eco_shift_hold_census

.PHONY: census
census: $(CENSUS_REPORT)
$(CENSUS_REPORT): $(BACKEND_DIR)/final.def flow/buffer_census.py
	$(PYTHON) flow/buffer_census.py --def $< $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --earlier place=$(PNR_DIR)/7_place.def --earlier cts=$(BACKEND_DIR)/8_cts.def \
	  --earlier route_global=$(BACKEND_DIR)/9_route_global.def --last-stage eco \
	  $(foreach entry,$(HOLD_LISTS),--list $(word 1,$(subst =, ,$(entry)))=$(BACKEND_DIR)/reports/$(word 2,$(subst =, ,$(entry))).txt) \
	  $(foreach entry,$(HOLD_CENSUSES),--hold-census $(word 1,$(subst =, ,$(entry)))=$(BACKEND_DIR)/reports/$(word 2,$(subst =, ,$(entry))).tsv) \
	  --nets $(BACKEND_DIR)/reports/census_nets.csv --report $@ > /dev/null
	@echo "wrote $@"

# Standard-cell power by group and unit, macro power, and the flip-flops behind each clock gate, on the
# final netlist with the workload's activity as the sign-off run recorded it
POWER_CENSUS_DIR = $(BACKEND_DIR)/reports/power

.PHONY: power-census
power-census: $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.spef flow/power_census.tcl flow/power_census.py
	POWER_NETLIST=$(BACKEND_DIR)/final.v POWER_SPEF=$(BACKEND_DIR)/final.spef \
	  POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl POWER_OUT=$(POWER_CENSUS_DIR) \
	  $(STA) -no_init -no_splash -threads $(STA_THREADS) -exit flow/power_census.tcl > $(POWER_CENSUS_DIR).log 2>&1 \
	  || { tail -n 20 $(POWER_CENSUS_DIR).log; exit 1; }
	$(PYTHON) flow/power_census.py --tables $(POWER_CENSUS_DIR) --report $(SIGNOFF_OUT)/report.json

# placed cells by class, as the Specification's size table gives them
.PHONY: cell-classes
cell-classes: $(RELEASE_DIR)/final.def flow/cell_classes.py
	$(PYTHON) flow/cell_classes.py $<

# The power check and the census again with the activity of the bench's replay run, beside the
# workload's, for the replay claim of the Specification (Power)
REPLAY_POWER_OUT = $(BUILD)/signoff/replay_power
REPLAY_POWER_CENSUS_DIR = $(BACKEND_DIR)/reports/power_replay

.PHONY: replay-power
replay-power: $(RELEASE_DIR)/final.def $(RELEASE_DIR)/final.v $(RELEASE_DIR)/final.gds
	@mkdir -p $(BACKEND_DIR)/logs
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D layout=$(RELEASE_DIR)/final -D power_run=test=replay --only power \
	  --out $(REPLAY_POWER_OUT) > $(BACKEND_DIR)/logs/replay_power.log 2>&1 \
	  || { tail -n 20 $(BACKEND_DIR)/logs/replay_power.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) |^figures:' $(BACKEND_DIR)/logs/replay_power.log
	@grep -q '^PASS  power' $(BACKEND_DIR)/logs/replay_power.log || { echo "replay power: no passed power check"; exit 1; }
	@mkdir -p $(REPLAY_POWER_CENSUS_DIR)
	$(MAKE) --no-print-directory power-census SIGNOFF_OUT=$(REPLAY_POWER_OUT) POWER_CENSUS_DIR=$(REPLAY_POWER_CENSUS_DIR)

# keep the including makefile's default goal
.DEFAULT_GOAL := $(census_saved_goal)
