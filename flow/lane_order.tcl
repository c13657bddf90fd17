# ==============================================================================
# lane_order.tcl : lanes in lane order, north to south across the east part
# ==============================================================================
#
# Sourced by gplace.tcl and place.tcl of a level whose settings give
# ::place(lane_boxes). Each lane's cells start global placement in a band of
# their own, lane 0 furthest north, and the placer then moves them by their
# connections from there. Nothing fences them.
#
# A lane's cells are found from its registers: the interpolation lane's own
# (g_lane[N].u_lane.*) and the selector's output register of that lane
# (u_selector.g_lane[N].quad and its five bits of each fraction). Logic
# belongs to a lane when every register that it feeds is that lane's. The
# selector's logic of a lane starts in the band's west box, the registers and
# the lane's logic in its east box, so that each lane's slice of the
# selector's output register lies by its lane.

# Lane of a register by name, or -1
proc register_lane {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} { return $lane }
    if {[regexp {^u_selector\.g_lane\[(\d+)\]\.} $name -> lane]} { return $lane }
    if {[regexp {^u_selector\.quad_fraction_[xy]\[(\d+)\]} $name -> bit]} { return [expr {$bit / 5}] }
    return -1
}

proc is_storage {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]
}

# The lanes' registers as a list of {inst lane}, in the block's order
proc lane_registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![is_storage $inst]} continue
        set lane [register_lane [$inst getName]]
        if {$lane >= 0} { lappend registers [list $inst $lane] }
    }
    return $registers
}

# Dictionary inst name -> {lane part}, part "selector" or "lane". The walk
# runs back from each register's data pin through logic and stops at
# registers, clock gates, banks and ports.
proc lane_members {block} {
    set owner [dict create]
    set part  [dict create]
    set starts [dict create]
    foreach entry [lane_registers $block] {
        lassign $entry inst lane
        dict set owner [$inst getName] $lane
        dict set part  [$inst getName] lane
        dict lappend starts $lane $inst
    }
    dict for {lane registers} $starts {
        set seen [dict create]
        foreach inst $registers {
            set from_selector [string match u_selector.* [string map {\\ {}} [$inst getName]]]
            set data [$inst findITerm D]
            if {$data eq "NULL"} continue
            set queue [list [$data getNet]]
            while {[llength $queue]} {
                set net [lindex $queue end]
                set queue [lrange $queue 0 end-1]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [$iterm getInst]
                    if {[is_storage $driver]} continue
                    set name [$driver getName]
                    if {[dict exists $owner $name]} {
                        if {[dict get $owner $name] != $lane} { dict set owner $name -1 }
                    } else {
                        dict set owner $name $lane
                        dict set part  $name [expr {$from_selector ? "selector" : "lane"}]
                    }
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} { lappend queue [$input getNet] }
                    }
                }
            }
        }
    }
    set members [dict create]
    dict for {name lane} $owner {
        if {$lane >= 0} { dict set members $name [list $lane [dict get $part $name]] }
    }
    return $members
}

# Start each lane's cells at random points of its band's boxes. Lane 0 takes
# the northern band.
proc seed_lanes {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set members [lane_members $block]
    set lanes 0
    dict for {name entry} $members { set lanes [expr {max($lanes, [lindex $entry 0] + 1)}] }
    set band [expr {double([$core dy]) / $lanes}]
    expr {srand(16)}
    set counts [dict create]
    dict for {name entry} $members {
        lassign $entry lane part
        lassign [dict get $::place(lane_boxes) $part] x0 x1
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu) - [$master getWidth] / 2}]
        set y [expr {round([$core yMax] - ($lane + rand()) * $band) - [$master getHeight] / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr counts $part
    }
    puts "lane order: [dict get $counts lane] lane and [dict get $counts selector] selector cells seeded in $lanes bands"
}

# Mean height of each lane's registers; the lanes are in order when it falls
# from lane 0 to the last lane.
proc report_lane_order {block file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set registers [dict create]
    foreach entry [lane_registers $block] {
        lassign $entry inst lane
        dict lappend registers $lane $inst
    }
    set report [open $file w]
    set previous inf
    set inversions 0
    foreach lane [lsort -integer [dict keys $registers]] {
        set sum 0.0
        foreach inst [dict get $registers $lane] {
            set box [$inst getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set count [llength [dict get $registers $lane]]
        set y [expr {$sum / $count}]
        if {$y > $previous} { incr inversions }
        set previous $y
        set line [format "lane %2d registers %3d mean y %7.2f um" $lane $count $y]
        puts $line
        puts $report $line
    }
    set line "lane order: $inversions lanes north of the lane before them"
    puts $line
    puts $report $line
    close $report
}
