source flow/common.tcl
set mode $::env(MODE)
set stages [dict get {func {5_1_setup 5_2_hold} shift {5_2_hold 5_cts}} $mode]
open_stage [lindex $stages 0] {SS FF}
set ::clock_tree_built 1
read_sdc constraints/he_acq_$mode.sdc
protect_cells
set_parasitics

# SHIFT MODE
# With scan_en held at 1, OpenSTA passes no rising edge through the clock gates and leaves their registers
# untimed. The case is lifted and scan_en is made false instead, so every SI path is timed on its real clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
estimate_parasitics -placement
report_worst_slack -min

# HOLD REPAIR
# Both corners are loaded so that no hold buffer breaks setup at SS. The aclk latency then mixes the
# corners, and clk to aclk paths get more buffers than they need at FF.
# The margin covers the parasitics still to come and flat timing at the chip top. One call stops with
# misses left (RSZ-0064) that a second call then mends, so it is repeated.
for {set pass 0} {$pass < 3 && [sta::worst_slack_cmd min] < 0} {incr pass} {
    repair_timing -hold -hold_margin 12 -max_buffer_percent 20
}
lap hold_$mode

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
save_stage [lindex $stages 1]
lap detailed_placement

# REPORTS
estimate_parasitics -placement
set base $build_dir/reports/[lindex $stages 1]
report_worst_slack -min > $base.hold.txt
report_worst_slack -max >> $base.hold.txt
report_tns -min >> $base.hold.txt
report_tns -max >> $base.hold.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $base.hold.txt
puts "$mode [exec head -4 $base.hold.txt]"
