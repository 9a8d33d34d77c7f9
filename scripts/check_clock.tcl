# ----------------------------------------------------------------------------
# check_clock.tcl    Clock insertion delay and skew of the final layout
# ----------------------------------------------------------------------------

set level    $::env(DESIGN_NAME)
set mode     $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set def      $::env(RESULTS_DIR)/6_final.def
set sdc      constraints/${level}_${mode}.sdc

set failed 0
proc verdict {ok name text} {
    puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr ::failed
    }
}

# ----------------------------------------------------------------------------
# Kits
# ----------------------------------------------------------------------------

if {$level eq "dmap_asap7"} {
    set corners   {SS TT FF}
    set unit      ps
    set insertion 350.0
    set skew      80.0
    set rules     $platform/rcx_patterns.rules
    set lefs      [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach corner $corners {
        set libraries($corner) {}
        foreach vt {LVT RVT SLVT} {
            foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                              SIMPLE_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                              SEQ_${vt}_${corner}_nldm_220123.lib] {
                lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_$file
            }
        }
    }
} else {
    set corners   {slow typ fast}
    set unit      ns
    set insertion 2.7
    set skew      0.5
    set rules     $platform/IHP_rcx_patterns.rules
    set lefs      [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    set libraries(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set libraries(typ)  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set libraries(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set inputs [concat $def $sdc $lefs {*}[lmap corner $corners { set libraries($corner) }]]
set missing {}
foreach file $inputs {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    verdict 0 "$mode inputs" "missing: $missing"
    exit 1
}

set_thread_count $::env(NUM_CORES)
define_corners {*}$corners
foreach corner $corners {
    foreach file $libraries($corner) {
        read_liberty -corner $corner $file
    }
}
foreach file $lefs {
    read_lef $file
}
read_def $def

# Extracted parasitics are written out and read back into each corner, so
# that every corner is known to carry them.
if {[file exists $rules]} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::env(CHECK_DIR) ${level}_$mode.spef]
    file mkdir $::env(CHECK_DIR)
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    source $platform/setRC.tcl
    if {$level eq "dmap_asap7"} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The port budgets do not move the tree, so the SDC is read as before the
# tree and only the clocks are propagated.
set dmap_mode $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

puts "$level $mode: clock latency to register clock pins, parasitics $parasitics"
foreach corner $corners {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -clocks $clock -digits 4
        set report [sta::redirect_string_end]

        set latencies [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+latency$} $report]
        set skews     [regexp -all -inline -line {^\s*(\S+)\s+skew$} $report]
        if {[llength $latencies] == 0 || [llength $skews] == 0} {
            verdict 0 "$mode $corner $name" "no latency reported"
            continue
        }

        # Both edges count, since the lockup latches open on the falling one.
        set latest 0.0
        foreach {line low high} $latencies {
            set latest [expr {max($latest, $high)}]
        }
        set widest 0.0
        foreach {line spread} $skews {
            set widest [expr {max($widest, $spread)}]
        }
        verdict [expr {$latest <= $insertion}] "$mode $corner $name insertion" \
            [format "%.3f %s, at most %g" $latest $unit $insertion]
        verdict [expr {$widest <= $skew}] "$mode $corner $name skew" \
            [format "%.3f %s, at most %g" $widest $unit $skew]
    }
}

puts "$level $mode: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
