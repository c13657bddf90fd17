# ==============================================================================
# clock_skew.tcl : clock skew and insertion delay per clock
# ==============================================================================

source flow/common.tcl

# One corner a session, so that no other corner's latency leaks in
set corner $::env(CORNER)
foreach path $::platform(liberty,$corner) { read_liberty $path }
read_liberty $::platform(macro_lib)
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    setup_parasitics
    set_wire_rc -clock -resistance [lindex $::cts(clock_rc) 0] -capacitance [lindex $::cts(clock_rc) 1]
    estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report [format "# %s corner %s" [file tail $::env(STAGE_ODB)] $corner]
puts $report [format "%-10s %-9s %6s %9s %9s %9s %9s %9s" \
    clock sinks count min_ps mean_ps max_ps skew_ps early_ps]

# Late arrival gives insertion and skew, early arrival the hold side.
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::platform(macro)} {
            lappend registers $pin
        }
    }
    set banks {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::platform(macro)"] -filter "name =~ *clk"] {
        if {$name in [lmap item [get_property $pin clocks] { get_name $item }]} { lappend banks $pin }
    }
    # Registers on the clock's port paths: those that capture from an input
    # or launch to an output timed by this clock (scan and reset ports left
    # out, as in the functional mode). Their spread is the port skew.
    set ports {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set port_name [get_full_name $port]
        if {![string match scan_* $port_name] && ![string match *_rst_n $port_name]} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
    }
    set ends {}
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        lappend ends [get_property $path startpoint]
    }
    set register_pins [dict create]
    foreach pin $registers { dict set register_pins [get_full_name $pin] $pin }
    foreach end $ends {
        if {[get_property $end is_port]} continue
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
        if {[llength $clock_pin] && [dict exists $register_pins [get_full_name $clock_pin]]} {
            dict set ports [get_full_name $clock_pin] $clock_pin
        }
    }
    foreach {kind pins} [list registers $registers banks $banks ports [dict values $ports]] {
        if {[llength $pins] == 0} continue
        set late {}
        set early {}
        foreach pin $pins {
            lappend late  [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        set late [lsort -real $late]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set line [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $kind \
            [llength $pins] [lindex $late 0] $mean [lindex $late end] \
            [expr {[lindex $late end] - [lindex $late 0]}] [lindex [lsort -real $early] 0]]
        puts $report $line
        puts $line
        if {$kind eq "ports"} {
            set deviation [expr {max($mean - [lindex $late 0], [lindex $late end] - $mean)}]
            set line [format "%-10s port registers' largest distance from their mean arrival %.1f ps" $name $deviation]
            puts $report $line
            puts $line
        }
    }
}
close $report
