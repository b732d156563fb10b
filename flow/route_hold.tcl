source flow/common.tcl
set mode $::env(MODE)
set stages [dict get {func {6_groute 6_hold_func} shift {6_hold_func 6_hold}} $mode]
open_stage [lindex $stages 0] {SS FF}
set ::clock_tree_built 1
read_sdc constraints/he_acq_$mode.sdc
protect_cells
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.4

# SHIFT MODE
# As in the hold repair after the tree: the case on scan_en is lifted and scan_en made false, so every SI
# path is timed on its real clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# HOLD ON ROUTED WIRES
# Run c2's global-route database missed hold at FF by 17.3 ps on the estimate macros' write data, against
# their 50 ps hold time, after the hold repair on placement wires had passed: the SRAM clock nets and the
# data nets came out longer once routed, and the setup repair at global route resized cells on those
# paths. Hold is repaired again here on the global-route parasitics, with both corners loaded so that no
# buffer breaks setup at SS, and the new cells are routed incrementally.
estimate_parasitics -global_routing
set base $build_dir/reports/[lindex $stages 1]
report_worst_slack -min > $base.before.txt
report_tns -min >> $base.before.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $base.before.txt
puts "$mode before: [exec head -2 $base.before.txt]"

# The repair runs while any endpoint is within the margin, not only while one fails.
set hold_margin 12
global_route -start_incremental
protect_slices

# SCAN ENABLE
# In func the constraints hold scan_en constant, and the repair at global route left its nets as they were:
# in run c2 the net from one buffer to the step gate's 16 clones and 58 registers, 60 um by 84 um, reached
# 394 ps at the clones' SE pins against the 320 ps limit. With the case lifted here its slew is repaired.
if {$mode eq "shift"} {
    repair_design -slew_margin 20 -cap_margin 10
}

for {set pass 0} {$pass < 3 && [sta::worst_slack_cmd min] < $hold_margin * 1e-12} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
}

# SCAN INPUTS
# A scan input fed straight from a register on another clock leaf has no cell between to take a margin,
# and the routed clock moved such a path by 13 ps against this estimate: run c4 read +11.2 ps at FF here
# and -1.7 ps once routed, on u_ltf_xcorr.tim_metric[19]_reg/SI. Each scan input still under si_margin at
# FF gets one BUFx2 of its own, which adds about 12 ps at FF; shift timing runs at 5 ns.
# Run c5 buffered every scan input under 18 ps: 2,623 buffers and 191.2 um2, which put utilization at 56.58%.
# Its sign-off at FF against this estimate, over the 10,013 unbuffered scan inputs under 30 ps here, moved
# them by -8.5 ps at worst (median -0.3 ps); run c4's -12.9 ps is the worst seen. A margin of 15 ps covers
# both and buffers the inputs under it only.
if {$mode eq "shift"} {
    set si_margin 15.0
    set buffered 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin [get_pins -hierarchical */SI] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $si_margin} continue
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name si_hold_$buffered
        incr buffered
    }
    puts "shift: $buffered scan inputs under $si_margin ps at FF buffered"
}
protect_slices 0
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $base.incremental.rpt
check_placement -verbose
save_stage [lindex $stages 1]
lap hold_groute_$mode

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -min > $base.hold.txt
report_worst_slack -max >> $base.hold.txt
report_tns -min >> $base.hold.txt
report_tns -max >> $base.hold.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $base.hold.txt
puts "$mode [exec head -4 $base.hold.txt]"
