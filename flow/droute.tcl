# ==============================================================================
# droute.tcl : detailed route on the global-route guides
# ==============================================================================

source flow/common.tcl

set output $::build/route
read_db $output/5_1_groute.odb

# The router starts only from a global route without overflow. The global
# router writes a congestion report only where overflow is left.
if {![grt::have_routes]} { error "droute: the database holds no global route" }
foreach report [glob -nocomplain $output/congestion*.rpt] {
    if {[file size $report] > 0} { error "droute: global route left overflow, see $report" }
}
set_routing_layers -signal [join $::platform(signal_layers) -] \
                   -clock  [join $::platform(clock_layers) -]
detailed_route -output_drc $output/droute_drc.rpt \
               -droute_end_iter 64 -or_seed 42 -verbose 1

check_antennas -report_file $output/antennas_droute.rpt

set handle [open $output/droute_drc.rpt r]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "droute: $markers markers left"
if {$markers > 0} {
    write_db $output/5_2_route_failed.odb
    error "droute: $markers markers left"
}

write_db $output/5_2_route.odb
