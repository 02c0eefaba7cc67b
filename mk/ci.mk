SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = bench flow equivalence early targets self-tests
CI_AFTER_FLOW = equivalence early targets
CI_THREADS = SYNTH_THREADS=$(THREADS) PNR_THREADS=$(THREADS) OPENROAD_THREADS=$(THREADS) EQUIV_THREADS=$(THREADS)

# placed netlist against the RTL, in the functional mode with the scan outputs left out
EQUIV_DATABASE = $(PNR_DIR)/7_place.odb
EQUIV_NETLIST = $(PNR_DIR)/7_place.v
EQUIV_CLOCKS = clk reg_clk
EQUIV_CONSTANTS = scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_BUDGET = 600

.PHONY: ci flow-settings $(addprefix ci-,$(CI_STEPS))

# every step runs and is counted, but a step that needs the placed design is not started once the flow has failed
ci:
	@passed=0; failed=0; flow=passed; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  case " $(CI_AFTER_FLOW) " in \
	    *" $$step "*) needs_flow=1 ;; \
	    *) needs_flow=0 ;; \
	  esac; \
	  echo "== $$step"; \
	  if [ $$needs_flow = 1 ] && [ $$flow = failed ]; then \
	    result="failed, not run because the flow failed"; \
	  elif $(MAKE) --no-print-directory ci-$$step $(CI_THREADS); then \
	    result=passed; \
	  else \
	    result=failed; \
	  fi; \
	  if [ $$step = flow ] && [ "$$result" != passed ]; then flow=failed; fi; \
	  case "$$result" in \
	    passed) passed=$$((passed + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	  echo "== $$step: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-bench

ci-flow: $(PNR_DIR)/7_place.odb

ci-equivalence: equiv

ci-early: $(PNR_DIR)/7_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(PNR_DIR)/7_place.def --out $(BUILD)/signoff/ci-early

ci-targets: $(PNR_DIR)/7_place.odb flow-settings
	$(PYTHON) checks/floorplan_targets.py $(PNR_DIR)/7_place.def --floorplan $(PNR_DIR)/1_floorplan.def \
	  --settings $(PNR_DIR)/settings.txt
	$(PYTHON) checks/floorplan_targets.py --self-test

# the flow's settings as NAME=value lines
flow-settings:
	@mkdir -p $(PNR_DIR)
	@printf '%s\n' $(foreach variable,$(FLOW_VARIABLES),'$(variable)=$($(variable))') > $(PNR_DIR)/settings.txt
	@echo "wrote $(PNR_DIR)/settings.txt"

# the layout checks of the release, each on its own bad and good inputs
ci-self-tests: check-cells-self-test check-spares-self-test check-revision-ties-self-test check-macro-clocks-self-test \
  check-capture-runs-self-test check-flat-timing-self-test
