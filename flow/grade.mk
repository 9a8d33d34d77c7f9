# ----------------------------------------------------------------------------
# grade.mk    The 1.25 GHz grade of dmap_asap7
# ----------------------------------------------------------------------------

# The grade lays out dmap_asap7's top with that level's kit files
PLATFORM_dmap_asap7_fast  = $(PLATFORM_dmap_asap7)
GDS_TECH_dmap_asap7_fast  = $(GDS_TECH_dmap_asap7)
GDS_LEF_dmap_asap7_fast   = $(GDS_LEF_dmap_asap7)
GDS_CELLS_dmap_asap7_fast = $(GDS_CELLS_dmap_asap7)

ifneq ($(GRADE),)

# The grade's level files source dmap_asap7's floorplan, pin plan, power
# grid and settings, so those count as its stages' inputs too.
BASE_LEVEL = dmap_asap7

LAYOUT_COMMON    += flow/$(BASE_LEVEL)/setup.tcl
FLOORPLAN_INPUTS += flow/$(BASE_LEVEL)/floorplan.tcl
PLACE_INPUTS     += flow/$(BASE_LEVEL)/route.tcl
GRT_INPUTS       += flow/$(BASE_LEVEL)/route.tcl
ROUTE_INPUTS     += flow/$(BASE_LEVEL)/route.tcl
FINAL_INPUTS     += flow/$(BASE_LEVEL)/route.tcl
ECO_INPUTS       += flow/$(BASE_LEVEL)/route.tcl

# The layout check holds the grade's abstract to release 1.1's
RELEASE_LEF = --release-lef views/$(BASE_LEVEL)_eco/$(TOP).lef

# The stages up to the routed layout belong to ECO=
ifneq ($(ECO),)
.PHONY: floorplan place cts global_route route
floorplan place cts global_route route:
	$(MAKE) ECO= $@
endif

# The grade's sign-off holds its pins and outline to release 1.1's final
# layout, which the base level's ECO builds.
.PHONY: grade_start
grade_start:
	$(MAKE) LEVEL=$(BASE_LEVEL) ECO= FILL= eco

endif
