source flow/common.tcl
open_stage 4_scan {SS FF}
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics

# CLOCK TREE
source flow/he_acq/clock.tcl
lap clock_tree

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired with a margin for the parasitics still to come and for flat timing at the chip top.
set hold_margin 10
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
lap repair

# LEGALIZE
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 5_1_func
lap detailed_placement

# REPORTS
estimate_parasitics -placement
report_units $build_dir/reports/5_1_func.units.txt
report_vt $build_dir/reports/5_1_func.vt.txt
report_clock_skew > $build_dir/reports/5_1_func.skew.txt
report_worst_slack -max > $build_dir/reports/5_1_func.slack.txt
report_worst_slack -min >> $build_dir/reports/5_1_func.slack.txt
report_tns >> $build_dir/reports/5_1_func.slack.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/5_1_func.paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $build_dir/reports/5_1_func.paths.txt
puts [exec cat $build_dir/reports/5_1_func.slack.txt]
puts [exec cat $build_dir/reports/5_1_func.vt.txt]
report_design_area
