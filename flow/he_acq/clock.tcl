set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L

# ROOT
# The aclk gate and its enable register stand in the top row under the clk pin, so aclk leaves the tree
# at its root and both clocks start from one point.
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row_y [expr {[[$block getCoreArea] yMax] - round(0.27 * $dbu)}]

set aclk_gate [$block findInst u_aclk_gate.u_icg]
set enable_register [[[[$aclk_gate findITerm ENA] getNet] getFirstOutput] getInst]
set gate_width [[$aclk_gate getMaster] getWidth]
$aclk_gate setLocation [expr {$root_x - $gate_width / 2}] $top_row_y
$enable_register setLocation [expr {$root_x - $gate_width / 2 - [[$enable_register getMaster] getWidth] - round(0.5 * $dbu)}] \
    $top_row_y
foreach inst [list $aclk_gate $enable_register] { $inst setPlacementStatus PLACED }
detailed_placement
puts "clock: aclk gate at [lmap value [$aclk_gate getLocation] {expr {$value / double($dbu)}}]"

# MACRO CLOCKS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers that they
# talk to. Their clock pins are taken off before the tree and fed from the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# TREE
# Insertion-delay balancing put a chain of fifteen delay buffers ahead of the aclk gate, so it is off.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable -no_insertion_delay
repair_clock_nets

# The tree builder hangs the aclk gate on a leaf, and its branch then has two gates in series (aclk, then
# each register's write enable) and runs a whole level behind the core registers. The gate is clocked from
# the root net for now, to measure that branch.
set root_net [[$block findBTerm clk] getNet]
set gate_clock [$aclk_gate findITerm CLK]
set old_net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $root_net
if {[llength [$old_net getITerms]] == 1} {
    set unused [[$old_net getFirstOutput] getInst]
    odb::dbNet_destroy $old_net
    foreach iterm [$unused getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
    odb::dbInst_destroy $unused
}

# REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net of the register tree whose
# arrival, with that buffer and its wire, comes nearest the registers' mean.
proc register_tree {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $nets
}

# Arrivals in ps at the one corner loaded (SS), midway between early and late
proc clock_arrival_at {pin_name} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {![dict exists $times clk]} { return -1 }
    return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
}

proc register_mean {clock} {
    return [expr {[lindex [dict values [lindex [::clock_arrival::measure $clock] 2]] 0] * 1e12}]
}

# Nearest legal site to a point for a cell, clear of the macros and their halo
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

proc free_site {master x y} {
    global block macro_halo dbu macro_boxes
    set width [$master getWidth]
    set halo [expr {round($macro_halo * $dbu)}]
    set best {}
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set along [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set along [expr {[$box xMin] + (($along - [$box xMin]) / $site_width) * $site_width}]
        set distance [expr {abs($along - $x) + abs([$box yMin] - $y)}]
        if {$distance >= $best_distance} continue
        set clear 1
        foreach macro $macro_boxes {
            if {$along + $width > [$macro xMin] - $halo && $along < [$macro xMax] + $halo &&
                [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} { set clear 0; break }
        }
        if {$clear} { set best [list $along [$box yMin]]; set best_distance $distance }
    }
    return $best
}

# Gives a clock pin a buffer of its own beside it, fed from the register tree net that brings the
# buffer's output nearest the target arrival. The wire is counted at 1 ps/um, as measured on M5 at SS.
proc feed_from_tree {pin target name} {
    global block dbu clock_buffer tree_nets
    set master [[ord::get_db] findMaster $clock_buffer]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [free_site $master $pin_x $pin_y] site_x site_y
    set best ""
    set best_error 1e12
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [clock_arrival_at [[$driver getInst] getName]/Y]
        if {$arrival < 0} continue
        lassign [[$driver getInst] getLocation] x y
        set wire [expr {(abs($x - $site_x) + abs($y - $site_y)) / double($dbu)}]
        set error [expr {abs($arrival + 25 + 1.0 * $wire - $target)}]
        if {$error < $best_error} { set best $net; set best_error $error }
    }
    set buffer [odb::dbInst_create $block $master clock_${name}_buffer]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s from %s, estimate off by %.0f ps" [[$pin getInst] getName] [$best getName] $best_error]
}

# FREE BRANCHES
# The tree builder hangs each clock gate on a leaf and builds the gate's own subtree below it, so gated
# registers come 100 to 170 ps after the free ones at SS. Each leaf's free registers get delay buffers
# ahead of them, one a round, until they meet the gated registers' mean.
proc free_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} continue
        lappend pins $iterm
    }
    return $pins
}

# Register clock arrivals in ps at SS, by pin name as OpenSTA writes it
proc register_arrivals {} {
    set arrivals [dict create]
    dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
        dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return $arrivals
}

proc pin_name {iterm} {
    return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc group_mean {group arrivals} {
    set times {}
    foreach iterm $group {
        if {[dict exists $arrivals [pin_name $iterm]]} { lappend times [dict get $arrivals [pin_name $iterm]] }
    }
    return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : -1}]
}

proc pad_group {group name} {
    global block pad_master
    set net [[lindex $group 0] getNet]
    set x 0
    set y 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    lassign [free_site $pad_master [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] site_x site_y
    set buffer [odb::dbInst_create $block $pad_master $name]
    set pad_net [odb::dbNet_create $block $name]
    $pad_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $pad_net
    }
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set free_groups {}
set free_names {}
foreach net [register_tree $root_net] {
    set group [free_registers $net]
    if {![llength $group]} continue
    lappend free_groups $group
    foreach iterm $group { dict set free_names [pin_name $iterm] 1 }
}
set gated_total 0.0
set gated_count 0
dict for {pin arrival} [register_arrivals] {
    if {[dict exists $free_names $pin]} continue
    set gated_total [expr {$gated_total + $arrival}]
    incr gated_count
}
set gated_mean [expr {$gated_total / $gated_count}]
puts [format "clock: %d free registers on %d leaves, gated registers' mean %.0f ps at SS" [dict size $free_names] \
    [llength $free_groups] $gated_mean]

set pad_count 0
for {set round 0} {$round < 8} {incr round} {
    set added 0
    set arrivals [register_arrivals]
    set means [lmap group $free_groups { group_mean $group $arrivals }]
    foreach group $free_groups mean $means {
        if {$mean < 0 || $gated_mean - $mean < 15} continue
        pad_group $group clock_pad_$pad_count
        incr pad_count
        incr added
    }
    estimate_parasitics -placement
    if {!$added} break
}
set arrivals [register_arrivals]
set free_arrivals [lsearch -all -inline -not [lmap group $free_groups { group_mean $group $arrivals }] -1]
puts [format "clock: %d delay buffers, free leaves now %.0f to %.0f ps at SS" $pad_count \
    [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals]]

set target [register_mean clk]
set tree_nets [register_tree $root_net]

# The SRAMs are clocked ahead of the register mean, because each input needs 50 ps of hold at every
# corner and the read path into the capture registers has time to spare.
set sram_lead 50
set index 0
foreach entry $macro_clocks {
    feed_from_tree [lindex $entry 0] [expr {$target - $sram_lead}] sram_$index
    incr index
}

# The aclk registers lie two gates deep, so the gate's clock is moved to where its branch meets the mean.
set branch [expr {[register_mean aclk] - [clock_arrival_at u_aclk_gate.u_icg/CLK]}]
feed_from_tree $gate_clock [expr {$target - $branch}] aclk_gate
global_connect
detailed_placement
estimate_parasitics -placement
foreach clock {clk aclk} {
    puts [format "clock: %s register mean %.0f ps at SS" $clock [register_mean $clock]]
}
