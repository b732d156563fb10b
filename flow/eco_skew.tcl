source flow/common.tcl
# CLOCK SKEW
# The specification's budget (HE acquisition and channel estimator, Budgets) allows at most 100 ps between
# the earliest and the latest register clock arrival of clk at SS. On run d2 the final database read 105.9 ps
# (304.4 to 410.3 ps): the earliest were 8 sample front registers on two leaves, the latest about 300
# registers below delay buffers that the tree builder had put ahead of some clock gates.
# While the spread stands over skew_target, the latest register's clock path gives up its highest LVT buffer
# or clock gate whose registers all arrive within late_band of the latest, and which passes the guards; if
# none passes, the lower cells of the path are tried. The cell takes its SLVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes. Its registers' clock comes earlier, which costs
# setup on their data inputs and hold on the paths that they launch to registers elsewhere. A cell is
# swapped only if:
# - every path from a register not below it to one below it keeps setup_guard of setup at SS, and a clock
#   gate keeps it on its enable;
# - the guard step of the ECO read at least ff_guard of hold at FF on each of their outputs, or did not
#   list the register (it lists only cells under 20 ps);
# - every path from one of them to a register not below it keeps ss_guard of hold at SS here.
# A swap gains about 5 ps at SS and 3 ps at FF. Hold at FF in both modes is read afterwards by the report
# steps of flow/eco_guard.tcl on this stage's database.
open_stage 7_eco_hold SS
set ::clock_tree_built 1
protect_cells
set_parasitics
read_spef $build_dir/7_route.spef
read_sdc constraints/he_acq_func.sdc
source flow/he_acq/clock_procs.tcl

set skew_target 98.0
set late_band 12.0
set setup_guard 8.0
set ff_guard 12.0
set ss_guard 15.0
set max_swaps 40
set period [get_property [get_clocks clk] period]
set port_window [expr {0.05 * $period}]

# Hold at FF on each listed cell's outputs, from the guard step
set ff_hold [dict create]
set handle [open $build_dir/reports/7_eco.hold_guard.txt]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line name outputs inputs
    dict set ff_hold $name $outputs
}
close $handle

# Arrivals of clk in ps by register clock pin, as the own clock skew check reads them
proc arrivals {} {
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set times [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return $times
}

proc plain {name} { return [string map {\\ ""} $name] }

# The registers and macros that a clock net reaches, through buffers and gates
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
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc output_pin {inst} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc worst_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Why a clock cell may not be swapped, or ""
proc refusal {inst sinks} {
    global setup_guard ff_guard ss_guard ff_hold
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set cell [sta::find_instance [$inst getName]]
        set enable {}
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend enable $pin }
        }
        set setup [worst_slack $enable slack_max]
        if {$setup < $setup_guard} { return [format "setup %.1f ps on its enable" $setup] }
    }
    set names [dict create]
    foreach sink $sinks { dict set names [plain [$sink getName]] 1 }
    foreach sink $sinks {
        set name [plain [$sink getName]]
        if {[[$sink getMaster] isBlock]} { return "macro $name below it" }
        set cell [sta::find_instance [$sink getName]]
        if {$cell eq "NULL" || $cell eq ""} { error "eco_skew: no timing instance for $name" }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {D SI}} continue
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $setup_guard} continue
            foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 200 \
                    -endpoint_path_count 200 -unique_paths_to_endpoint -slack_max $setup_guard] {
                set start [get_property $path_end startpoint]
                if {![get_property $start is_port]} {
                    if {[dict exists $names [plain [get_full_name [get_cells -of_objects $start]]]]} continue
                }
                return [format "setup %.1f ps at SS from %s to %s" [get_property $path_end slack] \
                    [get_full_name $start] [get_full_name $pin]]
            }
        }
        if {[dict exists $ff_hold $name]} {
            set hold [dict get $ff_hold $name]
            if {$hold ne "-" && $hold < $ff_guard} { return [format "hold %s ps at FF on the outputs of %s" $hold $name] }
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach path_end [find_timing_paths -path_delay min -from $pin -group_path_count 50 \
                    -endpoint_path_count 1 -slack_max $ss_guard] {
                set end [get_property $path_end endpoint]
                if {![get_property $end is_port]} {
                    if {[dict exists $names [plain [get_full_name [get_cells -of_objects $end]]]]} continue
                }
                return [format "hold %.1f ps at SS from %s to %s" [get_property $path_end slack] $name \
                    [get_full_name $end]]
            }
        }
    }
    return ""
}

set swaps 0
set refused [dict create]
set times [arrivals]
set first ""
for {set round 0} {$round <= $max_swaps} {incr round} {
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    set latest -1e9
    dict for {pin time} $times {
        if {$time > $latest} { set latest $time; set late_pin $pin }
    }
    set skew [expr {$latest - $earliest}]
    if {$first eq ""} { set first [format "%.1f ps (%.1f to %.1f)" $skew $earliest $latest] }
    puts [format "eco_skew: skew %.1f ps at SS, %.1f to %.1f ps (%s)" $skew $earliest $latest $late_pin]
    if {$skew <= $skew_target || $round == $max_swaps} break

    # The clock path's LVT cells, leaf first
    set path {}
    set iterm [sta::sta_to_db_pin [get_pins $late_pin]]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match BUF* $master] ? "A" : [string match ICG* $master] ? "CLK" : ""}]
        if {$input eq ""} break
        if {[string match *_ASAP7_75t_L $master] && ![dict exists $refused [$inst getName]]} { lappend path $inst }
        set iterm [$inst findITerm $input]
    }
    # Highest first, among the cells whose registers all stand within late_band of the latest
    set candidates {}
    foreach inst $path {
        set sinks [clock_sinks [[$inst findITerm [output_pin $inst]] getNet]]
        set low 1e9
        foreach sink $sinks {
            set pin [plain [$sink getName]]/[expr {[[$sink getMaster] isBlock] ? "clk" : "CLK"}]
            if {[dict exists $times $pin] && [dict get $times $pin] < $low} { set low [dict get $times $pin] }
        }
        if {$low < $latest - $late_band} break
        set candidates [linsert $candidates 0 [list $inst $sinks]]
    }
    set chosen ""
    foreach candidate $candidates {
        lassign $candidate inst sinks
        set reason [refusal $inst $sinks]
        if {$reason eq ""} { set chosen $inst; break }
        puts "eco_skew: [$inst getName] kept ($reason)"
        dict set refused [$inst getName] 1
    }
    if {$chosen eq ""} {
        puts "eco_skew: no LVT clock cell left to swap for $late_pin"
        break
    }
    regsub {_L$} [[$chosen getMaster] getName] {_SL} twin
    replace_cell [plain [$chosen getName]] [lindex [get_lib_cells */$twin] 0]
    set count [llength [clock_sinks [[$chosen findITerm [output_pin $chosen]] getNet]]]
    puts "eco_skew: [$chosen getName] to $twin, $count registers below it"
    incr swaps
    set times [arrivals]
}
puts [format "eco_skew: %d clock cells swapped to SLVT, skew from %s to %.1f ps at SS" $swaps $first $skew]
if {$skew > $skew_target} { puts "eco_skew: skew left over the target" }

# PORT WINDOW
# The port registers must still stand within 5% of the period of the register mean.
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
set registers [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
set late -1e9
set early 1e9
dict for {pin time} $registers {
    if {![dict exists $port_pins $pin]} continue
    set late [expr {max($late, $time - $mean)}]
    set early [expr {min($early, $time - $mean)}]
}
puts [format "eco_skew: port registers %.1f to +%.1f ps of the mean at SS" $early $late]
if {$late > $port_window || $early < -$port_window} { error "eco_skew: a port register outside the port window" }
lap eco_skew
check_placement -verbose
save_stage 7_eco_skew
