# ==============================================================================
# groute.tcl : global route, repair at global-route parasitics
# ==============================================================================

source flow/common.tcl
source flow/hold.tcl

set output $::build/route
file mkdir $output
file delete {*}[glob -nocomplain $output/congestion*.rpt]

# Setup at the slow corner, hold at both
define_corners slow fast
foreach lib [concat $::platform(liberty,SS) $::platform(macro_lib)] { read_liberty -corner slow $lib }
foreach lib [concat $::platform(liberty,FF) $::platform(macro_lib)] { read_liberty -corner fast $lib }
read_db $::build/cts/4_cts.odb
set ::clock_tree_built 1
setup_parasitics
set_propagated_clock [all_clocks]
read_budgets func {estimate_parasitics -placement}

# The stage routes with the settings' options alone.
if {[info exists ::env(ROUTER_OPTIONS)]} { error "groute: ROUTER_OPTIONS screens a finished netlist, the stage routes with the settings" }

# scan_en is left free in the flow, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The hold margin covers the estimate's hold optimism against extraction,
# the largest among the endpoints left at the hold target: 4.9 ps on F14
# and 8.8 ps on F13's netlist (specification, stage margins).
set setup_margin $::groute(setup_margin)
set hold_margin  10

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Global route stops with an error while any overflow is left, so a finished
# stage has none.
route_globally $output/congestion.rpt

# The port budgets' reference pins are picked again on the routed estimate.
read_budgets func {estimate_parasitics -global_routing}
unset_case_analysis [get_ports scan_en]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair at global-route parasitics
# ------------------------------------------------------------------------------


# Slews are repaired with a fifth in hand, since the routed wires of a flop
# output reached 0.343 ns against the 0.32 ns limit in the first full pass.
repair_design -slew_margin 20 -cap_margin 20

# Each global_route call sets the router's options afresh, so the
# incremental calls repeat them.
set_placement_padding -global -left 1 -right 1
global_route -start_incremental {*}$::groute(options)
detailed_placement
global_route -end_incremental {*}$::groute(options) -congestion_report_file $output/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin

global_route -start_incremental {*}$::groute(options)
detailed_placement
global_route -end_incremental {*}$::groute(options) -congestion_report_file $output/congestion_timing.rpt

# Legalizing the hold buffers and routing them again can take a path back
# below the hold margin (scan_in[13] by 11 ps in trial T2), so hold is
# repaired once more on the legal placement.
estimate_parasitics -global_routing
repair_hold $hold_margin

global_route -start_incremental {*}$::groute(options)
detailed_placement
global_route -end_incremental {*}$::groute(options) -congestion_report_file $output/congestion_hold.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit has no diode cell,
# so there is nothing to repair. The check still runs and must stay empty.
check_antennas -report_file $output/antennas_groute.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_slack $output/5_1_groute_slack.rpt
set handle [open $output/5_1_groute_slack.rpt a]
puts $handle "setup_margin $setup_margin ps"
close $handle

write_db $output/5_1_groute.odb
