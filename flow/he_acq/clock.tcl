set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
source flow/he_acq/clock_procs.tcl

# ROOT
# The aclk gate and its enable register stand in the top row under the clk pin, so aclk leaves the tree
# at its root and both clocks start from one point.
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row_y [expr {[[$block getCoreArea] yMax] - round(0.27 * $dbu)}]

set aclk_gate [$block findInst u_aclk_gate.u_icg]
set enable_register [[[[$aclk_gate findITerm ENA] getNet] getFirstOutput] getInst]
set gate_width [[$aclk_gate getMaster] getWidth]
$aclk_gate setLocation [expr {$root_x - $gate_width / 2}] $top_row_y
$enable_register setLocation [expr {$root_x - $gate_width / 2 - [[$enable_register getMaster] getWidth] - round(0.5 * $dbu)}] \
    $top_row_y
foreach inst [list $aclk_gate $enable_register] { $inst setPlacementStatus PLACED }
detailed_placement
puts "clock: aclk gate at [lmap value [$aclk_gate getLocation] {expr {$value / double($dbu)}}]"

# MACRO CLOCKS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers that they
# talk to. Their clock pins are taken off before the tree and fed from the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# Nearest legal site to a point for a cell, clear of the macros and their halo
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

proc free_site {master x y} {
    global block macro_halo dbu macro_boxes
    set width [$master getWidth]
    set halo [expr {round($macro_halo * $dbu)}]
    set best {}
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set along [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set along [expr {[$box xMin] + (($along - [$box xMin]) / $site_width) * $site_width}]
        set distance [expr {abs($along - $x) + abs([$box yMin] - $y)}]
        if {$distance >= $best_distance} continue
        set clear 1
        foreach macro $macro_boxes {
            if {$along + $width > [$macro xMin] - $halo && $along < [$macro xMax] + $halo &&
                [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} { set clear 0; break }
        }
        if {$clear} { set best [list $along [$box yMin]]; set best_distance $distance }
    }
    return $best
}

# GATE CLONES
# A gate that clocks a large spread of registers drives a deep subtree of its own from one place, so its
# registers come late against the free ones. Each such gate is cloned once per cluster of its registers,
# found by halving the cluster along its longer side, and each clone stands at its cluster's centre. The
# clones share the gate's clock, enable and test enable, so each is the same gate for its registers.
set clone_limit 128

proc split_cluster {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set points {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_cluster [lrange $sorted $half end] $limit]]
}

proc cluster_centre {pins} {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# FAR SINKS
# Sinks more than a radius from their net's driver are grouped by halving until each group spans less than
# that radius, and each group gets a buffer at its centre, fed from the driver's own input where the driver
# is a buffer (a sibling of it) and from the net itself otherwise. With chain set, each group's buffer is
# fed instead from the nearest source already placed, the feed net's driver or an earlier group's buffer,
# taken nearest first, so that no net carries the wire to every group (for constant nets, whose delay does
# not count).
proc split_by_span {pins span} {
    if {[llength $pins] < 2} { return [list $pins] }
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} { return [list $pins] }
    set half [expr {[llength $pins] / 2}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points {}
    foreach iterm $pins x $xs y $ys { lappend points [list $x $y $iterm] }
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_by_span [lrange $sorted $half end] $span]]
}

proc split_far_sinks {net radius master_name prefix {skip_pattern {^(BUF|ICG)}} {chain 0}} {
    global block dbu
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] driver_x driver_y
    set limit [expr {round($radius * $dbu)}]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp $skip_pattern [$master getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} { lappend far $iterm }
    }
    if {![llength $far]} { return 0 }
    set master [[ord::get_db] findMaster $master_name]
    set feed $net
    if {[string match BUF* [[$driver_inst getMaster] getName]]} { set feed [[$driver_inst findITerm A] getNet] }
    set places {}
    foreach group [split_by_span $far $limit] {
        lassign [cluster_centre $group] centre_x centre_y
        lappend places [concat [free_site $master $centre_x $centre_y] [list $group]]
    }
    set feed_driver [$feed getFirstOutput]
    set feed_place [list $driver_x $driver_y]
    if {$feed_driver ne "NULL"} { set feed_place [[$feed_driver getInst] getLocation] }
    set sources [list [concat $feed_place [list $feed]]]
    set count 0
    while {[llength $places]} {
        # The next group is the one nearest the feed's driver, or with chain set, nearest any source.
        set best_index 0
        set best_source [lindex $sources 0]
        set best_distance 1e18
        set candidates [lrange $sources 0 0]
        if {$chain} { set candidates $sources }
        set index 0
        foreach place $places {
            lassign $place site_x site_y
            foreach source $candidates {
                lassign $source source_x source_y
                set distance [expr {abs($site_x - $source_x) + abs($site_y - $source_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_index $index
                    set best_source $source
                }
            }
            incr index
        }
        lassign [lindex $places $best_index] site_x site_y group
        set places [lreplace $places $best_index $best_index]
        set name ${prefix}_[incr ::far_sink_buffers]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set group_net [odb::dbNet_create $block $name]
        $group_net setSigType [$net getSigType]
        [$buffer findITerm A] connect [lindex $best_source 2]
        [$buffer findITerm Y] connect $group_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        $buffer setLocation $site_x $site_y
        $buffer setPlacementStatus PLACED
        lappend sources [list $site_x $site_y $group_net]
        incr count
    }
    return $count
}
set ::far_sink_buffers 0

set clone_count 0
set cloned_gates 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]] || $gate eq $aclk_gate} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $clone_limit} continue
    set clusters [split_cluster $sinks $clone_limit]
    set nets [lmap pin {CLK ENA SE} {[$gate findITerm $pin] getNet}]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $master [$gate getName]_clone_$index]
            set clone_net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
            $clone_net setSigType CLOCK
            foreach pin {CLK ENA SE} net $nets { [$clone findITerm $pin] connect $net }
            [$clone findITerm GCLK] connect $clone_net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clone_count
        }
        lassign [cluster_centre $cluster] centre_x centre_y
        lassign [free_site $master $centre_x $centre_y] site_x site_y
        $clone setLocation $site_x $site_y
        $clone setPlacementStatus PLACED
        incr index
    }
    incr cloned_gates
    puts [format "clock: %s, %d registers in %d clusters" [$gate getName] [llength $sinks] [llength $clusters]]
}
# The clones share the gate's test enable net, which was buffered for the gate's place alone: in run c2 one
# BUFx24 drove the step gate's 16 clones over 60 um by 84 um, and two SE pins reached 322 ps against the
# 320 ps limit once routed. Each group of clones more than 30 um from that net's driver gets a buffer of
# its own. In run c3 all those buffers hung on the one feed net, whose routed wire (38.7 fF, up to 136 um
# from its BUFx24) gave 350.2 ps at the inputs of the farthest three; so they are chained, each fed from
# the nearest source already placed.
set enable_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match *_clone_1 [$gate getName]]} continue
    set net [[$gate findITerm SE] getNet]
    incr enable_buffers [split_far_sinks $net 30 BUFx4_ASAP7_75t_L test_enable {^BUF} 1]
}
global_connect
detailed_placement
puts "clock: $clone_count gate clones for $cloned_gates gates, $enable_buffers test enable buffers"

# TREE
# The aclk gate is off the tree while it is built, as the SRAMs are, and is fed from the register tree after.
set root_net [[$block findBTerm clk] getNet]
set gate_clock [$aclk_gate findITerm CLK]
$gate_clock disconnect
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable
repair_clock_nets

# LEAF SPANS
# The tree builder's leaf clusters follow their subtree, not the registers' spread: in run c2 a leaf of
# u_ltf_est.g_pair[3].g_half[0]'s capture clock stood in the middle band and clocked four capture registers
# at the south tier's west edge, 45 to 75 um away, whose clock slew read 85.9 ps at TT against 60 ps.
# Each register more than 25 um from its leaf's buffer is moved to a buffer of its own beside its group.
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    lappend leaf_nets $net
}
set leaf_buffers 0
foreach net $leaf_nets { incr leaf_buffers [split_far_sinks $net 25 $clock_buffer clock_leaf] }
puts "clock: $leaf_buffers leaf buffers for registers far from their leaf"
$gate_clock connect $root_net

# REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net of the register tree whose
# arrival, with that buffer and its wire, comes nearest the registers' mean.

# Gives a clock pin a buffer of its own beside it, fed from the register tree net that brings the
# buffer's output nearest the target arrival. The wire is counted at 1 ps/um, as measured on M5 at SS.
proc feed_from_tree {pin target name} {
    global block dbu clock_buffer tree_nets
    set master [[ord::get_db] findMaster $clock_buffer]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [free_site $master $pin_x $pin_y] site_x site_y
    set best ""
    set best_error 1e12
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [clock_arrival_at [[$driver getInst] getName]/Y]
        if {$arrival < 0} continue
        lassign [[$driver getInst] getLocation] x y
        set wire [expr {(abs($x - $site_x) + abs($y - $site_y)) / double($dbu)}]
        set error [expr {abs($arrival + 25 + 1.0 * $wire - $target)}]
        if {$error < $best_error} { set best $net; set best_error $error }
    }
    set buffer [odb::dbInst_create $block $master clock_${name}_buffer]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s from %s, estimate off by %.0f ps" [[$pin getInst] getName] [$best getName] $best_error]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_names {}
foreach net [register_tree $root_net] {
    foreach iterm [free_registers $net] { dict set free_names [pin_name $iterm] 1 }
}
set free_times {}
set gated_times {}
dict for {pin arrival} [register_arrivals] {
    if {[dict exists $free_names $pin]} { lappend free_times $arrival } else { lappend gated_times $arrival }
}
foreach kind {free gated} {
    set times [set ${kind}_times]
    puts [format "clock: %d %s registers, %.0f to %.0f ps, mean %.0f ps at SS" [llength $times] $kind \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}


# GATE AND LEAF TAPS
# The tree builder's estimate of a gate's own subtree is off by up to 60 ps for a few gates, and it leaves
# the free registers about 20 ps ahead of the gated ones, the port registers among them. A gate or a leaf
# buffer whose registers' mean lies more than 20 ps from the clock's register mean is moved to a nearby tree
# net that makes up the difference, in up to two rounds against the mean before the first.
set tree_nets [register_tree $root_net]
set tree_names [dict create]
foreach net $tree_nets { dict set tree_names [$net getName] 1 }
set tap_groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $inst ne $aclk_gate} {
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
    set registers {}
    foreach net $nets { set registers [concat $registers [free_registers $net]] }
    set below [dict create]
    foreach net [register_tree [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]] {
        dict set below [$net getName] 1
    }
    # A leaf span buffer feeds one short group from a tree net at least 25 um away, so it may take a tap up
    # to 80 um away: in run c3 the lone register u_smp_front.pipe_q[5]_reg on such a buffer stood 46 ps
    # ahead of the mean with no nearer tap to make it up, and 19 ps ahead of every other register once
    # routed, which alone took the skew over its budget.
    set radius [expr {[string match clock_leaf_*_buffer [$inst getName]] ? 80 : 40}]
    if {[llength $registers]} { lappend tap_groups [list $inst $input $registers $below $radius] }
}
set moved_total 0
set target [register_mean clk]
for {set round 0} {$round < 2} {incr round} {
    set arrivals [register_arrivals]
    set moved 0
    foreach entry $tap_groups {
        lassign $entry inst input registers below radius
        set mean [group_mean $registers $arrivals]
        if {$mean < 0 || abs($mean - $target) <= 20} continue
        set pin_name [string map {\\ ""} [$inst getName]]/[[$input getMTerm] getName]
        # The nets below are read again before each move: with those of before the first move, run c4 moved
        # clkbuf_leaf_254 and clkbuf_leaf_255 each onto the other's net, a loop that left 12 registers
        # without a clock.
        set below [dict create]
        foreach net [register_tree [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]] {
            dict set below [$net getName] 1
        }
        retap $input [expr {[clock_arrival_at $pin_name] + $target - $mean}] $radius $below
        incr moved
    }
    estimate_parasitics -placement
    incr moved_total $moved
    if {!$moved} break
}
puts "clock: $moved_total gate and leaf moves in [expr {min($round + 1, 2)}] rounds"
set arrivals [register_arrivals]
set times [dict values $arrivals]
puts [format "clock: clk registers %.0f to %.0f ps at SS" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
set ranked [lsort -real -stride 2 -index 1 $arrivals]
foreach {pin arrival} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    puts [format "clock: %-60s %.0f ps" $pin $arrival]
}

set target [register_mean clk]
set tree_nets [register_tree $root_net]

# The SRAMs are clocked ahead of the register mean, because each input needs 50 ps of hold at every
# corner and the read path into the capture registers has time to spare.
# The feed counts the wire to each SRAM's buffer at 1 ps/um, where a long wire's delay is far from linear:
# run c4, fed for a lead of 50 ps, clocked its SRAMs 73 to 166 ps ahead of the register mean at SS once
# routed (the placement estimate here read 82 to 154 ps, within 15 ps of the routed leads). Its SRAM inputs
# then read from -13.0 to +216.0 ps of setup at SS and +9.7 to +101.8 ps of hold at FF, the worst setup
# on the two SRAMs led by 166 ps. The lead is therefore set to 100 ps, which by those figures leaves every
# SRAM input about 29 ps of setup and no hold miss over 3 ps, and each feed is corrected below on the
# measured arrival.
set sram_lead 100
set index 0
foreach entry $macro_clocks {
    feed_from_tree [lindex $entry 0] [expr {$target - $sram_lead}] sram_$index
    incr index
}

# FEED CORRECTION
# Each SRAM's arrival is measured on placement parasitics, and its feed is moved to the tree net that the
# measured delay, refitted as two buffers and a wire term, puts nearest the wanted arrival. The wanted
# arrival follows the register mean as measured in each round. A feed's wire loads the net that it taps:
# fed from the trunk in a first trial of this correction, the SRAMs moved the register mean 36 ps later, so
# no net above more than a quarter of the registers is tapped.
# A long feed wire slows the edge at the buffer that it reaches: fed from up to 170 um away, the SRAM
# buffers' inputs read up to 290 ps at SS at global route in that trial, against the 320 ps limit, which
# routing may pass (run c3's test enable buffers read about 200 ps at global route and 350.2 ps routed);
# limited to 80 um, the feeds of the north tier found no net early enough. Each feed therefore gets a
# repeater midway between the tapped driver and the SRAM's buffer, moved with the feed.
proc sram_arrival {pin} {
    return [clock_arrival_at "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}
proc registers_below {root_net} {
    set order {}
    set parent [dict create]
    set direct [dict create]
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend order $net
        dict set direct $net 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict incr direct $net
            }
            if {$output ne "" && [$output getNet] ne "NULL" && ![dict exists $parent [$output getNet]]} {
                dict set parent [$output getNet] $net
                lappend pending [$output getNet]
            }
        }
    }
    set below $direct
    foreach net [lreverse $order] {
        if {[dict exists $parent $net]} { dict incr below [dict get $parent $net] [dict get $below $net] }
    }
    return $below
}
proc place_repeater {repeater driver buffer} {
    lassign [[$driver getInst] getLocation] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [free_site [$repeater getMaster] [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]] site_x site_y
    $repeater setLocation $site_x $site_y
    $repeater setPlacementStatus PLACED
}
set below_counts [registers_below $root_net]
set register_count [dict get $below_counts $root_net]
set feed_nets {}
foreach net $tree_nets {
    if {[dict exists $below_counts $net] && [dict get $below_counts $net] <= $register_count / 4} { lappend feed_nets $net }
}
puts "clock: [llength $feed_nets] of [llength $tree_nets] tree nets may feed an SRAM, $register_count registers"
set repeater_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach entry $macro_clocks {
    set buffer [$block findInst clock_sram_${index}_buffer]
    set tapped [[$buffer findITerm A] getNet]
    set repeater [odb::dbInst_create $block $repeater_master clock_sram_${index}_repeater]
    set net [odb::dbNet_create $block clock_sram_${index}_feed]
    $net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$repeater findITerm A] connect $tapped
    [$repeater findITerm Y] connect $net
    place_repeater $repeater [$tapped getFirstOutput] $buffer
    incr index
}
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set mean [register_mean clk]
    set wanted [expr {$mean - $sram_lead}]
    set moved 0
    set index 0
    foreach entry $macro_clocks {
        set pin [lindex $entry 0]
        set buffer [$block findInst clock_sram_${index}_buffer]
        set repeater [$block findInst clock_sram_${index}_repeater]
        incr index
        set input [$repeater findITerm A]
        set arrival [sram_arrival $pin]
        if {abs($arrival - $wanted) <= 8 && [lsearch -exact $feed_nets [$input getNet]] >= 0} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        set driver [[$input getNet] getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set wire [expr {max(1.0, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu))}]
        set delay [expr {$arrival - [clock_arrival_at [[$driver getInst] getName]/Y]}]
        set per_um [expr {min(1.0, max(0.05, ($delay - 50) / $wire))}]
        set best ""
        set best_error 1e12
        foreach net $feed_nets {
            set candidate [$net getFirstOutput]
            if {$candidate eq "NULL"} continue
            set candidate_arrival [clock_arrival_at [[$candidate getInst] getName]/Y]
            if {$candidate_arrival < 0} continue
            lassign [[$candidate getInst] getLocation] x y
            set wire [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
            set error [expr {abs($candidate_arrival + 50 + $per_um * $wire - $wanted)}]
            if {$error < $best_error} { set best $net; set best_error $error }
        }
        if {$best ne "" && $best ne [$input getNet]} {
            $input disconnect
            $input connect $best
            place_repeater $repeater [$best getFirstOutput] $buffer
            incr moved
        }
    }
    puts [format "clock: SRAM feed round %d, register mean %.0f ps, %d feeds moved" $round $mean $moved]
    if {!$moved} break
}
estimate_parasitics -placement
set mean [register_mean clk]
proc slew_at {pin_name} { return [expr {[[lindex [[get_pins $pin_name] vertices] 0] slew rise max] * 1e12}] }
set index 0
foreach entry $macro_clocks {
    set pin [lindex $entry 0]
    set buffer [$block findInst clock_sram_${index}_buffer]
    set repeater [$block findInst clock_sram_${index}_repeater]
    set driver [[[$repeater findITerm A] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    puts [format "clock: %s from %s at %.0f ps, %.0f ps ahead of the register mean, %.0f um away, slew %.0f and %.0f ps at the repeater and buffer" \
        [[$pin getInst] getName] [[[$repeater findITerm A] getNet] getName] [sram_arrival $pin] \
        [expr {$mean - [sram_arrival $pin]}] [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}] \
        [slew_at clock_sram_${index}_repeater/A] [slew_at clock_sram_${index}_buffer/A]]
    incr index
}
set target [register_mean clk]

# The aclk registers lie two gates deep, so the gate's clock is moved to where its branch meets the mean.
# The branch is measured with the gate on the loaded root net, so its buffer is moved again until the
# aclk registers meet the mean.
set branch [expr {[register_mean aclk] - [clock_arrival_at u_aclk_gate.u_icg/CLK]}]
feed_from_tree $gate_clock [expr {$target - $branch}] aclk_gate
set aclk_buffer [$block findInst clock_aclk_gate_buffer]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set error [expr {$target - [register_mean aclk]}]
    if {abs($error) <= 10} break
    retap [$aclk_buffer findITerm A] [expr {[clock_arrival_at clock_aclk_gate_buffer/A] + $error}] 1e6
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach clock {clk aclk} {
    puts [format "clock: %s register mean %.0f ps at SS" $clock [register_mean $clock]]
}

# LOOP GUARD
# Every register and gate clock input must be reached from the clock pin through the tree's buffers and
# gates; a buffer that feeds itself through the moves above leaves its registers without a clock.
set reached [dict create]
set pending [list $root_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $reached [$net getName]]} continue
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set output ""
        if {[string match BUF* $master]} { set output [[$iterm getInst] findITerm Y] }
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} { set output [[$iterm getInst] findITerm GCLK] }
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
}
set unreached 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $reached [$net getName]]} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    puts "clock: [$net getName] is not reached from the clock pin"
    incr unreached
}
if {$unreached} { error "clock: $unreached clock nets not reached from the clock pin" }
