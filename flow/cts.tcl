source flow/common.tcl
open_stage 4_scan SS
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics

# CLOCK TREE
source flow/he_acq/clock.tcl
lap clock_tree
source flow/scan_order.tcl

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max

# PORT CAPTURE SKEW
# The input budgets count from the registers' mean arrival, and an input that fans out to a whole register
# bank (evt_tready to the event data) misses where that bank's leaves run early. Each leaf buffer that clocks
# the end of a failing path from an input is moved to a tree net within 60 um up to 55 ps later, within the port
# skew window, and the budgets are read again, in up to three rounds.
set moved_leaves 0
for {set round 0} {$round < 3} {incr round} {
    set late_leaves [dict create]
    foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max 0 \
            -group_path_count 2000 -endpoint_path_count 1] {
        set leaf [[[sta::sta_to_db_pin [get_property $path_end endpoint_clock_pin]] getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
        set slack [get_property $path_end slack]
        set name [[$leaf getInst] getName]
        if {![dict exists $late_leaves $name] || [dict get $late_leaves $name] > $slack} { dict set late_leaves $name $slack }
    }
    set tree_nets [register_tree $root_net]
    dict for {name slack} $late_leaves {
        set buffer [$block findInst $name]
        set below [dict create]
        foreach net [register_tree [[$buffer findITerm Y] getNet]] { dict set below [$net getName] 1 }
        set pin_name [string map {\\ ""} $name]/A
        retap [$buffer findITerm A] [expr {[clock_arrival_at $pin_name] + min(55.0, 5.0 - $slack)}] 60 $below
    }
    if {![dict size $late_leaves]} break
    incr moved_leaves [dict size $late_leaves]
    read_sdc constraints/he_acq_func.sdc
    estimate_parasitics -placement
}
puts "clock: $moved_leaves leaf moves for input paths in [expr {min($round + 1, 3)}] rounds"
report_worst_slack -max

# SETUP REPAIR
# At SS alone, so that the tree's measurements and the aclk latency are those of one corner.
protect_slices
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -max_passes 10
protect_slices 0
lap repair

# LEGALIZE
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 5_1_setup
lap detailed_placement

# REPORTS
estimate_parasitics -placement
report_units $build_dir/reports/5_1_setup.units.txt
report_vt $build_dir/reports/5_1_setup.vt.txt
report_clock_skew > $build_dir/reports/5_1_setup.skew.txt
report_worst_slack -max > $build_dir/reports/5_1_setup.slack.txt
report_tns >> $build_dir/reports/5_1_setup.slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/5_1_setup.paths.txt
puts [exec cat $build_dir/reports/5_1_setup.slack.txt]
puts [exec cat $build_dir/reports/5_1_setup.vt.txt]
report_design_area
