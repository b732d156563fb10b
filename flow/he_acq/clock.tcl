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
# talk to. Their clock pins are taken off before the tree and hung on the nearest register leaf after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable
repair_clock_nets

# Outputs of tree buffers below a net that clock at least one flop, without crossing a clock gate
proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                lappend leaves $current
            } elseif {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [lsort -unique $leaves]
}

foreach entry $macro_clocks {
    lassign $entry pin root_net
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf [register_leaves $root_net] {
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "clock: no register leaf under [$root_net getName]" }
    $pin connect $best
    puts [format "clock: %s on %s, %.1f um" [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
