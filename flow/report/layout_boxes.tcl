# ==============================================================================
# layout_boxes.tcl : instance boxes by class for the layout picture
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[[$inst getMaster] isBlock]} {
        set kind bank
    } elseif {[regexp {^(clkbuf|clknet|delaybuf)} $name] || [string match ICG* $master]} {
        set kind clock
    } elseif {[string match hold* $name]} {
        set kind hold
    } elseif {[string match *_SL $master]} {
        set kind SLVT
    } elseif {[string match *_L $master]} {
        set kind LVT
    } else {
        set kind RVT
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
