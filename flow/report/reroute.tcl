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
