# ----------------------------------------------------------------------------
# metal.mk    Spare base and metal-only change of dmap_asap7
# ----------------------------------------------------------------------------

# Both lay out dmap_asap7's top with that level's kit files
PLATFORM_dmap_asap7_spare  = $(PLATFORM_dmap_asap7)
PLATFORM_dmap_asap7_metal  = $(PLATFORM_dmap_asap7)
GDS_TECH_dmap_asap7_spare  = $(GDS_TECH_dmap_asap7)
GDS_TECH_dmap_asap7_metal  = $(GDS_TECH_dmap_asap7)
GDS_LEF_dmap_asap7_spare   = $(GDS_LEF_dmap_asap7)
GDS_LEF_dmap_asap7_metal   = $(GDS_LEF_dmap_asap7)
GDS_CELLS_dmap_asap7_spare = $(GDS_CELLS_dmap_asap7)
GDS_CELLS_dmap_asap7_metal = $(GDS_CELLS_dmap_asap7)

ifneq ($(METAL),)

# The level files source dmap_asap7's settings, so those count as inputs too.
BASE_LEVEL = dmap_asap7

LAYOUT_COMMON += flow/$(BASE_LEVEL)/setup.tcl

# Both abstracts keep release 1.1's pins, size and routing obstructions,
# and both layouts hold the plan's 880 spare cells.
SPARE_COUNT = 880
RELEASE_LEF = --release-lef views/$(BASE_LEVEL)_eco/$(TOP).lef --spares $(SPARE_COUNT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The spare base starts from release 1.1's final layout, the change from the
# spare base's. Its first stage adds or rewires cells and lists the nets to
# route, a scratch session routes them with every other net held, and their
# wiring is spliced into the stage's DEF, which becomes the final layout.
START_dmap_asap7_spare = $(BUILD)/dmap_asap7_eco
START_dmap_asap7_metal = $(BUILD)/dmap_asap7_spare
START_DIR              = $(START_$(LEVEL))

FIRST_STAGE_dmap_asap7_spare = spare
FIRST_STAGE_dmap_asap7_metal = metal
FIRST_STAGE                  = $(FIRST_STAGE_$(LEVEL))

LEVEL_FILES_dmap_asap7_spare = flow/dmap_asap7_spare/spares.tcl
LEVEL_FILES_dmap_asap7_metal = flow/dmap_asap7_metal/eco.tcl

METAL_ENV = $(TREE_ENV) START_DIR=$(START_DIR) \
            SPARE_FILE=$(LEVEL_FILES_dmap_asap7_spare) CHANGE_FILE=$(LEVEL_FILES_dmap_asap7_metal)

FIRST_INPUTS = $(START_DIR)/6_final.odb $(LAYOUT_COMMON) flow/lib/eco.tcl \
               flow/$(FIRST_STAGE).tcl $(LEVEL_FILES_$(LEVEL)) \
               flow/$(LEVEL)/route.tcl flow/$(BASE_LEVEL)/route.tcl

HELD_INPUTS  = $(LAYOUT_DIR)/6_1_$(FIRST_STAGE).def $(LAYOUT_DIR)/6_1_nets.txt $(LAYOUT_COMMON) \
               flow/held_route.tcl flow/$(LEVEL)/route.tcl flow/$(BASE_LEVEL)/route.tcl

FINAL_INPUTS = $(LAYOUT_DIR)/6_1_$(FIRST_STAGE).def $(LAYOUT_DIR)/6_2_held.def $(LAYOUT_DIR)/6_1_nets.txt \
               $(LAYOUT_COMMON) flow/splice_nets.py flow/metal_final.tcl \
               flow/$(LEVEL)/route.tcl flow/$(BASE_LEVEL)/route.tcl

.PHONY: metal_start

# Release 1.1's final layout, or the spare base's
metal_start:
	$(if $(filter dmap_asap7_spare,$(LEVEL)),$(MAKE) LEVEL=$(BASE_LEVEL) ECO= FILL= eco, \
	    $(MAKE) LEVEL=dmap_asap7_spare final)

$(LAYOUT_DIR)/first.sha256: $(START_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(FIRST_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(METAL_ENV))

$(LAYOUT_DIR)/6_1_$(FIRST_STAGE).def $(LAYOUT_DIR)/6_1_nets.txt: $(LAYOUT_DIR)/6_1_$(FIRST_STAGE).odb ;

$(LAYOUT_DIR)/6_1_$(FIRST_STAGE).odb: $(LAYOUT_DIR)/first.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(METAL_ENV) $(LAYOUT_RUN) flow/$(FIRST_STAGE).tcl 2>&1 | tee $(LAYOUT_LOGS)/6_1_$(FIRST_STAGE).log

$(LAYOUT_DIR)/held.sha256: $(LAYOUT_DIR)/6_1_$(FIRST_STAGE).odb FORCE
	$(call stamp,$@,$(HELD_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(TREE_ENV))

$(LAYOUT_DIR)/6_2_held.def: $(LAYOUT_DIR)/held.sha256
	$(TREE_ENV) HELD_DEF=$(LAYOUT_DIR)/6_1_$(FIRST_STAGE).def ROUTE_NETS=$(LAYOUT_DIR)/6_1_nets.txt \
	    HELD_OUT=$@.new $(LAYOUT_RUN) flow/held_route.tcl 2>&1 | tee $(LAYOUT_LOGS)/6_2_held.log
	mv $@.new $@

$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/6_2_held.def FORCE
	$(call stamp,$@,$(FINAL_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(TREE_ENV))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/final.sha256
	python3 flow/splice_nets.py --start $(LAYOUT_DIR)/6_1_$(FIRST_STAGE).def --routed $(LAYOUT_DIR)/6_2_held.def \
	    --nets $(LAYOUT_DIR)/6_1_nets.txt --out $(LAYOUT_DIR)/6_3_spliced.def
	$(TREE_ENV) SPLICED_DEF=$(LAYOUT_DIR)/6_3_spliced.def $(LAYOUT_RUN) flow/metal_final.tcl 2>&1 \
	    | tee $(LAYOUT_LOGS)/6_final.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The final layout, with the spares in the last colour of the picture script
.PHONY: spare_picture
spare_picture: doc/images/$(LEVEL).png

$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.odb flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_LOGS)/6_picture.log

doc/images/$(LEVEL).png: $(LAYOUT_DIR)/6_final.png
	@mkdir -p $(dir $@)
	convert $< -resize 640x -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# GDS comparison
# ----------------------------------------------------------------------------

# The change may alter M1 to M6 and V1 to V5 alone. The spare base's own
# run shows the comparison failing on base layers, against release 1.1,
# and the comparison's cases on edited copies of the spare base's GDS.
.PHONY: compare_gds gds_cases

METAL_ALLOWED = M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
METAL_CHECKS  = $(if $(filter dmap_asap7_metal,$(LEVEL)),compare_gds,gds_cases)

compare_gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/compare_gds.py --kit $(KIT_NAME) --top $(TOP) --base $(START_DIR)/6_final.gds \
	    --changed $< --allowed $(METAL_ALLOWED) 2>&1 | tee $(CHECK_DIR)/compare_gds.log

gds_cases: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON_EXE) scripts/compare_gds.py --kit $(KIT_NAME) --top $(TOP) --base $(START_DIR)/6_final.gds \
	        --changed $< --allowed $(METAL_ALLOWED) >$(CHECK_DIR)/compare_release.log 2>&1; then \
	    echo "FAIL  the spare base compares equal outside M1 to M6 with release 1.1"; exit 1; \
	fi; \
	grep -E '^FAIL  gds layers' $(CHECK_DIR)/compare_release.log || { tail -5 $(CHECK_DIR)/compare_release.log; exit 1; }
	$(PYTHON_EXE) tests/cases/gds_cases.py --kit $(KIT_NAME) --gds $< --top $(TOP) --out $(CHECK_DIR)/gds_cases

endif
