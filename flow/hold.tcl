# ==============================================================================
# hold.tcl : hold repair with the platform's delay cells, largest first
# ==============================================================================

# OpenROAD's hold repair inserts one master a call: of the buffers it may
# use, in the least leaky flavour, the one with the most early delay per
# area (or a smaller one within 5% of that figure). Given HB1xp67 to
# HB4xp67 it always takes HB4xp67, about 40 ps at FF where half of the
# endpoints fall short by less than 23 ps, and any one master leaves about
# the same delay-cell area (doc/flow.rst, "Hold repair"). Each repair
# therefore runs once with each delay cell of the platform's list, largest
# first, and stops each call where the shortfall left is one that the next
# smaller cell covers; the last call repairs to the full margin. While a
# call runs, its delay cell and the slew buffer are the only buffers free,
# so repair cannot take another, and may resize a weak delay cell for slew
# only to the slew buffer. Every buffer that was free before is freed again.

# Early delay at FF of each delay cell, the median over the tree stage's
# delay cells of release 1.3 with each cell in place of them (run Q12,
# make delay_cells STAGE=cts), ps
set ::hold_cell_delay [dict create \
    HB4xp67_ASAP7_75t_R 40.2 HB3xp67_ASAP7_75t_R 31.5 \
    HB2xp67_ASAP7_75t_R 23.4 HB1xp67_ASAP7_75t_R 15.9]

# Constraints read as the sign-off command reads them: the parasitics first,
# so that at_mean_arrival picks each clock's reference pin on them, and again
# after, since a load that the constraints set is timed wrongly until the
# parasitics are read again. parasitics is a script, such as
# {estimate_parasitics -placement} or the session's read_spef calls. An
# estimate tells clock nets from the clocks that the constraints create, so
# a session that estimates reads the constraints once before it as well.
proc read_budgets {mode parasitics} {
    if {[string match estimate_parasitics* [string trim $parasitics]]} { read_constraints $mode }
    uplevel #0 $parasitics
    read_constraints $mode
    uplevel #0 $parasitics
}

proc hold_cell_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict incr counts [[$inst getMaster] getName] }
    }
    return $counts
}

proc repair_hold {margin} {
    align_port_holds
    set cells $::platform(hold_buffers)
    set delays {}
    foreach cell $cells {
        if {![dict exists $::hold_cell_delay $cell]} { error "hold: no delay figure for $cell" }
        lappend delays [dict get $::hold_cell_delay $cell]
    }
    if {$delays ne [lsort -real -decreasing $delays]} { error "hold: the hold buffers are not listed largest first" }
    foreach cell [concat $cells $::platform(hold_slew_buffer)] {
        if {![llength [get_lib_cells -quiet $cell]]} { error "hold: $cell is not in the libraries" }
    }

    # Buffers that the platform leaves free. The Liberty dont_use property
    # does not show set_dont_use, so the platform's list decides.
    set free {}
    foreach cell [get_lib_cells *] {
        if {![get_property $cell is_buffer]} continue
        set name [get_name $cell]
        set barred 0
        foreach pattern $::platform(dont_use) {
            if {[string match $pattern $name]} { set barred 1; break }
        }
        if {!$barred} { lappend free $cell }
    }
    set slew [get_lib_cells $::platform(hold_slew_buffer)]

    foreach cell $cells delay $delays index [lrange [lsearch -all $cells *] 0 end] {
        set next [lindex $delays [expr {$index + 1}]]
        set target [expr {$next eq "" ? $margin : $margin - $next}]
        set before [hold_cell_counts]
        set_dont_use $free
        unset_dont_use [concat [get_lib_cells $cell] $slew]
        repair_timing -hold -hold_margin $target
        foreach pattern $::platform(dont_use) { set_dont_use [get_lib_cells -quiet $pattern] }
        unset_dont_use $free
        set added {}
        dict for {master count} [hold_cell_counts] {
            set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
            if {$count != $old} { lappend added "[expr {$count - $old}] $master" }
        }
        puts [format "hold: %s to %.1f ps: %s" $cell $target [expr {[llength $added] ? [join $added {, }] : "none added"}]]
    }
}

# ------------------------------------------------------------------------------
# Port budgets at the fast corner as a session of that corner alone sees them
# ------------------------------------------------------------------------------

# The port budgets count from the register clock pin that at_mean_arrival
# picks when the constraints are read: the pin nearest the mean arrival at
# every corner loaded. The reports and sign-off load one corner a session,
# so at FF they count from the pin nearest the FF mean. The flow's sessions
# hold the slow and the fast corner, and on trial T8's global route their
# pin arrived 3.4 ps (core_clk) and 1.2 ps (in_clk) later at FF, so every
# input port's hold read that much better in the flow than at FF alone, and
# 32 input paths ended under the margin there. note_port_references, called
# right after the constraints are read, keeps the pin that a fast corner
# alone would pick; align_port_holds, called before each hold repair,
# states each referenced input's minimum delay (0 in the constraints) again
# against its own pin, less that pin's early fast arrival over the kept pin's.
# Setup and the slow corner keep the constraints' values. Restating an input
# delay with its own clock and reference pin is the one change that the
# procedures of the sign-off command's sdc.tcl allow.
#
# The pick follows the parasitics of the moment. Up to the derivative's first
# passes the flow picked right after reading the constraints, before any
# parasitics were read or estimated, while the sign-off command reads the
# extraction first: on run LF2's final database the flow's pin for core_clk
# arrived 29.9 ps after the pin that the command's FF session picks, so the
# track word inputs read +20.7 ps of FF hold against the command's -9.2 ps
# (run Q13). Picked after the extraction, the same session read -9.2 ps on
# the track word, pixel and scan inputs alike, as the command did. So align_port_holds picks again
# at every call, on the parasitics that the repair after it uses, and the
# stages read their constraints between two readings of the parasitics
# (read_budgets), as the command does.
proc note_port_references {{corner fast}} {
    if {![array exists ::clock_arrival::chosen]} { error "hold: the constraints picked no reference pin" }
    array unset ::port_reference
    foreach key [array names ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means $corner]} { error "hold: no $corner arrivals of $clock" }
        set mean [dict get $means $corner]
        set nearest ""
        set distance 0
        dict for {pin corners} $pins {
            set time [dict get $corners $corner]
            if {$nearest eq "" || abs($time - $mean) < $distance} {
                set nearest $pin
                set distance [expr {abs($time - $mean)}]
            }
        }
        set ::port_reference($clock) [list $::clock_arrival::chosen($key) $nearest]
    }
}

# Early arrival of a rising clock edge at a pin, which a minimum input delay
# counts from
proc early_arrival {pin clock corner} {
    set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
    set key [list $clock $corner rise]
    if {![dict exists $edges $key]} { error "hold: no $corner arrival of $clock at [sta::get_full_name $pin]" }
    return [dict get $edges $key]
}

proc align_port_holds {{corner fast}} {
    note_port_references $corner
    if {![info exists ::clock_arrival::referenced] || ![dict size $::clock_arrival::referenced]} {
        error "hold: the constraints hold no input delay with a reference pin"
    }
    sta::worst_slack_cmd max
    set offsets [dict create]
    foreach clock [array names ::port_reference] {
        lassign $::port_reference($clock) reference alone
        dict set offsets $clock [sta::time_sta_ui [expr {[early_arrival $reference $clock $corner] - [early_arrival $alone $clock $corner]}]]
    }
    set count 0
    dict for {pin keys} $::clock_arrival::referenced {
        if {[dict size $keys] != 1} { error "hold: [sta::get_full_name $pin] has [dict size $keys] referenced input delays" }
        set pointer [lindex [split [lindex [dict keys $keys] 0] ,] 0]
        set clock ""
        foreach name [array names ::port_reference] {
            if {[sta::find_clock $name] eq $pointer} { set clock $name }
        }
        if {$clock eq ""} { error "hold: [sta::get_full_name $pin] counts from a clock without a reference pin" }
        set_input_delay -clock $clock -reference_pin [lindex $::port_reference($clock) 0] \
            -min [expr {-[dict get $offsets $clock]}] [get_ports [sta::get_full_name $pin]]
        incr count
    }
    dict for {clock offset} $offsets {
        puts [format "hold: %s inputs' minimum delay %.2f ps, against the pin that %s alone picks" $clock [expr {-$offset}] $corner]
    }
    puts "hold: $count referenced input delays restated"
}
