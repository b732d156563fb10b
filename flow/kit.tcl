# ASAP7 KIT
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# VT FLAVOURS
# LVT is the main flavour. SLVT is offered to timing repair only; RVT is read for the port driver.
set vt_tags {LVT L SLVT SL RVT R}
set cell_groups {AO INVBUF OA SIMPLE SEQ}

proc cell_lef {vt} {
    global kit_dir vt_tags
    return $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# Liberty files of one flavour at one corner (SS, TT or FF)
proc cell_liberty {vt corner {groups {}}} {
    global kit_lib_dir cell_groups
    if {$groups eq ""} { set groups $cell_groups }
    set files {}
    foreach group $groups {
        lappend files {*}[lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    }
    return $files
}

# MACROS
set macro_masters {fakeram_256x128 fakeram7_128x64}
proc macro_lef {name} { return $::kit_dir/lef/$name.lef }
proc macro_liberty {name} { return $::kit_lib_dir/$name.lib }

# Cells that neither synthesis nor repair may use. DFFHQx4 has no scan twin, and the xp sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* *_ASAP7_75t_R}

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_east_west M4
set pin_layer_north M5
