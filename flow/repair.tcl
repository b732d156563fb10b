source flow/common.tcl
open_stage 3_2_global
read_constraints
protect_cells
set_parasitics

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10

# New buffers come without supply connections.
global_connect
save_stage 3_3_repair
lap repair

# DETAILED PLACEMENT
# Cells that the placer left in a pin channel need more than the default reach to leave it.
detailed_placement -max_displacement {500 400}
optimize_mirroring
check_placement -verbose
save_stage 3_place
lap detailed_placement

# REPORTS
estimate_parasitics -placement
report_stage 3_place
set marked [dict create]
set handle [open $build_dir/slice_places.txt]
gets $handle
while {[gets $handle line] >= 0} { dict set marked [string map {[ \\[ ] \\]} [lindex $line 0]] 1 }
close $handle
write_boxes $build_dir/reports/3_place.boxes.txt $marked
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/3_place.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/reports/3_place.grt_slack.txt
report_tns >> $build_dir/reports/3_place.grt_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/3_place.grt_paths.txt
puts "global route estimate: [exec cat $build_dir/reports/3_place.grt_slack.txt]"
lap global_route_estimate
