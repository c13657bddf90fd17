# ==============================================================================
# lanes.tcl : places and shapes of the interpolation lanes
# ==============================================================================
#
# Sourced by place.tcl. The lanes are placed freely, each where its
# connections pull it (specification, section 7.6); this report shows where
# each lane came to lie and how compact it is.

# Lane of a lane's own register by name, or -1
proc register_lane {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} { return $lane }
    return -1
}

proc is_storage {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    return [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [$master getName]]
}

# Extent that holds the middle 80% of a list of coordinates
proc percentile_extent {values} {
    set values [lsort -real $values]
    set n [llength $values]
    return [expr {[lindex $values [expr {int(0.9 * ($n - 1))}]] - [lindex $values [expr {int(0.1 * ($n - 1))}]]}]
}

# Each lane's own registers: their mean position, and the extent that holds
# their middle 80% in x and in y (10th to 90th percentile) as the lane's
# shape. A lane is compact at no more than about 3:1 (architecture plan,
# section 11).
proc report_lanes {block file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {![is_storage $inst]} continue
        set lane [register_lane [$inst getName]]
        if {$lane >= 0} { dict lappend registers $lane $inst }
    }
    if {![dict size $registers]} { error "lanes: no lane register found" }
    set report [open $file w]
    set worst 0.0
    set stretched 0
    foreach lane [lsort -integer [dict keys $registers]] {
        set xs {}
        set ys {}
        foreach inst [dict get $registers $lane] {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set n [llength $xs]
        set width  [percentile_extent $xs]
        set height [percentile_extent $ys]
        set aspect [expr {max($width, $height) / max(0.01, min($width, $height))}]
        set worst [expr {max($worst, $aspect)}]
        if {$aspect > 3.0} { incr stretched }
        set line [format "lane %2d registers %3d mean x %7.2f y %7.2f um, middle 80%% %6.2f by %6.2f um, %4.1f:1" \
            $lane $n [expr {[tcl::mathop::+ {*}$xs] / $n}] [expr {[tcl::mathop::+ {*}$ys] / $n}] $width $height $aspect]
        puts $line
        puts $report $line
    }
    set line [format "lanes: %d lanes, %d over 3:1, most stretched %.1f:1" [dict size $registers] $stretched $worst]
    puts $line
    puts $report $line
    close $report
}
