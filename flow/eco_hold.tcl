source flow/common.tcl
# SCAN INPUT HOLD
# Each scan input's path runs from its port, through its hold buffers, to the SI pin of its chain's first
# register. The port's minimum input delay counts from the clock pin of the register nearest the mean clock
# arrival, which the SDC chooses when it is read. The sign-off chooses it with its parasitics loaded; the
# earlier stages read the SDC before theirs, so they timed these paths against another register. In the
# clean build of run c7 the sign-off read hold at SS in func -3.30 ps from scan_in[7] to
# u_ltf_est.u_capture.g_pilot[8].index_q[9]_reg/SI (and -4.80 ps in shift, -2.83 ps at FF in shift) where
# the ECO stage had read +7.2 ps for the worst hold of the design. This session reads the parasitics first
# and then the SDC, and on that database it read -3.30 ps there, as the sign-off did.
# The first register of a chain sits on a late leaf of a gated subtree, so the repair takes its capture
# clock earlier: while its SI path reads under hold_target at SS, the lowest buffer on its clock path below
# its clock gate, or that gate, still LVT takes its SLVT twin, which has the same footprint, so no wire
# changes; nothing above the gate is swapped, nor a cell of more than max_sinks registers (the tree stage
# clones a gate of more than 128 registers once per cluster). The sign-off read these
# paths up to 21 ps worse at FF in shift than at SS in func, hence the target. A buffer is swapped only if
# every register below it keeps setup_guard of setup at SS on D and SI, and every path from one of them to a
# register not below it keeps outside_guard of hold at SS; and only while the register stays inside the port
# window of the mean (these registers are port registers).
open_stage 7_eco SS
set ::clock_tree_built 1
protect_cells
set_parasitics
read_spef $build_dir/7_route.spef
read_sdc constraints/he_acq_func.sdc
source flow/he_acq/clock_procs.tcl

set hold_target 25.0
set setup_guard 20.0
set outside_guard 20.0
set max_sinks 128
set period [get_property [get_clocks clk] period]
set port_limit [expr {0.05 * $period - 4.5}]


proc worst_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The registers that a clock net reaches, through buffers and gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$out getNet]] }
            }
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend sinks $inst
        }
    }
    return $sinks
}

# Why a buffer may not be swapped, or "". The registers below it move together, so a path between two of
# them (a chain's next SI on the same leaf, for one) keeps its slack; a path from one of them to a register
# elsewhere loses what the swap gains, about 5 ps at SS and 3 ps at FF.
proc refusal {buffer} {
    global setup_guard outside_guard max_sinks
    set output [expr {[string match ICG* [[$buffer getMaster] getName]] ? "GCLK" : "Y"}]
    set sinks [clock_sinks [[$buffer findITerm $output] getNet]]
    if {[llength $sinks] > $max_sinks} { return "[llength $sinks] registers below it" }
    set names [dict create]
    foreach inst $sinks { dict set names [string map {\\ ""} [$inst getName]] 1 }
    foreach inst $sinks {
        set name [string map {\\ ""} [$inst getName]]
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "NULL" || $cell eq ""} { error "eco_hold: no timing instance for $name" }
        set data {}
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {D SI}} { lappend data $pin }
        }
        set setup [worst_slack $data slack_max]
        if {$setup < $setup_guard} { return [format "setup %.1f ps at %s" $setup $name] }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach path_end [find_timing_paths -path_delay min -from $pin -group_path_count 50 \
                    -endpoint_path_count 1 -slack_max $outside_guard] {
                set end [get_property $path_end endpoint]
                if {![get_property $end is_port]} {
                    set end_name [string map {\\ ""} [get_full_name [get_cells -of_objects $end]]]
                    if {[dict exists $names $end_name]} continue
                }
                return [format "hold %.1f ps at SS from %s to %s" [get_property $path_end slack] $name \
                    [get_full_name $end]]
            }
        }
    }
    return ""
}

set swaps 0
set misses 0
foreach port [lsort -dictionary [lmap p [get_ports scan_in*] {get_full_name $p}]] {
    set first ""
    for {set round 0} {$round < 6} {incr round} {
        set path_end [lindex [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1 \
            -endpoint_path_count 1] 0]
        if {$path_end eq ""} { error "eco_hold: no hold path from $port" }
        set slack [get_property $path_end slack]
        set end [get_property $path_end endpoint]
        if {$first eq ""} { set first $slack }
        if {$slack >= $hold_target} break
        set register [sta::sta_to_db_inst [get_cells -of_objects $end]]
        set arrivals [register_arrivals]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set clock_pin [string map {\\ ""} [$register getName]]/CLK
        if {[dict get $arrivals $clock_pin] - $mean < 5.0 - $port_limit} {
            puts [format "eco_hold: %s %.1f ps, its register at the edge of the port window" $port $slack]
            break
        }
        set iterm [$register findITerm CLK]
        set chosen ""
        set reason "no LVT buffer or gate left below or at its clock gate"
        while {1} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set input [expr {[string match BUF* $master] ? "A" : [string match ICG* $master] ? "CLK" : ""}]
            if {$input eq ""} break
            if {[string match *_ASAP7_75t_L $master]} {
                set reason [refusal $inst]
                if {$reason eq ""} { set chosen $inst }
                break
            }
            if {$input eq "CLK"} break
            set iterm [$inst findITerm $input]
        }
        if {$chosen eq ""} {
            puts [format "eco_hold: %s %.1f ps, left (%s)" $port $slack $reason]
            break
        }
        regsub {_L$} [[$chosen getMaster] getName] {_SL} twin
        replace_cell [string map {\\ ""} [$chosen getName]] [lindex [get_lib_cells */$twin] 0]
        puts [format "eco_hold: %s %.1f ps, %s to %s" $port $slack [$chosen getName] $twin]
        incr swaps
    }
    set path_end [lindex [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1 \
        -endpoint_path_count 1] 0]
    set slack [get_property $path_end slack]
    puts [format "eco_hold: %s from %.1f to %.1f ps at SS (%s)" $port $first $slack \
        [get_full_name [get_property $path_end endpoint]]]
    if {$slack < 0} { incr misses }
}
puts "eco_hold: $swaps clock buffers swapped to SLVT, $misses scan inputs under 0 ps at SS"
lap eco_hold
check_placement -verbose
save_stage 7_eco_hold
