source flow/common.tcl
open_stage 6_skew SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# The global routing guides are kept in the database from the stage before. Twelve threads: on run d1, eight
# took 12,255 s at a peak of 35.7 GB.
set_thread_count 12
detailed_route -output_drc $build_dir/reports/7_route.drc.rpt -save_guide_updates -verbose 1
set_thread_count $thread_count
lap detailed_route

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing and nothing is repaired.
check_antennas -report_file $build_dir/reports/7_route.antenna.txt
save_stage 7_route
