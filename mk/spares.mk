spares_saved_goal := $(.DEFAULT_GOAL)

SPARE_DISTANCE_LIMIT ?= 32
SPARE_CASES = $(addprefix tests/cases/spares_,good.def kind_missing.def too_far.def no_components.def unknown_master.def \
  unplaced.def none.def bad_line.def bad_name.def lef_missing.def cells.lef)

.PHONY: check-spares check-spares-self-test

check-spares: $(RELEASE_DIR)/final.def checks/spare_distance.py
	$(PYTHON) checks/spare_distance.py $< --limit $(SPARE_DISTANCE_LIMIT) --lef $(CELL_LEFS) $(MACRO_LEFS)

# the good case must pass, and each bad one fail for its own reason
check-spares-self-test: checks/spare_distance.py $(SPARE_CASES)
	$(PYTHON) checks/spare_distance.py --self-test

.DEFAULT_GOAL := $(spares_saved_goal)
