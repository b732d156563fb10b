source flow/common.tcl
open_stage 7_eco SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
read_spef $build_dir/7_route.spef

# REPAIR ON ROUTED WIRES
# What the ECO stage's swaps leave: setup at SS on paths whose cells are all SLVT already (run c4: -13.0 ps
# into an SRAM address pin of the north tier), hold at FF on scan paths with no cell between the flops
# (run c4: -1.7 ps on u_ltf_xcorr.tim_metric[19]_reg/SI), and slew on nets that the routed wires take over
# the limit (run c3: the test enable net of the step gate's clones, 350.2 ps). These need new or resized
# cells and new wires. The extracted wires of the routed design stand for the unchanged nets; the ECO
# stage's swaps changed no wire.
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

# SETUP AT SS
# Sizing and buffering on the failing paths, in func with its case analysis; only when a path fails, since
# each resized cell's nets are routed again.
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 3 -max_passes 5
}

# HOLD AT FF
# The FF reports of the ECO stage, one session a corner, name the failing hold paths. Each failing endpoint
# whose path runs into a scan input gets a BUFx2 in front of that pin; a failing endpoint of another kind
# stops the stage, as does a count of failing endpoints larger than the paths listed.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_pins [dict create]
foreach mode {func shift} {
    set handle [open $build_dir/reports/7_eco.ff_$mode.report.txt]
    set summary [read $handle]
    close $handle
    if {![regexp {(\d+) endpoints under 0} $summary -> under]} { error "eco_route: no count in the $mode FF report" }
    set handle [open $build_dir/reports/7_eco.ff_$mode.report.paths.txt]
    set previous ""
    set last_pin ""
    set found 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+/\S+)\s+\(} $line -> pin]} { set previous $pin }
        if {[regexp {data arrival time} $line] && $previous ne ""} { set last_pin $previous; set previous "" }
        if {[regexp {slack \(VIOLATED\)} $line]} {
            incr found
            if {![string match */SI $last_pin]} { error "eco_route: $mode hold miss at FF on $last_pin, not a scan input" }
            dict set hold_pins $last_pin 1
        }
    }
    close $handle
    if {$found < $under} { error "eco_route: $mode FF report lists $found of $under failing endpoints" }
}
set ::hold_si_buffers 0
foreach pin_name [dict keys $hold_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { error "eco_route: no pin $pin_name" }
    set iterm [sta::sta_to_db_pin $pin]
    set name hold_si_[incr ::hold_si_buffers]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "eco_route: [dict size $hold_pins] scan inputs buffered for hold at FF"

# SLEW
# As in the hold stages, the case on scan_en is lifted so that its constant nets are seen. Only when the
# routed wires break a limit: on run c4, which had none, repair_design stopped with RSZ-0074 (no tree from
# the global routes of an untouched net).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin 5 -cap_margin 5
}
report_slew after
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
# Only those nets: both times that the router stopped with DRT-1231 (no access point on a pin), the pin was
# the SE pin of an unchanged register on a scan enable net that had lost its wires, in run c3 because the
# repair had put repeaters on that net, in run c4's first try because the nets of every cell within 2 um of a
# changed cell were routed again too, scan enable nets among them.
set handle [open flow/he_acq/eco_reroute.txt]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} { error "eco_route: no pin [string trim $line]" }
    dict set touched [[[sta::sta_to_db_pin $pin] getNet] getName] 1
}
close $handle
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
