# ==============================================================================
# stage_cause.tcl : long-net stage data, estimate against extraction
# ==============================================================================

source flow/common.tcl
source flow/report/wire_usage.tcl
source flow/report/reroute.tcl
source flow/report/tagged_probe.tcl

set output [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::build/report"}]
set probe $output/stage_cause
file mkdir $probe
set final $::build/final/$::design
foreach file [list $final.odb ${final}_SS.spef] {
    if {![file exists $file]} {
        puts "stage_cause: $file is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set endpoints   1000
set short_net   10.0
set rotator     {u_rotator. u_selector.}
set wire_layers {M1 M2 M3 M4 M5 M6 M7}
set via_layers  {V1 V2 V3 V4 V5 V6}

read_libraries
read_db $final.odb
set ::clock_tree_built 1
read_constraints func
setup_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc instance_of {pin} {
    set slash [string last / $pin]
    return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

proc in_rotator {pin} {
    foreach prefix $::rotator {
        if {[string match $prefix* $pin]} { return 1 }
    }
    return 0
}

# Pin name as the SPEF writes it (instance:pin), from the database
proc spef_pin {pin} {
    if {[instance_of $pin] eq ""} { return $pin }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    return "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
}

proc db_net {pin} {
    if {[instance_of $pin] eq ""} { return [[sta::sta_to_db_port [get_ports $pin]] getNet] }
    return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

# Clock pin of the register whose output is pin
proc clock_source {pin} {
    set instance [instance_of $pin]
    foreach edge [get_timing_edges -to [get_pins $pin]] {
        set from [get_property $edge from_pin]
        if {[instance_of [get_full_name $from]] eq $instance && [get_property $from is_clock]} {
            return [get_full_name $from]
        }
    }
    return ""
}

# Delay of the driving arc and of the wire to the load for one transition at
# the driver, without derate, and the slew at the arc's input. Of a cell's
# arcs, those whose sense fits the input and output transitions count, and
# the largest of them.
proc stage_delays {input input_transition driver load transition} {
    set property [expr {$transition eq "^" ? "delay_max_rise" : "delay_max_fall"}]
    set same [expr {$input_transition eq "" || $input_transition eq $transition}]
    set cell ""
    foreach edge [get_timing_edges -from [get_pins $input] -to [get_pins $driver]] {
        set sense [get_property $edge sense]
        if {$input_transition ne "" && (($sense eq "positive_unate" && !$same) || ($sense eq "negative_unate" && $same))} continue
        set delay [get_property $edge $property]
        if {$cell eq "" || $delay > $cell} { set cell $delay }
    }
    set wire_edges [get_timing_edges -from [get_pins $driver] -to [port_or_pin $load]]
    if {$cell eq "" || [llength $wire_edges] != 1} {
        puts "stage_cause: no arc from $input through $driver to $load for this transition"
        exit 1
    }
    set slew [get_property [get_pins $input] [expr {$input_transition eq "v" ? "slew_max_fall" : "slew_max_rise"}]]
    return [list $cell [get_property [lindex $wire_edges 0] $property] $slew]
}

proc port_or_pin {name} {
    return [expr {[instance_of $name] eq "" ? [get_ports $name] : [get_pins $name]}]
}

# ------------------------------------------------------------------------------
# Worst setup paths on the extraction
# ------------------------------------------------------------------------------

read_spef ${final}_SS.spef

# Path ends become invalid at the next timing query, so each path is copied
# out first, as its endpoint, slack and points (pin, arrival, transition).
set records {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -group_path_count $endpoints] {
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_full_name [$point pin]] [get_property $point arrival] [$point edge]]
    }
    lappend records [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
}
set records [lrange [lsort -real -index 1 $records] 0 [expr {$endpoints - 1}]]
if {[llength $records] < $endpoints} {
    puts "stage_cause: only [llength $records] setup endpoints found, $endpoints needed"
    exit 1
}

# Stages (driver pin to load pin), each once, with the transition and the
# arc's input pin of the worst path through it. Port drivers and clock nets
# are left out.
set stages [dict create]
set skipped(port) 0
set skipped(clock) 0
foreach record $records {
    lassign $record endpoint slack points
    set rotator_path [expr {[in_rotator [lindex $points 0 0]] || [in_rotator $endpoint]}]
    set previous ""
    foreach point $points next [lrange $points 1 end] {
        if {$next eq ""} break
        lassign $point driver arrival transition
        lassign $next load load_arrival
        set instance [instance_of $driver]
        if {$instance ne "" && $instance eq [instance_of $load]} {
            set previous $point
            continue
        }
        set key [list $driver $load]
        if {[dict exists $stages $key]} {
            set previous ""
            continue
        }
        if {$instance eq ""} {
            incr skipped(port)
            set previous ""
            continue
        }
        set net [db_net $driver]
        if {[$net getSigType] eq "CLOCK"} {
            incr skipped(clock)
            set previous ""
            continue
        }
        if {$previous ne "" && [instance_of [lindex $previous 0]] eq $instance} {
            lassign $previous input input_arrival input_transition
            set path_stage [expr {$load_arrival - $input_arrival}]
        } else {
            set input [clock_source $driver]
            set input_transition ""
            set path_stage ""
        }
        if {$input eq ""} {
            puts "stage_cause: no arc into $driver on the path to $endpoint"
            exit 1
        }
        dict set stages $key [list [$net getName] $input $input_transition $transition $rotator_path $endpoint $path_stage]
        set previous ""
    }
}

# ------------------------------------------------------------------------------
# Routed wire
# ------------------------------------------------------------------------------

# Every signal net's routed length and cuts, and the nets of 10 um or more,
# which the design-wide figures take
set handle [open $probe/routed.tsv w]
puts $handle "# net\t[join $wire_layers \t]\t[join $via_layers \t]"
set routed [dict create]
set long_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set usage [wire_usage $wire]
    set row [list [$net getName]]
    set length 0.0
    foreach layer [concat $wire_layers $via_layers] {
        set amount [expr {[dict exists $usage $layer] ? [dict get $usage $layer] : 0}]
        lappend row $amount
        if {[string match M* $layer]} { set length [expr {$length + $amount}] }
    }
    puts $handle [join $row \t]
    dict set routed [$net getName] {}
    if {$length >= $short_net} { dict set long_nets [$net getName] $length }
}
close $handle

set path_nets [dict create]
dict for {key stage} $stages {
    set name [lindex $stage 0]
    if {![dict exists $routed $name]} {
        puts "stage_cause: net $name of a worst path has no routed wire"
        exit 1
    }
    if {[dict exists $long_nets $name]} { dict set path_nets $name {} }
}
if {![dict size $path_nets]} {
    puts "stage_cause: no net of $short_net um or more on the worst paths"
    exit 1
}

# Routed segments and vias of the long nets in database units, and their pin
# boxes, for the driver to load path
set handle [open $probe/geometry.tsv w]
puts $handle "# net\tkind\tname\tx0\ty0\tx1\ty1"
foreach name [dict keys $long_nets] {
    set net [$block findNet $name]
    foreach segment [wire_segments [$net getWire]] {
        if {[string match V* [lindex $segment 0]]} {
            lassign $segment via x y
            puts $handle "$name\tvia\t$via\t$x\t$y\t$x\t$y"
        } else {
            puts $handle "$name\twire\t[join $segment \t]"
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        puts $handle "$name\tpin\t[[$iterm getInst] getName]:[[$iterm getMTerm] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        puts $handle "$name\tpin\t[$bterm getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}
close $handle

# ------------------------------------------------------------------------------
# Stage delays on the extraction
# ------------------------------------------------------------------------------

set extracted [dict create]
dict for {key stage} $stages {
    lassign $stage name input input_transition transition
    if {![dict exists $path_nets $name]} continue
    dict set extracted $key [stage_delays $input $input_transition {*}$key $transition]
}

# ------------------------------------------------------------------------------
# Global route of the same netlist
# ------------------------------------------------------------------------------

report_route $block $probe/congestion.rpt

# Guide length by layer (a guide box spans one gcell across its layer) and
# layer changes by cut layer, named by the routing level below the cut
set handle [open $probe/guides.tsv w]
puts $handle "# net\t[join $wire_layers \t]\t[join $via_layers \t]"
foreach name [dict keys $long_nets] {
    set usage [dict create]
    foreach guide [[$block findNet $name] getGuides] {
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL" && $via_layer ne $layer} {
            dict incr usage V[expr {min([$layer getRoutingLevel], [$via_layer getRoutingLevel])}]
            continue
        }
        set box [$guide getBox]
        set length [expr {abs([$box dx] - [$box dy]) / double($dbu)}]
        set sum [expr {[dict exists $usage [$layer getName]] ? [dict get $usage [$layer getName]] : 0.0}]
        dict set usage [$layer getName] [expr {$sum + $length}]
    }
    set row [list $name]
    foreach layer [concat $wire_layers $via_layers] {
        lappend row [expr {[dict exists $usage $layer] ? [dict get $usage $layer] : 0}]
    }
    puts $handle [join $row \t]
}
close $handle

# ------------------------------------------------------------------------------
# Estimate with the flow's RC
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing -spef_file $probe/estimate.spef

set handle [open $probe/stages.tsv w]
puts $handle "# net\tdriver\tload\tdriver_pin\tload_pin\tinput\ttransition\trotator_path\tendpoint\tpath_stage\textracted_cell\textracted_wire\textracted_slew\testimate_cell\testimate_wire\testimate_slew"
dict for {key delays} $extracted {
    lassign $key driver load
    lassign [dict get $stages $key] name input input_transition transition rotator_path endpoint path_stage
    set estimate [stage_delays $input $input_transition $driver $load $transition]
    set row [list $name [spef_pin $driver] [spef_pin $load] $driver $load $input $transition $rotator_path $endpoint \
        [expr {$path_stage eq "" ? "-" : $path_stage}]]
    foreach value [concat $delays $estimate] { lappend row [format %.4f $value] }
    puts $handle [join $row \t]
}
close $handle

# ------------------------------------------------------------------------------
# Kit RC and tagged estimates
# ------------------------------------------------------------------------------

# The kit's RC in kohm/um, fF/um and kohm a cut (extraction takes the cuts'
# values from it) and the database grid
set handle [open $probe/kit.tsv w]
puts $handle "# name\tkind\tresistance\tcapacitance"
dict for {name item} [kit_rc] {
    lassign $item kind resistance capacitance
    puts $handle "$name\t$kind\t$resistance\t[expr {$capacitance eq "" ? 0 : $capacitance}]"
}
puts $handle "dbu\tgrid\t$dbu\t0"
close $handle

write_tagged_probe $block $probe

puts [format "stage_cause: probe of %d stages on %d nets of %.0f um or more (%d in the design) written to %s (left out: %d port drivers, %d clock nets)" \
    [dict size $extracted] [dict size $path_nets] $short_net [dict size $long_nets] $probe $skipped(port) $skipped(clock)]
