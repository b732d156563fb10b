source flow/common.tcl
open_stage 7_route {SS FF}
set ::clock_tree_built 1
read_constraints
protect_cells
set_parasitics
set block [ord::get_db_block]

# ROUTED PARASITICS
# The kit has one RC set, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.before.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/7_eco.before.spef }

proc report_eco {label} {
    global build_dir
    set handle [open $build_dir/reports/7_eco.$label.txt w]
    puts $handle [format "setup %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $handle [format "hold %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    puts $handle "slew violations [sta::max_slew_violation_count]"
    puts $handle "capacitance violations [sta::max_capacitance_violation_count]"
    close $handle
    puts "eco $label: [join [split [exec cat $build_dir/reports/7_eco.$label.txt] \n] {; }]"
}
report_eco before
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/7_eco.before.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/7_eco.before.paths.txt
lap eco_extraction

# REPAIR
# Cells as routed are recorded, so that only new, resized or moved cells are legalized and rerouted.
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
protect_slices
repair_design -slew_margin 10
repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 5
for {set pass 0} {$pass < 3 && [sta::worst_slack_cmd min] < 0} {incr pass} {
    repair_timing -hold -hold_margin 3 -max_buffer_percent 2
}
protect_slices 0
lap eco_repair

# LEGALIZE
# Unchanged cells are locked, so legalization moves only the new and resized ones.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] ||
        [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# REROUTE
# The nets of every changed cell lose their wires and are routed again from their guides.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to reroute"
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build_dir/reports/7_eco.drc.rpt -save_guide_updates -verbose 1
set_thread_count $thread_count
save_stage 7_eco
lap eco_route

# RESULT
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.after.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/7_eco.after.spef }
report_eco after
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/7_eco.after.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/7_eco.after.paths.txt
