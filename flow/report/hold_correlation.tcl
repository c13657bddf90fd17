# ==============================================================================
# hold_correlation.tcl : global-route against extracted hold slack
# ==============================================================================

source flow/common.tcl
source flow/report/reroute.tcl

set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set final  $::build/final/$::design
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set endpoints 1000
set window    20.0

# Hold is compared as global route repairs it: with scan_en free, so that
# shift paths count too.
foreach lib [concat $::platform(liberty,$corner) $::platform(macro_lib)] { read_liberty $lib }
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
setup_parasitics
if {[info exists ::env(RC_FILE)]} { estimate_rc $::env(RC_FILE) }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The worst endpoints over every path group
proc hold_slacks {count args} {
    set rows {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -group_path_count $count {*}$args] {
        lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set slacks [dict create]
    foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
        dict set slacks {*}$row
    }
    return $slacks
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    set position [expr {$share * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    set part [expr {$position - $low}]
    return [expr {(1 - $part) * [lindex $sorted $low] + $part * [lindex $sorted $high]}]
}

# ------------------------------------------------------------------------------
# Extracted and estimated hold slack
# ------------------------------------------------------------------------------

read_spef ${final}_$corner.spef
set extracted [hold_slacks $endpoints]
if {[dict size $extracted] < $endpoints} { error "hold_correlation: only [dict size $extracted] hold endpoints" }

report_route $block $output/hold_correlation_congestion.rpt
estimate_parasitics -global_routing
set targets {}
foreach endpoint [dict keys $extracted] {
    lappend targets [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
}
set estimated [hold_slacks [llength $targets] -to $targets]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set differences {}
set within 0
set report [open $output/hold_correlation_$corner.rpt w]
puts $report [format "%-60s %10s %10s %8s" endpoint extracted groute delta]
dict for {endpoint slack} $extracted {
    if {![dict exists $estimated $endpoint]} {
        puts $report [format "%-60s %10.1f %10s %8s" $endpoint $slack n/a n/a]
        continue
    }
    set delta [expr {[dict get $estimated $endpoint] - $slack}]
    lappend differences $delta
    if {abs($delta) <= $window} { incr within }
    puts $report [format "%-60s %10.1f %10.1f %8.1f" $endpoint $slack [dict get $estimated $endpoint] $delta]
}
close $report

# A positive difference is an optimistic estimate. An endpoint without an
# estimated path counts as a miss.
set count [llength $differences]
if {$count < $endpoints} { puts "hold_correlation: [expr {$endpoints - $count}] endpoints without an estimate" }
set sum 0.0
foreach value $differences { set sum [expr {$sum + $value}] }
set average [expr {$sum / $count}]
set square 0.0
foreach value $differences { set square [expr {$square + ($value - $average) ** 2}] }
puts [format "hold_correlation: %s, %d of %d endpoints within %.0f ps, mean %.1f ps, std %.1f ps, 95th percentile %.1f ps, largest %.1f ps%s" \
    $corner $within $endpoints $window $average [expr {sqrt($square / max(1, $count - 1))}] \
    [percentile $differences 0.95] [percentile $differences 1.0] [expr {[info exists ::env(RC_FILE)] ? ", estimate RC over $::env(RC_FILE)" : ""}]]
