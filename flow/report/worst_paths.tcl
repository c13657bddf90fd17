# ==============================================================================
# worst_paths.tcl : worst setup and hold paths by unit and limiter
# ==============================================================================

source flow/common.tcl

set output $::build/report
file mkdir $output
set final $::build/final/$::design

# One corner a session: setup at SS, hold at FF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib $::platform(liberty,$corner) { read_liberty $lib }
read_liberty $::platform(macro_lib)
read_db $final.odb
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Path summaries
# ------------------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^(g_bank\[\d+\]|u_[a-z_]+|g_lane\[\d+\])} [string map {\\ {}} $name] -> unit]} { return $unit }
    return top
}

# Each path is copied out at once: a path object must not outlive a later
# timing query.
proc summarize {paths} {
    if {![llength $paths]} { error "worst_paths: no path found" }
    set rows {}
    foreach path $paths {
        set points [get_property $path points]
        set cell 0.0
        set wire 0.0
        set rotator 0
        set bank 0
        set delays {}
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set name [get_full_name $pin]
            if {[string match *u_rotator* $name] || [string match *u_selector* $name]} { set rotator 1 }
            set inst [get_cells -quiet -of_objects $pin]
            if {[llength $inst] && [string match fakeregfile* [get_property $inst ref_name]]} { set bank 1 }
            # Delay cells that hold repair left on the path, by instance and
            # cell, so that one on a setup-critical pin is seen
            if {[llength $inst] && [get_property $pin direction] eq "output"
                    && [string match HB* [get_property $inst ref_name]]} {
                lappend delays "[get_full_name $inst]:[get_property $inst ref_name]"
            }
            if {$previous ne ""} {
                lassign $previous last_pin last_arrival
                set step [expr {$arrival - $last_arrival}]
                if {[get_property $pin direction] eq "output"} {
                    set cell [expr {$cell + $step}]
                } else {
                    set wire [expr {$wire + $step}]
                }
            }
            set previous [list $pin $arrival]
        }
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        if {$bank} {
            set limit "bank clock to output"
        } elseif {$rotator} {
            set limit "rotator span"
        } elseif {$wire > 0.25 * ($cell + $wire)} {
            set limit wire
        } else {
            set limit cells
        }
        lappend rows [list [get_property $path slack] [unit_of $start] [unit_of $end] \
            [expr {[llength $points] / 2}] $cell $wire $limit $start $end \
            [expr {[llength $delays] ? [join $delays ,] : "-"}]]
    }
    return $rows
}

proc write_rows {handle title rows count} {
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    puts $handle $title
    puts $handle [format "%8s %-16s %-16s %6s %8s %8s %-21s %-40s %s" slack_ps from_unit to_unit stages cell_ps wire_ps limiter endpoint delay_cells]
    foreach row $rows {
        lassign $row slack from to stages cell wire limit start end delays
        puts $handle [format "%8.1f %-16s %-16s %6d %8.1f %8.1f %-21s %-40s %s" \
            $slack $from $to $stages $cell $wire $limit [string map {\\ {}} $end] $delays]
    }
    puts $handle ""
}

# Read in the sign-off command's order: the extraction, the constraints,
# whose port budgets pick their reference pins on it, and the extraction
# again (flow/hold.tcl, read_budgets).
setup_parasitics
read_spef ${final}_$corner.spef
read_constraints func
read_spef ${final}_$corner.spef
set handle [open $output/worst_paths_$corner.rpt w]
if {$corner eq "SS"} {
    set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -to [get_clocks core_clk]]
    write_rows $handle "Worst 20 core_clk setup paths, func, SS (ps)" [summarize $paths] 20
} else {
    set paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    write_rows $handle "Worst 10 hold paths, func, $corner (ps)" [summarize $paths] 10
}

# Hold of the input port paths at this corner: the worst path from each
# group of inputs (a port's name up to its index), clocks left out.
set groups [dict create]
foreach port [all_inputs -no_clocks] {
    dict lappend groups [regsub {\[.*$} [get_full_name $port] {}] $port
}
puts $handle "Worst hold path from each input group, func, $corner (ps)"
dict for {group ports} $groups {
    set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1]
    if {![llength $paths]} {
        set line [format "port_hold: %s %-12s no hold check" $corner $group]
    } else {
        set path [lindex $paths 0]
        set line [format "port_hold: %s %-12s %8.2f %s -> %s" $corner $group \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    puts $handle $line
}
close $handle
