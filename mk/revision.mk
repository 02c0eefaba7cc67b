revision_saved_goal := $(.DEFAULT_GOAL)

# the metal revision that csr states; a form other than 4'dN leaves it empty, and the check fails
REVISION_METAL ?= $(shell sed -n "s/.*REVISION_METAL *= *4'd\([0-9]*\) *;.*/\1/p" rtl/csr.sv)
REVISION_TIE_GAP ?= 2
REVISION_CASES = $(addprefix tests/cases/revision_,good.def metal_one.def high_missing.def both_on_net.def both_loaded.def \
  neither.def too_far.def wrong_master.def unplaced.def no_nets.def no_components.def bad_component.def bad_net.def \
  two_nets.def truncated.def) tests/cases/spares_cells.lef

.PHONY: check-revision-ties check-revision-ties-self-test

check-revision-ties: $(RELEASE_DIR)/final.def checks/revision_ties.py rtl/csr.sv
	$(PYTHON) checks/revision_ties.py $< --expect-metal=$(REVISION_METAL) --max-gap $(REVISION_TIE_GAP) --lef $(CELL_LEFS)

# the good case must pass, and each bad one fail for its own reason
check-revision-ties-self-test: checks/revision_ties.py $(REVISION_CASES)
	$(PYTHON) checks/revision_ties.py --self-test

.DEFAULT_GOAL := $(revision_saved_goal)
