# GEOMETRY
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set tier_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set tier_west [expr {min($tier_west, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set region_west [expr {$core_x + 0.5}]
set region_east [expr {$tier_west - $macro_halo - 0.5}]
set region_bottom [expr {$core_y + [lindex $slice_band 0] * $core_height}]
set region_top [expr {$core_y + [lindex $slice_band 1] * $core_height}]

set segments [expr {(128 + $lanes - 1) / $lanes}]
set quads [expr {($lanes + 3) / 4}]
set flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_width [expr {[$flop getWidth] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Fewest bits across that fit the lanes into the band height
set rows_available [expr {int(($region_top - $region_bottom) / $row_height)}]
foreach bits_per_row {2 4 8 16} {
    set group_rows [expr {16 / $bits_per_row}]
    if {$lanes * ($group_rows + $slice_channel_rows) <= $rows_available} break
}
if {$lanes * ($group_rows + $slice_channel_rows) > $rows_available} { error "slices: $lanes lanes do not fit in $rows_available rows" }

# Row groups spread over the whole band, so the free rows between them hold the lane muxes.
set group_pitch_rows [expr {$rows_available / $lanes}]

# Column groups west to east: the first half of the segments, lanes, first tree, the other segments.
# The lane column in the middle keeps every lane-mux input within half a chain of its register.
set half [expr {($segments + 1) / 2}]
set columns {}
for {set c 0} {$c < $half} {incr c} { lappend columns "segment $c" }
lappend columns lane quad
for {set c $half} {$c < $segments} {incr c} { lappend columns "segment $c" }
set group_width [expr {$bits_per_row * $flop_width}]
set chain_width [expr {($region_east - $region_west) / 2.0}]
set channel_width [expr {$chain_width / [llength $columns] - $group_width}]
if {$channel_width < 1.0} { error "slices: channels of [format %.2f $channel_width] um for $lanes lanes" }
set site_pitch [expr {round(($group_width + $channel_width) / $site_width)}]
puts [format "slices: %d lanes, %d segments, %d bits a row, %d of %d rows a lane, column groups %.2f um apart" \
    $lanes $segments $bits_per_row $group_rows $group_pitch_rows [expr {$site_pitch * $site_width}]]

# PLACES
set rows_by_y [dict create]
foreach row [$block getRows] {
    dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}

set places {}
proc place_register {name column_site row bit} {
    global block dbu core_x core_y region_bottom row_height site_width bits_per_row flop_width rows_by_y places
    # the database keeps the netlist's escaped brackets
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "slices: register $name not in the netlist" }
    set x [expr {round(($core_x + ($column_site + ($bit % $bits_per_row) * round($flop_width / $site_width)) * $site_width) * $dbu)}]
    set first_row [expr {int(ceil(($region_bottom - $core_y) / $row_height))}]
    set y [expr {round(($core_y + ($first_row + $row + $bit / $bits_per_row) * $row_height) * $dbu)}]
    if {![dict exists $rows_by_y $y]} { error "slices: no row at [expr {$y / double($dbu)}] for $name" }
    set orient [dict get $rows_by_y $y]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend places [list $name $x $y $orient]
}

# Tap columns cross the band; a column group that would cover one moves east past it, into its channel.
set tap_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $region_bottom * $dbu || [$box yMin] > $region_top * $dbu} continue
    lappend tap_spans [list [$box xMin] [$box xMax]]
}
set tap_spans [lsort -unique $tap_spans]
proc clear_of_taps {column_site} {
    global tap_spans core_x site_width group_width dbu
    foreach span $tap_spans {
        lassign $span tap_left tap_right
        set left [expr {round(($core_x + $column_site * $site_width) * $dbu)}]
        set right [expr {$left + round($group_width * $dbu)}]
        if {$right > $tap_left && $left < $tap_right} {
            return [clear_of_taps [expr {int(ceil(($tap_right / double($dbu) - $core_x) / $site_width))}]]
        }
    }
    return $column_site
}

set region_site [expr {round(($region_west - $core_x) / $site_width)}]
for {set chain 0} {$chain < 2} {incr chain} {
    set chain_site [expr {$region_site + $chain * round($chain_width / $site_width)}]
    set prefix "u_ltf_xcorr.g_chain\[$chain\]"
    set next_free_site 0
    foreach column $columns index [lsearch -all $columns *] {
        # A column pushed east past a tap must not run into the next one.
        set column_site [clear_of_taps [expr {max($chain_site + $index * $site_pitch, $next_free_site)}]]
        set next_free_site [expr {$column_site + $bits_per_row * round($flop_width / $site_width) + 1}]
        switch -glob $column {
            "segment *" {
                # The fold: even segments run up the row groups, odd ones down, so each shift is to a neighbour.
                set c [lindex $column 1]
                for {set l 0} {$l < $lanes} {incr l} {
                    set tap [expr {$c % 2 == 0 ? $c * $lanes + $l : $c * $lanes + $lanes - 1 - $l}]
                    if {$tap >= 128} continue
                    for {set bit 0} {$bit < 16} {incr bit} {
                        place_register "$prefix.g_tap\[$tap\].tap_q\[$bit\]_reg" $column_site [expr {$l * $group_pitch_rows}] $bit
                    }
                }
            }
            lane {
                for {set l 0} {$l < $lanes} {incr l} {
                    for {set bit 0} {$bit < 16} {incr bit} {
                        place_register "$prefix.g_lane\[$l\].lane_q\[$bit\]_reg" $column_site [expr {$l * $group_pitch_rows}] $bit
                    }
                }
            }
            quad {
                for {set m 0} {$m < $quads} {incr m} {
                    for {set bit 0} {$bit < 22} {incr bit} {
                        place_register "$prefix.g_quad\[$m\].sum_q\[$bit\]_reg" $column_site [expr {4 * $m * $group_pitch_rows}] $bit
                    }
                }
            }
        }
    }
}

# RECORD
# The slice check compares the placed database with this list.
set handle [open $build_dir/slice_places.txt w]
puts $handle "# lanes $lanes registers [llength $places]"
foreach place $places { puts $handle [join $place " "] }
close $handle
puts "slices: [llength $places] registers placed and fixed"
