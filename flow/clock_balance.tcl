# CLOCK BALANCE ON GLOBAL-ROUTE WIRES (trial t3, not in the chain)
# Routes the tree stage's database globally, and puts clock buffers in front of the leaves and gates whose
# registers come early on those wires; writes 5_balance.odb, from which the route stage can start (copy it
# over 5_cts.odb). Run by hand: openroad -exit -no_init flow/clock_balance.tcl
source flow/common.tcl
open_stage 5_cts SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
protect_cells
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_worst_slack -max
source flow/he_acq/clock_procs.tcl
proc clock_spread {label} {
    set times [dict values [register_arrivals]]
    puts [format "clock: %s, clk registers %.1f to %.1f ps at SS, mean %.1f ps" $label \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [register_mean clk]]
}
clock_spread "global route"
# CLOCK DELAY ON EARLY GROUPS
# On global-route wires of run c4 the earliest registers came 51.7 ps ahead of the register mean (free
# leaves on the west side) and the latest 50.4 ps after it (leaves fed from another leaf's net, and free
# leaves of the west side), a spread of 102.1 ps. Each leaf buffer or gate whose
# earliest register comes more than 30 ps ahead of the mean gets one to three clock buffers in front of it,
# about 16 ps each, to bring it to within 20 ps of the mean. The late groups are left as they are.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]
set tree_nets [register_tree $root_net]
set tree_names [dict create]
foreach net $tree_nets { dict set tree_names [$net getName] 1 }
set target [register_mean clk]
set arrivals [register_arrivals]
set early_inputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [$inst getName] ne "u_aclk_gate.u_icg"} {
        set input [$inst findITerm CLK]
        set nets [register_tree [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL" &&
              [dict exists $tree_names [[[$inst findITerm Y] getNet] getName]]} {
        set input [$inst findITerm A]
        set nets [list [[$inst findITerm Y] getNet]]
    } else {
        continue
    }
    if {[$input getNet] eq "NULL" || ![dict exists $tree_names [[$input getNet] getName]]} continue
    set times {}
    foreach net $nets {
        foreach iterm [free_registers $net] {
            if {[dict exists $arrivals [pin_name $iterm]]} { lappend times [dict get $arrivals [pin_name $iterm]] }
        }
    }
    if {![llength $times] || [tcl::mathfunc::min {*}$times] >= $target - 30} continue
    lappend early_inputs [list $input [expr {$target - 20 - [tcl::mathfunc::min {*}$times]}]]
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_buffers 0
foreach entry $early_inputs {
    lassign $entry input lead
    set count [expr {min(3, max(1, round($lead / 16.0)))}]
    lassign [[$input getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name clock_delay_[incr delay_buffers]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "clock: $delay_buffers delay buffers in front of [llength $early_inputs] early leaves and gates"
global_connect
detailed_placement
check_placement -verbose
write_db $build_dir/5_balance.odb
