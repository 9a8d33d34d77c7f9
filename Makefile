# ----------------------------------------------------------------------------
# Makefile    Synthesis, layout and equivalence of both levels
# ----------------------------------------------------------------------------

LEVEL   ?= dmap_asap7
UNITS   ?= 8
BUILD   ?= build
THREADS  = 8

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow

.PHONY: synth equiv FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FORCE:

ifeq ($(filter $(LEVEL),dmap_asap7 dmap_asap7_fast dmap_asap7_spare dmap_asap7_metal dmap_ihp dmap_ihp_lp),)
$(error LEVEL must be dmap_asap7, dmap_asap7_fast, dmap_asap7_spare, dmap_asap7_metal, dmap_ihp or dmap_ihp_lp)
endif

# dmap_asap7_fast is the 1.25 GHz grade of dmap_asap7: the same top and
# release 1.1 sources, with constraints and a layout of its own, closed by an
# ECO stage on its routed database. It selects that closed layout, and with
# ECO= on the command line the routed one that the stage starts from.
GRADES = dmap_asap7_fast
GRADE  = $(filter $(LEVEL),$(GRADES))
ifneq ($(GRADE),)
ifeq ($(origin ECO),undefined)
ECO = 1
endif
endif

# dmap_asap7_spare is release 1.1 of dmap_asap7 with spare cells in its free
# sites, and dmap_asap7_metal a change of function made on it in metal
# alone. Each is one stage on the final layout before it: release 1.1's for
# the spares, the spare base's for the change.
METAL_LEVELS = dmap_asap7_spare dmap_asap7_metal
METAL        = $(filter $(LEVEL),$(METAL_LEVELS))
ifneq ($(METAL),)
override ECO  := 1
override FILL :=
endif

# dmap_ihp_lp is the low-power derivative of release 1.2 of dmap_ihp: the
# same top, release 1.1 sources and constraints, with a layout of its own
# that release 1.2's fill stage finishes. It selects the filled layout, and
# with ECO= on the command line the routed one that the fill starts from.
LOW_POWER_LEVELS = dmap_ihp_lp
LOW_POWER        = $(filter $(LEVEL),$(LOW_POWER_LEVELS))
ifneq ($(LOW_POWER),)
ifeq ($(origin ECO),undefined)
ECO = 1
endif
ifneq ($(ECO),)
override FILL := 1
endif
endif

# ECO=1 selects release 1.1 of the level: release 1.0 changed by the ECO in
# eco/, on a patched copy of the sources and the routed release 1.0 layout.
# FILL=1 selects release 1.2 of dmap_ihp: release 1.1 with density fill,
# on the same sources.
ECO    ?=
FILL   ?=
ifneq ($(FILL),)
ifeq ($(filter $(LEVEL),dmap_ihp $(LOW_POWER_LEVELS)),)
$(error FILL=1 is for dmap_ihp and dmap_ihp_lp only)
endif
override ECO := 1
endif
SOURCES_dmap_asap7_spare = dmap_asap7_eco
SOURCES_dmap_asap7_metal = dmap_asap7_metal

ifneq ($(GRADE)$(LOW_POWER),)
CONFIG  = $(LEVEL)$(if $(ECO),,_routed)
SOURCES = $(LEVEL)
else ifneq ($(METAL),)
CONFIG  = $(LEVEL)
SOURCES = $(SOURCES_$(LEVEL))
else
CONFIG  = $(LEVEL)$(if $(FILL),_fill,$(if $(ECO),_eco))
SOURCES = $(LEVEL)$(if $(ECO),_eco)
endif

# Top module of the level
TOP_dmap_asap7_fast  = dmap_asap7
TOP_dmap_asap7_spare = dmap_asap7
TOP_dmap_asap7_metal = dmap_asap7
TOP_dmap_ihp_lp      = dmap_ihp
TOP = $(or $(TOP_$(LEVEL)),$(LEVEL))

# ----------------------------------------------------------------------------
# Kits
# ----------------------------------------------------------------------------

# ASAP7 at the SS corner, LVT first, with RVT and SLVT where timing needs them
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ASAP7_LEF     = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform's bars, scan flops, clock gates for inference, and the flops
# that have no scan twin. DFFASRHQNx1 stays for the reset synchronizers.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# IHP SG13G2 at the slow corner, 1.08 V and 125 C
IHP_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_LIBERTY  = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_LEF      = $(IHP_DIR)/lef/sg13g2_tech.lef $(IHP_DIR)/lef/sg13g2_stdcell.lef
IHP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

KIT_dmap_asap7       = ASAP7
KIT_dmap_asap7_fast  = ASAP7
KIT_dmap_asap7_spare = ASAP7
KIT_dmap_asap7_metal = ASAP7
KIT_dmap_ihp         = IHP
KIT_dmap_ihp_lp      = IHP
KIT                  = $(KIT_$(LEVEL))
KIT_NAME_ASAP7       = asap7
KIT_NAME_IHP         = ihp
KIT_NAME             = $(KIT_NAME_$(KIT))
KIT_LIBERTY    = $($(KIT)_LIBERTY)
KIT_LEF        = $($(KIT)_LEF)
KIT_DONT_USE   = $($(KIT)_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Every rtl/*.sv, the package first, with the clock gate of this level's kit
OTHER_GATE_ASAP7 = rtl/dmap_clock_gate_ihp.sv
OTHER_GATE_IHP   = rtl/dmap_clock_gate_asap7.sv
PACKAGE          = rtl/dmap_tables_pkg.sv
RTL_FILES        = $(PACKAGE) $(filter-out $(PACKAGE) $(OTHER_GATE_$(KIT)),$(sort $(wildcard rtl/*.sv)))

# The flow's constraints leave scan_en and test_mode free. The files are
# named in full, since one level's name begins another's. The spare base
# and the change keep dmap_asap7's, the low-power derivative dmap_ihp's.
SDC_LEVEL_dmap_asap7_spare = dmap_asap7
SDC_LEVEL_dmap_asap7_metal = dmap_asap7
SDC_LEVEL_dmap_ihp_lp      = dmap_ihp
SDC_LEVEL   = $(or $(SDC_LEVEL_$(LEVEL)),$(LEVEL))
FLOW_SDC    = constraints/$(SDC_LEVEL).sdc
FUNC_SDC    = constraints/$(SDC_LEVEL)_func.sdc
SHIFT_SDC   = constraints/$(SDC_LEVEL)_shift.sdc
SDC_FILES   = $(addprefix constraints/$(SDC_LEVEL),.sdc _func.sdc _shift.sdc)

# Clock periods of the four-state check, in ns
XCHECK_PERIODS_dmap_asap7       = clk=0.8888,pclk=10.0
XCHECK_PERIODS_dmap_asap7_fast  = clk=0.8,pclk=10.0
XCHECK_PERIODS_dmap_asap7_spare = clk=0.8888,pclk=10.0
XCHECK_PERIODS_dmap_asap7_metal = clk=0.8888,pclk=10.0
XCHECK_PERIODS_dmap_ihp         = clk=5.464,pclk=20.0
XCHECK_PERIODS_dmap_ihp_lp      = clk=5.464,pclk=20.0
XCHECK_PERIODS                  = $(XCHECK_PERIODS_$(LEVEL))

SYNTH_DIR   = $(BUILD)/$(SOURCES)/$(if $(filter 8,$(UNITS)),synth,synth_n$(UNITS))
SYNTH_GOAL  = $(SYNTH_GOAL_$(LEVEL))

include tools/tools.mk
-include flow/layout.mk
include flow/views.mk
include flow/eco.mk
include flow/fill.mk
include flow/grade.mk
include flow/metal.mk
include flow/lowpower.mk

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,WORDS) writes the sha256 of the inputs and the
# words into FILE, and touches it only when that text changes. A stage that
# depends on its stamp then redoes when the content of its inputs changes,
# never for a new date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(subst ','\'',$(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) $(KIT_LIBERTY) $(KIT_LEF) $(SYNTH_SCRIPT)

synth: $(SYNTH_DIR)/netlist.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_RUN))

$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the flow, proved against the RTL with scan_en at 0 and
# without the scan outputs. The layout include may name a later one.
EQUIV_NETLIST ?= $(BUILD)/$(CONFIG)/3_place.v
EQUIV_DIR      = $(BUILD)/$(CONFIG)/equiv
EQUIV_HINTS    = $(SYNTH_DIR)/stages
EQUIV_INPUTS   = $(RTL_FILES) $(KIT_LIBERTY) $(EQUIV_NETLIST) $(SYNTH_DIR)/netlist.v \
                 $(EQUIV_FILES)

equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_DIR)/netlist.v FORCE
	$(call stamp,$@,$(EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_RUN))

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.sha256
	$(EQUIV_RUN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Bench, flow through placement, equivalence, early sign-off, floorplan check
# and reset paths of one level, then the bench and the equivalence of its
# release 1.1 sources; 'make ci' runs both levels and the grade side by side.
CI_CHECKS ?= lock,design,bench,mutants,coverage

# The filled layout is built only by make signoff; CI checks its
# configuration and design. A comma inside $(if) would split it, hence the
# variable.
FILL_CI_CHECKS = lock,design

.PHONY: ci ci-level ci-eco ci-grade ci-metal ci-low-power ci-dmap_asap7 ci-dmap_ihp ci-dmap_asap7_fast \
        ci-dmap_asap7_metal ci-dmap_ihp_lp

# Release 1.1's copy of the sources, which the spare base shares with
# dmap_asap7's ECO, is made once before the jobs start.
ci:
	$(MAKE) LEVEL=dmap_asap7 ECO=1 eco_sources
	$(MAKE) -j4 ci-dmap_asap7 ci-dmap_ihp ci-dmap_asap7_fast ci-dmap_asap7_metal ci-dmap_ihp_lp

ci-dmap_asap7 ci-dmap_ihp:
	$(MAKE) LEVEL=$(@:ci-%=%) THREADS=6 ci-level 2>&1 | sed -u 's/^/[$(@:ci-%=%)] /'

ci-dmap_asap7_fast:
	$(MAKE) LEVEL=$(@:ci-%=%) THREADS=2 ci-grade 2>&1 | sed -u 's/^/[$(@:ci-%=%)] /'

ci-dmap_asap7_metal:
	$(MAKE) LEVEL=$(@:ci-%=%) THREADS=3 ci-metal 2>&1 | sed -u 's/^/[$(@:ci-%=%)] /'

# The low-power derivative takes the five threads of the grade's and the
# change's jobs once both have ended.
ci-dmap_ihp_lp: ci-dmap_asap7_fast ci-dmap_asap7_metal
	$(MAKE) LEVEL=$(@:ci-%=%) THREADS=5 ci-low-power 2>&1 | sed -u 's/^/[$(@:ci-%=%)] /'

ci-level:
	signoff run signoff/$(LEVEL).toml -j 4 --only $(CI_CHECKS) --out $(BUILD)/signoff/$(LEVEL).bench
	$(MAKE) place equiv check_floorplan check_reset_paths FLOORPLAN_PENDING=signoff/pending
	signoff run signoff/$(LEVEL).toml -j 4 --early $(BUILD)/$(LEVEL)/3_place.def --out $(BUILD)/signoff/$(LEVEL).early
	$(MAKE) ECO=1 ci-eco
	$(if $(filter $(LEVEL),$(FILL_LEVELS)),signoff run signoff/$(LEVEL)_fill.toml -j 4 --only $(FILL_CI_CHECKS) \
	    --out $(BUILD)/signoff/$(LEVEL)_fill.design)
	$(if $(filter $(LEVEL),$(SPARE_BASE_LEVELS)),signoff run signoff/$(LEVEL)_spare.toml -j 4 \
	    --early $(BUILD)/$(LEVEL)_eco/6_final.def --out $(BUILD)/signoff/$(LEVEL)_spare.early)

# The grade shares the bench and the sources of release 1.1, so its
# configuration and design are checked, and its flow runs through placement.
GRADE_CI_CHECKS = lock,design

ci-grade: eco_sources
	signoff run signoff/$(LEVEL).toml -j 3 --only $(GRADE_CI_CHECKS) --out $(BUILD)/signoff/$(LEVEL).design
	$(MAKE) ECO= place equiv check_floorplan FLOORPLAN_PENDING=signoff/pending
	signoff run signoff/$(LEVEL).toml -j 3 --early $(BUILD)/$(LEVEL)_routed/3_place.def --out $(BUILD)/signoff/$(LEVEL).early

# The change's bench and mutants run on its patched copy, beside the design
# check of the spare base. The change's synthesis is then proved against
# its RTL; the layouts are left to make signoff, since both start from
# release 1.1's routed layout.
METAL_CI_CHECKS = lock,design,bench,mutants
SPARE_CI_CHECKS = lock,design

# The spare base starts from release 1.1's final layout, which the level's
# own job builds, so its early check runs there on that layout. The
# synthesized netlist has no scan chains yet, so the test ports' exceptions
# would match nothing. The change has the same constraints, modes and
# limits, and the spare base's early check stands for it.
SPARE_BASE_LEVELS = dmap_asap7

ci-metal: eco_sources
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only $(METAL_CI_CHECKS) --out $(BUILD)/signoff/$(LEVEL).bench
	signoff run signoff/dmap_asap7_spare.toml -j $(THREADS) --only $(SPARE_CI_CHECKS) \
	    --out $(BUILD)/signoff/dmap_asap7_spare.design
	$(MAKE) synth equiv EQUIV_NETLIST=$(SYNTH_DIR)/netlist.v EQUIV_DIR=$(BUILD)/$(LEVEL)/equiv_synth

# The low-power derivative's copy of the sources carries its own RTL patch
# (clock gates for the table registers), so its bench, mutants and
# coverage run here, and its flow runs through placement.
LOW_POWER_CI_CHECKS = lock,design,bench,mutants,coverage

ci-low-power: eco_sources
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only $(LOW_POWER_CI_CHECKS) --out $(BUILD)/signoff/$(LEVEL).bench
	$(MAKE) ECO= place equiv check_floorplan FLOORPLAN_PENDING=signoff/pending
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(BUILD)/$(LEVEL)_routed/3_place.def \
	    --out $(BUILD)/signoff/$(LEVEL).early

# Release 1.0 is routed and the ECO stage runs on it. The equivalence check
# then proves the patched copy's synthesized netlist against the patched
# RTL, and the ECO netlist against that netlist; the GDS and sign-off are
# left to make signoff.
ci-eco: eco_sources
	signoff run signoff/$(CONFIG).toml -j 4 --only $(CI_CHECKS) --out $(BUILD)/signoff/$(CONFIG).bench
	$(MAKE) LEVEL=$(LEVEL) ECO= final
	$(MAKE) ECO=1 final equiv

# ----------------------------------------------------------------------------
# Generated tables and cases
# ----------------------------------------------------------------------------

.PHONY: tables

tables:
	python3 model/dmap_model.py --package rtl/dmap_tables_pkg.sv --cases tests/cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from its sources to GDS, then the hand-off views, the
# sign-off command, which compares the committed views with them, the
# project's own checks and the views' model check. Every check runs; any
# failure fails the target.
LEVELS      ?= dmap_asap7 dmap_ihp
FILL_LEVELS  = dmap_ihp

.PHONY: signoff signoff-level

signoff:
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) LEVEL=$$level signoff-level || status=1; \
	    $(MAKE) LEVEL=$$level ECO=1 signoff-level || status=1; \
	    if [[ " $(FILL_LEVELS) " == *" $$level "* ]]; then \
	        $(MAKE) LEVEL=$$level FILL=1 signoff-level || status=1; \
	    fi; \
	    for derived in $(GRADES) $(METAL_LEVELS) $(LOW_POWER_LEVELS); do \
	        if [[ $$derived == $${level}_* ]]; then $(MAKE) LEVEL=$$derived signoff-level || status=1; fi; \
	    done; \
	done; \
	exit $$status

# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=

# An ECO's layout does not read the patched synthesis, which sign-off
# compares it with, so that is made here. The fill starts from the ECO's
# layout and extraction. A grade's ECO stage starts from its routed layout,
# and its sign-off compares it with release 1.1's. The spare base starts
# from release 1.1's final layout and the change from the spare base's. The
# low-power derivative's fill starts from its own routed layout, and its
# sign-off compares it with release 1.2's.
SIGNOFF_START = $(if $(LOW_POWER),low_power_start fill,$(if $(FILL),fill,$(if $(GRADE),grade_start eco, \
                    $(if $(METAL),metal_start gds,gds))))
SIGNOFF_OWN   = $(if $(LOW_POWER),check_timing equiv $(LOW_POWER_CHECKS),$(if $(FILL),check_timing, \
                    $(if $(METAL),equiv $(METAL_CHECKS),$(if $(ECO),$(if $(GRADE),equiv,eco_guards)))))

signoff-level: $(SIGNOFF_START) $(if $(ECO),synth)
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/$(CONFIG).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k scan_shift xcheck own_checks lef_cases check_floorplan model_check $(SIGNOFF_OWN) || status=1; \
	$(MAKE) check_reset_paths RESET_NETLIST=$(LAYOUT_DIR)/6_final.v || status=1; \
	exit $$status
