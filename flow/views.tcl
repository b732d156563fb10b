source flow/common.tcl
set corner $::env(CORNER)
open_stage 8_final $corner
set ::clock_tree_built 1
read_spef $build_dir/8_final.spef
read_sdc constraints/he_acq_func.sdc

# SLACK
set base $build_dir/reports/8_final_$corner
report_worst_slack -max > $base.slack.txt
report_worst_slack -min >> $base.slack.txt
report_tns -max >> $base.slack.txt
report_tns -min >> $base.slack.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold.txt
puts "$corner [exec cat $base.slack.txt]"

# The model must not count the clock port's driving cell into every arc, so the clock is driven ideally.
set_drive 0 [get_ports clk]

set views $build_dir/views
file mkdir $views
write_timing_model -library_name he_acq_$corner -cell_name he_acq $views/he_acq_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/he_acq.lef
    write_sdc -no_timestamp $views/he_acq.sdc
}
puts "views: $corner written"
