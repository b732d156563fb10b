source flow/common.tcl
open_stage 5_cts SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/6_groute.congestion.rpt -verbose
lap global_route

estimate_parasitics -global_routing
report_worst_slack -max

# CLOCK SPREAD ON GLOBAL-ROUTE WIRES
# The tree stage balances on placement estimates. In run c3 the spread of clk register arrivals at SS read
# 70 ps there, 94.9 ps on global-route wires and 105.7 ps routed, against the 100 ps budget, so the spread
# is reported here on global-route wires, before and after the repair.
source flow/he_acq/clock_procs.tcl
proc clock_spread {label} {
    set times [dict values [register_arrivals]]
    puts [format "clock: %s, clk registers %.1f to %.1f ps at SS, mean %.1f ps" $label \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [register_mean clk]]
}
clock_spread "global route"

# REPAIR ON ROUTED WIRES
# Setup only, at SS: hold was repaired at FF with a margin that covers the routed wires. Run b2 ended with
# 20 pins up to 392 ps against the 320 ps slew limit after detailed routing, so slew keeps a margin here.
global_route -start_incremental
protect_slices
repair_design -slew_margin 20 -cap_margin 10

# LONG WIRES
# The margin above holds for most nets: over run c5's 5,000 pins above 150 ps, the routed slew at SS read
# 1.00 times this estimate at the median and 1.21 at the 99th percentile. Long wires in the bus corridors
# read far more. u_ltf_est.n11680 runs 87.7 um from a NAND2x1 to a gate beside a north tier SRAM's write
# data pins; global route estimated 15.75 fF and 217 ps, and extraction gave 29.3 fF (24.8 fF of it
# coupling to the parallel bus wires) and 398 ps, past the 320 ps limit, where no cell of the same
# footprint could mend it after routing. Ratios above 1.3 came only on nets over 60 um, and the nets over
# 60 um that stay under 190 ps here routed at 230 ps at most.
# Each net over long_um whose worst load slew is estimated above long_slew here gets a stronger driver: the
# next larger cell of the same function and threshold voltage that the flow may use. A register of the
# slices, which keeps its cell, or a cell with no stronger twin, gets a BUFx2 midway between it and the
# centre of its loads instead. A first trial buffered every such net: a BUFx2 added about 90 ps to the
# write data paths into the SRAMs and took setup at SS from -7.6 to -16.8 ps at global route, and on
# the two scan enable nets of 46 and 48 SE pins it gave 482 ps. Nets of more than 12 loads stay with the
# repair above.
set long_um 60.0
set long_slew 190.0
proc long_wire_nets {long_um long_slew {max_loads 12}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads] || [llength $loads] > $max_loads} continue
        set xs {}
        set ys {}
        foreach iterm [concat [list $driver] $loads] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$hpwl <= $long_um} continue
        set worst 0.0
        set pins {}
        foreach iterm $loads {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend pins $pin
            if {[get_property $pin is_clock]} { set worst 0.0; break }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$worst <= $long_slew} continue
        set load_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lrange $xs 1 end]]] / [llength $loads]}]
        set load_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lrange $ys 1 end]]] / [llength $loads]}]
        lappend found [list $pins $hpwl $worst \
            [expr {([lindex $xs 0] + $load_x) / 2.0 / $dbu}] [expr {([lindex $ys 0] + $load_y) / 2.0 / $dbu}] \
            [$driver getInst]]
    }
    return $found
}
# The next larger cell of the same function and threshold voltage, outside the flow's dont_use list.
proc stronger_cell {master_name} {
    global dont_use_cells
    if {![regexp {^(.+?)x(\d+p?\d*f?)_(ASAP7_75t_\w+)$} $master_name -> function drive suffix]} { return "" }
    set area [get_property [lindex [get_lib_cells */$master_name] 0] area]
    set best ""
    foreach cell [get_lib_cells -quiet */${function}x*_$suffix] {
        set name [get_name $cell]
        set excluded 0
        foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set excluded 1 } }
        set cell_area [get_property $cell area]
        if {!$excluded && $cell_area > $area && ($best eq "" || $cell_area < [lindex $best 1])} {
            set best [list $name $cell_area]
        }
    }
    return [lindex $best 0]
}
set long_nets [long_wire_nets $long_um $long_slew]
set resized 0
set buffered 0
foreach entry $long_nets {
    lassign $entry pins hpwl slew x y inst
    set stronger [stronger_cell [[$inst getMaster] getName]]
    if {$stronger ne "" && [$inst getPlacementStatus] ne "FIRM"} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        incr resized
    } else {
        insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins $pins -location [list $x $y] \
            -buffer_name long_wire_$buffered
        incr buffered
    }
}
puts "long wires: [llength $long_nets] nets over $long_um um above $long_slew ps: $resized drivers resized, $buffered buffered midway"
set worst_left [lindex [lsort -real -decreasing -index 2 [long_wire_nets $long_um 0.0]] 0]
puts "long wires: worst net over $long_um um now loads [get_full_name [lindex $worst_left 0 0]] at [format %.1f [lindex $worst_left 2]] ps"

repair_timing -setup -repair_tns 100 -max_passes 5
protect_slices 0
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_groute.incremental.rpt
check_placement -verbose
save_stage 6_groute
source flow/congestion_map.tcl
write_congestion_map $build_dir/reports/6_groute.gcells.txt
lap groute_repair

estimate_parasitics -global_routing
clock_spread "after the repair"
report_worst_slack -max > $build_dir/reports/6_groute.slack.txt
report_tns >> $build_dir/reports/6_groute.slack.txt
puts [exec cat $build_dir/reports/6_groute.slack.txt]
