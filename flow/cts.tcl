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
