# ----------------------------------------------------------------------------
# check_clock.tcl    Clock insertion delay, skew and slew of the final layout
# ----------------------------------------------------------------------------

set level    $::env(DESIGN_NAME)
set kit      $::env(DESIGN_KIT)
set mode     $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set def      $::env(RESULTS_DIR)/6_final.def
set sdc      constraints/${level}_${mode}.sdc

# The spare base and the change keep their top's constraints
if {![file exists $sdc]} {
    set sdc constraints/$::env(DESIGN_TOP)_${mode}.sdc
}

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

if {$kit eq "asap7"} {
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
} elseif {$kit eq "ihp"} {
    set corners   {slow typ fast}
    set unit      ns
    set insertion 2.7
    set skew      0.5
    set rules     $platform/IHP_rcx_patterns.rules
    set lefs      [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    set libraries(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set libraries(typ)  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set libraries(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
} else {
    error "unknown kit $kit, expected asap7 or ihp"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set inputs [concat $def $sdc $lefs {*}[lmap corner $corners { set libraries($corner) }]]
if {[info exists ::env(CHECK_PARASITICS)]} {
    lappend inputs $::env(CHECK_PARASITICS)
}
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

# The kit's cut resistances, which ASAP7's technology LEF leaves out
set tech [ord::get_db_tech]
foreach {name ohms} $::env(CUT_OHMS) {
    [$tech findLayer $name] setResistance $ohms
}

# Extracted parasitics are written out and read back into each corner, so
# that every corner is known to carry them. A layout whose fill the
# extractor does not read gives its own file, with the fill's capacitance.
if {[info exists ::env(CHECK_PARASITICS)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CHECK_PARASITICS)
    }
    set parasitics "from [file tail $::env(CHECK_PARASITICS)]"
} elseif {[file exists $rules]} {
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
    if {$kit eq "asap7"} {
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

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The timer keeps the clock-path limits of set_max_transition, but its own
# slew check never applies them to a propagated tree (those pins get the
# data-path limit). The limits are therefore read back from the constraints
# as the timer holds them, and every pin of each clock network is compared
# here.
set written [file join $::env(CHECK_DIR) ${level}_${mode}.sdc]
file mkdir $::env(CHECK_DIR)
write_sdc $written
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream

# Clock-path limits
array set limit {}
foreach line $lines {
    if {![string match "set_max_transition*get_clocks*" $line]} {
        continue
    }
    if {![regexp {^set_max_transition\s+(?:-(clock|data)_path\s+)?(?:-(rise|fall)\s+)?(\S+)\s+\[get_clocks \{([^\}]+)\}\]$} \
              $line match path edge value name] || ![string is double -strict $value]} {
        verdict 0 "$mode slew limits" "unparsed: $line"
        continue
    }
    if {$path eq "data"} {
        continue
    }
    foreach rf [expr {$edge eq "" ? {rise fall} : $edge}] {
        set limit($name,$rf) $value
    }
}

puts "$level $mode: clock slew at every clock network pin, limits from $sdc"
if {[llength [all_clocks]] == 0} {
    verdict 0 "$mode clocks" "none defined in $sdc"
}
foreach clock [all_clocks] {
    set name [get_name $clock]

    # Network pins
    set pins [get_property $clock sources]
    foreach net [sta::find_clk_nets $clock] {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets [$net getName]]]
    }
    set found [dict create]
    foreach pin $pins {
        dict set found [get_full_name $pin] $pin
    }

    # Every register clock pin that the clock reaches must be among them, also
    # behind the clock gates.
    set registers [get_pins -quiet [all_registers -clock $name -clock_pins]]
    set missed 0
    foreach pin $registers {
        if {![dict exists $found [get_full_name $pin]]} {
            incr missed
        }
    }
    verdict [expr {[llength $registers] > 0 && $missed == 0}] "$mode $name clock pins" \
        [format "%d pins, %d of %d register clock pins" [dict size $found] \
             [expr {[llength $registers] - $missed}] [llength $registers]]

    if {![info exists limit($name,rise)] || ![info exists limit($name,fall)]} {
        verdict 0 "$mode $name slew limit" "no clock-path limit in $sdc"
        continue
    }

    # Worst margin per corner
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set worst {}
        set over 0
        dict for {pin_name pin} $found {
            set pin_over 0
            foreach vertex [$pin vertices] {
                foreach rf {rise fall} {
                    set slew [$vertex slew_scenes_string $rf [list $scene] max 0 6]
                    if {![string is double -strict $slew]} {
                        verdict 0 "$mode $corner $name slew" "unparsed slew $slew at $pin_name"
                        continue
                    }
                    set margin [expr {$limit($name,$rf) - $slew}]
                    if {$margin < 0} {
                        set pin_over 1
                    }
                    if {$worst eq "" || $margin < [lindex $worst 0]} {
                        set worst [list $margin $slew $rf $pin_name $limit($name,$rf)]
                    }
                }
            }
            incr over $pin_over
        }
        if {$worst eq ""} {
            verdict 0 "$mode $corner $name slew" "no slew reported"
            continue
        }
        lassign $worst margin slew rf pin_name most
        set text [format "%.3f %s %s at %s, at most %g" $slew $unit $rf $pin_name $most]
        if {$over == 1} {
            append text ", 1 pin over"
        } elseif {$over} {
            append text ", $over pins over"
        }
        verdict [expr {$over == 0}] "$mode $corner $name slew" $text
    }
}

puts "$level $mode: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
