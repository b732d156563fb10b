source flow/common.tcl
open_stage 3_place
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count [llength [get_ports scan_in*]]
set band_height [expr {round(1.08 * $dbu)}]   ;# four rows, ordered in a snake

# SCAN FLOPS
# Every flop is a scan flop from synthesis, with SE on scan_en and SI looped back to its own QN.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "scan: $flop_count flops for $chain_count chains" }

# CHAIN ORDER
# The flops are cut into vertical strips of equal count, west to east, one chain a strip. A chain runs
# south down the west half of its strip and back north up the east half, so both of its ends lie near
# the north edge, where the scan pins are.
proc snake {members direction} {
    global band_height
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set band [expr {$y / $band_height}]
        if {$direction eq "south"} { set band [expr {-$band}] }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Each clock gate puts its registers about a subtree behind the free ones, so a chain that mixes them
# needs a hold buffer at every crossing. The flops are taken in order of their gate depth first, and a
# chain crosses from one depth to the next at most once or twice.
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match ICG* [[$cell getMaster] getName]]} break
        incr depth
        set net [[$cell findITerm CLK] getNet]
    }
    return $depth
}

set by_depth [dict create]
foreach flop $flops { dict lappend by_depth [gate_depth [lindex $flop 2]] $flop }
set ordered {}
foreach depth [lsort -integer [dict keys $by_depth]] {
    set members [lsort -integer -index 0 [dict get $by_depth $depth]]
    puts "scan: [llength $members] flops behind $depth clock gates"
    foreach member $members { lappend ordered [list $depth {*}$member] }
}

proc chain_part {members direction} {
    set parts [dict create]
    foreach member $members { dict lappend parts [lindex $member 0] [lrange $member 1 end] }
    set order {}
    foreach depth [lsort -integer [dict keys $parts]] { lappend order {*}[snake [dict get $parts $depth] $direction] }
    return $order
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $ordered $first $last]
    set middle [expr {[llength $strip] / 2}]
    lappend chains [concat [chain_part [lrange $strip 0 [expr {$middle - 1}]] south] \
        [chain_part [lrange $strip $middle end] north]]
}

# SCAN INPUT BUFFERS
# scan_in has no load before stitching, so the port buffers were not made for it.
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set scan_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} { set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]; $port connect $port_net }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $port_net
    [$buffer findITerm [lindex $buffer_cell 2]] connect $net
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], [$pin_box xMin] - [$buffer_master getWidth] / 2)}] \
        [expr {[$core yMax] - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    lappend scan_inputs $net
}

# STITCHING
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[[lindex $chains 0 0] findITerm SE] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $scan_inputs $chain]
    foreach inst [lindex $chains $chain] {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low behind its port buffer: the last flop takes the tie's place.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] has no port buffer" }
    set buffer_input [$driver findITerm [lindex $buffer_cell 1]]
    $buffer_input disconnect

    # scan_out stays low in functional mode, as the interface specifies, so the chain's end is gated by scan_en.
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $buffer_input connect $gated
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
}

# TIES
# Synthesis leaves one tie cell a polarity for the whole block, whose net then spans the die.
# Each load gets its own tie cell beside it.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# CHAIN LIST
set handle [open $build_dir/reports/scan_chains.txt w]
puts $handle "# Generated by flow/scan.tcl. One line a chain, then its flops from scan_in to scan_out."
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_flops [lindex $chains $chain]
    puts $handle "chain $chain [llength $chain_flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $chain_flops { puts $handle "  [$inst getName]" }
    lappend lengths [llength $chain_flops]
}
close $handle
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d chains, %d flops, lengths %d to %d (spread %.2f%%)" $chain_count $flop_count $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
lap stitching

# SCAN ENABLE TREE
# Both modes hold scan_en constant, and repair skips constant nets. The case is lifted while the
# 14,000 SE pins get their buffer tree, then the constraints are read again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The slice registers are fixed in place, and a wider flop overlaps its neighbour, so this repair buffers
# the flops' nets instead of sizing flops up. The RVT cells stay out of use.
set wide_flops [get_lib_cells [lmap name {SDFHx2 SDFHx3 SDFHx4 SDFHx2 SDFHx3 SDFHx4} vt {L L L SL SL SL} {
    string cat */ $name _ASAP7_75t_ $vt
}]]
if {[llength $wide_flops] != 6} { error "scan: [llength $wide_flops] of 6 wide flop cells found" }
set_dont_use $wide_flops
repair_design
unset_dont_use $wide_flops
read_sdc constraints/he_acq_func.sdc
lap repair_design

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
save_stage 4_scan
write_verilog $build_dir/4_scan.v
lap detailed_placement

# REPORTS
estimate_parasitics -placement
report_units $build_dir/reports/4_scan.units.txt
report_worst_slack -max > $build_dir/reports/4_scan.slack.txt
report_tns >> $build_dir/reports/4_scan.slack.txt
puts [exec cat $build_dir/reports/4_scan.slack.txt]
report_design_area
