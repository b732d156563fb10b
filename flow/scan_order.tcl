# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed. Each chain now takes its flops leaf by
# leaf, in the order in which its leaves first appear, so that neighbours in a chain share a clock
# buffer and the shift paths need hold buffers only where a chain changes leaf.
set block [ord::get_db_block]

# Each chain is read from the database, walking from its scan_in port through buffers from SI pin to QN
# pin until the scan_out gate of the chain. The list that the scan stage wrote is not read, since it may
# come from an earlier run of this stage or from another placement.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# The next flop or the scan_out gate behind a net, searched level by level through buffers, since a repair
# may split a flop's loads over several buffers of which only one leads on. Returns the kind, the cell and
# the buffers on the way.
proc chain_next {net gate chain} {
    set frontier [list [list $net {}]]
    while {[llength $frontier]} {
        set found {}
        set next {}
        foreach entry $frontier {
            lassign $entry net path
            foreach iterm [scan_loads $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$inst eq $gate && $pin eq "A"} {
                    lappend found [list gate $inst $path]
                } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    lappend found [list flop $inst $path]
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                    lappend next [list [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
                }
            }
        }
        if {[llength $found] > 1} { error "scan_order: chain $chain forks at net [$net getName]" }
        if {[llength $found]} { return [lindex $found 0] }
        set frontier $next
    }
    return {}
}

proc walk_chain {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "scan_order: no port scan_in\[$chain\]" }
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} { error "scan_order: no scan_out gate for chain $chain" }
    set net [$port getNet]
    set members {}
    global inner_buffers
    while 1 {
        set next [chain_next $net $gate $chain]
        if {![llength $next]} {
            error "scan_order: chain $chain ends at net [$net getName] after [llength $members] flops, before its scan_out gate"
        }
        lassign $next kind inst path
        if {[llength $members]} { lappend inner_buffers {*}$path }
        if {$kind eq "gate"} break
        lappend members $inst
        if {[llength $members] > 100000} { error "scan_order: chain $chain does not end" }
        set net [[$inst findITerm QN] getNet]
    }
    return $members
}

set chains {}
set heads {}
set inner_buffers {}
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != [llength [get_ports scan_out*]]} { error "scan_order: scan_in and scan_out ports differ in number" }
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [walk_chain $block $chain]
    lappend heads [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops } }
set walked [llength [concat {*}$chains]]
if {$walked != $flops} { error "scan_order: the chains hold $walked of $flops scan flops" }

proc leaf_of {inst} { return [[[$inst findITerm CLK] getNet] getName] }

set changes_before 0
set changes_after 0
set ordered_chains {}
foreach members $chains head $heads {
    set groups [dict create]
    set previous ""
    foreach inst $members {
        set leaf [leaf_of $inst]
        if {$leaf ne $previous && $previous ne ""} { incr changes_before }
        set previous $leaf
        dict lappend groups $leaf $inst
    }
    set order [concat {*}[dict values $groups]]
    incr changes_after [expr {[dict size $groups] - 1}]

    # Stitching
    set net [[[lindex $members 0] findITerm SI] getNet]
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set gate [$block findInst scan_out_gate_[lindex $head 0]]
    if {$gate eq "NULL"} { error "scan_order: no scan_out gate for chain [lindex $head 0]" }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
    lappend ordered_chains $order
}

# Buffers that the placement repair put between two flops of a chain drive nothing once the chain is
# stitched anew, and are removed.
set removed 0
set left $inner_buffers
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $left {
        set out [[$buffer findITerm Y] getNet]
        if {[llength [scan_loads $out]] || [llength [$out getBTerms]]} {
            lappend kept $buffer
            continue
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr removed
        set changed 1
    }
    set left $kept
}
puts "scan: [llength $inner_buffers] buffers between flops, $removed removed as unloaded"

set handle [open $build_dir/reports/scan_chains.txt w]
puts $handle "# Generated by flow/scan.tcl and flow/scan_order.tcl. One line a chain, then its flops from scan_in to scan_out."
foreach order $ordered_chains head $heads {
    lassign $head chain scan_in scan_out
    puts $handle "chain $chain [llength $order] $scan_in $scan_out"
    foreach inst $order { puts $handle "  [$inst getName]" }
}
close $handle
puts "scan: chains reordered by clock leaf, $changes_before leaf changes before, $changes_after after"
