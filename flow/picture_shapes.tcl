source flow/he_acq/setup.tcl
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $::env(SHAPES_FILE) w]

proc box_um {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# OUTLINE
puts $handle "die [box_um [$block getDieArea]]"
puts $handle "core [box_um [$block getCoreArea]]"

# CELLS
# Fillers are left out. Cells outside the units are clock tree cells (clk*, clock*) or buffers and gates
# added by repair and scan insertion at the top level.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$inst getName]
    if {$type eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        puts $handle "macro $name [$master getName] [box_um [$inst getBBox]]"
        continue
    }
    set first [lindex [split $name .] 0]
    if {$type eq "CORE_WELLTAP"} {
        set class taps
    } elseif {$first in $units && $first ne $name} {
        set class $first
    } elseif {[string match clk* $name] || [string match clock* $name]} {
        set class clock
    } else {
        set class repair
    }
    puts $handle "cell $class [box_um [$inst getBBox]]"
}

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle "pin [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
        }
    }
}

# POWER STRAPS
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} { puts $handle "strap [$net getName] $layer [box_um $box]" }
        }
    }
}
close $handle
puts "shapes written: $::env(SHAPES_FILE)"
