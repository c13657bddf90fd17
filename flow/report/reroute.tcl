# ==============================================================================
# reroute.tcl : global route of the final netlist as in the stage
# ==============================================================================

# The global router keeps a detailed route as it stands, so the routed wire
# is dropped from the session first (the database file is not written). The
# layer adjustments and iterations are read from the stage's own script, so
# that the estimate is made exactly as the flow makes it.
proc reroute_final {block congestion_report} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set handle [open flow/groute.tcl]
    set stage [read $handle]
    close $handle
    if {![regexp {\nset adjustments \{([^\}]*)\}} $stage -> adjustments] ||
        ![regexp {global_route -congestion_iterations (\d+)} $stage -> iterations]} {
        error "reroute: global-route settings not found in flow/groute.tcl"
    }
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $iterations -verbose \
        -congestion_report_file $congestion_report
}
