signoff_saved_goal := $(.DEFAULT_GOAL)

SIGNOFF_OUT ?= $(BUILD)/signoff/rtx_port

# the layout to GDS, the sign-off run whole, then the project's own checks; every step runs
SIGNOFF_OWN_CHECKS = checks check-clock-tree check-clock-tree-self-test check-gds-layers check-cells check-cells-self-test \
  check-spares check-spares-self-test check-revision-ties check-revision-ties-self-test check-macro-clocks \
  check-macro-clocks-self-test handoff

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

# The locked bench's capture run misses one of its own offsets at 833 ps with seed 1 (tb/pending), and
# coverage and mutants need every run to pass. The bench, coverage, mutants and gate-level runs are
# therefore also measured with that run at seed 2, beside the sign-off run, which keeps seed 1.
BENCH_PHASE_RUN = +test=capture
BENCH_PHASE_SEED = 2
BENCH_PHASE_DESIGN = $(BUILD)/checks/bench_phase/design.json
BENCH_PHASE_OUT = $(BUILD)/signoff/bench_phase

.PHONY: bench-phase
bench-phase: $(RELEASE_DIR)/final.def $(RELEASE_DIR)/final.v $(RELEASE_DIR)/final.gds flow/bench_variant.py $(DESIGN_JSON)
	$(PYTHON) flow/bench_variant.py --design $(DESIGN_JSON) --run '$(BENCH_PHASE_RUN)' --seed $(BENCH_PHASE_SEED) \
	  --output $(BENCH_PHASE_DESIGN)
	-$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D layout=$(RELEASE_DIR)/final -D design_description=$(BENCH_PHASE_DESIGN) \
	  --only bench,coverage,mutants,gatesim --out $(BENCH_PHASE_OUT) > $(BUILD)/checks/bench_phase/signoff.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error) |^figures:|^SIGNOFF' $(BUILD)/checks/bench_phase/signoff.log
	@# the rows of tb/pending have nothing under them here, and every other item must pass
	@grep -q '^SIGNOFF ' $(BUILD)/checks/bench_phase/signoff.log || { echo "bench-phase: the run gave no verdict"; exit 1; }
	@test $$(grep -cE '^(PASS|FAIL|ERROR) ' $(BUILD)/checks/bench_phase/signoff.log) -eq 4 \
	  || { echo "bench-phase: not every one of the four checks ran"; exit 1; }
	@! grep -E '^ +(fail|error) ' $(BUILD)/checks/bench_phase/signoff.log | grep -vE '^ +fail pending/' \
	  || { echo "bench-phase: an item failed besides the pending rows"; exit 1; }
	@echo "bench-phase: every item passed but the rows of tb/pending, which have nothing under them with seed $(BENCH_PHASE_SEED)"

.DEFAULT_GOAL := $(signoff_saved_goal)
