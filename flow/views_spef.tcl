# ----------------------------------------------------------------------------
# views_spef.tcl    Nominal parasitics of the final layout
# ----------------------------------------------------------------------------

set spef $::env(VIEW_PARASITICS)
file mkdir [file dirname $spef]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach file $::env(VIEW_LEF_FILES) {
    read_lef $file
}
read_def $::env(RESULTS_DIR)/6_final.def

# The kit's cut resistances replace those of the technology. ASAP7's LEF
# gives none, and IHP's setRC.tcl sets a tenth of its LEF's values.
set tech [ord::get_db_tech]
foreach {name ohms} $::env(VIEW_CUT_OHMS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        error "$name is not a cut layer of the technology"
    }
    $layer setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $spef.new
file rename -force $spef.new $spef
puts "views: wrote $spef"
