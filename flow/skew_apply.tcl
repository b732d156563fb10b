source flow/common.tcl
# PORT SKEW STAGE
# Makes the clock input moves and hold buffers of the committed plan (flow/he_acq/skew_plan.txt, written by
# flow/skew_plan.tcl from a routed database) on the global-route database, and routes the touched nets
# again globally; detailed routing follows. A pin or net of the plan that this database lacks stops the stage,
# since the plan belongs to one netlist and tree.
open_stage 6_hold SS
set ::clock_tree_built 1
protect_cells
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.4
read_sdc constraints/he_acq_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_iterm {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { error "skew_apply: no pin $pin_name" }
    return [sta::sta_to_db_pin $pin]
}

set clock_moves {}
set hold_pins {}
set handle [open flow/he_acq/skew_plan.txt]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    switch -- [lindex $line 0] {
        clock {
            set net [$block findNet [lindex $line 2]]
            if {$net eq "NULL"} { error "skew_apply: no net [lindex $line 2]" }
            lappend clock_moves [list [find_iterm [lindex $line 1]] $net]
        }
        hold { lappend hold_pins [lindex $line 1] }
        default { error "skew_apply: unread line: $line" }
    }
}
close $handle

global_route -start_incremental
foreach move $clock_moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
}
set count 0
foreach pin_name $hold_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { error "skew_apply: no pin $pin_name" }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name skew_hold_$count
    incr count
}
puts "skew_apply: [llength $clock_moves] clock inputs moved, $count hold buffers"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_skew.incremental.rpt
check_placement -verbose
save_stage 6_skew
lap skew_apply
