# ----------------------------------------------------------------------------
# route.tcl    Routing and fill settings of dmap_asap7
# ----------------------------------------------------------------------------

# Global route
set_global_routing_layer_adjustment M2-M6 0.25

# Buffer of an input port whose net the repairs have shared with logic
set port_buffer BUFx4_ASAP7_75t_L

# Repair at global route, in ps
set setup_margin 3.0
set hold_margin  3.0

# The kit has no antenna rules.
set diode_cell ""

# Filler alone, no decap, so that fill can follow routing. Each gap takes
# the filler of its neighbours' implant, so every flavour is offered.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Extraction rules of the final reports
set extraction_rules $platform/rcx_patterns.rules
