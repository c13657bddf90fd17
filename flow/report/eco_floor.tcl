# ==============================================================================
# eco_floor.tcl : setup slack per endpoint as the ECO stage reads it
# ==============================================================================
# The ECO stage times the routed database on the parasitics that
# flow/extract.tcl wrote for it, and swaps a cell only where setup stays above
# its floor. The floor has to cover what the ECO's reading loses to the final
# database's reading, which is the extraction that sign-off times. STAGE=eco
# reads the ECO's output with the ECO's parasitics; STAGE=final reads the
# final database with its SS extraction. Each writes the setup slack at SS of
# the worst endpoints, one per line, for make eco_floor to compare.

source flow/common.tcl

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
file mkdir $output
set endpoints 1000

switch -- $stage {
    eco   { lassign [list $::build/route/5_3_eco.odb $::build/route/5_2_route.spef] database parasitics }
    final { lassign [list $::build/final/$::design.odb $::build/final/${::design}_SS.spef] database parasitics }
    default { error "eco_floor: STAGE must be eco or final, not $stage" }
}
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "eco_floor: $file is missing" }
}

read_libraries
read_db $database
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_propagated_clock [all_clocks]
read_spef $parasitics

set handle [open $output/eco_floor_$stage.tsv w]
set count 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $endpoints \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $handle [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $handle
if {$count < $endpoints} { error "eco_floor: only $count endpoints timed" }
puts "eco_floor: $stage, $count endpoints written to $output/eco_floor_$stage.tsv"
