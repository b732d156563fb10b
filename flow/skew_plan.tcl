source flow/common.tcl
# PORT SKEW PLAN, FROM ROUTED WIRES
# The registers on port paths must stand within 5% of the period of the register mean at every corner. The
# tree stage balances them on placement estimates, and the ECO stage can only make late ones earlier, by SLVT
# twins of their clock buffers, a few ps each. In run d1 the routed, extracted design at SS had four sample
# port registers 48.2 ps before the mean, nine event data registers 68.0 ps after it on a leaf fed from another
# leaf's net, and one scan chain head among the capture words of a gated subtree 71.9 ps after it, with every
# other port register within 38.6 ps. This script reads a routed database (7_route), extracts it, and plans
# clock input moves that the skew stage makes before detailed routing:
# - free registers (no clock gate above them) outside move_limit move together to the free leaf net within
#   free_radius of their centre whose registers stand within accept_limit of the mean, nearest their own
#   arrival, so that their paths to and from the registers beside them change least;
# - registers behind a clock gate move with the whole gated subtree, so that paths inside it keep their skew:
#   the gate's clock input moves to the free tree net within gate_radius that brings the subtree's farthest
#   port register nearest gate_target of the mean, counting 1 ps/um of wire from that net's nearest pin, and
#   within gate_limit of it. The ECO stage's SLVT twins of the clock buffers below the gate then take a late
#   register a few ps earlier again, as its port skew step does for any late port register.
# The plan goes to reports/skew_plan.txt; 'make skew-plan-commit' copies it to flow/he_acq/skew_plan.txt.
# Moves on the routed database itself were tried first, with only the touched nets routed again: on run d1
# the router's first iteration read 1,296,909 violations at 30% of the design, with and without the guides of
# the untouched nets, and was stopped both times, so the moves are made on the global-route database and the
# design is routed again.
open_stage 7_route SS
set ::clock_tree_built 1
protect_cells
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION
# The kit has one RC set for every corner. The SDC is read after the parasitics, as the sign-off reads it,
# since its port budgets count from the register nearest the mean arrival on the wires loaded.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/reports/skew_plan.spef
read_spef $build_dir/reports/skew_plan.spef
read_sdc constraints/he_acq_func.sdc
source flow/he_acq/clock_procs.tcl
lap skew_extraction

set period [get_property [get_clocks clk] period]
set port_window [expr {0.05 * $period}]
set move_limit [expr {$port_window - 6.0}]
set accept_limit [expr {$port_window - 6.0}]
set gate_target [expr {$port_window - 16.0}]
set gate_limit [expr {$port_window - 3.0}]
set free_radius 25.0
set gate_radius 60.0
set max_fanout 28

# Port registers: the start of each path to an output, the end of each path from an input (scan inputs too)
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
set arrivals [register_arrivals]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

proc deviation {pin_name} {
    global arrivals mean
    return [expr {[dict get $arrivals $pin_name] - $mean}]
}

# The clock gate above a clock net, or "" for the free tree: the first driver up the net's buffers that is
# not a buffer or an inverter.
proc gate_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    error "skew_plan: no root above [$net getName]"
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} continue
        lappend sinks $iterm
    }
    return $sinks
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Free leaf nets: a buffer drives them, no gate is above them, and they clock registers
set free_leaves {}
set free_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[gate_of $net] ne ""} continue
    lappend free_nets $net
    if {[llength [register_sinks $net]]} { lappend free_leaves $net }
}
puts "skew_plan: [dict size $port_pins] port registers, register mean [format %.1f $mean] ps at SS,\
    [llength $free_leaves] free leaf nets"

# OUTLIERS
# Free registers are grouped by their net, gated ones by their gate.
set free_groups [dict create]
set gate_groups [dict create]
dict for {pin_name unused} $port_pins {
    if {![dict exists $arrivals $pin_name]} continue
    if {abs([deviation $pin_name]) <= $move_limit} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set gate [gate_of [$iterm getNet]]
    if {$gate eq ""} {
        dict lappend free_groups [[$iterm getNet] getName] $iterm
    } else {
        dict lappend gate_groups [$gate getName] $iterm
    }
    puts [format "skew_plan: port register %s %+.1f ps at SS on %s" $pin_name [deviation $pin_name] \
        [[$iterm getNet] getName]]
}

set moves {}

# FREE GROUPS
dict for {net_name group} $free_groups {
    set sx 0.0
    set sy 0.0
    set total 0.0
    foreach iterm $group {
        lassign [location [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set total [expr {$total + [deviation [pin_name $iterm]]}]
    }
    set n [llength $group]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    set current [expr {$total / $n}]
    set best ""
    set best_shift 1e9
    foreach net $free_leaves {
        if {[$net getName] eq $net_name} continue
        lassign [location [[$net getFirstOutput] getInst]] x y
        if {abs($x - $cx) + abs($y - $cy) > $free_radius} continue
        set sinks [register_sinks $net]
        if {[llength [$net getITerms]] - 1 + $n > $max_fanout} continue
        set sum 0.0
        set counted 0
        foreach sink $sinks {
            if {[dict exists $arrivals [pin_name $sink]]} {
                set sum [expr {$sum + [deviation [pin_name $sink]]}]
                incr counted
            }
        }
        if {!$counted} continue
        set level [expr {$sum / $counted}]
        if {abs($level) > $accept_limit} continue
        if {abs($level - $current) < $best_shift} { set best $net; set best_shift [expr {abs($level - $current)}]; set best_level $level }
    }
    if {$best eq ""} { error "skew_plan: no free leaf net within $free_radius um for the registers on $net_name" }
    puts [format "skew_plan: %d registers from %s (%+.1f ps) to %s (registers at %+.1f ps)" $n $net_name $current \
        [$best getName] $best_level]
    foreach iterm $group { lappend moves [list $iterm $best] }
}

# GATED GROUPS
# A gate moves with every other gate on its clock input net, so that paths between their subtrees keep their
# skew too. Each scan input outside the moved subtrees that a register inside them feeds gets a BUFx2 in front
# of it, since the move takes the launch of that hold path earlier: in run d1 the capture words of
# u_ltf_est.g_pair[1] left their chains with 27.2 ps of hold at FF, against a move of about 23 ps there.
# The enables of the moved gates must keep gate_guard of setup at SS beyond the move.
set gate_guard 20.0
set hold_inputs [dict create]
set moved_inputs [dict create]
dict for {gate_name group} $gate_groups {
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    if {[dict exists $moved_inputs [[$input getNet] getName]]} continue
    set gate_arrival [clock_arrival_at [pin_name $input]]
    set gates {}
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
    }
    # Every register below the gates moves with them.
    set below [dict create]
    set port_deviations {}
    foreach moved $gates {
        set pending [list [[$moved findITerm GCLK] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    # The tree's dummy loads drive nothing.
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend pending $output }
                } else {
                    dict set below [string map {\\ ""} [$inst getName]] 1
                    if {[dict exists $port_pins [pin_name $iterm]]} { lappend port_deviations [deviation [pin_name $iterm]] }
                }
            }
        }
    }
    set late [tcl::mathfunc::max {*}$port_deviations]
    set early [tcl::mathfunc::min {*}$port_deviations]
    set shift [expr {$late > $move_limit ? $gate_target - $late : -$gate_target - $early}]
    set wanted [expr {$gate_arrival + $shift}]
    set gx 0.0
    set gy 0.0
    foreach moved $gates {
        lassign [location $moved] x y
        set gx [expr {$gx + $x / [llength $gates]}]
        set gy [expr {$gy + $y / [llength $gates]}]
    }
    set best ""
    set best_error 1e9
    foreach net $free_nets {
        if {$net eq [$input getNet] || [llength [$net getITerms]] + [llength $gates] > $max_fanout} continue
        # The new wire joins the net near its nearest pin, so the gates' input comes at that pin's arrival
        # and 1 ps/um of wire from it.
        set estimate 1e9
        foreach iterm [$net getITerms] {
            lassign [location [$iterm getInst]] x y
            set d [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$d > $gate_radius} continue
            set arrival [clock_arrival_at [pin_name $iterm]]
            if {$arrival < 0} continue
            if {$arrival + $d < $estimate} { set estimate [expr {$arrival + $d}] }
        }
        if {$estimate >= 1e9} continue
        set error [expr {abs($estimate - $wanted)}]
        if {$error < 25} { puts [format "skew_plan:   candidate %s at %.1f ps" [$net getName] $estimate] }
        if {$error < $best_error} { set best $net; set best_error $error; set best_arrival $estimate }
    }
    if {$best eq ""} { error "skew_plan: no tree net within $gate_radius um of $gate_name" }
    set change [expr {$best_arrival - $gate_arrival}]
    puts [format "skew_plan: %d gates on %s, %d registers below, port registers %+.1f to %+.1f ps; clock input at\
        %.1f ps, wanted %.1f ps, %s at about %.1f ps" [llength $gates] [[$input getNet] getName] [dict size $below] \
        $early $late $gate_arrival $wanted [$best getName] $best_arrival]
    if {$late + $change > $gate_limit || $early + $change < -$gate_limit} {
        error "skew_plan: no tree net within $gate_radius um brings the port registers below $gate_name inside $gate_limit ps"
    }
    foreach moved $gates {
        set enable [get_pins [pin_name [$moved findITerm ENA]]]
        set slack [get_property $enable slack_max]
        puts [format "skew_plan: gate %s enable setup %.1f ps at SS, move %+.1f ps" [$moved getName] $slack $change]
        if {$change < 0 && $slack + $change < $gate_guard} { error "skew_plan: gate [$moved getName] enable would keep [expr {$slack + $change}] ps" }
    }
    set cells [get_cells [dict keys $below]]
    foreach path_end [find_timing_paths -path_delay min -from $cells -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max 1e6] {
        set end [get_property $path_end endpoint]
        if {[get_property $end is_port] || ![string match */SI [get_full_name $end]]} continue
        set end_cell [string map {\\ ""} [get_full_name [get_cells -of_objects $end]]]
        if {[dict exists $below $end_cell]} continue
        dict set hold_inputs [get_full_name $end] [get_property $path_end slack]
    }
    dict set moved_inputs [[$input getNet] getName] 1
    foreach moved $gates { lappend moves [list [$moved findITerm CLK] $best] }
}
dict for {pin_name slack} $hold_inputs {
    puts [format "skew_plan: hold buffer before %s (hold %.1f ps at SS)" $pin_name $slack]
}

# PLAN
# One line a change: "clock PIN NET" moves a clock input to a net, "hold PIN" puts a BUFx2 before a scan input.
set handle [open $build_dir/reports/skew_plan.txt w]
puts $handle "# Generated by flow/skew_plan.tcl (make skew-plan) from a routed database; read by flow/skew_apply.tcl."
foreach move $moves {
    lassign $move iterm net
    puts $handle "clock [pin_name $iterm] [$net getName]"
}
foreach pin_name [dict keys $hold_inputs] { puts $handle "hold $pin_name" }
close $handle
puts "skew_plan: [llength $moves] clock inputs to move, [dict size $hold_inputs] hold buffers"
