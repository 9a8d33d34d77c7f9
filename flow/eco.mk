# ----------------------------------------------------------------------------
# eco.mk    Patched sources and layout of release 1.1
# ----------------------------------------------------------------------------

.PHONY: eco eco_sources

# The release 1.0 files stay as they are. Each ECO level patches its own
# copy of them, so that both levels can build side by side. A speed grade,
# the metal-only change or the low-power derivative takes the release 1.1
# patches, then any of its own in eco/LEVEL/.
ECO_SOURCE    = $(BUILD)/$(SOURCES)/src
ECO_PATCHES   = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/$(SOURCES)/*.patch))
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tests/cases/*.hex))

ifneq ($(ECO)$(GRADE)$(LOW_POWER),)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
$(SYNTH_DIR)/inputs.sha256 $(BUILD)/$(CONFIG)/equiv/inputs.sha256: $(ECO_SOURCE)/patched.txt
endif
ifneq ($(ECO),)
EQUIV_NETLIST ?= $(BUILD)/$(CONFIG)/6_final.v
endif

eco_sources: $(ECO_SOURCE)/patched.txt

$(BUILD)/$(SOURCES)/sources.sha256: FORCE
	$(call stamp,$@,$(ECO_ORIGINALS) $(ECO_PATCHES),)

$(ECO_SOURCE)/patched.txt: $(BUILD)/$(SOURCES)/sources.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_ORIGINALS) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $$patch) || exit 1; \
	    echo $$patch >> $@.new; \
	done
	mv $@.new $@

$(filter $(ECO_SOURCE)/%,$(RTL_FILES)): $(ECO_SOURCE)/patched.txt ;

# The ECO stage runs on the routed release 1.0 database, which the frozen
# flow builds first, or on the grade's routed database.
eco:
	$(MAKE) LEVEL=$(LEVEL) FILL= ECO= final
	$(MAKE) LEVEL=$(LEVEL) FILL= ECO=1 gds

ifneq ($(ECO),)
ifeq ($(FILL)$(METAL),)

RELEASE_DIR = $(BUILD)/$(LEVEL)$(if $(GRADE),_routed)

# A grade's ECO stage closes timing, the release's changes function.
ECO_STAGE = $(if $(GRADE),flow/closure_eco.tcl,flow/eco.tcl)

ECO_ENV = $(TREE_ENV) RELEASE_DIR=$(RELEASE_DIR)

ECO_INPUTS = $(RELEASE_DIR)/6_final.odb $(LAYOUT_COMMON) flow/lib/eco.tcl \
             $(ECO_STAGE) flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/route.tcl

$(LAYOUT_DIR)/eco.sha256: $(RELEASE_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(ECO_ENV))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/eco.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(ECO_ENV) $(LAYOUT_RUN) $(ECO_STAGE) 2>&1 | tee $(LAYOUT_LOGS)/6_eco.log

# The ECO procedures refuse a gated clock leaf and a scan hop from pclk.
.PHONY: eco_guards
eco_guards: $(RELEASE_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_LOGS)
	$(ECO_ENV) $(LAYOUT_RUN) tests/cases/eco_guards.tcl 2>&1 | tee $(LAYOUT_LOGS)/eco_guards.log

endif

endif
