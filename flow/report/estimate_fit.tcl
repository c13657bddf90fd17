# ==============================================================================
# estimate_fit.tcl : global-route estimate geometry for the RC fit
# ==============================================================================

source flow/common.tcl
source flow/report/reroute.tcl
source flow/report/tagged_probe.tcl

set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report/estimate_fit"}]
file mkdir $output
set final $::build/final/$::design

read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Global route of the final netlist
# ------------------------------------------------------------------------------

reroute_final $block $output/congestion.rpt

# ------------------------------------------------------------------------------
# Tagged estimates
# ------------------------------------------------------------------------------

write_tagged_probe $block $output
puts "estimate_fit: tagged estimates and pins written to $output"
