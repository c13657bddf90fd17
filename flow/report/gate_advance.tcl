# ==============================================================================
# gate_advance.tcl : how far ahead of its registers each clock gate is clocked
# ==============================================================================
#
# Reads a database with clock trees (STAGE_ODB) at the slow corner alone, with
# propagated clocks and the port budgets read again on its trees, and
# writes to REPORT one row a clock gate: its clock, the registers behind it,
# the late arrival at its clock pin, the mean late arrival of its clock's
# registers (near which the port budgets count) and the difference, the
# gate's advance, next to the advance that placement gave it from the
# settings; then each clock's worst setup slack on the gates' enables and on
# every other endpoint.

source flow/common.tcl
source flow/hold.tcl

foreach path $::platform(liberty,SS) { read_liberty $path }
read_liberty $::platform(macro_lib)
read_db $::env(STAGE_ODB)
setup_parasitics
set_wire_rc -clock -resistance [lindex $::cts(clock_rc) 0] -capacitance [lindex $::cts(clock_rc) 1]
set ::clock_tree_built 1
read_budgets func {estimate_parasitics -placement}

set block [ord::get_db_block]

# Registers reached from a gate's output through clock buffers alone
proc gated_registers {net} {
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} { incr count; continue }
            set name [$master getName]
            if {[string match BUF* $name]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr count
            }
        }
    }
    return $count
}

set mean [dict create]
foreach clock {core_clk in_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::platform(macro)} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "gate_advance: no register on $clock" }
    dict set mean $clock [expr {$sum / $count}]
}

set rows {}
foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set name [$inst getName]
    set pin [get_pins [plain $name]/CLK]
    set clocks [lmap c [get_property $pin clocks] { get_name $c }]
    if {[llength $clocks] != 1} { error "gate_advance: $name is clocked by [llength $clocks] clocks" }
    set clock [lindex $clocks 0]
    set out [[$inst findITerm GCLK] getNet]
    set sinks [expr {$out eq "NULL" ? 0 : [gated_registers $out]}]
    set arrival [get_property $pin arrival_max_rise]
    lappend rows [list $clock $sinks $arrival [dict get $mean $clock] [plain $name]]
}
if {![llength $rows]} { error "gate_advance: no clock gate found" }

set report [open $::env(REPORT) w]
puts $report [format "# %s, SS, propagated clocks, placement estimate" [file tail $::env(STAGE_ODB)]]
puts $report [format "%-9s %6s %10s %8s %10s %8s  %s" clock sinks arrival_ps mean_ps advance_ps place_ps gate]
foreach row [lsort -index 1 -integer [lsort -index 0 $rows]] {
    lassign $row clock sinks arrival clock_mean name
    set placed [gate_advance $name]
    puts $report [format "%-9s %6d %10.1f %8.1f %10.1f %8s  %s" $clock $sinks $arrival $clock_mean \
        [expr {$clock_mean - $arrival}] [expr {$placed eq "" ? "none" : $placed}] $name]
}

# Worst setup slack by clock, on the gates' enables and on the other endpoints
puts $report ""
report_enable_slack $report
close $report
puts "gate_advance: [llength $rows] clock gates in $::env(REPORT)"
