# ==============================================================================
# synth_timing.tcl : worst setup paths of the synthesized netlist at SS
# ==============================================================================

source flow/common.tcl

set output $::build/report
file mkdir $output

read_libraries
read_physical
read_verilog $::build/synth/$::design.v
link_design $::design
read_constraints func

# No wires yet and ideal clocks: the paths show logic depth alone.
report_checks -path_delay max -group_path_count 1 -format full -fields {fanout} -digits 1 \
    -path_group core_clk > $output/synth_timing_paths.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 1000 -endpoint_path_count 1 -format end \
    > $output/synth_timing_ends.rpt
foreach clock {core_clk in_clk} {
    set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
    puts [format "synth_timing: %s worst setup slack %.1f ps at %s" $clock \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
