source flow/kit.tcl
source flow/he_acq/setup.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/3_place.odb"}]
set places_file $build_dir/slice_places.txt
foreach file [list $database $places_file] {
    if {![file exists $file]} { puts "FAIL slice: $file missing"; exit 1 }
}
# INPUTS
read_db $database
set block [ord::get_db_block]
set site [expr {round(0.054 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set handle [open $places_file]
set header [gets $handle]
set places {}
while {[gets $handle line] >= 0} { lappend places $line }
close $handle

# COUNT
set quads [expr {($lanes + 3) / 4}]
set expected [expr {2 * (128 * 16 + $lanes * 16 + $quads * 22)}]
set failures {}
if {$header ne "# lanes $lanes registers $expected" || [llength $places] != $expected} {
    lappend failures "plan holds [llength $places] registers ($header), $expected expected for $lanes lanes"
}

# PLACES
# Every register within one site of its scripted place, in its scripted row
foreach place $places {
    lassign $place name x y orient
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        lappend failures "$name missing"
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    if {abs($placed_x - $x) > $site || $placed_y != $y} {
        lappend failures [format "%s at (%d %d), scripted (%d %d)" $name $placed_x $placed_y $x $y]
    }
}

foreach failure [lrange $failures 0 19] { puts "  $failure" }
if {[llength $failures]} {
    puts "FAIL slice: [llength $failures] of [llength $places] registers off their scripted place"
    exit 1
}
puts "PASS slice: [llength $places] registers within one site of their scripted place"
