# ==============================================================================
# views.tcl : Liberty view per corner and LEF abstract
# ==============================================================================

source flow/common.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the next level.
set corner $::env(CORNER)
foreach path $::platform(liberty,$corner) { read_liberty $path }
read_liberty $::platform(macro_lib)
set final $::build/final/$::design
read_db $final.odb

# write_timing_model counts an input's driving cell into every arc, and no
# command removes one, so the constraints are read with set_driving_cell
# skipped.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
read_spef ${final}_$corner.spef
set_propagated_clock [all_clocks]

# The model must not hold the clock's source latency either.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${::design}_$corner -cell_name $::design ${final}_$corner.lib

# The abstract is the same at every corner and is written with the typical view.
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $final.lef
}
