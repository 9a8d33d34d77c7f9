# ----------------------------------------------------------------------------
# views_sdc.tcl    Functional constraints of the views, without drivers
# ----------------------------------------------------------------------------

# The mode file and the files it sources beside itself are written out as
# one file, every set_driving_cell command left out. Other sources, such as
# the sign-off command's procedures, stay as they are.
lassign $argv mode_sdc out

proc commands {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {[info complete $command]} {
            lappend found $command
            set command ""
        }
    }
    return $found
}

proc inline {file} {
    set kept ""
    set dropped 0
    foreach command [commands $file] {
        set words [string trim $command]
        if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $words -> name]} {
            lassign [inline [file join [file dirname $file] $name]] text count
            append kept "# from $name\n" $text
            incr dropped $count
        } elseif {[regexp {^set_driving_cell\M} $words]} {
            incr dropped
        } else {
            append kept $command
        }
    }
    list $kept $dropped
}

lassign [inline $mode_sdc] text dropped
if {!$dropped} {
    puts stderr "views_sdc: $mode_sdc sets no driving cell, so nothing was left out"
    exit 1
}
if {[string match *set_driving_cell* [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]]} {
    puts stderr "views_sdc: a set_driving_cell command is left inside a block of $mode_sdc"
    exit 1
}

# Banner
set banner [string repeat - 76]
set head "# $banner\n# [file tail $out]    [file tail $mode_sdc] without its driving cells\n# $banner\n\n"

set handle [open $out.new w]
puts -nonewline $handle $head$text
close $handle
file rename -force $out.new $out
puts "views_sdc: $out from $mode_sdc, $dropped set_driving_cell left out"
