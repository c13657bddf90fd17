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
# delay cells of release 1.3 with each cell in place of them (run S1,
# make delay_cells STAGE=cts), ps
set ::hold_cell_delay [dict create \
    HB4xp67_ASAP7_75t_R 40.2 HB3xp67_ASAP7_75t_R 31.5 \
    HB2xp67_ASAP7_75t_R 23.4 HB1xp67_ASAP7_75t_R 15.9]

proc hold_cell_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict incr counts [[$inst getMaster] getName] }
    }
    return $counts
}

proc repair_hold {margin} {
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
