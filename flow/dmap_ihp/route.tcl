# ----------------------------------------------------------------------------
# route.tcl    Routing and fill settings of dmap_ihp
# ----------------------------------------------------------------------------

# Global route. Metal2 holds most pin access, and a crowded Metal2 slows
# detailed routing, so it keeps the largest share free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Buffer of an input port whose net the repairs have shared with logic
set port_buffer sg13g2_buf_2

# Repair at global route, in ns
# The flow's estimates, with the platform's cut resistances, read about
# 0.07 ns more setup slack at the slow corner than sign-off's extraction,
# so setup is repaired to 0.12 ns.
set setup_margin 0.12
set hold_margin  0.03

set diode_cell sg13g2_antennanp

# Decap cells next to Metal1 rails break rule M1.b, so fill takes plain
# filler cells only.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Extraction rules of the final reports
set extraction_rules $platform/IHP_rcx_patterns.rules
