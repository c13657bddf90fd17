# ==============================================================================
# rc_fit.tcl : per-layer and via RC fitted to extracted parasitics
# ==============================================================================

source flow/common.tcl

set output $::build/report
file mkdir $output
set odb [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : "$::build/final/$::design.odb"}]
read_libraries
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set layers {M1 M2 M3 M4 M5 M6 M7}
set vias   {V1 V2 V3 V4 V5 V6}

# A layer or cut with less than this share of the block's wire or cuts keeps
# the kit's value, since a fit over a few nets is noise.
set least_share 0.01

# ------------------------------------------------------------------------------
# Extraction and routed lengths
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform(kit) rcx_patterns.rules]

# Wire length on each layer and cuts of each via layer, from the routed wire
proc wire_usage {wire} {
    upvar #0 dbu dbu
    set usage [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set last {}
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last]} {
                    set length [expr {(abs([lindex $point 0] - [lindex $last 0]) +
                                       abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                    set sum [expr {[dict exists $usage $layer] ? [dict get $usage $layer] : 0.0}]
                    dict set usage $layer [expr {$sum + $length}]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getRoutingLevel]
                dict incr usage V$bottom
                set layer [[$decoder getLayer] getName]
            }
    }
    return $usage
}

set rows {}
set clock_length 0.0
set clock_res 0.0
set clock_cap 0.0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set usage [wire_usage $wire]
    set cap [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    set res [$net getTotalResistance]
    set length 0.0
    foreach layer $layers {
        if {[dict exists $usage $layer]} { set length [expr {$length + [dict get $usage $layer]}] }
    }
    if {$length <= 0} continue
    if {[$net getSigType] eq "CLOCK"} {
        set clock_length [expr {$clock_length + $length}]
        set clock_res    [expr {$clock_res + $res}]
        set clock_cap    [expr {$clock_cap + $cap}]
    }
    lappend rows [list $usage $cap $res $length]
}
puts "rc_fit: [llength $rows] routed nets"

# ------------------------------------------------------------------------------
# Least squares
# ------------------------------------------------------------------------------

# Solves the normal equations A'A x = A'y by Gauss-Jordan elimination.
proc least_squares {columns rows value_index} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} { set m($i,$j) 0.0 }
    }
    foreach row $rows {
        set usage [lindex $row 0]
        set value [lindex $row $value_index]
        set x {}
        foreach column $columns {
            lappend x [expr {[dict exists $usage $column] ? double([dict get $usage $column]) : 0.0}]
        }
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                set m($i,$j) [expr {$m($i,$j) + $xi * [lindex $x $j]}]
            }
            set m($i,$size) [expr {$m($i,$size) + $xi * $value}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k $i} {$k < $size} {incr k} {
            if {abs($m($k,$i)) > abs($m($pivot,$i))} { set pivot $k }
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $m($i,$j)
            set m($i,$j) $m($pivot,$j)
            set m($pivot,$j) $swap
        }
        if {$m($i,$i) == 0} { error "rc_fit: singular fit for [lindex $columns $i]" }
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} continue
            set factor [expr {$m($k,$i) / $m($i,$i)}]
            for {set j $i} {$j <= $size} {incr j} {
                set m($k,$j) [expr {$m($k,$j) - $factor * $m($i,$j)}]
            }
        }
    }
    set result [dict create]
    for {set i 0} {$i < $size} {incr i} {
        dict set result [lindex $columns $i] [expr {$m($i,$size) / $m($i,$i)}]
    }
    return $result
}

# Layers and cuts with too small a share are left out of the fit.
set totals [dict create]
foreach row $rows {
    dict for {key amount} [lindex $row 0] {
        set sum [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
        dict set totals $key [expr {$sum + $amount}]
    }
}
proc fitted {names} {
    upvar #0 totals totals least_share least_share
    set sum 0.0
    foreach name $names { if {[dict exists $totals $name]} { set sum [expr {$sum + [dict get $totals $name]}] } }
    set kept {}
    foreach name $names {
        if {[dict exists $totals $name] && [dict get $totals $name] >= $least_share * $sum} { lappend kept $name }
    }
    return $kept
}
set cap_columns [fitted $layers]
set res_columns [concat $cap_columns [fitted $vias]]

# Extraction gives fF and ohm, set_layer_rc takes fF/um and kohm/um (per cut
# for vias), as the Liberty units are.
set cap_fit [least_squares $cap_columns $rows 1]
set res_fit [least_squares $res_columns $rows 2]

# ------------------------------------------------------------------------------
# Tcl file
# ------------------------------------------------------------------------------

set rule [string repeat = 78]
set handle [open $output/rc_fit.tcl w]
puts $handle "# $rule"
puts $handle "# rc_fit.tcl : per-layer RC fitted to extracted parasitics"
puts $handle "# $rule"
puts $handle "# Generated by flow/report/rc_fit.tcl from $odb"
puts $handle "# ([llength $rows] routed nets); do not edit.\n"
foreach layer $cap_columns {
    set cap [dict get $cap_fit $layer]
    set res [expr {[dict get $res_fit $layer] / 1000.0}]
    if {$cap <= 0 || $res <= 0} {
        puts "rc_fit: $layer fit is not positive (R $res, C $cap), kit value kept"
        continue
    }
    puts $handle [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $layer $res $cap]
}
foreach via [fitted $vias] {
    set res [expr {[dict get $res_fit $via] / 1000.0}]
    if {$res <= 0} {
        puts "rc_fit: $via fit is not positive ($res), kit value kept"
        continue
    }
    puts $handle [format "set_layer_rc -via %-3s -resistance %.5e" $via $res]
}

# The wire defaults are length-weighted means over the signal nets and over
# the clock nets.
set signal_length 0.0
set signal_res 0.0
set signal_cap 0.0
foreach row $rows {
    lassign $row usage cap res length
    set signal_length [expr {$signal_length + $length}]
    set signal_res    [expr {$signal_res + $res}]
    set signal_cap    [expr {$signal_cap + $cap}]
}
set signal_length [expr {$signal_length - $clock_length}]
set signal_res    [expr {$signal_res - $clock_res}]
set signal_cap    [expr {$signal_cap - $clock_cap}]
puts $handle [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" \
    [expr {$signal_res / $signal_length / 1000.0}] [expr {$signal_cap / $signal_length}]]
if {$clock_length > 0} {
    puts $handle [format "set_wire_rc -clock  -resistance %.5e -capacitance %.5e" \
        [expr {$clock_res / $clock_length / 1000.0}] [expr {$clock_cap / $clock_length}]]
}
close $handle

# Fit quality on total net capacitance
set error_sum 0.0
set cap_sum 0.0
foreach row $rows {
    lassign $row usage cap
    set estimate 0.0
    dict for {layer value} $cap_fit {
        if {[dict exists $usage $layer]} { set estimate [expr {$estimate + $value * [dict get $usage $layer]}] }
    }
    set error_sum [expr {$error_sum + abs($estimate - $cap)}]
    set cap_sum   [expr {$cap_sum + $cap}]
}
puts [format "rc_fit: wrote %s, mean absolute C error %.1f %% of net C" \
    $output/rc_fit.tcl [expr {100.0 * $error_sum / $cap_sum}]]
