# ----------------------------------------------------------------------------
# picture.tcl    Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)

set design_def $::env(PICTURE_DEF)
source $level/setup.tcl

# The display controls work only inside the viewer, which the picture is
# drawn in and closed again. Supply straps and a routed layout's wires would
# hide the cells.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit

    # one colour for each stage group, west to east
    set groups {
        {*u_apb* *u_config*}
        {*u_input* *u_cordic* *u_ring_terms*}
        {*g_pair*}
        {*u_maxlog*}
        {*u_llr*}
        {spare_*}
    }
    set colour 0
    foreach patterns $groups {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $colour
        }
        incr colour
    }
    gui::clear_selections

    save_image -width 800 $::env(PICTURE)
} false
