source flow/common.tcl
open_stage 7_eco SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_shift.sdc
protect_cells
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SLEW REPAIR ON ROUTED WIRES
# In run c3 the routed design read five slew misses at SS that the estimates before routing had not shown:
# the test enable net from one BUFx24 to the step gate clones' test enable buffers (350.2 ps against 320 ps
# at the farthest) and two more. These nets are constant in both modes, so no swap in the ECO stage helps;
# they need repeaters and new wires. As in the hold stages, the case on scan_en is lifted so that its nets
# are seen, and the repair reads the extracted wires of the routed design.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
read_spef $build_dir/7_route.spef

proc report_slew {label} {
    global build_dir
    set file $build_dir/reports/7_fix.$label.txt
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
    set handle [open $file w]
    puts $handle "slew violations [sta::max_slew_violation_count]"
    puts $handle "capacitance violations [sta::max_capacitance_violation_count]"
    puts $handle $text
    close $handle
    puts "eco_route $label: slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}
report_slew before

# Every instance's cell and place, and every net's pins, so that the nets that the repair touches can be found.
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

global_route -start_incremental
protect_slices
repair_design -slew_margin 20 -cap_margin 10
protect_slices 0

# LEGALIZE
# Only new and resized cells move: every other placed cell is locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or that reaches a cell that changed or moved, loses its wires and is routed again.
lassign [snapshot] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
# The router finds no access point on a pin whose neighbour is new and whose old wire stays (DRT-1231 in run
# c3's first try, on u_ltf_xcorr.index_b_q[8]_reg/SE beside a new repeater), so the nets of every cell within
# 2 um of a new or changed cell are routed again too.
set changed_boxes {}
dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    set box [[$block findInst $name] getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
        [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach near $changed_boxes {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        incr neighbours
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        break
    }
}
puts "eco_route: $neighbours cells beside new or changed cells"
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set new_cells [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "eco_route: $new_cells new cells, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $build_dir/reports/7_fix.incremental.rpt
lap eco_repair

# ROUTE
# The unchanged wires stay; the router routes the touched nets and checks the whole design.
set_thread_count 8
detailed_route -output_drc $build_dir/reports/7_fix.drc.rpt -save_guide_updates -verbose 1
set_thread_count $thread_count
lap detailed_route
check_antennas -report_file $build_dir/reports/7_fix.antenna.txt
save_stage 7_fix

# The slew after the repair is read in the final stage, from the extracted wires; the estimate here is not
# reliable for the new nets (EST-0027).
