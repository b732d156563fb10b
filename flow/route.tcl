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
