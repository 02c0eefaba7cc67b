eco_saved_goal := $(.DEFAULT_GOAL)

# Release 1.2.1 is a change in the metal layers alone on the release 1.2 layout, which make rebuilds
# from its commit in START_DIR. This file is read before mk/flow.mk, so the names that it sets are
# expanded late in prerequisites.
START_RECORD = eco/start.txt
start_field = $(shell sed -n 's/^$(1) //p' $(START_RECORD))
START_DIR = build/start
START_SOURCE = $(START_DIR)/source
START_LAYOUT = $(START_SOURCE)/build/eco/final
START_SYNTH_NETLIST = $(START_SOURCE)/build/eco/synth/rtx_port.v
START_DONE = $(START_DIR)/start.txt

METAL_PATCH_TCL = $(ECO_DIR)/patch.tcl
METAL_SLEW_PINS = eco/slew_margin.txt
METAL_PARASITICS = $(ECO_DIR)/metal_parasitics/parasitics
METAL_SEGMENT = 100
METAL_CONSTANTS = scan_en=0 scan_mode=0

ECO_ENV = $(call environment,$(filter-out REPORTS_DIR,$(FLOW_VARIABLES)) FAST_LIBS CLOCK_WIRE_LAYER RCX_RULES \
  SHIFT_SDC_FILE OPENROAD OPENROAD_THREADS METAL_PATCH_TCL) REPORTS_DIR='$(ECO_DIR)/reports' \
  METAL_PARASITICS='$(METAL_PARASITICS)'

.PHONY: start eco-patch eco-metal eco-timing eco-final eco-gds eco-picture eco-compare eco-compare-self-test check-masks check-masks-self-test
.PRECIOUS: $(ECO_DIR)/%.stamp $(ECO_DIR)/%.odb

# the release 1.2 layout from its commit, in a clone of this repository with its own build folder
start: $(START_DONE)
$(START_DONE): $(START_RECORD)
	@git -C $(ROOT) cat-file -e $(call start_field,commit)^{commit} 2>/dev/null || { echo "eco: this checkout" \
	  "lacks the release 1.2 commit $(call start_field,commit); a clone with its history is needed"; exit 1; }
	rm -rf $(START_SOURCE)
	mkdir -p $(START_DIR)
	git clone -q --no-checkout $(ROOT) $(START_SOURCE)
	git -C $(START_SOURCE) checkout -q $(call start_field,commit)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(START_SOURCE) --no-print-directory eco-final eco-gds \
	  THREADS=$(THREADS) > $(START_DIR)/build.log 2>&1 || { tail -n 30 $(START_DIR)/build.log; exit 1; }
	@actual=$$(sha256sum $(START_LAYOUT).def | cut -d ' ' -f 1); \
	cells=$$(awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} \
	  inside && /^ *- / && $$3 !~ /^(TAPCELL|FILLER|DECAP|fakeram)/ {count++} END {print count + 0}' $(START_LAYOUT).def); \
	echo "start $(START_LAYOUT).def of commit $(call start_field,commit): sha256 $$actual, expected" \
	  "$(call start_field,sha256), placed cells $$cells, expected $(call start_field,cells)" | tee $@.new; \
	if [ "$$actual" != "$(call start_field,sha256)" ] || [ "$$cells" != "$(call start_field,cells)" ]; then \
	  echo "eco: the start is not the release 1.2 layout"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

$(START_LAYOUT).def $(START_LAYOUT).odb $(START_LAYOUT).v $(START_LAYOUT).gds $(START_SYNTH_NETLIST): $(START_DONE)
	@test -s $@

# the change at the endpoints that the checker lists, in spare cells and wires
eco-patch: $(METAL_PATCH_TCL)
$(METAL_PATCH_TCL): $(START_LAYOUT).v $(START_LAYOUT).def $$(SYNTH_NETLIST) $(ECO_DIFFERENCES) $(METAL_SLEW_PINS) \
    flow/metal_patch.py flow/eco_patch.py
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON) flow/metal_patch.py --start $(START_LAYOUT).v --start-def $(START_LAYOUT).def --new $(SYNTH_NETLIST) \
	  --top $(DESIGN_TOP) --differences $(ECO_DIFFERENCES) --slews $(METAL_SLEW_PINS) --segment $(METAL_SEGMENT) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --constant ,$(METAL_CONSTANTS)) --patch $@ --report $(ECO_DIR)/reports/patch.txt

# stages, each from the database of the one before
eco_stage_sources = flow/setup.tcl flow/corners.tcl $$(SDC_SOURCES) $(SHIFT_SDC_FILE) $$(PLATFORM_DONE)
$(ECO_DIR)/13_metal.stamp: flow/metal_logic.tcl $(METAL_PATCH_TCL) $(START_LAYOUT).odb $(eco_stage_sources) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES)))
$(ECO_DIR)/final.stamp: flow/eco_final.tcl flow/extract.tcl $(ECO_DIR)/13_metal.odb $(ECO_DIR)/reports/14_metal_timing.txt \
    $(eco_stage_sources) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES)))

$(ECO_DIR)/13_metal.odb: $(ECO_DIR)/13_metal.stamp
	$(call eco_stage,13_metal,flow/metal_logic.tcl,$(START_LAYOUT).odb)
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	$(call eco_stage,final,flow/eco_final.tcl,$(ECO_DIR)/13_metal.odb)

# the sign-off command's extraction of the patched layout, on which the timing stage reports
$(METAL_PARASITICS)/SS.spef $(METAL_PARASITICS)/FF.spef &: $(ECO_DIR)/13_metal.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D layout=$(ECO_DIR)/13_metal_signoff --only parasitics \
	  --out $(ECO_DIR)/metal_parasitics > $(ECO_DIR)/logs/metal_parasitics.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/metal_parasitics.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) ' $(ECO_DIR)/logs/metal_parasitics.log

# setup, hold and slew of the patched layout at every corner in both modes, ahead of the final stage;
# no repair adds a cell
eco-timing: $(ECO_DIR)/reports/14_metal_timing.txt
$(ECO_DIR)/reports/14_metal_timing.txt: flow/metal_timing.tcl $(ECO_DIR)/13_metal.odb $(METAL_PARASITICS)/SS.spef \
    $(METAL_PARASITICS)/FF.spef
	$(ECO_ENV) STAGE_INPUT=$(ECO_DIR)/13_metal.odb STAGE_OUTPUT=$(ECO_DIR)/14_metal_timing \
	  $(PNR) -threads $(BACKEND_THREADS) -no_init -exit flow/metal_timing.tcl > $(ECO_DIR)/logs/14_metal_timing.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/14_metal_timing.log; exit 1; }
	@grep -E '^metal:' $(ECO_DIR)/logs/14_metal_timing.log | tee $@

eco-metal: $(ECO_DIR)/13_metal.odb
eco-final: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb
	@test -s $@

eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds_merge.py $$(PLATFORM_DONE)
	$(STAGE_TIMER) -f 'gds: %e s wall, %M kB peak' -o $(ECO_DIR)/logs/gds.time \
	  $(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(DESIGN_TOP) --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --layer-map $(LAYER_MAP) --allow-empty '$(EMPTY_GDS_CELLS)' --output $@ $(CELL_GDS) $(MACRO_GDS) \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 40 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(ECO_DIR)/logs/gds.log || true

# cells added, removed, moved and resized against the start, the nets and layers routed again, and
# each M1-layer difference judged against the start's pin shapes and the frozen except list
ECO_COMPARE_ARGUMENTS = --start $(START_LAYOUT).def --final $(ECO_DIR)/final.def --tech-lef $(TECH_LEF) \
  $(addprefix --lef ,$(CELL_LEFS))
eco-compare: $(ECO_DIR)/reports/compare.txt
$(ECO_DIR)/reports/compare.txt: $(START_LAYOUT).def $(ECO_DIR)/final.def flow/eco_compare.py $(CONFIG)
	$(PYTHON) flow/eco_compare.py $(ECO_COMPARE_ARGUMENTS) --changed-nets $(ECO_DIR)/reports/13_metal_nets.txt \
	  --m1-nets $(ECO_DIR)/reports/m1_nets.txt --except-from $(CONFIG) > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

# a via moved off its pin and an added M1 wire must fail the M1 judgement, and the change itself pass
eco-compare-self-test: $(START_LAYOUT).def $(ECO_DIR)/final.def flow/eco_compare.py
	$(PYTHON) flow/eco_compare.py $(ECO_COMPARE_ARGUMENTS) --self-test

# the masks that the change needs: the layers of the two GDS files that differ
MASK_ALLOWED = V1 V2 V3 V4 V5 V6 M2 M3 M4 M5 M6 M7
check-masks: $(START_LAYOUT).gds $(ECO_DIR)/final.gds checks/mask_diff.py
	$(KLAYOUT_PYTHON) checks/mask_diff.py --before $(START_LAYOUT).gds --after $(ECO_DIR)/final.gds \
	  --layer-map $(LAYER_MAP) $(addprefix --allowed ,$(MASK_ALLOWED)) --report $(ECO_DIR)/reports/masks.txt

# a copy with one cell moved and one with an M1 shape added must fail, and the change itself pass
check-masks-self-test: checks/mask_diff.py
	$(KLAYOUT_PYTHON) checks/mask_diff.py --self-test --layer-map $(LAYER_MAP) $(addprefix --allowed ,$(MASK_ALLOWED)) \
	  --work $(CHECK_DIR)/masks

eco-picture: $(ECO_DIR)/reports/final.png
$(ECO_DIR)/reports/final.png: $(ECO_DIR)/final.def flow/picture.tcl
	@mkdir -p $(@D) $(ECO_DIR)/logs
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit flow/picture.tcl > $(ECO_DIR)/logs/final.picture.log

.DEFAULT_GOAL := $(eco_saved_goal)
