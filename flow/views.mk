# ----------------------------------------------------------------------------
# views.mk    Hand-off views of both levels and their model check
# ----------------------------------------------------------------------------

.PHONY: views model_check

VIEWS_DIR       = $(LAYOUT_DIR)/views
MODEL_CHECK_DIR = $(LAYOUT_DIR)/model_check

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

VIEW_CORNERS_ASAP7 = SS TT FF
VIEW_CORNERS_IHP   = slow typ fast
VIEW_CORNERS       = $(VIEW_CORNERS_$(KIT))

# Liberty files of one corner, $(call corner_liberty,CORNER). The ASAP7
# files are named with their dates, since FF has a second SIMPLE_RVT file
# (250407) that sign-off does not read.
ASAP7_CORNER_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                           AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                           OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                           SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
IHP_CONDITIONS_slow  = 1p08V_125C
IHP_CONDITIONS_typ   = 1p20V_25C
IHP_CONDITIONS_fast  = 1p32V_m40C
IHP_CORNER_LIBERTY   = $(IHP_DIR)/lib/sg13g2_stdcell_$(1)_$(IHP_CONDITIONS_$(1)).lib
corner_liberty       = $(call $(KIT)_CORNER_LIBERTY,$(1))

VIEW_RULES_ASAP7 = $(PLATFORM_dmap_asap7)/rcx_patterns.rules
VIEW_RULES_IHP   = $(PLATFORM_dmap_ihp)/IHP_rcx_patterns.rules
VIEW_RULES       = $(VIEW_RULES_$(KIT))

# Cut resistances of the kits, in ohms
VIEW_CUT_OHMS_ASAP7 = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
VIEW_CUT_OHMS_IHP   = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
VIEW_CUT_OHMS       = $(VIEW_CUT_OHMS_$(KIT))

# IHP's extraction rules are nominal. The slow and fast corners take the
# spread of the kit's other rule sets as a capacitance factor, as sign-off
# does. ASAP7 has one set.
VIEW_CAP_SCALE_IHP_slow = 1.12
VIEW_CAP_SCALE_IHP_fast = 0.88
cap_scale = $(or $(VIEW_CAP_SCALE_$(KIT)_$(1)),1)

# The block's signal layers, closed over the whole die in the abstract
VIEW_LEF_COVERED_ASAP7 = M1 M2 M3 M4 M5 M6
VIEW_LEF_COVERED_IHP   = Metal1 Metal2 Metal3 Metal4 Metal5

# Largest difference between a port's slack timed with the views and flat
MODEL_TOLERANCE_PS_ASAP7 = 5
MODEL_TOLERANCE_PS_IHP   = 30

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------

# The abstract and timing views of the release are committed here, and
# sign-off holds them equal to the ones built from the layout.
HANDOFF_DIR = views/$(CONFIG)

FINAL_ODB   = $(LAYOUT_DIR)/6_final.odb
FINAL_DEF   = $(LAYOUT_DIR)/6_final.def
VIEW_SDC    = $(VIEWS_DIR)/$(LEVEL)_views.sdc
VIEW_LIBS   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)
VIEW_SPEFS  = $(VIEW_LIBS:.lib=.spef)
VIEW_LEF    = $(VIEWS_DIR)/$(LEVEL).lef
VIEW_SDCS   = $(patsubst constraints/%,$(VIEWS_DIR)/%,$(SDC_FILES))
VIEW_COPIES = $(VIEWS_DIR)/$(LEVEL).gds $(VIEWS_DIR)/$(LEVEL).v $(VIEWS_DIR)/dmap_model.py $(VIEW_SDCS)

views: $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_LEF) $(VIEW_SDC) $(VIEW_COPIES)

# Copies the built abstract and timing views into the committed set
.PHONY: handoff
handoff: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# A copy is written only when its content changes, and takes its source's
# date, so that nothing after it redoes for a new date alone.
define copy_view
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "views: $< to $@"; cp $< $@; }
	@touch -r $< $@
endef

$(VIEWS_DIR)/$(LEVEL).gds: $(LAYOUT_DIR)/6_final.gds
	$(copy_view)

$(VIEWS_DIR)/$(LEVEL).v: $(LAYOUT_DIR)/6_final.v
	$(copy_view)

$(VIEWS_DIR)/dmap_model.py: model/dmap_model.py
	$(copy_view)

$(VIEW_SDCS): $(VIEWS_DIR)/%: constraints/%
	$(copy_view)

# The functional SDC without its driving cells, written from the committed
# files at every build
$(VIEW_SDC): $(FUNC_SDC) $(FLOW_SDC) flow/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl $(FUNC_SDC) $@

# ----------------------------------------------------------------------------
# Nominal parasitics
# ----------------------------------------------------------------------------

# The open tool extracts the final DEF as sign-off does. The router's own
# extraction read 8 to 11% more capacitance from the same rules on both
# levels, and so a slow IHP view that missed the period which sign-off met.
VIEW_PARASITICS = $(VIEWS_DIR)/extraction/$(LEVEL).spef

# The open extractor reads no fill, so the filled layout's corners take its
# extraction with the fill's capacitance added (fill.mk).
VIEW_CORNER_PARASITICS = $(if $(FILL),$(VIEWS_DIR)/extraction/$(LEVEL)_fill.spef,$(VIEW_PARASITICS))
OPENROAD_VERSION = $(shell $(OPENROAD) -version)

SPEF_ENV = RESULTS_DIR=$(LAYOUT_DIR) \
           VIEW_PARASITICS=$(VIEW_PARASITICS) \
           VIEW_LEF_FILES="$(KIT_LEF)" \
           VIEW_RULES=$(VIEW_RULES) \
           VIEW_CUT_OHMS="$(VIEW_CUT_OHMS)"

$(VIEWS_DIR)/stamps/extraction.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$@,$(FINAL_DEF) $(KIT_LEF) $(VIEW_RULES) flow/views_spef.tcl,$(OPENROAD_VERSION) $(SPEF_ENV))

$(VIEW_PARASITICS): $(VIEWS_DIR)/stamps/extraction.sha256
	@mkdir -p $(VIEWS_DIR)/logs
	$(SPEF_ENV) $(OPENROAD) -no_init -exit flow/views_spef.tcl 2>&1 | tee $(VIEWS_DIR)/logs/extraction.log

# ----------------------------------------------------------------------------
# Liberty and parasitics, one session for each corner
# ----------------------------------------------------------------------------

view_env = DESIGN_NAME=$(LEVEL) \
           DESIGN_TOP=$(TOP) \
           DESIGN_KIT=$(KIT_NAME) \
           RESULTS_DIR=$(LAYOUT_DIR) \
           VIEWS_DIR=$(VIEWS_DIR) \
           NUM_CORES=$(THREADS) \
           VIEW_CORNER=$(1) \
           VIEW_LIBERTY="$(call corner_liberty,$(1))" \
           VIEW_PARASITICS=$(VIEW_CORNER_PARASITICS) \
           VIEW_CAP_SCALE=$(call cap_scale,$(1)) \
           VIEW_SDC=$(VIEW_SDC)

$(VIEWS_DIR)/stamps/%.sha256: $(FINAL_ODB) $(VIEW_CORNER_PARASITICS) $(VIEW_SDC) FORCE
	$(call stamp,$@,$(FINAL_ODB) $(VIEW_CORNER_PARASITICS) $(VIEW_SDC) flow/views.tcl /opt/signoff/sdc.tcl \
	    $(call corner_liberty,$*),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(call view_env,$*))

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEWS_DIR)/stamps/%.sha256
	@mkdir -p $(VIEWS_DIR)/logs
	$(call view_env,$*) $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$*.log

$(VIEWS_DIR)/$(LEVEL)_%.spef: $(VIEWS_DIR)/$(LEVEL)_%.lib ;

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

LEF_ENV = DESIGN_NAME=$(LEVEL) \
          DESIGN_TOP=$(TOP) \
          DESIGN_KIT=$(KIT_NAME) \
          RESULTS_DIR=$(LAYOUT_DIR) \
          VIEWS_DIR=$(VIEWS_DIR) \
          NUM_CORES=$(THREADS) \
          VIEW_LEF_COVERED="$(VIEW_LEF_COVERED_$(KIT))"

$(VIEWS_DIR)/stamps/abstract.sha256: $(FINAL_ODB) FORCE
	$(call stamp,$@,$(FINAL_ODB) flow/views_lef.tcl,$(LAYOUT_VERSION) $(LAYOUT_RUN) $(LEF_ENV))

$(VIEW_LEF): $(VIEWS_DIR)/stamps/abstract.sha256
	@mkdir -p $(VIEWS_DIR)/logs
	$(LEF_ENV) $(LAYOUT_RUN) flow/views_lef.tcl 2>&1 | tee $(VIEWS_DIR)/logs/abstract.log

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# A column of four instances is timed at each corner with the views, then
# flat from the netlist and the corner's SPEF. Any corner whose port slacks
# differ by more than the tolerance, or that leaves a slack unread, fails.
MODEL_ENV = DESIGN_NAME=$(LEVEL) \
            DESIGN_TOP=$(TOP) \
            DESIGN_KIT=$(KIT_NAME) \
            CHECK_DIR=$(MODEL_CHECK_DIR) \
            NUM_CORES=$(THREADS)

COLUMN_INPUTS = $(VIEWS_DIR)/$(LEVEL).v $(sort $(SDC_FILES) $(FUNC_SDC)) scripts/model_check.tcl

$(MODEL_CHECK_DIR)/stamps/column.sha256: $(VIEWS_DIR)/$(LEVEL).v FORCE
	$(call stamp,$@,$(COLUMN_INPUTS),$(MODEL_ENV))

$(MODEL_CHECK_DIR)/column.sdc: $(MODEL_CHECK_DIR)/stamps/column.sha256
	$(MODEL_ENV) MODEL_CHECK_STEP=prepare NETLIST=$(VIEWS_DIR)/$(LEVEL).v SDC_FILE=$(FUNC_SDC) \
	    tclsh scripts/model_check.tcl

$(MODEL_CHECK_DIR)/stamps/%.sha256: $(MODEL_CHECK_DIR)/column.sdc $(HANDOFF_DIR)/$(LEVEL)_%.lib $(VIEWS_DIR)/$(LEVEL)_%.spef FORCE
	$(call stamp,$@,$(addprefix $(MODEL_CHECK_DIR)/,column.v column.sdc ports.txt) \
	    $(HANDOFF_DIR)/$(LEVEL)_$*.lib $(VIEWS_DIR)/$(LEVEL)_$*.spef $(COLUMN_INPUTS) \
	    $(call corner_liberty,$*),$(LAYOUT_VERSION) $(LAYOUT_RUN) $(MODEL_ENV))

$(MODEL_CHECK_DIR)/%_flat.txt: $(MODEL_CHECK_DIR)/stamps/%.sha256
	@mkdir -p $(MODEL_CHECK_DIR)/logs
	$(MODEL_ENV) MODEL_CHECK_STEP=time MODEL_CHECK_RUN=views CORNER=$* \
	    LIBERTY="$(call corner_liberty,$*)" VIEW_LIBERTY=$(HANDOFF_DIR)/$(LEVEL)_$*.lib \
	    $(LAYOUT_RUN) scripts/model_check.tcl 2>&1 | tee $(MODEL_CHECK_DIR)/logs/$*_views.log
	$(MODEL_ENV) MODEL_CHECK_STEP=time MODEL_CHECK_RUN=flat CORNER=$* \
	    LIBERTY="$(call corner_liberty,$*)" NETLIST=$(VIEWS_DIR)/$(LEVEL).v SPEF=$(VIEWS_DIR)/$(LEVEL)_$*.spef \
	    $(LAYOUT_RUN) scripts/model_check.tcl 2>&1 | tee $(MODEL_CHECK_DIR)/logs/$*_flat.log

HANDOFF_LIBS     = $(patsubst $(VIEWS_DIR)/%,$(HANDOFF_DIR)/%,$(VIEW_LIBS))
MODEL_CHECK_RUNS = $(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK_DIR)/$(corner)_flat.txt)

$(MODEL_CHECK_DIR)/stamps/compare.sha256: $(MODEL_CHECK_RUNS) FORCE
	$(call stamp,$@,$(MODEL_CHECK_RUNS) $(MODEL_CHECK_RUNS:_flat.txt=_views.txt) $(HANDOFF_LIBS) \
	    $(MODEL_CHECK_DIR)/clocks.txt scripts/model_check.tcl,$(VIEW_CORNERS) $(MODEL_TOLERANCE_PS_$(KIT)))

# A corner also fails where a minimum period of its view exceeds the clock's
# period, or where the view has none for a clock.
$(MODEL_CHECK_DIR)/summary.txt: $(MODEL_CHECK_DIR)/stamps/compare.sha256
	$(MODEL_ENV) MODEL_CHECK_STEP=compare CORNERS="$(VIEW_CORNERS)" VIEWS_DIR=$(HANDOFF_DIR) \
	    MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS_$(KIT)) tclsh scripts/model_check.tcl

model_check: $(MODEL_CHECK_DIR)/summary.txt
	@cat $<

# The stamps are made by pattern rules, and make would delete them
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stamps/$(corner).sha256 \
                $(MODEL_CHECK_DIR)/stamps/$(corner).sha256)
