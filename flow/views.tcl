# ==============================================================================
# views.tcl : hand-off views of the final database
# ==============================================================================

source flow/common.tcl

set final $::build/final/$::design
set views $::build/views
file mkdir $views
set view  $::env(VIEW)

# ------------------------------------------------------------------------------
# Liberty, one corner a session
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the next level.
if {$view eq "liberty"} {
    set corner $::env(CORNER)
    foreach path $::platform(liberty,$corner) { read_liberty $path }
    read_liberty $::platform(macro_lib)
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

    set liberty $views/${::design}_$corner.lib
    write_timing_model -library_name ${::design}_$corner -cell_name $::design $liberty

    # The model gives the supply ports as signal inputs, which the netlist
    # does not have. They are turned into pg_pin groups at the corner's
    # nominal voltage.
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "views: $liberty has no nominal voltage"
    }
    set voltage_maps ""
    foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
        set pin_group "\n(\[ \]*)pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
        set pg_group "\n\\1pg_pin($net) {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
        if {[regsub $pin_group $text $pg_group text] != 1} {
            error "views: no single pin $net in $liberty"
        }
        append voltage_maps "  voltage_map ($net, $level);\n"
    }
    regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltage_maps" text
    set handle [open $liberty w]
    puts -nonewline $handle $text
    close $handle
    puts "views: Liberty $corner written, supplies at $voltage V"
}

# ------------------------------------------------------------------------------
# Constraints of one mode, written flat
# ------------------------------------------------------------------------------

# The port budgets count from a register picked by at_mean_arrival. With all
# three corners loaded it picks the register nearest the mean at every
# corner, so one file serves SS, TT and FF.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach path $::platform(liberty,$corner) { read_liberty -corner $corner $path }
        read_liberty -corner $corner $::platform(macro_lib)
    }
    read_db $final.odb
    foreach corner {SS TT FF} { read_spef -corner $corner ${final}_$corner.spef }
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc -no_timestamp $views/${::design}_$mode.sdc
    puts "views: constraints of $mode written"
}

# ------------------------------------------------------------------------------
# LEF abstract and netlist
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $final.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    write_abstract_lef -bloat_occupied_layers $views/${::design}_raw.lef
    set handle [open $views/${::design}_raw.lef]
    set text [read $handle]
    close $handle

    # write_abstract_lef ends each obstruction at the highest shape, so the
    # band between the core and the north edge stays open, and it also covers
    # M9, whose only shapes are the supply straps that the block gives as
    # pins. Every occupied layer below M9 is blocked up to the die edge
    # instead, and M9 keeps its straps as pins alone.
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        error "views: no obstruction section in the abstract"
    }
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" \
        [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set obstruction "\n  OBS\n"
    foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]] {
        if {$layer eq "M9"} continue
        append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstruction "  END\n"
    set handle [open $views/${::design}.lef w]
    puts -nonewline $handle [string replace $text {*}$section $obstruction]
    close $handle
    file delete $views/${::design}_raw.lef
    puts "views: abstract written, obstructions to $outline"

    # Physical-only cells stay out of the netlist.
    write_verilog -remove_cells [physical_masters] $views/${::design}.v
    puts "views: netlist written"
}
