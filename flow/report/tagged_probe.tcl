# ==============================================================================
# tagged_probe.tcl : tagged global-route estimates and pin table
# ==============================================================================

# Writes tags.tsv, wires.spef, vias.spef, pins.tsv and liberty.txt into
# output for flow/report/estimate_fit.py and stage_cause.py. The session's
# layer RC is left tagged afterwards.
proc write_tagged_probe {block output} {
    set tech [ord::get_db_tech]

    # The estimate gives each wire segment one resistor on one layer, each via
    # one resistor, and lumps a pin's stub with its via. Written once with a
    # resistance per layer 1e8 apart and once with one per cut layer 1e3 apart,
    # every resistor can be split back into length by layer and cuts by layer.
    # Capacitance is 0.1 fF/um times the routing level, to check the split.
    set layers {}
    set cuts {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} { lappend layers [$layer getName] }
        if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] in {1 2 3 4 5 6 7}} {
            lappend cuts [$layer getName]
        }
    }
    set idle 1e-34

    # Flow values in kohm/um, fF/um and kohm a cut, then the tags
    set scene [sta::cmd_scene]
    set handle [open $output/tags.tsv w]
    puts $handle "# kind\tname\tlevel\tflow_resistance\tflow_capacitance\ttag_resistance\ttag_capacitance"
    foreach layer $layers {
        set level [[$tech findLayer $layer] getRoutingLevel]
        set resistance [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-9}]
        set capacitance [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e9}]
        set tag($layer) [expr {1e-26 * pow(1e8, $level - 1)}]
        set cap($layer) [expr {0.1 * $level}]
        puts $handle "layer\t$layer\t$level\t$resistance\t$capacitance\t$tag($layer)\t$cap($layer)"
    }
    foreach via $cuts {
        set level [[[$tech findLayer $via] getLowerLayer] getRoutingLevel]
        set resistance [expr {[est::layer_resistance [$tech findLayer $via] $scene] * 1e-3}]
        set tag($via) [expr {1e-9 * pow(1e3, $level - 1)}]
        puts $handle "via\t$via\t$level\t$resistance\t0\t$tag($via)\t0"
    }
    close $handle

    foreach kind {wires vias} {
        foreach layer $layers {
            set_layer_rc -layer $layer -resistance [expr {$kind eq "wires" ? $tag($layer) : $idle}] \
                -capacitance $cap($layer)
        }
        foreach via $cuts {
            set_layer_rc -via $via -resistance [expr {$kind eq "vias" ? $tag($via) : $idle}]
        }
        estimate_parasitics -global_routing -spef_file $output/$kind.spef
    }

    # ------------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------------

    # Pin capacitance from the slow Liberty, and the nets' kinds
    set handle [open $output/pins.tsv w]
    puts $handle "# net\tkind\tpin\tdirection\tcapacitance_ff\tmaster"
    set port_cap [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isFiller]} continue
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $port_cap $master/$pin]} {
                set port [get_lib_pins -quiet */$master/$pin]
                dict set port_cap $master/$pin [expr {[llength $port] ? [get_property [lindex $port 0] capacitance] : 0.0}]
            }
            set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
            puts $handle "$name\t$kind\t[$inst getName]:$pin\t$direction\t[dict get $port_cap $master/$pin]\t$master"
        }
        foreach bterm [$net getBTerms] {
            set direction [expr {[$bterm getIoType] eq "INPUT" ? "O" : "I"}]
            puts $handle "$name\t$kind\t[$bterm getName]\t$direction\t0.0\tport"
        }
    }
    close $handle

    set handle [open $output/liberty.txt w]
    puts $handle [join [concat $::platform(liberty,SS) $::platform(macro_lib)] \n]
    close $handle
}
