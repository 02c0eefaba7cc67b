signoff_saved_goal := $(.DEFAULT_GOAL)

SIGNOFF_OUT ?= $(BUILD)/signoff/rtx_port

# the layout to GDS, the sign-off run whole, then the project's own checks; every step runs
SIGNOFF_OWN_CHECKS = checks check-clock-tree check-clock-tree-self-test check-gds-layers check-cells check-cells-self-test \
  check-spares check-spares-self-test check-revision-ties check-revision-ties-self-test check-macro-clocks \
  check-macro-clocks-self-test handoff flat-timing check-flat-timing-self-test

.PHONY: signoff release signoff-run check-cells

# make signoff records the run's figures in runs/signoff.csv; make release judges the release bars
SIGNOFF_FLAGS = --record
release: SIGNOFF_FLAGS = --release
release: SIGNOFF_OUT = $(BUILD)/signoff/release

signoff release: $(RELEASE_DIR)/final.gds $(RELEASE_DIR)/final.def $(RELEASE_DIR)/final.v
	@failed=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' SIGNOFF_OUT=$(SIGNOFF_OUT) || failed=$$((failed + 1)); \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SIGNOFF_OUT=$(SIGNOFF_OUT) || { echo "== $$check: failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "$@: $$failed of $(words signoff-run $(SIGNOFF_OWN_CHECKS)) steps failed"; \
	test $$failed -eq 0

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D layout=$(RELEASE_DIR)/final $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

check-cells: $(RELEASE_DIR)/final.def checks/cell_targets.py
	$(PYTHON) checks/cell_targets.py $<

# a layout over the SLVT share and one without a COMPONENTS section must fail, and one at the limit pass
.PHONY: check-cells-self-test
check-cells-self-test: checks/cell_targets.py tests/cases/cells_good.def tests/cases/cells_slvt_over.def \
    tests/cases/cells_no_components.def
	$(PYTHON) checks/cell_targets.py --self-test

.DEFAULT_GOAL := $(signoff_saved_goal)
