# ==============================================================================
# clock_estimate.tcl : clock pin arrival, global-route estimate and extraction
# ==============================================================================
# MODE=extracted times the final database on its SS extraction, MODE=estimate
# on the global-route estimate of its netlist, as correlation.tcl makes it.
# Each writes the late arrival at the clock pin of every register of the
# units named in UNITS (default: the track and address units), with the
# clock buffer that drives it, for make clock_estimate to join by branch.

source flow/common.tcl
source flow/report/reroute.tcl

set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "extracted"}]
set units  [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : "u_track u_address"}]
set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set final $::build/final/$::design

read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set block [ord::get_db_block]
switch -- $mode {
    extracted { read_spef ${final}_SS.spef }
    estimate  {
        report_route $block $output/clock_estimate_congestion.rpt
        estimate_parasitics -global_routing
    }
    default { error "clock_estimate: MODE must be extracted or estimate, not $mode" }
}
set_propagated_clock [all_clocks]

set handle [open $output/clock_estimate_$mode.tsv w]
set count 0
foreach pin [get_pins */CLK] {
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {$unit ni $units} continue
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} { set driver [get_full_name $other] }
    }
    puts $handle [format "%s\t%s\t%.2f" $name $driver [get_property $pin arrival_max_rise]]
    incr count
}
close $handle
if {!$count} { error "clock_estimate: no register clock pin in $units" }
puts "clock_estimate: $mode, $count clock pins written to $output/clock_estimate_$mode.tsv"
