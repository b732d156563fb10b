source flow/common.tcl
open_stage 7_route SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics
set block [ord::get_db_block]

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef

proc report_eco {label} {
    global build_dir
    set base $build_dir/reports/7_eco.$label
    set handle [open $base.txt w]
    puts $handle [format "setup %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $handle [format "hold %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    puts $handle "slew violations [sta::max_slew_violation_count]"
    puts $handle "capacitance violations [sta::max_capacitance_violation_count]"
    close $handle
    report_checks -path_delay max -group_path_count 5 -digits 1 > $base.paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $base.paths.txt
    report_check_types -max_slew -max_capacitance -violators >> $base.paths.txt
    puts "eco $label: [join [split [exec cat $base.txt] \n] {; }]"
}
report_eco before
lap eco_extraction

# REPAIR IN PLACE
# Cells on failing setup paths and drivers of nets over the slew limit take the SLVT flavour of the same
# cell, which has the same footprint and pins, so no cell moves and no wire changes; the layout needs only a
# new GDS. Slice registers and the clock tree keep their cells.
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} { return "" }
    if {[regexp {^(BUF|INV|CKINV)} $name] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} { return "" }
    return $twin
}

proc swap_inst {inst} {
    set twin [slvt_twin $inst]
    if {$twin eq ""} { return 0 }
    replace_cell [string map {\\ ""} [$inst getName]] [lindex [get_lib_cells */$twin] 0]
    return 1
}

set block [ord::get_db_block]
set swapped 0
for {set round 0} {$round < 10} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 2] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            incr count [swap_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
        }
    }
    incr swapped $count
    if {!$count} break
}
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    incr swapped [swap_inst [[$net getFirstOutput] getInst]]
}
puts "eco: $swapped cells swapped to SLVT"
lap eco_repair

# CHECK
check_placement -verbose
save_stage 7_eco
report_eco after
