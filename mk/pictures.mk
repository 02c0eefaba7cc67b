pictures_saved_goal := $(.DEFAULT_GOAL)

.PHONY: spare-map

spare-map: $(RELEASE_DIR)/reports/spares.png
$(RELEASE_DIR)/reports/spares.png: $(RELEASE_DIR)/final.def flow/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_map.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --output $@

.DEFAULT_GOAL := $(pictures_saved_goal)
