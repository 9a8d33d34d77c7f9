# ----------------------------------------------------------------------------
# tools.mk    Tools of the flow and their command lines
# ----------------------------------------------------------------------------

SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL    = poppy
EQUIV_TOOL  = eqcheck

# Version lines, which go into the stamps of the stages that use them
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version)
SIM_VERSION    = $(shell $(SIM_TOOL) --version)
EQUIV_VERSION  = $(shell $(EQUIV_TOOL) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT = tools/synth.tcl

# A level's mapping goal, empty for the default
SYNTH_GOAL ?=

SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT) \
    top      $(TOP) \
    units    $(UNITS) \
    sources  "$(RTL_FILES)" \
    liberty  "$(KIT_LIBERTY)" \
    lef      "$(KIT_LEF)" \
    dont_use "$(KIT_DONT_USE)" \
    sdc      $(FLOW_SDC) \
    threads  $(THREADS) \
    out      $(SYNTH_DIR) \
    $(if $(SYNTH_GOAL),goal $(SYNTH_GOAL))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout steps take OpenROAD's command line and Tcl
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_RUN = $(SIM_TOOL) sim

# Gate-level runs of a netlist with the kit's cell models, paths and timing
# checks off. The scripts add the file list, whose testbench top is tb.
SIM_GATE_RUN = $(SIM_RUN) -nospecify --top tb -f

# A gate-level run that writes the toggle counts of every net inside a
# scope as SAIF: $(call SIM_ACTIVITY_RUN,FILE,SCOPE,TOP,DEFINES), sources
# and plusargs after it.
SIM_ACTIVITY_RUN = $(SIM_RUN) -nospecify --threads $(THREADS) --activity $(1) --activity-scope $(2) \
    --top $(3) --timescale 1ns/1ps $(addprefix -D,$(4))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_HOOK  = tools/eqcheck/run.sh
EQUIV_JOB   = tools/eqcheck/job.yaml
EQUIV_FILES = $(EQUIV_HOOK) $(EQUIV_JOB) tools/eqcheck/strip_ports.py

EQUIV_RUN = $(EQUIV_HOOK) \
    --dir     $(EQUIV_DIR) \
    --top     $(TOP) \
    --units   $(UNITS) \
    --synth   $(SYNTH_DIR)/netlist.v \
    --netlist $(EQUIV_NETLIST) \
    --hints   $(EQUIV_HINTS) \
    --job     $(EQUIV_JOB) \
    --threads $(THREADS) \
    --sources "$(RTL_FILES)" \
    --liberty "$(KIT_LIBERTY)"
