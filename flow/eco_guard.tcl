source flow/common.tcl
# Hold at FF for the ECO stage, one corner and one mode a session, as the sign-off times it. In a session
# with SS loaded as well, the aclk latency mixes the corners, and after the first swaps setup read -989 ps.
# STEP guard (func): extracts the routed design, writes its SPEF for the ECO stage, and lists each cell with
#   an output within hold_guard of a hold miss at FF, so that the ECO stage leaves it out.
# STEP report (MODE func or shift): hold at FF after the ECO stage, on the same wires.
# STEP skew (MODE func or shift): the same after the clock skew stage.
set step $::env(STEP)
set mode [expr {$step eq "guard" ? "func" : $::env(MODE)}]
set hold_guard 20.0
open_stage [dict get {guard 7_route report 7_eco skew 7_eco_skew} $step] FF
set ::clock_tree_built 1
read_sdc constraints/he_acq_$mode.sdc
set_parasitics

if {$step eq "guard"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/7_route.spef
}
read_spef $build_dir/7_route.spef

set base $build_dir/reports/7_eco.ff_$mode.$step
set handle [open $base.txt w]
puts $handle [format "hold at FF in %s %.1f ps, tns %.1f ps, %d endpoints under 0" $mode \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
close $handle
report_checks -path_delay min -group_path_count 5 -digits 1 > $base.paths.txt
puts "eco_guard $step: [exec cat $base.txt]"

if {$step eq "guard"} {
    # One line a cell: its name, its worst hold slack at FF over its outputs and, for a register, over its
    # data inputs D and SI (or "-"), in ps. A cell is listed when either is under hold_guard.
    set handle [open $build_dir/reports/7_eco.hold_guard.txt w]
    set listed 0
    proc worst_min {pins} {
        set worst ""
        foreach pin $pins {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        return $worst
    }
    foreach cell [get_cells *] {
        set outputs [worst_min [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        set inputs ""
        if {[[sta::sta_to_db_inst $cell] findITerm CLK] ne "NULL"} {
            set data_pins {}
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] in {D SI}} { lappend data_pins $pin }
            }
            set inputs [worst_min $data_pins]
        }
        set low [expr {($outputs ne "" && $outputs < $hold_guard) || ($inputs ne "" && $inputs < $hold_guard)}]
        if {!$low} continue
        puts $handle [format "%s %s %s" [string map {\\ ""} [get_full_name $cell]] \
            [expr {$outputs eq "" ? "-" : [format %.2f $outputs]}] [expr {$inputs eq "" ? "-" : [format %.2f $inputs]}]]
        incr listed
    }
    close $handle
    puts "eco_guard: $listed cells within $hold_guard ps of a hold miss at FF"
}
