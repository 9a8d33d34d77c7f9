# ----------------------------------------------------------------------------
# layout.mk    Floorplan and placement stages of both levels
# ----------------------------------------------------------------------------

.PHONY: floorplan place check_floorplan

LAYOUT_DIR     = $(BUILD)/$(LEVEL)
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports
LAYOUT_LOGS    = $(LAYOUT_DIR)/logs

PLATFORM_dmap_asap7 = $(FLOW_HOME)/platforms/asap7
PLATFORM_dmap_ihp   = $(FLOW_HOME)/platforms/ihp-sg13g2

# The stages run on the flow's constraints, and are judged on the functional
# mode's
FUNC_SDC ?= constraints/$(LEVEL)_func.sdc

# Kinds of regions to make in place of the level's own choice, to judge them
# at placement: apb front broadcast units maxlog llr, or none
REGIONS ?=

# Pictures come from the open tool, which reads the stage's DEF
OPENROAD ?= openroad

LAYOUT_ENV = DESIGN_NAME=$(LEVEL) \
             PLATFORM_DIR=$(PLATFORM_$(LEVEL)) \
             RESULTS_DIR=$(LAYOUT_DIR) \
             REPORTS_DIR=$(LAYOUT_REPORTS) \
             NUM_CORES=$(THREADS) \
             SYNTH_NETLIST_FILES=$(SYNTH_DIR)/netlist.v \
             SDC_FILE=$(FLOW_SDC) \
             FUNC_SDC_FILE=$(FUNC_SDC) \
             $(if $(REGIONS),REGIONS="$(REGIONS)")

LAYOUT_COMMON = $(wildcard flow/lib/*.tcl) flow/$(LEVEL)/setup.tcl flow/layout.mk \
                $(sort $(SDC_FILES) $(FLOW_SDC) $(FUNC_SDC)) /opt/signoff/sdc.tcl tools/tools.mk

FLOORPLAN_INPUTS = $(SYNTH_DIR)/netlist.v $(LAYOUT_COMMON) \
                   flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl

PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_COMMON) \
               flow/place.tcl flow/report.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_DIR)/netlist.v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(LAYOUT_ENV))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_LOGS)/2_floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(LAYOUT_ENV))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/place.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(LAYOUT_LOGS)/3_place.log
	$(LAYOUT_ENV) STAGE=3_place $(LAYOUT_RUN) flow/report.tcl 2>&1 | tee $(LAYOUT_LOGS)/3_report.log

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_LOGS)/3_picture.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_floorplan: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(LEVEL) --def $(LAYOUT_DIR)/3_place.def \
	    --netlist $(SYNTH_DIR)/netlist.v --setup flow/$(LEVEL)/setup.tcl

# the placed netlist is written with the placed database
$(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb ;

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

.PHONY: pictures

pictures: doc/images/$(LEVEL)_place.png

doc/images/$(LEVEL)_place.png: $(LAYOUT_DIR)/3_place.png
	@mkdir -p $(dir $@)
	convert $< -resize 640x -colors 32 PNG8:$@
