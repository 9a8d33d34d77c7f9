# ----------------------------------------------------------------------------
# fill.mk    Density fill of dmap_ihp, release 1.2, and of its derivative
# ----------------------------------------------------------------------------

.PHONY: fill

# The fill stage runs on the routed release 1.1 database, its GDS and its
# extraction, which the frozen flow and the ECO build first. The low-power
# derivative's starts from its own routed layout.
FILL_BASE     = $(if $(LOW_POWER),ECO=,ECO=1)
FILL_RELEASE  = $(BUILD)/$(LEVEL)$(if $(LOW_POWER),_routed,_eco)

fill:
	$(MAKE) LEVEL=$(LEVEL) FILL= $(if $(LOW_POWER),ECO= final gds,eco)
	$(MAKE) LEVEL=$(LEVEL) FILL= $(FILL_BASE) $(FILL_RELEASE)/views/extraction/$(LEVEL).spef
	$(MAKE) LEVEL=$(LEVEL) FILL=1 gds

ifneq ($(FILL),)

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

$(GDS_EXTRA) $(LAYOUT_REPORTS)/6_fill_capacitance.txt: $(LAYOUT_DIR)/6_final.odb ;

# The open extraction of the filled DEF, with each net's ground capacitance
# raised by what the fill adds in the router's extraction
$(VIEW_CORNER_PARASITICS): $(VIEW_PARASITICS) $(LAYOUT_REPORTS)/6_fill_capacitance.txt flow/views_fill.py
	$(PYTHON_EXE) flow/views_fill.py --spef $(VIEW_PARASITICS) \
	    --capacitance $(LAYOUT_REPORTS)/6_fill_capacitance.txt --out $@

# The clock check reads that file in place of its own extraction.
own_checks: CHECK_ENV += CHECK_PARASITICS=$(VIEW_CORNER_PARASITICS)
own_checks: $(VIEW_CORNER_PARASITICS)

endif

# ----------------------------------------------------------------------------
# Timing from the views' parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction reads no fill, so the filled layout is also timed
# here, at every corner in both modes, from its views' parasitics, which
# carry the fill. Run on release 1.1 it gives the figures before the fill.
.PHONY: check_timing

TIMING_CORNERS = slow typ fast
TIMING_ENV     = DESIGN_NAME=$(LEVEL) \
                 DESIGN_TOP=$(TOP) \
                 NETLIST=$(LAYOUT_DIR)/6_final.v \
                 NUM_CORES=$(THREADS) \
                 $(foreach corner,$(TIMING_CORNERS),LIBERTY_$(corner)="$(call corner_liberty,$(corner))" \
                     SPEF_$(corner)=$(VIEWS_DIR)/$(LEVEL)_$(corner).spef)

# Each mode and corner is timed in a session of its own, because the port
# budgets count from a register that the SDC picks for the corner.
check_timing: $(foreach corner,$(TIMING_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).spef)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        log=$(CHECK_DIR)/timing_$${mode}_$$corner.log; \
	        $(TIMING_ENV) CHECK_MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(SDC_LEVEL)_$$mode.sdc \
	            $(LAYOUT_RUN) scripts/check_timing.tcl >$$log 2>&1 || status=1; \
	        grep -E '^(PASS|FAIL) |checks failed' $$log || { tail -5 $$log; status=1; }; \
	    done; \
	done; \
	exit $$status
