# Per-GCell routing usage and capacity from the block's GCell grid, summed over the horizontal and over the
# vertical routing layers. The global router stores the grid in the database, so this also works on a saved
# 6_groute.odb. Note that its usage counts the tracks lost to blockages and layer adjustments as well as wires.
proc write_congestion_map {file} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "no GCell grid in the block: run global_route first" }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x_lines [$grid getGridX]
    set y_lines [$grid getGridY]
    lappend x_lines [$die xMax]
    lappend y_lines [$die yMax]
    set columns [expr {[llength $x_lines] - 1}]
    set rows [expr {[llength $y_lines] - 1}]

    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
    }

    set handle [open $file w]
    puts $handle "# x0 y0 x1 y1 (um) h_usage h_capacity v_usage v_capacity (tracks)"
    for {set x 0} {$x < $columns} {incr x} {
        set x0 [expr {[lindex $x_lines $x] / double($dbu)}]
        set x1 [expr {[lindex $x_lines $x+1] / double($dbu)}]
        for {set y 0} {$y < $rows} {incr y} {
            array set total {h_usage 0 h_capacity 0 v_usage 0 v_capacity 0}
            foreach {layer direction} $layers {
                set total(${direction}_usage) [expr {$total(${direction}_usage) + [$grid getUsage $layer $x $y]}]
                set total(${direction}_capacity) [expr {$total(${direction}_capacity) + [$grid getCapacity $layer $x $y]}]
            }
            puts $handle [format "%.3f %.3f %.3f %.3f %g %g %g %g" $x0 [expr {[lindex $y_lines $y] / double($dbu)}] \
                $x1 [expr {[lindex $y_lines $y+1] / double($dbu)}] \
                $total(h_usage) $total(h_capacity) $total(v_usage) $total(v_capacity)]
        }
    }
    close $handle
}

# Run on its own, it reads a saved stage.
if {[info exists ::env(CONGESTION_FILE)]} {
    read_db $::env(STAGE_ODB)
    write_congestion_map $::env(CONGESTION_FILE)
    puts "congestion map written: $::env(CONGESTION_FILE)"
}
