# ----------------------------------------------------------------------------
# layout.mk    Layout stages of both levels, floorplan to GDS
# ----------------------------------------------------------------------------

.PHONY: floorplan place check_floorplan check_reset_paths cts global_route route final gds

LAYOUT_DIR     = $(BUILD)/$(CONFIG)
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports
LAYOUT_LOGS    = $(LAYOUT_DIR)/logs

PLATFORM_dmap_asap7 = $(FLOW_HOME)/platforms/asap7
PLATFORM_dmap_ihp   = $(FLOW_HOME)/platforms/ihp-sg13g2

# The stages run on the flow's constraints, and are judged on the functional
# mode's
FUNC_SDC ?= constraints/$(LEVEL)_func.sdc

# The stages behind the clock tree time scan shift beside the flow's mode
SHIFT_SDC ?= constraints/$(LEVEL)_shift.sdc

# Kinds of regions to make in place of the level's own choice, to judge them
# at placement: apb front broadcast units maxlog llr, or none
REGIONS ?=

# Pictures come from the open tool, which reads the stage's DEF
OPENROAD ?= openroad
STA      ?= sta

LAYOUT_ENV = DESIGN_NAME=$(LEVEL) \
             PLATFORM_DIR=$(PLATFORM_$(LEVEL)) \
             RESULTS_DIR=$(LAYOUT_DIR) \
             REPORTS_DIR=$(LAYOUT_REPORTS) \
             NUM_CORES=$(THREADS) \
             SYNTH_NETLIST_FILES=$(SYNTH_DIR)/netlist.v \
             SDC_FILE=$(FLOW_SDC) \
             FUNC_SDC_FILE=$(FUNC_SDC) \
             $(if $(REGIONS),REGIONS="$(REGIONS)")

TREE_ENV = $(LAYOUT_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC)

# The ECO's and the fill's procs are defined in every stage but used only by
# their own stages, so a change to them does not redo the others.
LAYOUT_COMMON = $(filter-out flow/lib/eco.tcl flow/lib/fill.tcl,$(wildcard flow/lib/*.tcl)) flow/$(LEVEL)/setup.tcl flow/layout.mk \
                $(sort $(SDC_FILES) $(FLOW_SDC) $(FUNC_SDC)) /opt/signoff/sdc.tcl tools/tools.mk

FLOORPLAN_INPUTS = $(SYNTH_DIR)/netlist.v $(LAYOUT_COMMON) \
                   flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl

PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_COMMON) \
               flow/place.tcl flow/report.tcl flow/$(LEVEL)/route.tcl

CTS_INPUTS   = $(LAYOUT_DIR)/3_place.odb $(LAYOUT_COMMON) \
               flow/cts.tcl flow/$(LEVEL)/clock.tcl

GRT_INPUTS   = $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_COMMON) \
               flow/global_route.tcl flow/$(LEVEL)/route.tcl

ROUTE_INPUTS = $(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_COMMON) \
               flow/detail_route.tcl flow/$(LEVEL)/route.tcl

FINAL_INPUTS = $(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_COMMON) \
               flow/final.tcl flow/$(LEVEL)/route.tcl

# Release 1.1 takes its final database from the ECO stage instead.
ifeq ($(ECO),)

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
# Clock tree
# ----------------------------------------------------------------------------

cts: $(LAYOUT_DIR)/4_cts.odb

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(TREE_ENV))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/cts.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(TREE_ENV) $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(LAYOUT_LOGS)/4_cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow whose
# timing is nearly met, which the global route stage checks.
global_route: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb

$(LAYOUT_DIR)/grt.sha256: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(GRT_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(TREE_ENV))

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/grt.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(TREE_ENV) $(LAYOUT_RUN) flow/global_route.tcl 2>&1 | tee $(LAYOUT_LOGS)/5_1_grt.log

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/5_1_grt.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(TREE_ENV))

$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/route.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(TREE_ENV) $(LAYOUT_RUN) flow/detail_route.tcl 2>&1 | tee $(LAYOUT_LOGS)/5_2_route.log

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call stamp,$@,$(FINAL_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(TREE_ENV))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/final.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(TREE_ENV) $(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $(LAYOUT_LOGS)/6_final.log

endif

final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.odb ;

# The cells' layouts are merged into the routed DEF by KLayout, with the
# kit's layer map and the LEF files given at run time. Shapes for the GDS
# alone, if the level has any, are added in its top cell.
GDS_TECH_dmap_asap7  = $(PLATFORM_dmap_asap7)/KLayout/asap7.lyt
GDS_LEF_dmap_asap7   = $(ASAP7_LEF)
GDS_CELLS_dmap_asap7 = $(foreach vt,L R SL,$(PLATFORM_dmap_asap7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH_dmap_ihp    = $(PLATFORM_dmap_ihp)/sg13g2.lyt
GDS_LEF_dmap_ihp     = $(IHP_LEF)
GDS_CELLS_dmap_ihp   = $(PLATFORM_dmap_ihp)/gds/sg13g2_stdcell.gds

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def scripts/def2gds.py $(GDS_EXTRA)
	klayout -zz -r scripts/def2gds.py \
	    -rd tech=$(GDS_TECH_$(LEVEL)) -rd lefs="$(GDS_LEF_$(LEVEL))" \
	    -rd cells="$(GDS_CELLS_$(LEVEL))" -rd top=$(TOP) $(if $(GDS_EXTRA),-rd extra=$(GDS_EXTRA)) \
	    -rd design=$< -rd out=$@ 2>&1 | tee $(LAYOUT_LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Release 1.1 has no placement of its own, so its final layout is checked.
FLOORPLAN_STAGE = $(if $(ECO),6_final,3_place)

# CI passes the open items' list, so that a miss listed there lets work
# land, as sign-off's own verdict does; make signoff leaves it failing.
FLOORPLAN_PENDING ?=

check_floorplan: $(LAYOUT_DIR)/$(FLOORPLAN_STAGE).odb
	python3 scripts/check_floorplan.py $(LEVEL) --top $(TOP) --kit $(KIT_NAME) \
	    --def $(LAYOUT_DIR)/$(FLOORPLAN_STAGE).def \
	    --netlist $(SYNTH_DIR)/netlist.v --setup flow/$(LEVEL)/setup.tcl \
	    $(if $(FLOORPLAN_PENDING),--pending $(FLOORPLAN_PENDING))

# Asynchronous reset assertion reaches only the synchronizers
RESET_NETLIST ?= $(SYNTH_DIR)/netlist.v

check_reset_paths: $(RESET_NETLIST)
	@mkdir -p $(LAYOUT_LOGS)
	DESIGN_NAME=$(LEVEL) DESIGN_TOP=$(TOP) DESIGN_KIT=$(KIT_NAME) \
	    NETLIST=$(RESET_NETLIST) LIBERTY="$(KIT_LIBERTY)" \
	    $(STA) -no_init -no_splash -exit scripts/check_reset_paths.tcl 2>&1 | tee $(LAYOUT_LOGS)/reset_paths.log; \
	    exit $${PIPESTATUS[0]}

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

# ----------------------------------------------------------------------------
# Gate-level simulation of the final netlist
# ----------------------------------------------------------------------------

.PHONY: scan_shift xcheck

GATE_NETLIST ?= $(LAYOUT_DIR)/6_final.v

$(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

# Shift through all eight chains in test mode, against the chains traced in
# the netlist
scan_shift: $(GATE_NETLIST)
	@mkdir -p $(LAYOUT_LOGS)
	python3 scripts/scan_shift.py $(LEVEL) --top $(TOP) --kit $(KIT_NAME) --netlist $(GATE_NETLIST) \
	    --liberty "$(KIT_LIBERTY)" --sim "$(SIM_GATE_RUN)" \
	    --report $(LAYOUT_REPORTS)/3_scan_chains.txt \
	    --out $(LAYOUT_DIR)/scan_shift 2>&1 | tee $(LAYOUT_LOGS)/scan_shift.log

# Both resets from an unknown start, in the functional mode
xcheck: $(GATE_NETLIST)
	@mkdir -p $(LAYOUT_LOGS)
	python3 -B scripts/xcheck.py $(LEVEL) --top $(TOP) --kit $(KIT_NAME) --periods $(XCHECK_PERIODS) \
	    --netlist $(GATE_NETLIST) --sim "$(SIM_GATE_RUN)" \
	    --out $(LAYOUT_DIR)/xcheck 2>&1 | tee $(LAYOUT_LOGS)/xcheck.log

# ----------------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: own_checks lef_cases

CHECK_DIR     = $(LAYOUT_DIR)/checks
CHECK_THREADS = 4
CHECK_MODES   = func shift
CHECK_ENV     = DESIGN_NAME=$(LEVEL) \
                DESIGN_TOP=$(TOP) \
                DESIGN_KIT=$(KIT_NAME) \
                PLATFORM_DIR=$(PLATFORM_$(LEVEL)) \
                RESULTS_DIR=$(LAYOUT_DIR) \
                NUM_CORES=$(CHECK_THREADS) \
                CHECK_DIR=$(CHECK_DIR) \
                CUT_OHMS="$(VIEW_CUT_OHMS)"
PYTHON_EXE   ?= python3

# The checks read the final layout and its abstract as they stand, so they
# never start a stage. An ECO's abstract keeps the pins and size of the
# release that it changes, and so does the filled layout's, whose fill is
# checked against it too.
RELEASE_LEF = $(if $(FILL),--release-lef views/$(LEVEL)_eco/$(LEVEL).lef --fill, \
                  $(if $(ECO),--release-lef views/$(LEVEL)/$(LEVEL).lef))

own_checks:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    log=$(CHECK_DIR)/clock_$$mode.log; \
	    $(CHECK_ENV) CHECK_MODE=$$mode $(OPENROAD) -no_init -exit scripts/check_clock.tcl >$$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |checks failed' $$log || { tail -5 $$log; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/check_layout.py $(LEVEL) --top $(TOP) --kit $(KIT_NAME) --def $(LAYOUT_DIR)/6_final.def \
	    --netlist $(SYNTH_DIR)/netlist.v --gds $(LAYOUT_DIR)/6_final.gds --lef $(VIEW_LEF) $(RELEASE_LEF) 2>&1 \
	    | tee $(CHECK_DIR)/layout.log || status=1; \
	exit $$status

# Edited copies of the abstract, each of which the layout check must fail
# with its own line
lef_cases:
	$(PYTHON_EXE) tests/cases/lef_cases.py $(LEVEL) --top $(TOP) --kit $(KIT_NAME) \
	    --lef $(VIEW_LEF) --def $(LAYOUT_DIR)/6_final.def \
	    --netlist $(SYNTH_DIR)/netlist.v --gds $(LAYOUT_DIR)/6_final.gds --out $(CHECK_DIR)/lef_cases $(RELEASE_LEF)
