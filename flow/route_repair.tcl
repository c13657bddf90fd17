# ==============================================================================
# route_repair.tcl : routed nets ripped up and routed again, by list
# ==============================================================================

# The sign-off command's routing check can find a marker that the router's
# own check at the end of detailed route did not report (release 1.5, run
# X17: one Corner_Spacing marker on M3 of the 12-lane block). The nets that
# such a marker names are listed, one a line, in flow/repair_nets_LEVEL.txt;
# this script destroys their wires and lets the router route them again
# among the wires that stay, then requires the router to report no marker.
# With no list the routed database passes unchanged.

source flow/common.tcl

set output $::build/route
read_db $output/5_2_route.odb
set block [ord::get_db_block]

set names {}
if {[info exists ::env(REPAIR_NETS)] && $::env(REPAIR_NETS) ne ""} {
    set handle [open $::env(REPAIR_NETS) r]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend names $line
    }
    close $handle
}

if {[llength $names]} {
    foreach name $names {
        # A line may name a pin (instance/pin) instead: its net is taken.
        # The router stopped with DRT-1231 (no access point) on pins of nets
        # next to the ones routed again, and it needs those nets free too.
        if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "route_repair: no instance $inst_name" }
            set net [[$inst findITerm $pin_name] getNet]
        } else {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} { error "route_repair: no net $name" }
        if {[$net getWire] eq "NULL"} { error "route_repair: net $name has no wire" }
        odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal [join $::platform(signal_layers) -] \
                       -clock  [join $::platform(clock_layers) -]
    detailed_route -output_drc $output/repair_drc.rpt \
                   -droute_end_iter 64 -or_seed 42 -verbose 1
    set handle [open $output/repair_drc.rpt r]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
    puts "route_repair: [llength $names] nets routed again, $markers markers left"
    if {$markers > 0} { error "route_repair: $markers markers left" }
} else {
    puts "route_repair: no net listed, the routed database passes unchanged"
}
write_db $output/5_2_repair.odb
