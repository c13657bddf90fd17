# ==============================================================================
# common.tcl : shared set-up, checks and procedures for OpenROAD
# ==============================================================================

source [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/settings.tcl"}]
set_thread_count $::threads

proc read_libraries {} {
    foreach lib $::platform(liberty,SS) { read_liberty $lib }
    read_liberty $::platform(macro_lib)
}

proc read_physical {} {
    read_lef $::platform(tech_lef)
    foreach lef $::platform(cell_lefs) { read_lef $lef }
    read_lef $::platform(macro_lef)
}

proc load_checkpoint {odb} {
    read_libraries
    read_db $odb
    read_constraints func
    setup_parasitics
}

proc read_constraints {mode} {
    foreach file $::sdc($mode) { read_sdc $file }
}

# The kit's layer and via RC, from its own set_layer_rc lines, and for M8
# and M9, which the kit leaves without resistance and so stop the grid
# analysis, the extraction rules' values. A dict of name -> {kind res cap},
# in set_layer_rc's units (kohm/um and fF/um; kohm a cut).
proc kit_rc {} {
    set values [dict create]
    set handle [open $::platform(set_rc) r]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?} \
                $line -> kind name res cap]} {
            dict set values $name [list $kind $res $cap]
        }
    }
    close $handle
    dict set values M8 {layer 8.4e-3 1.2e-1}
    dict set values M9 {layer 8.9e-3 1.2e-1}
    return $values
}

# The technology holds the kit's RC, and the estimates their own per timing
# corner. set_layer_rc without -corner writes the technology too: each
# database then carries the value on, and extraction takes its cut
# resistance from there (release 1.1 extracted its vias with the estimate's
# fit). The global-route estimate uses the per-layer and via RC of
# flow/rc_fit.tcl, and placement and the tree a default wire RC.
proc setup_parasitics {} {
    dict for {name item} [kit_rc] {
        lassign $item kind res cap
        if {$kind eq "via"} {
            set_layer_rc -via $name -resistance $res
        } else {
            set_layer_rc -layer $name -resistance $res -capacitance $cap
        }
    }
    estimate_rc flow/rc_fit.tcl
    set_wire_rc -signal -resistance [lindex $::place(signal_rc) 0] -capacitance [lindex $::place(signal_rc) 1]
    set_wire_rc -clock  -resistance [lindex $::place(clock_rc) 0] -capacitance [lindex $::place(clock_rc) 1]
    set_routing_layers -signal [join $::platform(signal_layers) -] -clock [join $::platform(clock_layers) -]
    foreach cell $::platform(dont_use) { set_dont_use [get_lib_cells -quiet $cell] }
}

# Gives the set_layer_rc lines of an RC file to each timing corner alone,
# leaving the technology as it is.
proc estimate_rc {file} {
    set handle [open $file r]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {![regexp {^\s*set_layer_rc\s} $line]} continue
        foreach corner [sta::scenes] { {*}$line -corner $corner }
    }
}

# Extraction reads wire resistance from the kit's rules and cut resistance
# from the technology. A session that extracts stops unless the technology
# holds the kit's resistance on every layer and cut of kit_rc: ohm a square
# on a wire layer (kohm/um times the layer's width), ohm a cut.
proc check_kit_rc {} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set kit [kit_rc]
    set wrong 0
    dict for {name item} $kit {
        lassign $item kind res
        set layer [$tech findLayer $name]
        set expected [expr {$res * 1000.0}]
        if {$kind eq "layer"} { set expected [expr {$expected * [$layer getWidth] / double($dbu)}] }
        set actual [$layer getResistance]
        if {abs($actual - $expected) > 1e-6 * $expected} {
            puts [format "CHECK FAIL: %s holds %.5g ohm, the kit %.5g ohm" $name $actual $expected]
            incr wrong
        }
    }
    if {$wrong} {
        puts "check_kit_rc: $wrong of [dict size $kit] layers and cuts differ from the kit"
        exit 1
    }
    puts "CHECK: the technology holds the kit's resistance on all [dict size $kit] layers and cuts"
}

# Global route with the layer adjustments and router options of the
# settings. ROUTER_OPTIONS replaces the options in a report session, to
# screen another router on a finished netlist; the stage refuses it.
proc router_options {} {
    if {[info exists ::env(ROUTER_OPTIONS)]} { return $::env(ROUTER_OPTIONS) }
    return $::groute(options)
}

proc route_globally {congestion_report} {
    foreach {layer adjustment} $::groute(adjustments) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $::groute(iterations) -verbose {*}[router_options] \
        -congestion_report_file $congestion_report
}

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

set ::stage_errors {}

proc stage_error {message} {
    puts "CHECK FAIL: $message"
    lappend ::stage_errors $message
}

proc check_unconstrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
    set text [sta::redirect_string_end]
    set lines [lsearch -all -inline -not -exact [split $text \n] ""]
    if {[llength $lines]} {
        puts $text
        stage_error "check_setup reports [llength $lines] lines (unconstrained endpoints, unclocked registers or loops)"
    } else {
        puts "CHECK: no unconstrained endpoint, unclocked register or loop"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stage_error "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_error "[$inst getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                stage_error "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    puts "CHECK: [llength $macros] macros fixed, inside the core, without overlap"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} {
        stage_error "$open supply pins are unconnected"
    } else {
        puts "CHECK: every supply pin is connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            stage_error "check_power_grid $net: $message"
        } else {
            puts "CHECK: check_power_grid $net clean"
        }
    }
}

proc finish_stage {name} {
    if {[llength $::stage_errors]} {
        puts "$name: [llength $::stage_errors] check(s) failed"
        exit 1
    }
    puts "$name: all checks passed"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_clock_slack {file} {
    set handle [open $file w]
    foreach clock {core_clk in_clk} {
        set worst [find_timing_paths -path_group $clock -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set failing [find_timing_paths -path_group $clock -slack_max 0.0 -group_path_count 1000000]
        set tns 0.0
        foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
        set line [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $wns $tns [llength $failing]]
        puts $line
        puts $handle $line
        set ::slack($clock) $wns
    }
    close $handle
}

# Repair may resize a clock gate or swap its threshold voltage, so gates are
# found by their cell family.
proc is_clock_gate {master} { string match ICG* [$master getName] }

# A clock gate's advance from the settings, by the first pattern that
# matches its instance name, or an empty string
proc gate_advance {name} {
    foreach {pattern advance} $::place(gate_advance) {
        if {[string match $pattern $name]} { return $advance }
    }
    return ""
}

# Each clock's worst setup slack on the clock gates' enables and on every
# other endpoint, one line each, to the open channel handle
proc report_enable_slack {handle} {
    set enables [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate [$inst getMaster]]} {
            dict set enables [plain [$inst getName]]/ENA 1
        }
    }
    puts $handle [format "%-9s %-8s %9s  %s" clock ends slack_ps endpoint]
    foreach clock {core_clk in_clk} {
        set worst [dict create enable {} other {}]
        foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set kind [expr {[dict exists $enables $name] ? "enable" : "other"}]
            set slack [get_property $path slack]
            set held [dict get $worst $kind]
            if {![llength $held] || $slack < [lindex $held 0]} { dict set worst $kind [list $slack $name] }
        }
        foreach kind {enable other} {
            set held [dict get $worst $kind]
            if {![llength $held]} { error "report_enable_slack: no $kind endpoint on $clock" }
            puts $handle [format "%-9s %-8s %9.1f  %s" $clock $kind {*}$held]
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc plain {name} { string map {\\ {}} $name }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A synchronizer's first stage never ends a chain, because the scan output
# would then load it beside the second stage. The last other flop is moved
# to the end, and an empty list is returned when every flop is a first stage.
proc first_stage_off_end {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {![regexp {(^|[./])stage1(\[|\$|$)} [plain [$inst getName]]]} {
            return [concat [lreplace $chain $position $position] [list $inst]]
        }
    }
    return {}
}

proc open_chain_file {path} {
    set handle [open $path w]
    puts $handle "# chain\tposition\tclock\tinstance\tx_um\ty_um"
    return $handle
}

# Chain stitching, last QN returned
proc stitch_chain {handle index clock chain previous} {
    set position 0
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        lassign [$inst getLocation] x y
        puts $handle [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $index $position $clock \
            [plain [$inst getName]] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr position
    }
    return $previous
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

proc physical_masters {} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* $name]
                || [string match DECAP* $name] || [string match FILLER* $name]} {
                lappend physical $name
            }
        }
    }
    return $physical
}
