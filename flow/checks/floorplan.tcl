source flow/kit.tcl
source flow/he_acq/setup.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} { puts "FAIL floorplan: $database missing"; exit 1 }
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}
proc um {value} { return [expr {$value / $::dbu}] }

# SETTINGS
expect {$target_utilization == 0.56} "flow utilization setting $target_utilization"
expect {$core_aspect == 1.5} "flow aspect setting $core_aspect"
expect {$signal_layers eq {M2 M7}} "flow signal layers $signal_layers"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set aspect [expr {($core_top - $core_y) / ($core_right - $core_x)}]
expect {abs($aspect - 1.5) <= 0.02} [format "aspect %.3f" $aspect]

set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {DECAP*} [$master getName]] || [string match {FILL*} [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / (($core_right - $core_x) * ($core_top - $core_y))}]

# The outline is fixed at RTL freeze, so the utilization of a database before routing is only stated; the
# utilization check judges the routed design's.
source $outline_file
expect {abs($core_right - $core_x - $core_width) < 0.001 && abs($core_top - $core_y - $core_height) < 0.001} \
    [format "core %.3f x %.3f um, not the fixed %.3f x %.3f um" [expr {$core_right - $core_x}] \
    [expr {$core_top - $core_y}] $core_width $core_height]
set die [$block getDieArea]
expect {abs([um [$die dx]] - $core_width - 2 * $core_margin) < 0.001 &&
    abs([um [$die dy]] - $core_height - 2 * $core_margin) < 0.001} \
    [format "die %.3f x %.3f um, not the core with a %.2f um margin" [um [$die dx]] [um [$die dy]] $core_margin]

# MACROS
# Estimate tiers at the NE and SE corners, MY R0 MY R0 from west to east in name order: the south tier flush
# with the corner, the north tier flush with the east edge and a strip of eight rows (2.16 um) below the
# north edge, for the buffers of its clock pins.
proc macro_list {master} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set estimate [macro_list fakeram_256x128]
expect {[llength $estimate] == 8} "[llength $estimate] estimate macros"
set near 0.05
set north_strip 2.16
foreach inst $estimate index {0 1 2 3 4 5 6 7} {
    if {$inst eq ""} break
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    expect {[$inst getOrient] eq $orient} "$name is [$inst getOrient], $orient expected"
    if {$index < 4} {
        expect {abs([um [$box yMax]] - ($core_top - $north_strip)) < $near} \
            [format "%s top %.3f um, %.2f um below the north edge expected" $name [um [$box yMax]] $north_strip]
    } else {
        expect {abs([um [$box yMin]] - $core_y) < $near} "$name not flush with the south edge"
    }
    if {$index % 4 == 3} {
        expect {abs([um [$box xMax]] - $core_right) < $near} "$name not flush with the east edge"
    }
    if {$index % 4 > 0} {
        set gap [expr {[um [$box xMin]] - [um [[[lindex $estimate [expr {$index - 1}]] getBBox] xMax]]}]
        set wanted [expr {$index % 2 == 1 ? $macro_channel : 0.0}]
        expect {abs($gap - $wanted) < $near} [format "%s is %.2f um from its west neighbour, %.2f expected" $name $gap $wanted]
    }
}
set west_macros [macro_list fakeram7_128x64]
expect {[llength $west_macros] == 2} "[llength $west_macros] west macros"
foreach inst $west_macros {
    expect {[$inst getOrient] eq "MY"} "[$inst getName] is [$inst getOrient], MY expected"
    expect {abs([um [[$inst getBBox] xMin]] - $core_x) < $near} "[$inst getName] not flush with the west edge"
}
set tone [$block findInst u_fmt_detect.u_tone_sram.u_ram]
set lag [$block findInst u_stf_acorr.u_lag_sram.u_ram]
expect {$tone ne "NULL" && $lag ne "NULL" && [[$tone getBBox] yMin] > [[$lag getBBox] yMax]} "tone SRAM not north of the lag SRAM"
foreach inst $macros {
    expect {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "[$inst getName] not fixed"
}

# KEEP-OUTS
# Pin channels of the tiers are blocked, and no cell stands in them or on a macro's halo.
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} { lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
expect {[llength $channels] == 4} "[llength $channels] channel blockages, 4 expected"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr intruders }
    }
}
expect {$intruders == 0} "$intruders cells in the pin channels"

# PINS
# West M4 for samples and tones, east M4 inside the band between the tiers, north M5 west of the tier.
set north_tier_bottom [tcl::mathfunc::min 1e9 {*}[lmap inst [lrange $estimate 0 3] {um [[$inst getBBox] yMin]}]]
set south_tier_top [tcl::mathfunc::max -1e9 {*}[lmap inst [lrange $estimate 4 7] {um [[$inst getBBox] yMax]}]]
set tier_west [tcl::mathfunc::min 1e9 {*}[lmap inst $estimate {um [[$inst getBBox] xMin]}]]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend failures "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    switch -glob $name {
        smp_* - tone_* { set wanted {west M4} }
        est_* - evt_* { set wanted {east M4} }
        default { set wanted {north M5} }
    }
    expect {[list $side $layer] eq $wanted} "$name on $side $layer, $wanted expected"
    if {$side eq "east"} { expect {$y > $south_tier_top && $y < $north_tier_bottom} "$name outside the middle band" }
    if {$side eq "north"} { expect {$x < $tier_west} "$name above the estimate tier" }
}

# ROUTING LAYERS
# The grid uses no M7, and its block pins are on M9.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            expect {[[$sbox getTechLayer] getName] ne "M7"} "supply [$net getName] has an M7 wire"
            break
        }
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
    }
    expect {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"} "$supply pins on [lsort -unique $layers], M9 expected"
}

# Every supply pin of every instance, macros and taps included, is on VDD or VSS.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr unconnected }
    }
}
expect {$unconnected == 0} "$unconnected supply pins not on VDD or VSS"

# SCAN CHAINS
# Chains exist once some SI pin is driven by another flop; then exactly 12 start at scan_in, through the
# port buffer and any hold buffers.
proc driven_by_scan_in {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[string match scan_in* [$bterm getName]]} { return 1 } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set stitched 0
set heads 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    if {$si ne "NULL" && $si ne $qn} {
        incr stitched
        incr heads [driven_by_scan_in $si]
    }
}
if {$stitched} {
    expect {$heads == 12} "$heads scan chains start at scan_in, 12 expected"
} else {
    puts "note: scan chains not stitched yet"
}

puts [format "utilization %.2f%%, aspect %.3f, core %.3f x %.3f um" $utilization $aspect \
    [expr {$core_right - $core_x}] [expr {$core_top - $core_y}]]
foreach failure $failures { puts "  $failure" }
if {[llength $failures]} {
    puts "FAIL floorplan: [llength $failures] findings"
    exit 1
}
puts "PASS floorplan"
