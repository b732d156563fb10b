# Clock tree helpers, shared by the tree stage and the clock balance on global-route wires. They read
# the block, dbu and tree_nets as globals, and the timing of the session's one corner.

# The nets of the register tree below a net, through its buffers
proc register_tree {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $nets
}

# Arrivals in ps at the one corner loaded (SS), midway between early and late
proc clock_arrival_at {pin_name} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {![dict exists $times clk]} { return -1 }
    return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
}

proc register_mean {clock} {
    return [expr {[lindex [dict values [lindex [::clock_arrival::measure $clock] 2]] 0] * 1e12}]
}

# FREE AND GATED REGISTERS
# Registers on the root tree's leaves against those behind a gate, as the tree builder left them.
proc free_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} continue
        lappend pins $iterm
    }
    return $pins
}

proc register_arrivals {} {
    set arrivals [dict create]
    dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
        dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return $arrivals
}

proc pin_name {iterm} {
    return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The mean arrival of a group of clock inputs, from a dictionary of arrivals by pin name
proc group_mean {group arrivals} {
    set times {}
    foreach iterm $group {
        if {[dict exists $arrivals [pin_name $iterm]]} { lappend times [dict get $arrivals [pin_name $iterm]] }
    }
    return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : -1}]
}

# Moves a clock input to the tree net whose driver, with the wire to the input at 1 ps/um, comes nearest
# the wanted arrival, where that comes at least 5 ps nearer than the net it is on. Only drivers within 40 um
# are taken for a gate, so no net gains a long wire.
proc retap {iterm wanted {radius 40} {excluded {}}} {
    global dbu tree_nets
    lassign [[$iterm getInst] getLocation] x y
    set best [$iterm getNet]
    set best_error 1e12
    set current_error 1e12
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $excluded [$net getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $radius} continue
        set arrival [clock_arrival_at [[$driver getInst] getName]/Y]
        if {$arrival < 0} continue
        set error [expr {abs($arrival + $distance - $wanted)}]
        if {$net eq [$iterm getNet]} { set current_error $error }
        if {$error < $best_error} { set best $net; set best_error $error }
    }
    if {$best ne [$iterm getNet] && $best_error < $current_error - 5} {
        $iterm disconnect
        $iterm connect $best
    }
}
