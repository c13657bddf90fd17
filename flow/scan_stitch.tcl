# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

source flow/common.tcl

set output $::build/scan
file mkdir $output
load_checkpoint $::build/place/3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set chains      16
set band_rows   4
set port_buffer BUFx4_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $::platform(flavours) 0]]

set bterms [dict create]
foreach bterm [$block getBTerms] { dict set bterms [plain [$bterm getName]] $bterm }

proc port_net {name} {
    if {![dict exists $::bterms $name]} { error "scan: port $name is missing" }
    return [[dict get $::bterms $name] getNet]
}

proc pin_location {name} {
    lassign [[dict get $::bterms $name] getFirstPinLocation] found x y
    if {!$found} { error "scan: port $name is not placed" }
    return [list $x $y]
}

# A cell whose outputs load nothing once a tie is cut away is removed, and so
# are the cells that then drove only it.
proc release {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { lappend inputs $net; continue }
        if {[llength [$net getBTerms]] > 0} return
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} return
        }
        lappend outputs $net
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
        set loaded [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
        set driver [driver_of $net]
        if {$driver ne ""} { release [$driver getInst] }
    }
}

# ------------------------------------------------------------------------------
# Scan flops and clock domains
# ------------------------------------------------------------------------------

# The floorplan stage has swapped every flop for its SDFH twin, with SI on
# the flop's own D net and SE on scan_en.
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [plain [$inst getName]]
    }
}
if {[llength $plain_flops] > 0} {
    error "scan: [llength $plain_flops] registers are not scan flops: [lrange $plain_flops 0 9]"
}

# Each flop's clock is traced up through buffers, inverters and clock gates to
# its port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [plain [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set domains [dict create]
foreach inst $flops {
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {core_clk in_clk}} {
        error "scan: [plain [$inst getName]] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# Chains are shared out in proportion to flops, at least one a domain, the
# rest by largest remainder.
set total [llength $flops]
set shares [dict create]
set remainders {}
set given 0
dict for {clock members} $domains {
    set exact [expr {double($chains) * [llength $members] / $total}]
    dict set shares $clock [expr {max(1, int($exact))}]
    lappend remainders [list $clock [expr {$exact - int($exact)}]]
    incr given [dict get $shares $clock]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $chains} break
    dict incr shares [lindex $item 0]
    incr given
}
if {$given != $chains} { error "scan: $given chains shared out, $chains wanted" }

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain's flops are cut by x into strips of equal count, one chain a
# strip. A chain runs north through the west half of its strip and back south
# through the east half, serpentine by x within bands of a few rows, so that
# it starts and ends near the scan pins on the south edge.
set band [expr {$band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc serpentine {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set aband [expr {$ay / $::band}]
    set bband [expr {$by / $::band}]
    if {$aband != $bband} { return [expr {$aband < $bband ? -1 : 1}] }
    if {$aband % 2} { return [expr {$bx - $ax}] }
    return [expr {$ax - $bx}]
}

set order {}
dict for {clock members} $domains {
    set sorted [lsort -command by_x $members]
    set count  [dict get $shares $clock]
    set length [llength $sorted]
    set start  0
    for {set index 0} {$index < $count} {incr index} {
        set size  [expr {$length / $count + ($index < $length % $count ? 1 : 0)}]
        set strip [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
        set half  [expr {$size / 2}]
        set north [lsort -command serpentine [lrange $strip 0 [expr {$half - 1}]]]
        set south [lreverse [lsort -command serpentine [lrange $strip $half end]]]
        set chain [first_stage_off_end [concat $north $south]]
        if {[llength $chain] == 0} { error "scan: a $clock chain holds only synchronizer stages" }

        set sum 0
        foreach inst $chain { incr sum [lindex [$inst getLocation] 0] }
        lappend order [list [expr {$sum / [llength $chain]}] $clock $chain]
    }
}

# Chains go to the scan port pairs in order from west to east.
set order [lsort -integer -index 0 $order]
set pairs {}
for {set index 0} {$index < $chains} {incr index} {
    set x [expr {([lindex [pin_location "scan_in\[$index\]"] 0] +
                  [lindex [pin_location "scan_out\[$index\]"] 0]) / 2}]
    lappend pairs [list $index $x]
}
set ports [lmap pair [lsort -integer -index 1 $pairs] { lindex $pair 0 }]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster $port_buffer]

proc new_buffer {name location} {
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

set chain_file [open_chain_file $output/scan_chains.tsv]
foreach item $order index $ports {
    lassign $item centre clock chain
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    # The RTL leaves scan_in unread, so each gets a buffer by its pin.
    set port [port_net $scan_in]
    if {[llength [$port getITerms]] > 0} { error "scan: $scan_in already has loads" }
    set buffer [new_buffer scan_in_buffer_$index [pin_location $scan_in]]
    [$buffer findITerm A] connect $port
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $previous

    set previous [stitch_chain $chain_file $index $clock $chain $previous]

    # The RTL ties scan_out low. The tie is cut away and the port is driven
    # from the last flop's QN through a buffer by its pin.
    set port [port_net $scan_out]
    set driver [driver_of $port]
    if {$driver ne ""} {
        $driver disconnect
        release [$driver getInst]
    }
    set buffer [new_buffer scan_out_buffer_$index [pin_location $scan_out]]
    [$buffer findITerm Y] connect $port
    [$buffer findITerm A] connect $previous
    puts "scan: chain $index on $clock, [llength $chain] flops"
}
close $chain_file

# Clock gates pass every edge in shift. A test enable that the netlist left
# tied joins scan_en.
proc reaches_scan_en {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[plain [$bterm getName]] eq "scan_en"} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set enable [port_net scan_en]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && [reaches_scan_en $net]} continue
    $iterm disconnect
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne ""} { release [$driver getInst] }
    }
    $iterm connect $enable
    incr gates
}
puts "scan: $gates clock gates joined to scan_en"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Repair left scan_en as long strings of buffers. Every enable pin is taken
# off them and fed from a planned tree: the port buffer drives a trunk
# buffer, which drives one buffer a column, which drives one buffer a region
# of about 43 pins. Shift runs at 100 MHz, so the tree is sized for slew and
# load, not delay.
set enable_columns 8
set enable_rows    16
set trunk_master  [$db findMaster BUFx12f_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $::platform(flavours) 0]]]
set region_master [$db findMaster BUFx8_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $::platform(flavours) 0]]]

set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        lappend sinks [$inst findITerm SE]
    }
}

proc centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc enable_buffer {name master location input loads} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach iterm $loads { $iterm connect $net }
    return $inst
}

proc sink_x {a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}
proc sink_y {a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
}

proc equal_parts {items count} {
    set parts {}
    set start 0
    set length [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$length / $count + ($index < $length % $count ? 1 : 0)}]
        lappend parts [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $parts
}

# Case analysis keeps buffer_ports off scan_en, so its port buffer is made
# here. The tree joins the port before the old strings are released, and the
# port then loads its own buffer alone.
set port [port_net scan_en]
set port_buffer [enable_buffer scan_enable_port_buffer $buffer_master [pin_location scan_en] $port {}]
set trunk [enable_buffer scan_enable_trunk $trunk_master [centre $sinks] [[$port_buffer findITerm Y] getNet] {}]
set trunk_net [[$trunk findITerm Y] getNet]
set old_nets {}
foreach iterm $sinks {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $port} { lappend old_nets $net }
    $iterm disconnect
}
foreach net [lsort -unique $old_nets] {
    set driver [driver_of $net]
    if {$driver ne ""} { release [$driver getInst] }
}
foreach iterm [$port getITerms] {
    if {[$iterm getInst] ne $port_buffer} {
        error "scan: [plain [[$iterm getInst] getName]] still loads the scan_en port"
    }
}

set regions 0
set column_index 0
foreach column [equal_parts [lsort -command sink_x $sinks] $enable_columns] {
    set column_buffer [enable_buffer scan_enable_column_$column_index $trunk_master [centre $column] $trunk_net {}]
    set column_net [[$column_buffer findITerm Y] getNet]
    set row_index 0
    foreach region [equal_parts [lsort -command sink_y $column] $enable_rows] {
        enable_buffer scan_enable_region_${column_index}_$row_index $region_master [centre $region] \
            $column_net $region
        incr row_index
        incr regions
    }
    incr column_index
}
puts "scan: scan_en tree of $enable_columns columns and $regions regions for [llength $sinks] pins"

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $output/3_scan.odb
write_verilog $output/3_scan.v
