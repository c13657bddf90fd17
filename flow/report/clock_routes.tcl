# ==============================================================================
# clock_routes.tcl : clock nets, routed wire against the estimate's route
# ==============================================================================

source flow/common.tcl
source flow/report/wire_usage.tcl
source flow/report/reroute.tcl

set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set final $::build/final/$::design

read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc driver_and_loads {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { set driver $name } elseif {[$iterm isInputSignal]} { lappend loads $name }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
    }
    return [list $driver $loads]
}

proc usage_text {usage names} {
    set fields {}
    foreach name $names {
        lappend fields [format %.2f [expr {[dict exists $usage $name] ? [dict get $usage $name] : 0}]]
    }
    return [join $fields \t]
}

proc guide_usage {net} {
    set usage [dict create]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {$layer ne [$guide getViaLayer]} {
            set low [expr {min([$layer getRoutingLevel], [[$guide getViaLayer] getRoutingLevel])}]
            dict incr usage V$low
            continue
        }
        set box [$guide getBox]
        set length [expr {abs([$box dx] - [$box dy]) / double($dbu)}]
        set sum [expr {[dict exists $usage [$layer getName]] ? [dict get $usage [$layer getName]] : 0.0}]
        dict set usage [$layer getName] [expr {$sum + $length}]
    }
    return $usage
}

# ------------------------------------------------------------------------------
# Clock nets and their routed wire
# ------------------------------------------------------------------------------

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
if {![llength $clock_nets]} { error "clock_routes: no clock net in $final.odb" }
set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}

set routed [dict create]
set staged [dict create]
foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "clock_routes: [$net getName] has no routed wire" }
    dict set routed [$net getName] [wire_usage $wire]
    dict set staged [$net getName] [guide_usage $net]
}

proc arrivals {nets} {
    set result [dict create]
    foreach net $nets {
        lassign [driver_and_loads $net] driver loads
        if {$driver eq "" || ![llength $loads]} continue
        set start [expr {[string first / $driver] < 0 ? 0.0 : [get_property [get_pins $driver] arrival_max_rise]}]
        set latest -1e9
        foreach load $loads {
            set latest [expr {max($latest, [get_property [get_pins $load] arrival_max_rise])}]
        }
        set input $start
        if {[string first / $driver] >= 0} {
            set inst [$::block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                }
            }
        }
        dict set result [$net getName] [list $driver [llength $loads] $start $latest $input]
    }
    return $result
}

read_spef ${final}_SS.spef
set extracted [arrivals $clock_nets]

# ------------------------------------------------------------------------------
# Estimate of the same netlist
# ------------------------------------------------------------------------------

stage_route $block
estimate_parasitics -global_routing -spef_file $output/clock_routes_stage.spef
set stage_timed [arrivals $clock_nets]

reroute_final $block $output/clock_routes_congestion.rpt
estimate_parasitics -global_routing -spef_file $output/clock_routes_estimate.spef
set estimated [arrivals $clock_nets]

set handle [open $output/clock_routes.tsv w]
puts $handle "# net\tdriver\tmaster\tloads\text_driver_ps\text_wire_ps\test_driver_ps\test_wire_ps\tstage_driver_ps\tstage_wire_ps\text_input_ps\test_input_ps\tstage_input_ps\t[join [lmap l $layers {set _ r_$l}] \t]\t[join [lmap c $cuts {set _ r_$c}] \t]\t[join [lmap l $layers {set _ g_$l}] \t]\t[join [lmap c $cuts {set _ g_$c}] \t]\t[join [lmap l $layers {set _ s_$l}] \t]\t[join [lmap c $cuts {set _ s_$c}] \t]\tndr"
foreach net $clock_nets {
    set name [$net getName]
    if {![dict exists $extracted $name]} continue
    lassign [dict get $extracted $name] driver count ext_start ext_end ext_input
    lassign [dict get $estimated $name] - - est_start est_end est_input
    lassign [dict get $stage_timed $name] - - stage_start stage_end stage_input
    set master port
    if {[string first / $driver] >= 0} {
        set master [[[$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]] getMaster] getName]
    }
    set rule [$net getNonDefaultRule]
    set ndr [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    puts $handle [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $name $driver $master $count \
        $ext_start [expr {$ext_end - $ext_start}] $est_start [expr {$est_end - $est_start}] \
        $stage_start [expr {$stage_end - $stage_start}] $ext_input $est_input $stage_input \
        [usage_text [dict get $routed $name] $layers] [usage_text [dict get $routed $name] $cuts] \
        [usage_text [guide_usage $net] $layers] [usage_text [guide_usage $net] $cuts] \
        [usage_text [dict get $staged $name] $layers] [usage_text [dict get $staged $name] $cuts] $ndr]
}
close $handle
puts "clock_routes: [llength $clock_nets] clock nets written to $output/clock_routes.tsv"
