# ==============================================================================
# reroute.tcl : global route of the final netlist as in the stage
# ==============================================================================

# The global router keeps a detailed route as it stands, so the routed wire
# is dropped from the session first (the database file is not written), and
# the netlist is routed with the stage's own settings.
proc reroute_final {block congestion_report} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    route_globally $congestion_report
}

# Guides as net, layer, via layer and box, so that another session can time
# or compare a route that it did not make
proc write_guides {block path} {
    set handle [open $path w]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $handle [join [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
    close $handle
}

proc read_guides {block path} {
    set tech [ord::get_db_tech]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
    set handle [open $path r]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name layer via x0 y0 x1 y1
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [split $line \t]] != 7} {
            error "read_guides: line [expr {$count + 1}] of $path names no net of the block: $line"
        }
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
        incr count
    }
    close $handle
    if {!$count} { error "read_guides: $path holds no guide" }
    return $count
}

# The stage's own global route: the guides that detailed route followed are
# kept on the database, and the estimate times them once the routed wire is
# dropped from the session. The detailed router's pin access points are
# dropped too, since the estimate would place some pins by them in a gcell
# that the guides do not reach (EST-0026) and leave those pins unrouted.
proc stage_route {block} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    if {![grt::have_routes]} { error "stage_route: the database holds no global route" }
}

# The global route that a report times: the stage's own by default, or with
# ROUTE=reroute the final netlist routed again, with the settings' options or
# those of ROUTER_OPTIONS.
proc report_route {block congestion_report} {
    set route [expr {[info exists ::env(ROUTE)] ? $::env(ROUTE) : "stage"}]
    if {[info exists ::env(ROUTER_OPTIONS)] && $route ne "reroute"} {
        error "report_route: ROUTER_OPTIONS needs ROUTE=reroute"
    }
    switch -- $route {
        stage   { stage_route $block }
        reroute { reroute_final $block $congestion_report }
        default { error "report_route: ROUTE must be stage or reroute, not $route" }
    }
    return $route
}
