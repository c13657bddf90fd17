# ==============================================================================
# estimate_fit.tcl : layer capacitance fitted to the global-route estimate
# ==============================================================================

source flow/common.tcl
source flow/report/reroute.tcl

set output $::build/report
file mkdir $output
set final $::build/final/$::design

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# rc_fit.tcl fits each layer to the routed wire. The estimate instead sees
# gcell-centre routes and a stub from each pin to its gcell centre, so here
# each layer's capacitance is fitted to the lengths that the estimate itself
# gives. Each net's error is weighted by 1 / (extracted wire C + pin_load),
# since a stage's delay error follows its share of the stage's whole load.
set layers   {M2 M3 M4 M5 M6 M7}
set pin_load [expr {[info exists ::env(PIN_LOAD_FF)] ? $::env(PIN_LOAD_FF) : 1.0}]

read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Wire capacitance of each net in a SPEF file, in fF
proc spef_totals {path} {
    set names [dict create]
    set totals [dict create]
    set scale ""
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name value]} {
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            dict set totals [string map {\\ {}} $name] [expr {$value * $scale}]
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set factor [dict get {FF 1.0 PF 1000.0 NF 1e6} [string toupper $unit]]
            set scale [expr {$value * $factor}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name] && ![dict size $totals]} {
            dict set names $key $name
        }
    }
    close $handle
    if {$scale eq ""} { error "estimate_fit: no C_UNIT in $path" }
    if {![dict size $totals]} { error "estimate_fit: no D_NET in $path" }
    return $totals
}

# Solves the normal equations a x = b by elimination with pivoting
proc solve {a b} {
    set size [llength $b]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $a $row $column]) > abs([lindex $a $pivot $column])} { set pivot $row }
        }
        if {abs([lindex $a $pivot $column]) < 1e-12} { error "estimate_fit: singular fit at column $column" }
        set swap [lindex $a $column]
        lset a $column [lindex $a $pivot]
        lset a $pivot $swap
        set swap [lindex $b $column]
        lset b $column [lindex $b $pivot]
        lset b $pivot $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set ratio [expr {[lindex $a $row $column] / [lindex $a $column $column]}]
            for {set k $column} {$k < $size} {incr k} {
                lset a $row $k [expr {[lindex $a $row $k] - $ratio * [lindex $a $column $k]}]
            }
            lset b $row [expr {[lindex $b $row] - $ratio * [lindex $b $column]}]
        }
    }
    set x {}
    for {set row 0} {$row < $size} {incr row} {
        lappend x [expr {[lindex $b $row] / [lindex $a $row $row]}]
    }
    return $x
}

# ------------------------------------------------------------------------------
# Extracted wire and estimated lengths
# ------------------------------------------------------------------------------

set extracted [spef_totals ${final}_SS.spef]

# With 1 fF/um on one layer and nothing on the others, each net's estimated
# capacitance is its estimated length on that layer.
reroute_final $block $output/estimate_fit_congestion.rpt
set all_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend all_layers [$layer getName] }
}
foreach probe $layers {
    foreach layer $all_layers {
        set_layer_rc -layer $layer -capacitance [expr {$layer eq $probe ? 1.0 : 1e-10}]
    }
    set spef $output/estimate_fit_$probe.spef
    estimate_parasitics -global_routing -spef_file $spef
    set length($probe) [spef_totals $spef]
    file delete $spef
}

# ------------------------------------------------------------------------------
# Weighted fit
# ------------------------------------------------------------------------------

set size [llength $layers]
set normal [lrepeat $size [lrepeat $size 0.0]]
set right  [lrepeat $size 0.0]
set nets {}
dict for {name wire} $extracted {
    if {![dict exists $length([lindex $layers 0]) $name]} continue
    set row {}
    foreach layer $layers { lappend row [dict get $length($layer) $name] }
    lappend nets [list $name $wire $row]
    set weight [expr {1.0 / (($wire + $pin_load) * ($wire + $pin_load))}]
    for {set i 0} {$i < $size} {incr i} {
        lset right $i [expr {[lindex $right $i] + $weight * [lindex $row $i] * $wire}]
        for {set j 0} {$j < $size} {incr j} {
            lset normal $i $j [expr {[lindex $normal $i $j] + $weight * [lindex $row $i] * [lindex $row $j]}]
        }
    }
}
if {[llength $nets] < 0.9 * [dict size $extracted]} {
    error "estimate_fit: [llength $nets] of [dict size $extracted] extracted nets have an estimate"
}
set fit [solve $normal $right]

# The flow's own values, for the comparison
set present [dict create]
setup_parasitics
foreach layer $layers {
    dict set present $layer [est::layer_capacitance [[[ord::get_db] getTech] findLayer $layer] [sta::cmd_scene]]
}

# ------------------------------------------------------------------------------
# Report and RC file
# ------------------------------------------------------------------------------

set report [open $output/estimate_fit.rpt w]
puts $report "Layer capacitance fitted to the global-route estimate of $final.odb against"
puts $report "${final}_SS.spef, [llength $nets] nets, weight 1 / (extracted wire C + $pin_load fF)^2."
puts $report "C in fF/um; present is the value of flow/rc_fit.tcl.\n"
puts $report [format "%-6s %12s %12s %14s" layer present fit estimated_um]
foreach layer $layers value $fit {
    set total 0.0
    foreach net $nets { set total [expr {$total + [lindex $net 2 [lsearch $layers $layer]]}] }
    puts $report [format "%-6s %12.4e %12.4e %14.0f" $layer [expr {[dict get $present $layer] * 1e9}] $value $total]
}
puts $report "\nEstimated against extracted wire C by estimated length, sums over the nets\n"
puts $report [format "%-12s %8s %12s %12s %12s" length_um nets extracted_fF present_fF fit_fF]
foreach {low high} {0 2 2 5 5 10 10 30 30 100 100 1e9} {
    set count 0
    set sums {0.0 0.0 0.0}
    foreach net $nets {
        lassign $net name wire row
        set span [tcl::mathop::+ {*}$row]
        if {$span < $low || $span >= $high} continue
        incr count
        set with_present 0.0
        set with_fit 0.0
        foreach layer $layers amount $row value $fit {
            set with_present [expr {$with_present + $amount * [dict get $present $layer] * 1e9}]
            set with_fit [expr {$with_fit + $amount * $value}]
        }
        set sums [list [expr {[lindex $sums 0] + $wire}] [expr {[lindex $sums 1] + $with_present}] \
            [expr {[lindex $sums 2] + $with_fit}]]
    }
    puts $report [format "%-12s %8d %12.1f %12.1f %12.1f" "$low-$high" $count {*}$sums]
}
close $report

set handle [open flow/rc_fit.tcl r]
set lines [split [read $handle] \n]
close $handle
set out [open $output/estimate_fit.tcl w]
puts $out "# Generated by flow/report/estimate_fit.tcl from $final.odb; do not edit."
puts $out "# Layer capacitance fitted to the global-route estimate, resistance as the flow sets it."
foreach layer $layers value $fit {
    set resistance [expr {[est::layer_resistance [[[ord::get_db] getTech] findLayer $layer] [sta::cmd_scene]] * 1e-9}]
    puts $out [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $layer $resistance $value]
}
close $out
puts "estimate_fit: [llength $nets] nets, C fit [join [lmap layer $layers value $fit {format "%s %.4f" $layer $value}] {, }] fF/um"
