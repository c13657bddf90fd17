# ==============================================================================
# place.tcl : timing repair and detailed placement
# ==============================================================================

source flow/common.tcl

set output $::build/place
load_checkpoint $output/3_gplace.odb
set block [ord::get_db_block]

# Ideal clocks leave out the skew that the tree adds between launch and
# capture. The clock gates' advance is given below as their latency, the
# rest of each clock's loss from placement to the tree in the earlier runs
# is added to its setup uncertainty here, and the stage margin covers the
# spread around both.
foreach clock {core_clk in_clk} {
    set_clock_uncertainty -setup [expr {$::setup_uncertainty($clock) + $::place(tree_skew,$clock)}] \
        [get_clocks $clock]
}

# The tree puts each clock gate at the head of its branch, so that the gate
# is clocked ahead of the registers by its own delay and that of the
# buffers below it, while an ideal clock reaches both at once. On the
# clocks that the settings name, each gate's clock pin takes its advance
# from the settings as a negative latency, and its output pin a latency of
# zero, so that only the check on the gate's enable moves.
set gates 0
foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set name [plain [$inst getName]]
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "place: $name is clocked by [llength $clocks] clocks" }
    if {[lindex $clocks 0] ni $::place(advance_clocks)} continue
    set advance [gate_advance $name]
    if {$advance eq ""} { error "place: no advance in the settings matches clock gate $name" }
    set_clock_latency [expr {-$advance}] [get_pins $name/CLK]
    set_clock_latency 0 [get_pins $name/GCLK]
    incr gates
}
puts "place: $gates clock gates clocked ahead of their registers"

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------

# The single tie cell of each kind from synthesis is split into one near
# each group of loads.
repair_tie_fanout -separation 1 [lindex $::platform(tie_low) 0]/[lindex $::platform(tie_low) 1]
repair_tie_fanout -separation 1 [lindex $::platform(tie_high) 0]/[lindex $::platform(tie_high) 1]

# Every port that switches meets a buffer of its own, the reset pins too.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::place(setup_margin) -sequence "unbuffer,sizeup,swap,buffer,clone,split" -skip_pin_swap
detailed_placement
optimize_mirroring
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_slack $output/3_place_slack.rpt
foreach clock {core_clk in_clk} {
    report_checks -path_group $clock -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 -group_path_count 5 > $output/3_place_$clock.rpt
}
report_checks -path_delay max -group_path_count 20 -format end > $output/3_place_ends.rpt
set handle [open $output/3_place_enables.rpt w]
report_enable_slack $handle
close $handle
report_design_area
sta::redirect_file_begin $output/3_place_cells.rpt
report_cell_usage
sta::redirect_file_end

# Density per region: west strip, strips north and south of the bank block,
# bank channels and the east part, each as cell area over free site area.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![llength $bank_box]} {
        set bank_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $bank_box x0 y0 x1 y1
    set bank_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $bank_box bx0 by0 bx1 by1
set regions [dict create \
    core    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    west    [list [$core xMin] $by0 $bx0 $by1] \
    north   [list [$core xMin] $by1 $bx1 [$core yMax]] \
    south   [list [$core xMin] [$core yMin] $bx1 $by0] \
    channels [list $bx0 $by0 $bx1 $by1] \
    east    [list $bx1 [$core yMin] [$core xMax] [$core yMax]]]

proc overlap {a0 a1 b0 b1} { return [expr {max(0, min($a1, $b1) - max($a0, $b0))}] }

set report [open $output/3_place_density.rpt w]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set sites 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set sites [expr {$sites + double([overlap $x0 $x1 [$rbox xMin] [$rbox xMax]]) * [overlap $y0 $y1 [$rbox yMin] [$rbox yMax]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        set cells [expr {$cells + double([overlap $x0 $x1 [$ibox xMin] [$ibox xMax]]) * [overlap $y0 $y1 [$ibox yMin] [$ibox yMax]]}]
    }
    set line [format "density %-9s %7.1f x %6.1f um  cells %8.0f um2  rows %8.0f um2  %5.1f %%" $name \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [expr {$cells / $dbu / $dbu}] [expr {$sites / $dbu / $dbu}] \
        [expr {$sites > 0 ? 100.0 * $cells / $sites : 0}]]
    puts $line
    puts $report $line
}
close $report

# Every level reports its lanes' places and shapes.
source flow/lanes.tcl
report_lanes $block $output/3_place_lanes.rpt

# ------------------------------------------------------------------------------
# Checks and checkpoint
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_error "check_placement: $message"
} else {
    puts "CHECK: check_placement clean"
}
check_unconstrained
check_macros
check_supplies
foreach clock {core_clk in_clk} {
    set limit [expr {$clock eq "core_clk" ? $::place(max_wns_core) : $::place(max_wns_in)}]
    if {$::slack($clock) < $limit} {
        puts "WARNING: $clock WNS $::slack($clock) ps misses the placement target of $limit ps"
    }
}

write_db $output/3_place.odb
write_verilog $output/3_place.v
write_sdc $output/3_place.sdc
finish_stage place
