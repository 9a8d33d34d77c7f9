# ----------------------------------------------------------------------------
# fill.mk    Density fill of dmap_ihp, release 1.2
# ----------------------------------------------------------------------------

.PHONY: fill

# The fill stage runs on the routed release 1.1 database, its GDS and its
# extraction, which the frozen flow and the ECO build first.
fill:
	$(MAKE) LEVEL=$(LEVEL) FILL= eco
	$(MAKE) LEVEL=$(LEVEL) FILL= ECO=1 $(BUILD)/$(LEVEL)_eco/views/extraction/$(LEVEL).spef
	$(MAKE) LEVEL=$(LEVEL) FILL=1 gds

ifneq ($(FILL),)

FILL_RELEASE     = $(BUILD)/$(LEVEL)_eco
FILL_PARASITICS  = $(FILL_RELEASE)/views/extraction/$(LEVEL).spef

FILL_ENV = $(TREE_ENV) RELEASE_DIR=$(FILL_RELEASE) RELEASE_PARASITICS=$(FILL_PARASITICS) \
           PYTHON_EXE=$(PYTHON_EXE)

FILL_INPUTS = $(FILL_RELEASE)/6_final.odb $(FILL_RELEASE)/6_final.gds $(FILL_PARASITICS) \
              $(LAYOUT_COMMON) flow/lib/fill.tcl flow/lib/fill_shapes.py \
              flow/$(LEVEL)/fill.tcl flow/$(LEVEL)/route.tcl

$(LAYOUT_DIR)/fill.sha256: FORCE
	$(call stamp,$@,$(FILL_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(FILL_ENV))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/fill.sha256
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(FILL_ENV) $(LAYOUT_RUN) flow/$(LEVEL)/fill.tcl 2>&1 | tee $(LAYOUT_LOGS)/6_fill.log

# Activ fill goes into the GDS alone
GDS_EXTRA = $(LAYOUT_DIR)/fill_gds.txt

$(GDS_EXTRA): $(LAYOUT_DIR)/6_final.odb ;

endif
