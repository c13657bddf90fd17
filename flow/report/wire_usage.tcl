# ==============================================================================
# wire_usage.tcl : routed length by layer and cuts by via layer
# ==============================================================================

# Straight pieces of a routed wire as {layer x0 y0 x1 y1}, and its vias as
# {V1 x y} (named by the routing level below the cut)
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set last {}
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last] && $point ne $last} {
                    lappend segments [list $layer {*}$last {*}$point]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend segments [list V[[$via getBottomLayer] getRoutingLevel] {*}$last]
                set layer [[$decoder getLayer] getName]
            }
    }
    return $segments
}

# Returns a dict of um of wire per routing layer (M1 ...) and cuts per via
# layer (V1 ..., named by the routing level below the cut).
proc wire_usage {wire} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set usage [dict create]
    foreach segment [wire_segments $wire] {
        if {[string index [lindex $segment 0] 0] eq "V"} {
            dict incr usage [lindex $segment 0]
            continue
        }
        lassign $segment layer x0 y0 x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set sum [expr {[dict exists $usage $layer] ? [dict get $usage $layer] : 0.0}]
        dict set usage $layer [expr {$sum + $length}]
    }
    return $usage
}
