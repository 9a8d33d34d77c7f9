# ----------------------------------------------------------------------------
# lowpower.mk    Low-power derivative of dmap_ihp, release 1.5
# ----------------------------------------------------------------------------

# The derivative lays out dmap_ihp's top with that level's kit files
PLATFORM_dmap_ihp_lp  = $(PLATFORM_dmap_ihp)
GDS_TECH_dmap_ihp_lp  = $(GDS_TECH_dmap_ihp)
GDS_LEF_dmap_ihp_lp   = $(GDS_LEF_dmap_ihp)
GDS_CELLS_dmap_ihp_lp = $(GDS_CELLS_dmap_ihp)

ifneq ($(LOW_POWER),)

# The level files source dmap_ihp's settings, floorplan, pin plan, power
# grid and fill, so those count as its stages' inputs too.
BASE_LEVEL = dmap_ihp

LAYOUT_COMMON    += flow/$(BASE_LEVEL)/setup.tcl
FLOORPLAN_INPUTS += flow/$(BASE_LEVEL)/floorplan.tcl
PLACE_INPUTS     += flow/$(BASE_LEVEL)/route.tcl
GRT_INPUTS       += flow/$(BASE_LEVEL)/route.tcl
ROUTE_INPUTS     += flow/$(BASE_LEVEL)/route.tcl
FINAL_INPUTS     += flow/$(BASE_LEVEL)/route.tcl
FILL_INPUTS      += flow/$(BASE_LEVEL)/route.tcl flow/$(BASE_LEVEL)/fill.tcl

# The layout check holds the derivative's abstract to release 1.2's
RELEASE_LEF = --release-lef views/$(BASE_LEVEL)_fill/$(TOP).lef --fill

# The stages up to the routed layout belong to ECO=
ifneq ($(ECO),)
.PHONY: floorplan place cts global_route route
floorplan place cts global_route route:
	$(MAKE) ECO= $@
endif

# The chip times the registers beside the macro by release 1.2's insertion
# delay, so the committed views keep clk and pclk within 30 ps of it at
# every corner; edited copies of a view must fail that comparison.
RELEASE_VIEWS     = views/$(BASE_LEVEL)_fill
INSERTION_PAIRS   = $(foreach corner,$(VIEW_CORNERS), \
                        --pair $(corner)=$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib,$(RELEASE_VIEWS)/$(TOP)_$(corner).lib)
LOW_POWER_CHECKS  = insertion_check insertion_cases

.PHONY: insertion_check insertion_cases
insertion_check:
	python3 scripts/compare_insertion.py $(INSERTION_PAIRS) --tolerance-ps 30

insertion_cases:
	python3 tests/cases/insertion_cases.py --view $(HANDOFF_DIR)/$(LEVEL)_slow.lib --out $(CHECK_DIR)/insertion_cases

# The derivative's sign-off holds its pins and outline to release 1.2's
# final layout, which the base level's fill builds.
.PHONY: low_power_start
low_power_start:
	$(MAKE) LEVEL=$(BASE_LEVEL) FILL=1 fill

endif

# ----------------------------------------------------------------------------
# Router power on the workload
# ----------------------------------------------------------------------------

# The bench's workload runs on a stage's netlist, and the router reports
# the stage's power at the typical corner in the functional mode from the
# nets' toggle counts, as sign-off's power check does from its own run.
# Placement has ideal clocks; later stages time the tree.
.PHONY: power_report

POWER_STAGE ?= 4_cts
POWER_DIR    = $(LAYOUT_DIR)/power
IHP_MODELS   = $(IHP_DIR)/verilog/sg13g2_stdcell.v

POWER_CLOCKS_3_place     = ideal
POWER_PARASITICS_3_place = placement
POWER_PARASITICS_4_cts   = placement
POWER_PARASITICS_5_1_grt = global_routing

POWER_BENCH   = $(ECO_SOURCE)/rtl/dmap_tables_pkg.sv $(ECO_SOURCE)/tb/dmap_tb.sv
POWER_ENV     = NUM_CORES=$(THREADS) \
                LIBERTY=$(call corner_liberty,typ) \
                SDC_FILE=$(FUNC_SDC) \
                PLATFORM_DIR=$(PLATFORM_$(LEVEL)) \
                EXTRACTION_RULES=$(VIEW_RULES) \
                CLOCKS=$(or $(POWER_CLOCKS_$(POWER_STAGE)),propagated) \
                PARASITICS=$(or $(POWER_PARASITICS_$(POWER_STAGE)),extracted)

power_report: $(POWER_DIR)/$(POWER_STAGE).txt

$(POWER_DIR)/$(POWER_STAGE)_activity.sha256: $(LAYOUT_DIR)/$(POWER_STAGE).v $(ECO_SOURCE)/patched.txt FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/$(POWER_STAGE).v $(IHP_MODELS) $(POWER_BENCH),$(SIM_VERSION) $(SIM_RUN))

$(POWER_DIR)/$(POWER_STAGE).saif: $(POWER_DIR)/$(POWER_STAGE)_activity.sha256
	$(call SIM_ACTIVITY_RUN,$@,dmap_tb.dut,dmap_tb,DMAP_IHP=1) \
	    $(IHP_MODELS) $(LAYOUT_DIR)/$(POWER_STAGE).v $(POWER_BENCH) \
	    +test=workload +cases=$(ECO_SOURCE)/tests/cases 2>&1 | tee $(POWER_DIR)/$(POWER_STAGE)_workload.log

$(POWER_DIR)/$(POWER_STAGE).sha256: $(POWER_DIR)/$(POWER_STAGE).saif FORCE
	$(call stamp,$@,$(POWER_DIR)/$(POWER_STAGE).saif $(LAYOUT_DIR)/$(POWER_STAGE).odb scripts/report_power.tcl \
	    flow/lib/stage.tcl $(FUNC_SDC) $(FLOW_SDC),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(POWER_ENV))

$(POWER_DIR)/$(POWER_STAGE).txt: $(POWER_DIR)/$(POWER_STAGE).sha256
	$(POWER_ENV) STAGE_DB=$(LAYOUT_DIR)/$(POWER_STAGE).odb ACTIVITY=$(POWER_DIR)/$(POWER_STAGE).saif POWER_REPORT=$@ \
	    POWER_INSTANCES=$(POWER_DIR)/$(POWER_STAGE)_instances.tsv \
	    $(LAYOUT_RUN) scripts/report_power.tcl 2>&1 | tee $(POWER_DIR)/$(POWER_STAGE).log

# ----------------------------------------------------------------------------
# Sign-off power by unit and cell role
# ----------------------------------------------------------------------------

# Sign-off's instance table of the configuration, with each cell's role
# taken from the stage that first holds it. Release 1.2's cells come from
# release 1.0's synthesis and stages and from release 1.1's ECO.
.PHONY: power_breakdown

BREAKDOWN_RUN    = $(BUILD)/signoff/$(CONFIG)
BREAKDOWN_LAYOUT = $(BUILD)/$(LEVEL)$(if $(LOW_POWER),_routed)
BREAKDOWN_SYNTH  = $(if $(LOW_POWER),$(SYNTH_DIR),$(BUILD)/$(LEVEL)/synth)/netlist.v
BREAKDOWN_STAGES = placement=$(BREAKDOWN_LAYOUT)/3_place.def \
                   tree-stage=$(BREAKDOWN_LAYOUT)/4_cts.def \
                   global-route=$(BREAKDOWN_LAYOUT)/5_1_grt.def \
                   routing=$(BREAKDOWN_LAYOUT)/6_final.def \
                   $(if $(LOW_POWER),,eco=$(BUILD)/$(LEVEL)_eco/6_final.def)

power_breakdown:
	python3 scripts/power_breakdown.py --power $(BREAKDOWN_RUN)/power/instances.tsv \
	    --report $(BREAKDOWN_RUN)/report.json --activity $(BREAKDOWN_RUN)/activity/activity.tcl \
	    --netlist $(LAYOUT_DIR)/6_final.v --synth $(BREAKDOWN_SYNTH) \
	    $(addprefix --stage ,$(BREAKDOWN_STAGES)) --out $(LAYOUT_REPORTS)/power_breakdown.txt
