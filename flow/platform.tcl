# ==============================================================================
# platform.tcl : ASAP7 set-up generated from the installed kit
# ==============================================================================

# The set-up only selects from the kit: Liberty is unpacked unchanged, and
# cells or layers are removed by the lists below, never edited.

set output [lindex $argv 0]
set kit    [file join $env(FLOW_HOME) platforms asap7]
set libdir [file join $kit lib NLDM]
file mkdir [file join $output lib]

proc write_if_changed {path text} {
    if {[file exists $path]} {
        set handle [open $path r]
        set old [read $handle]
        close $handle
        if {$old eq $text} return
    }
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# ------------------------------------------------------------------------------
# Liberty by threshold voltage and corner
# ------------------------------------------------------------------------------

# The first flavour named gives the flops, clock buffers, ties, taps and fill.
set flavours {LVT RVT SLVT}
set suffix   [dict create LVT L RVT R SLVT SL]
set corners  {SS TT FF}
set groups   {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
              SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}

set liberty [dict create]
foreach corner $corners {
    set files {}
    foreach flavour $flavours {
        foreach group $groups {
            set name asap7sc7p5t_[format $group $flavour $corner]
            set packed [file join $libdir $name.lib.gz]
            set plain  [file join $libdir $name.lib]
            if {[file exists $plain]} {
                lappend files $plain
            } elseif {[file exists $packed]} {
                set target [file join $output lib $name.lib]
                if {![file exists $target] || [file mtime $target] < [file mtime $packed]} {
                    exec gzip -dc $packed > $target.part
                    file rename -force $target.part $target
                }
                lappend files $target
            } else {
                error "platform: $name is missing from the kit"
            }
        }
    }
    dict set liberty $corner $files
}

# The macro has a typical view only; it is read at every corner and derated.
set macro     fakeregfile_128x64
set macro_lib [file join $libdir $macro.lib]
set macro_lef [file join $kit lef $macro.lef]

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef  [file join $kit lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs [file join $kit lef asap7sc7p5t_28_[dict get $suffix $flavour]_1x_220121a.lef]
}
foreach path [concat $tech_lef $cell_lefs $macro_lib $macro_lef] {
    if {![file exists $path]} { error "platform: $path is missing from the kit" }
}

# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

proc cells {patterns} {
    global flavours suffix
    set names {}
    foreach flavour $flavours {
        foreach pattern $patterns {
            lappend names ${pattern}_ASAP7_75t_[dict get $suffix $flavour]
        }
    }
    return $names
}

set primary [dict get $suffix [lindex $flavours 0]]

# Delay cells (HB*) stay out of logic and serve only hold repair.
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin.
# The *x1p* and *xp* sizes are weak at SS and crowd M1 pin access.
set dont_use [concat [cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}] \
                     [cells {DFFHQx4 DFFLQx4 DFFASRHQNx1}] \
                     [cells {*x1p* *xp*}]]

# Hold repair's delay cells, largest first, in the flavour that repair
# takes (the least leaky), and the buffer that repair may resize one of
# them to for slew. Each repair runs once with each cell, down to the
# shortfall that the next smaller one covers (flow/hold.tcl); the reason for
# the list is in doc/flow.rst, "Hold repair".
set hold_buffers     [list HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R]
set hold_slew_buffer BUFx2_ASAP7_75t_R
set clock_buffers [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary \
                        BUFx12f_ASAP7_75t_$primary BUFx16f_ASAP7_75t_$primary \
                        BUFx24_ASAP7_75t_$primary]
set clock_inverters [list CKINVDCx5p33_ASAP7_75t_$primary CKINVDCx8_ASAP7_75t_$primary \
                          CKINVDCx12_ASAP7_75t_$primary CKINVDCx16_ASAP7_75t_$primary \
                          CKINVDCx20_ASAP7_75t_$primary]
set tie_high   TIEHIx1_ASAP7_75t_$primary
set tie_low    TIELOx1_ASAP7_75t_$primary
set tap        TAPCELL_ASAP7_75t_$primary
set fillers    [list DECAPx10_ASAP7_75t_$primary DECAPx6_ASAP7_75t_$primary \
                     DECAPx4_ASAP7_75t_$primary DECAPx2_ASAP7_75t_$primary \
                     DECAPx1_ASAP7_75t_$primary FILLER_ASAP7_75t_$primary \
                     FILLERxp5_ASAP7_75t_$primary]
# The RTL's clock_gate wrapper instantiates this cell, and synthesis stops
# if the netlist holds another.
set clock_gate ICGx1_ASAP7_75t_R
set scan_flops [dict create \
    DFFHQNx1_ASAP7_75t_$primary SDFHx1_ASAP7_75t_$primary \
    DFFHQNx2_ASAP7_75t_$primary SDFHx2_ASAP7_75t_$primary \
    DFFHQNx3_ASAP7_75t_$primary SDFHx3_ASAP7_75t_$primary]

foreach {name list} [list dont_use $dont_use hold_buffers $hold_buffers \
                         clock_cells [concat $clock_buffers $clock_inverters] \
                         tie_cells [list $tie_high $tie_low] tap_cells [list $tap] \
                         filler_cells $fillers] {
    write_if_changed [file join $output $name.txt] "[join $list \n]\n"
}

# ------------------------------------------------------------------------------
# Settings file for Yosys and OpenROAD
# ------------------------------------------------------------------------------

set text "# Generated by flow/platform.tcl from $kit\n"
append text [list set ::platform(kit) $kit]\n
append text [list set ::platform(flavours) $flavours]\n
foreach corner $corners {
    append text [list set ::platform(liberty,$corner) [dict get $liberty $corner]]\n
}
append text [list set ::platform(macro) $macro]\n
append text [list set ::platform(macro_lib) $macro_lib]\n
append text [list set ::platform(macro_lef) $macro_lef]\n
append text [list set ::platform(tech_lef) $tech_lef]\n
append text [list set ::platform(cell_lefs) $cell_lefs]\n
append text [list set ::platform(site) asap7sc7p5t]\n
append text [list set ::platform(dont_use) $dont_use]\n
append text [list set ::platform(hold_buffers) $hold_buffers]\n
append text [list set ::platform(hold_slew_buffer) $hold_slew_buffer]\n
append text [list set ::platform(clock_buffers) $clock_buffers]\n
append text [list set ::platform(clock_inverters) $clock_inverters]\n
append text [list set ::platform(tie_high) [list $tie_high H]]\n
append text [list set ::platform(tie_low) [list $tie_low L]]\n
append text [list set ::platform(tap) $tap]\n
append text [list set ::platform(fillers) $fillers]\n
append text [list set ::platform(clock_gate) $clock_gate]\n
append text [list set ::platform(scan_flops) $scan_flops]\n
append text [list set ::platform(driver) BUFx2_ASAP7_75t_$primary]\n
append text [list set ::platform(make_tracks) [file join $kit openRoad make_tracks.tcl]]\n
append text [list set ::platform(set_rc) [file join $kit setRC.tcl]]\n
append text [list set ::platform(signal_layers) {M2 M7}]\n
append text [list set ::platform(clock_layers) {M4 M7}]\n
append text [list set ::platform(supply_layers) {M8 M9}]\n
write_if_changed [file join $output platform.tcl] $text
puts "platform: [llength [dict get $liberty SS]] Liberty files a corner, [llength $dont_use] cells barred"
