spares_saved_goal := $(.DEFAULT_GOAL)

SPARE_DISTANCE_LIMIT ?= 32
SPARE_CASES = $(addprefix tests/cases/spares_,good.def kind_missing.def too_far.def no_components.def unknown_master.def \
  unplaced.def none.def bad_line.def bad_name.def lef_missing.def cells.lef)

.PHONY: check-spares check-spares-free check-spares-self-test

check-spares: $(RELEASE_DIR)/final.def checks/spare_distance.py
	$(PYTHON) checks/spare_distance.py $< --limit $(SPARE_DISTANCE_LIMIT) --lef $(CELL_LEFS) $(MACRO_LEFS)

# the spares that release 1.2.1 left free, for a further change: the distances are stated, not judged
check-spares-free: $(RELEASE_DIR)/final.def checks/spare_distance.py $(ECO_DIR)/reports/patch.txt
	$(PYTHON) checks/spare_distance.py $< --used $(ECO_DIR)/reports/patch.txt --report-only \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) | tee $(ECO_DIR)/reports/spares_free.txt

# the good case must pass, and each bad one fail for its own reason
check-spares-self-test: checks/spare_distance.py $(SPARE_CASES)
	$(PYTHON) checks/spare_distance.py --self-test

.DEFAULT_GOAL := $(spares_saved_goal)
