set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/8_final.odb"}]
set spec [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/spec.rst"}]
foreach file [list $database $spec] {
    if {![file exists $file]} { puts "FAIL utilization: $file missing"; exit 1 }
}

# TARGETS
# The specification writes both targets without a tolerance, so each is met when the measured figure
# rounds to it at the precision it is written in (56% covers 55.5% up to 56.5%).
set handle [open $spec]
set text [read $handle]
close $handle
if {![regexp {The\s+target\s+is\s+([0-9.]+)%,\s+on\s+a\s+core\s+whose\s+height\s+is\s+([0-9.]+)\s+times\s+its\s+width} \
        $text -> target_utilization target_aspect]} {
    puts "FAIL utilization: no utilization and aspect target found in $spec"
    exit 1
}
proc half_step {number} {
    set decimals [expr {[string first . $number] < 0 ? 0 : [string length $number] - [string first . $number] - 1}]
    return [expr {0.5 * pow(10, -$decimals)}]
}

# AREAS
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
if {$width <= 0 || $height <= 0} {
    puts "FAIL utilization: no core area in $database"
    exit 1
}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    switch [$master getType] {
        CORE_SPACER { }
        CORE_WELLTAP { set tap_area [expr {$tap_area + $size}] }
        default {
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $size}]
            } else {
                set cell_area [expr {$cell_area + $size}]
            }
        }
    }
}
if {$cell_area == 0.0} {
    puts "FAIL utilization: no standard cells in $database"
    exit 1
}

# The specification measures on the routed design; a database without signal wires is named as such.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set stage [expr {$routed ? "routed" : "not routed"}]

# JUDGE
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set aspect [expr {$height / $width}]
set failures {}
if {abs($utilization - $target_utilization) >= [half_step $target_utilization]} {
    lappend failures [format "utilization %.2f%% does not round to %s%%" $utilization $target_utilization]
}
if {abs($aspect - $target_aspect) >= [half_step $target_aspect]} {
    lappend failures [format "aspect %.3f does not round to %s" $aspect $target_aspect]
}

puts [format "utilization: core %.3f x %.3f um (%.1f um2), cells %.1f um2, taps %.1f um2, macros %.1f um2" \
    $width $height $core_area $cell_area $tap_area $macro_area]
foreach failure $failures { puts "utilization: $failure" }
set figures [format "utilization %.2f%% (target %s%%), aspect %.3f (target %s), %s, %s" $utilization \
    $target_utilization $aspect $target_aspect $stage [file tail $database]]
if {[llength $failures]} {
    puts "FAIL utilization: $figures"
    exit 1
}
puts "PASS utilization: $figures"
