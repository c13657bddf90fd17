# ==============================================================================
# correlation.tcl : global-route against extracted setup slack
# ==============================================================================

source flow/common.tcl

set output $::build/report
file mkdir $output
set final $::build/final/$::design

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set endpoints 1000
set window    20.0
set required  0.95

# The routed netlist is the global-route netlist (detailed route and fill
# change no logic), so the global-route checkpoint carries both the guides
# and every net that the SPEF names.
read_libraries
read_db $::build/route/5_1_groute.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extracted slack, worst endpoints
# ------------------------------------------------------------------------------

read_spef ${final}_SS.spef
report_clock_slack $output/final_slack_SS.rpt

set paths [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count $endpoints -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst {}
foreach path $paths {
    lappend worst [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$endpoints - 1}]]

# ------------------------------------------------------------------------------
# Global-route slack on the same endpoints
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

proc endpoint_slack {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports $name] }
    return [get_property $pin slack_max]
}

set within 0
set report [open $output/correlation.rpt w]
puts $report [format "%-60s %10s %10s %8s" endpoint extracted groute delta]
foreach item $worst {
    lassign $item name extracted
    set estimate [endpoint_slack $name]
    set delta [expr {$estimate - $extracted}]
    if {abs($delta) <= $window} { incr within }
    puts $report [format "%-60s %10.1f %10.1f %8.1f" $name $extracted $estimate $delta]
}
close $report

set count [llength $worst]
set share [expr {$count ? double($within) / $count : 0.0}]
puts [format "correlation: %d of %d endpoints within %.0f ps (%.1f %%), %.0f %% required" \
    $within $count $window [expr {100.0 * $share}] [expr {100.0 * $required}]]
if {$count < $endpoints || $share < $required} { exit 1 }
