eco_saved_goal := $(.DEFAULT_GOAL)

# The register change is a patch on a copy of the RTL and the testbench, and the layout change a
# set of stages on the release 1.1 final database, which stays in PNR_DIR. This file is read before
# mk/flow.mk, so the names that it sets are expanded late in prerequisites.
ECO_PATCHES = eco/revision_rtl.patch eco/revision_tb.patch
ECO_START = $(PNR_DIR)/final
ECO_START_DIGEST = eco/start.sha256
ECO_START_CELLS = 55452
ECO_PATCH_TCL = $(ECO_DIR)/patch.tcl
ECO_STAGE_PARASITICS = $(ECO_DIR)/eco_parasitics/parasitics

ECO_ENV = $(call environment,$(filter-out REPORTS_DIR,$(FLOW_VARIABLES)) FAST_LIBS CLOCK_WIRE_LAYER RCX_RULES \
  SHIFT_SDC_FILE HOLD_REPAIR_OPTIONS ECO_PATCH_TCL OPENROAD OPENROAD_THREADS) REPORTS_DIR='$(ECO_DIR)/reports' ECO_PARASITICS='$(ECO_STAGE_PARASITICS)'

.PHONY: eco-source eco-synth eco-patch eco-start eco-logic eco-timing eco-fill eco-final eco-gds eco-picture
.PRECIOUS: $(ECO_DIR)/%.stamp $(ECO_DIR)/%.odb

# patched copy of the RTL and the testbench
eco-source: $(ECO_SOURCE_DONE)
$(ECO_SOURCE_DONE): $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@
$(ECO_DIR)/source.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f | sort) FORCE
	$(call write_stamp,)

# the patched RTL through the release 1.1 synthesis
eco-synth: $(ECO_NETLIST)
ifndef ECO_SYNTHESIS
$(ECO_NETLIST): $(ECO_SOURCE_DONE) FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(RELEASE_DESIGN_JSON) \
	  SYNTH_NETLIST=$(ECO_NETLIST) ECO_SYNTHESIS=1
endif

# the cones that changed, as a patch for the database
eco-patch: $(ECO_PATCH_TCL)
$(ECO_PATCH_TCL): $$(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_DIR)/differences.txt flow/eco_patch.py
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON) flow/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO_NETLIST) --top $(DESIGN_TOP) \
	  --differences $(ECO_DIR)/differences.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --patch $@ --report $(ECO_DIR)/reports/patch.txt

# the start must be the release 1.1 layout
eco-start: $(ECO_DIR)/start.txt
$(ECO_DIR)/start.txt: $(ECO_START).def $(ECO_START).odb $(ECO_START_DIGEST)
	@mkdir -p $(@D)
	@expected=$$(grep -v '^#' $(ECO_START_DIGEST) | cut -d ' ' -f 1); actual=$$(sha256sum $< | cut -d ' ' -f 1); \
	cells=$$(awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} \
	  inside && /^ *- / && $$3 !~ /^(TAPCELL|FILLER|DECAP|fakeram)/ {count++} END {print count + 0}' $<); \
	echo "start $< sha256 $$actual, expected $$expected, placed cells $$cells, expected $(ECO_START_CELLS)" | tee $@.new; \
	if [ "$$actual" != "$$expected" ] || [ "$$cells" != "$(ECO_START_CELLS)" ]; then \
	  echo "eco: the start is not the release 1.1 layout"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# stages, each from the database of the one before
eco_stage_sources = flow/setup.tcl flow/corners.tcl flow/scan.tcl $$(SDC_SOURCES) $(SHIFT_SDC_FILE) $$(PLATFORM_DONE)
$(ECO_DIR)/13_eco_logic.stamp: flow/eco_logic.tcl flow/spares.tcl $(ECO_PATCH_TCL) $(ECO_START).odb $(ECO_DIR)/start.txt $(eco_stage_sources) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES)))
$(ECO_DIR)/14_eco_timing.stamp: flow/eco_timing.tcl $(ECO_DIR)/13_eco_logic.odb $(ECO_STAGE_PARASITICS)/SS.spef \
    $(ECO_STAGE_PARASITICS)/FF.spef $(eco_stage_sources) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES) HOLD_REPAIR_OPTIONS))
$(ECO_DIR)/15_fill.stamp: flow/fill.tcl $(ECO_DIR)/14_eco_timing.odb $(eco_stage_sources) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES)))
$(ECO_DIR)/final.stamp: flow/eco_final.tcl flow/extract.tcl $(ECO_DIR)/15_fill.odb $(eco_stage_sources) FORCE
	$(call write_stamp,$(call settings,$(FLOW_VARIABLES)))

$(ECO_DIR)/13_eco_logic.odb: $(ECO_DIR)/13_eco_logic.stamp
	$(call eco_stage,13_eco_logic,flow/eco_logic.tcl,$(ECO_START).odb)
$(ECO_DIR)/14_eco_timing.odb: $(ECO_DIR)/14_eco_timing.stamp
	$(call eco_stage,14_eco_timing,flow/eco_timing.tcl,$(ECO_DIR)/13_eco_logic.odb)
$(ECO_DIR)/15_fill.odb: $(ECO_DIR)/15_fill.stamp
	$(call eco_stage,15_fill,flow/fill.tcl,$(ECO_DIR)/14_eco_timing.odb)
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	$(call eco_stage,final,flow/eco_final.tcl,$(ECO_DIR)/15_fill.odb)

# the sign-off command's extraction of the patched layout, on which the timing stage repairs
$(ECO_STAGE_PARASITICS)/SS.spef $(ECO_STAGE_PARASITICS)/FF.spef &: $(ECO_DIR)/13_eco_logic.odb | $(ECO_SOURCE_DONE)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D layout=$(ECO_DIR)/13_eco_logic_signoff --only parasitics \
	  --out $(ECO_DIR)/eco_parasitics > $(ECO_DIR)/logs/eco_parasitics.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/eco_parasitics.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) ' $(ECO_DIR)/logs/eco_parasitics.log

eco-logic: $(ECO_DIR)/13_eco_logic.odb
eco-timing: $(ECO_DIR)/14_eco_timing.odb
eco-fill: $(ECO_DIR)/15_fill.odb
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

# cells added, removed, moved and resized against the start, and the nets and layers routed again
.PHONY: eco-compare
eco-compare: $(ECO_DIR)/reports/compare.txt
$(ECO_DIR)/reports/compare.txt: $(ECO_START).def $(ECO_DIR)/final.def flow/eco_compare.py
	$(PYTHON) flow/eco_compare.py --start $(ECO_START).def --final $(ECO_DIR)/final.def | tee $@

eco-picture: $(ECO_DIR)/reports/final.png
$(ECO_DIR)/reports/final.png: $(ECO_DIR)/final.def flow/picture.tcl
	@mkdir -p $(@D) $(ECO_DIR)/logs
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit flow/picture.tcl > $(ECO_DIR)/logs/final.picture.log

.DEFAULT_GOAL := $(eco_saved_goal)
