set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_place.odb"}]
set defect $::env(DEFECT)
set output $::env(OUT)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

switch $defect {
    slvt {
        # Every second LVT logic cell that has an SLVT twin takes it, which puts the share near half.
        set swapped 0
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
            if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} continue
            if {[incr index] % 2} continue
            set twin [$db findMaster $twin_name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
        }
        puts "bad_database: $swapped cells swapped to SLVT"
    }
    outline {
        # The core loses a tenth of its width, as an outline drawn from a wrong area would.
        set core [$block getCoreArea]
        set right [expr {[$core xMin] + round(0.9 * [$core dx])}]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $right [$core yMax]]
        puts "bad_database: core narrowed by a tenth"
    }
    slice {
        # The first scripted register moves three sites east of its place.
        set handle [open build/flow/slice_places.txt]
        gets $handle
        lassign [gets $handle] name
        close $handle
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 3 * round(0.054 * [[ord::get_db_tech] getDbUnitsPerMicron])}] $y
        puts "bad_database: $name moved by three sites"
    }
    default {
        error "bad_database: unknown defect $defect"
    }
}

write_db $output
