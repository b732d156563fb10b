source flow/common.tcl
open_stage 1_synth
read_sdc constraints/he_acq_func.sdc
source $outline_file

# OUTLINE
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_x $core_y $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# ESTIMATE MACROS
# Two tiers of four in the east corners. Within a tier they stand MY R0 MY R0 from west to east, so each
# pair shares one pin channel that opens on the middle band. Origins sit on the M4 pitch to keep pins on track.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc on_pitch {value {pitch 0.048} {mode round}} {
    return [expr {[tcl::mathfunc::$mode [expr {$value / $pitch}]] * $pitch}]
}

set estimate_macros [macros_of fakeram_256x128]
if {[llength $estimate_macros] != 8} { error "expected 8 fakeram_256x128, found [llength $estimate_macros]" }
set ram_width 16.72
set ram_height 84.0
set tier_width [expr {4 * $ram_width + 2 * $macro_channel}]
set tier_west [expr {$core_right - $tier_width}]
set tier_x [list $tier_west [expr {$tier_west + $ram_width + $macro_channel}] \
    [expr {$core_right - 2 * $ram_width - $macro_channel}] [expr {$core_right - $ram_width}]]
# The north tier stands 2.16 um (eight rows) below the core's top edge, so that a strip of rows runs above
# it for the buffers of its clock pins, which stand at the north end of the pin columns. Flush with the
# edge, in run c3, those buffers stood west of the tier and their wire gave the pins up to 137.2 ps of slew
# at TT (trial t1 in the run records).
set north_y [on_pitch [expr {$core_top - $ram_height - 2.16}] 0.048 floor]
set south_y [on_pitch $core_y 0.048 ceil]

foreach name $estimate_macros index {0 1 2 3 4 5 6 7} {
    set x [lindex $tier_x [expr {$index % 4}]]
    set y [expr {$index < 4 ? $north_y : $south_y}]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# WEST MACROS
# Flush with the west edge as MY, so their pins face the core: tone SRAM north, lag SRAM south.
set lag_y [on_pitch [expr {$core_y + $lag_sram_bottom * $core_height}]]
set tone_y [on_pitch [expr {$core_y + $tone_sram_bottom * $core_height}]]
place_macro -macro_name u_fmt_detect.u_tone_sram.u_ram -location [list $core_x $tone_y] -orientation MY -exact
place_macro -macro_name u_stf_acorr.u_lag_sram.u_ram -location [list $core_x $lag_y] -orientation MY -exact
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# CHANNEL BLOCKAGES
# The pin channels carry about 530 nets each into the band, so they hold no rows and no cells.
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set west_sites [expr {($left - $row_x) / $site_width}]
        set east_start [expr {$row_x + (($right - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

foreach y [list $north_y $south_y] {
    foreach west [list [expr {$tier_west + $ram_width}] [expr {$core_right - $ram_width - $macro_channel}]] {
        set channel [list $west $y [expr {$west + $macro_channel}] [expr {$y + $ram_height}]]
        create_blockage -region $channel
        cut_rows_in {*}$channel
    }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Samples and tones west, estimate and events east inside the middle band, the rest north clear of the tier.
# Each interface is spread evenly over its stretch of edge in bus order, on the layer's track grid.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] { lappend matched [get_full_name $port] }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc place_pin_row {names edge from to} {
    global pin_layer_east_west pin_layer_north
    set die [[ord::get_db_block] getDieArea]
    set die_right [expr {[$die xMax] / 1000.0}]
    set die_top [expr {[$die yMax] / 1000.0}]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west  { place_pin -pin_name $name -layer $pin_layer_east_west -location [list 0.12 $track] -pin_size {0.24 0.024} }
            east  { place_pin -pin_name $name -layer $pin_layer_east_west -location [list [expr {$die_right - 0.12}] $track] -pin_size {0.24 0.024} }
            north { place_pin -pin_name $name -layer $pin_layer_north -location [list $track [expr {$die_top - 0.12}]] -pin_size {0.024 0.24} }
        }
        incr index
    }
}

set lag_top [expr {$lag_y + 21.6}]
set band_bottom [expr {$south_y + $ram_height + 2}]
set band_top [expr {$north_y - 2}]

place_pin_row [port_names {smp_valid smp_data*}] west [expr {$core_y + 2}] [expr {$lag_y - 2}]
place_pin_row [port_names {tone_tvalid tone_tready tone_tlast tone_tuser* tone_tdata* tone_fmt_valid tone_fmt*}] west \
    [expr {$lag_top + 2}] [expr {$tone_y - 2}]
place_pin_row [port_names {est_req est_addr* est_data* evt_tvalid evt_tready evt_tdata*}] east $band_bottom $band_top

# The clock pin ends the north row, nearest the middle of the block.
place_pin_row [port_names {scan_in* scan_out* scan_en rst_n aclken s_axi_* clk}] north [expr {$core_x + 2}] [expr {$tier_west - 2}]

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
        incr placed
    }
}
puts "pins placed: $placed"

# POWER
source flow/he_acq/power.tcl

report_design_area
save_stage 2_floorplan
