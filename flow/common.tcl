source flow/kit.tcl
source flow/he_acq/setup.tcl
set_thread_count $thread_count

# LIBRARIES
# Cell libraries go first, so the session works in ps and fF like the SDC.
suppress_message STA 1212

proc read_libraries {{corners {SS}}} {
    global macro_masters
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [concat [cell_liberty LVT $corner] [cell_liberty SLVT $corner] [cell_liberty RVT $corner INVBUF]] {
            read_liberty {*}$corner_args $file
        }
        foreach master $macro_masters { read_liberty {*}$corner_args [macro_liberty $master] }
    }
}

proc read_physical {} {
    global tech_lef macro_masters
    read_lef $tech_lef
    foreach vt {LVT SLVT} { read_lef [cell_lef $vt] }
    foreach master $macro_masters { read_lef [macro_lef $master] }
}

proc open_stage {name {corners {SS}}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "stage $name written"
}

proc protect_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

# The slice registers are fixed in place, so repair must not give them a wider size. They are not made
# dont_touch, because the resizer then refuses to buffer any net that one of them loads (RSZ-3006), so each
# keeps the cell it had before the repair, or a twin of it in another threshold voltage: the same function
# and the same width, so its place is unchanged. Run c7 at global route lost its repair (+0.06 to -37.3 ps)
# when a correlator sum register that the repair had swapped to SLVT was given back its LVT cell.
proc vt_twins {a b} {
    set pattern {^(.*)_ASAP7_75t_(L|SL|R)$}
    if {![regexp $pattern [$a getName] -> base_a] || ![regexp $pattern [$b getName] -> base_b]} { return 0 }
    return [expr {$base_a eq $base_b && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}]
}

proc protect_slices {{value 1}} {
    global slice_masters
    if {$value} {
        set slice_masters [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
                dict set slice_masters [$inst getName] [$inst getMaster]
            }
        }
        return
    }
    set restored 0
    set twins 0
    set block [ord::get_db_block]
    dict for {name master} $slice_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "protect_slices: slice register $name removed" }
        set current [$inst getMaster]
        if {$current eq $master} continue
        if {[vt_twins $current $master]} {
            incr twins
        } else {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "slices: $restored slice registers given back their cells, $twins kept on a twin of another VT"
}

# CONSTRAINTS
# The flow keeps scan_en live, so its tree is built and shift hold is repaired with the rest. Its setup
# paths belong to the shift mode at 5 ns, so the functional setup repair leaves them out.
proc read_constraints {} {
    read_sdc constraints/he_acq_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# PARASITICS
# The kit's layer RC, with clock wires estimated on M5 where the tree will run.
proc set_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# REPORTS
set stage_start [clock seconds]
proc lap {label} {
    global stage_start build_dir
    set line [format "%s %d s" $label [expr {[clock seconds] - $stage_start}]]
    puts "time $line"
    set handle [open $build_dir/reports/times.txt a]
    puts $handle $line
    close $handle
    set stage_start [clock seconds]
}

proc unit_of {name} {
    set first [lindex [split $name .] 0]
    return [expr {[string match u_* $first] && $first ne $name ? $first : "top"}]
}

# Cell count and area by unit, macros apart
proc report_units {file} {
    set count [dict create]
    set area [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { set unit macros } else { set unit [unit_of [$inst getName]] }
        set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict incr count $unit
        dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $size : $size}]
    }
    set handle [open $file w]
    puts $handle [format "%-14s %8s %11s" unit cells area_um2]
    set total_count 0
    set total_area 0.0
    foreach unit [lsort [dict keys $count]] {
        puts $handle [format "%-14s %8d %11.1f" $unit [dict get $count $unit] [dict get $area $unit]]
        if {$unit ne "macros"} {
            incr total_count [dict get $count $unit]
            set total_area [expr {$total_area + [dict get $area $unit]}]
        }
    }
    puts $handle [format "%-14s %8d %11.1f" "cells total" $total_count $total_area]
    close $handle
}

# Share of each threshold flavour among the standard cells
proc report_vt {file} {
    set count [dict create LVT 0 SLVT 0 RVT 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> tag]} {
            dict incr count [dict get {L LVT SL SLVT R RVT} $tag]
            incr total
        }
    }
    set handle [open $file w]
    dict for {vt cells} $count {
        puts $handle [format "%-5s %7d %6.2f%%" $vt $cells [expr {100.0 * $cells / max($total, 1)}]]
    }
    close $handle
}

proc report_stage {name} {
    global build_dir
    set base $build_dir/reports/$name
    report_units $base.units.txt
    report_vt $base.vt.txt
    report_worst_slack -max > $base.slack.txt
    report_tns >> $base.slack.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $base.paths.txt
    puts "[exec cat $base.slack.txt]"
    puts "[exec cat $base.vt.txt]"
    report_design_area
}

# Instance boxes by unit for flow/picture.py
proc write_boxes {file {marked {}}} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set die [$block getDieArea]
    puts $handle [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set unit macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set unit taps
        } elseif {[dict exists $marked [$inst getName]]} {
            set unit slice
        } else {
            set unit [unit_of [$inst getName]]
        }
        set box [$inst getBBox]
        puts $handle [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
            [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
    }
    close $handle
}
