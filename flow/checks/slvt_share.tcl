set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/8_final.odb"}]
set spec [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/spec.rst"}]
foreach file [list $database $spec] {
    if {![file exists $file]} { puts "FAIL slvt_share: $file missing"; exit 1 }
}

# LIMIT
# Taken from the budget table of the specification, so that the number stands in one place.
set handle [open $spec]
set text [read $handle]
close $handle
if {![regexp -line {^SLVT share\s+at most ([0-9.]+)% of cells\s} $text -> limit]} {
    puts "FAIL slvt_share: no SLVT share budget found in $spec"
    exit 1
}

# COUNT
# Fill, decap and taps carry no logic and are left out. Macros are not standard cells.
read_db $database
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set area 0.0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    incr cells
    set area [expr {$area + $size}]
    if {$flavour eq "SL"} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $size}]
    }
}

if {[llength $unknown]} {
    puts "FAIL slvt_share: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL slvt_share: no standard cells in $database"
    exit 1
}

set count_share [expr {100.0 * $slvt_cells / $cells}]
set area_share [expr {100.0 * $slvt_area / $area}]
set figures [format "%d of %d cells SLVT (%.2f%%), %.2f%% of cell area, limit %s%% of cells, %s" \
    $slvt_cells $cells $count_share $area_share $limit [file tail $database]]
if {$count_share > $limit} {
    puts "FAIL slvt_share: $figures"
    exit 1
}
puts "PASS slvt_share: $figures"
