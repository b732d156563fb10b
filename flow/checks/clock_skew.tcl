source flow/common.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/8_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spec [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/spec.rst"}]
if {$corner ni {SS FF}} { puts "FAIL clock_skew: corner $corner, SS or FF expected"; exit 1 }
foreach file [list $database $spec] {
    if {![file exists $file]} { puts "FAIL clock_skew: $file missing"; exit 1 }
}

# BUDGETS
# Rows of the budget table in the specification, one for skew and one for insertion delay.
set handle [open $spec]
set text [read $handle]
close $handle
set failures {}
set budgets {}
foreach {item pattern} {skew {^clock skew\s+(?:at most\s+)?([0-9.]+) ps} insertion {^clock insertion delay\s+(?:at most\s+)?([0-9.]+) ps}} {
    if {[regexp -line $pattern $text -> value]} {
        dict set budgets $item $value
    } else {
        lappend failures "the specification gives no clock $item budget"
    }
}

# DESIGN
read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# A built tree leaves no register clock pin on the clock port's own net.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }
set port_sinks 0
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -quiet -of_objects [get_nets [$port_net getName]]] {
    if {[dict exists $register_pins [get_full_name $pin]]} { incr port_sinks }
}
if {$port_sinks > 0} { lappend failures "no clock tree: $port_sinks register clock pins on the clk port net" }

# ARRIVALS
# Each register's clock arrival at its active edge, midway between early and late, as the port budgets use it.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set lines {}
foreach clock {clk aclk} {
    if {![dict exists $latencies $clock]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    lappend lines [format "clock_skew: %-4s %s, %d registers, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps, insertion %.1f ps" \
        $clock $corner [llength $times] $earliest $mean $latest $skew $latest]
    if {[dict exists $budgets skew] && $skew > [dict get $budgets skew]} {
        lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew [dict get $budgets skew]]
    }
    if {[dict exists $budgets insertion] && $latest > [dict get $budgets insertion]} {
        lappend failures [format "%s insertion %.1f ps over %s ps" $clock $latest [dict get $budgets insertion]]
    }
}

# Every register clock pin must take a clock: in run c4 a loop in the tree left 12 registers without one, and
# the arrivals above, which count only the registers reached, read 85.4 ps.
set reached 0
dict for {clock pins} $latencies { incr reached [dict size $pins] }
set register_count 0
foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { incr register_count }
}
if {$reached < $register_count} {
    lappend failures "[expr {$register_count - $reached}] of $register_count register clock pins take no clock"
}

foreach line $lines { puts $line }
foreach failure $failures { puts "clock_skew: $failure" }
set summary "$corner, parasitics $parasitics, [file tail $database]"
if {[llength $failures]} {
    set count [llength $failures]
    puts "FAIL clock_skew: $count [expr {$count == 1 ? "finding" : "findings"}], $summary"
    exit 1
}
puts "PASS clock_skew: $summary"
