source flow/common.tcl
open_stage 7_route SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics
set block [ord::get_db_block]

# ROUTED PARASITICS
# Extracted by the guard step at FF; the kit has one RC set for every corner.
read_spef $build_dir/7_route.spef

proc report_eco {label} {
    global build_dir
    set base $build_dir/reports/7_eco.$label
    set handle [open $base.txt w]
    puts $handle [format "setup %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $handle [format "hold %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    puts $handle "slew violations [sta::max_slew_violation_count]"
    puts $handle "capacitance violations [sta::max_capacitance_violation_count]"
    close $handle
    report_checks -path_delay max -group_path_count 5 -digits 1 > $base.paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $base.paths.txt
    report_check_types -max_slew -max_capacitance -violators >> $base.paths.txt
    puts "eco $label: [join [split [exec cat $base.txt] \n] {; }]"
}
report_eco before
lap eco_extraction

# REPAIR IN PLACE
# Cells on failing setup paths and drivers of nets over the slew limit take the SLVT flavour of the same
# cell, which has the same footprint and pins, so no cell moves and no wire changes; the layout needs only a
# new GDS. The clock tree keeps its cells. A slice register may take its twin too, since its place does not
# change; the slice check reads the places on the final database.
# A faster cell shortens the hold paths through it as well. In a trial on run c2's global-route database,
# 548 swaps took hold at SS from +14.0 to -16.5 ps. A cell is therefore swapped only if the guard step found
# none of its outputs within 20 ps of a hold miss at FF, and none is within hold_guard at SS here.
set hold_guard 10.0
set guarded [dict create]
set handle [open $build_dir/reports/7_eco.hold_guard.txt]
# Each line: a cell, its worst hold slack at FF on its outputs and on a register's D and SI ("-" for none).
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line name outputs inputs
    dict set guarded $name [list $outputs $inputs]
}
close $handle
puts "eco: [dict size $guarded] cells kept for hold at FF"
set refused 0
proc slvt_twin {cell} {
    global hold_guard guarded refused
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[dict exists $guarded $name] && [lindex [dict get $guarded $name] 0] ne "-" \
            && [lindex [dict get $guarded $name] 0] < 20.0} {
        incr refused
        return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
    if {[$inst isDoNotTouch]} { return "" }
    if {[regexp {^(BUF|INV|CKINV)} $name] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} { return "" }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold_guard} { return "" }
    }
    return $twin
}

proc swap_inst {cell} {
    set twin [slvt_twin $cell]
    if {$twin eq ""} { return 0 }
    replace_cell [string map {\\ ""} [[sta::sta_to_db_inst $cell] getName]] [lindex [get_lib_cells */$twin] 0]
    return 1
}

set block [ord::get_db_block]

# PORT SKEW
# The registers on port paths must stand within 5% of the period of the register mean at every corner.
# The tree stage moves the leaves of failing input paths later, within that window on placement wires;
# routed, run c5's event data registers stood 58.1 ps after the mean at SS (45.1 ps at TT) against 44.65.
# While the latest port register stands more than port_target after the mean, the lowest buffer of its clock
# path that is still LVT takes its SLVT twin (same footprint, no wire changes), about 4 ps earlier each.
# The tree's arrivals are read again after each swap; the earliest port register is reported. Up to 24
# swaps: run d2, whose skew stage had hung two capture gates on the net that also feeds the estimate output
# gate, needed 12 on that gate's subtree and still stood at +44.1 ps.
source flow/he_acq/clock_procs.tcl
set period [get_property [get_clocks clk] period]
set port_window [expr {0.05 * $period}]
set port_target [expr {$port_window - 4.5}]
set port_pins [dict create]
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 5000 \
        -endpoint_path_count 5000 -unique_paths_to_endpoint -slack_max 1e6] {
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} { dict set port_pins [get_full_name [get_cells -of_objects $start]]/CLK 1 }
}
foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max 1e6] {
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port]} { dict set port_pins [get_full_name [get_cells -of_objects $end]]/CLK 1 }
}
proc port_extremes {} {
    global port_pins
    set arrivals [register_arrivals]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late -1e9
    set early 1e9
    dict for {pin time} $arrivals {
        if {![dict exists $port_pins $pin]} continue
        if {$time - $mean > $late} { set late [expr {$time - $mean}]; set late_pin $pin }
        if {$time - $mean < $early} { set early [expr {$time - $mean}]; set early_pin $pin }
    }
    return [list $late $late_pin $early $early_pin]
}
set clock_swaps 0
for {set round 0} {$round < 24} {incr round} {
    lassign [port_extremes] late late_pin early early_pin
    puts [format "eco: port registers %.1f to +%.1f ps of the mean at SS (%s, %s)" $early $late $early_pin $late_pin]
    if {$late <= $port_target} break
    set iterm [sta::sta_to_db_pin [get_pins $late_pin]]
    set chosen ""
    while {$chosen eq ""} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} break
        if {[string match *_ASAP7_75t_L $master]} { set chosen $inst } else { set iterm [$inst findITerm A] }
    }
    if {$chosen eq ""} { puts "eco: no LVT buffer left on the clock path of $late_pin"; break }
    regsub {_L$} [[$chosen getMaster] getName] {_SL} twin
    replace_cell [string map {\\ ""} [$chosen getName]] [lindex [get_lib_cells */$twin] 0]
    puts "eco: [$chosen getName] to $twin for $late_pin"
    incr clock_swaps
}
if {$early < -$port_window} { error [format "eco: port register %s %.1f ps before the mean" $early_pin $early] }
puts "eco: $clock_swaps clock buffers swapped to SLVT for port skew"

set swapped 0
# Each round reads every failing path before it swaps a cell, since a swap invalidates the paths found; the
# tool crashed reading paths after a swap with both corners loaded.
for {set round 0} {$round < 10} {incr round} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 2] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            dict set cells [get_full_name $pin] $pin
        }
    }
    set count 0
    foreach pin [dict values $cells] {
        incr count [swap_inst [get_cells -of_objects $pin]]
    }
    incr swapped $count
    puts "eco: round $round, [dict size $cells] outputs on failing paths, $count cells swapped"
    if {!$count} break
}
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    incr swapped [swap_inst [get_cells -of_objects $drivers]]
}
puts "eco: $swapped cells swapped to SLVT, $refused refusals for hold at FF"

# ENDPOINT REGISTERS
# A register at the end of a path that still fails takes its SLVT twin, which has a shorter setup time and
# the same footprint. In run c6, after the rounds above, the only failing path ran from evt_tready to
# u_ctrl.evt_tdata[40]_reg/D at -2.41 ps at SS with every cell on it SLVT; a session on the final database
# read +1.96 ps with that register SLVT, and hold at FF 4.5 ps less on its output (16.8 to 12.3 ps) and 1.6 ps
# less on D. A register is swapped only if the guard step read at least endpoint_guard of hold at FF on its
# outputs and on its D and SI, and its outputs keep hold_guard at SS here. The timing of this session after
# many swaps has read far off before (see the note at the end), so the step acts only when no more than
# endpoint_limit endpoints fail, none by more than endpoint_worst.
set endpoint_guard 10.0
set endpoint_limit 20
set endpoint_worst -20.0
set failing [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
set registers [dict create]
foreach path_end $failing {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set registers [string map {\\ ""} [get_full_name $cell]] [list $cell [get_property $path_end slack]]
}
set endpoint_swaps 0
if {[llength $failing] > $endpoint_limit || ([llength $failing] \
        && [get_property [lindex $failing 0] slack] < $endpoint_worst)} {
    puts "eco: [llength $failing] failing endpoints read after the swaps, endpoint registers left as they are"
} else {
    dict for {name entry} $registers {
        lassign $entry cell slack
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set reason ""
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
            set reason "not LVT"
        } elseif {[$inst isDoNotTouch]} {
            set reason "dont_touch"
        } elseif {[dict exists $guarded $name]} {
            foreach value [dict get $guarded $name] {
                if {$value ne "-" && $value < $endpoint_guard} { set reason "hold at FF $value ps" }
            }
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set hold [get_property $pin slack_min]
            if {$reason eq "" && [string is double -strict $hold] && $hold < $hold_guard} { set reason "hold at SS $hold ps" }
        }
        if {$reason ne ""} {
            puts [format "eco: endpoint register %s at %.2f ps kept (%s)" $name $slack $reason]
            continue
        }
        replace_cell $name [lindex [get_lib_cells */$twin] 0]
        puts [format "eco: endpoint register %s at %.2f ps to %s" $name $slack $twin]
        incr endpoint_swaps
    }
}
puts "eco: $endpoint_swaps endpoint registers swapped to SLVT"
lap eco_repair

# CHECK
check_placement -verbose
save_stage 7_eco
# No report after the swaps: in this session the timing after many replace_cell calls read setup at
# -1,084 ps on run c2's global-route database where a fresh session read -8.9 ps. The final stage and the
# report steps of flow/eco_guard.tcl read the result in sessions of their own.
