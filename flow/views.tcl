source flow/common.tcl
set corner $::env(CORNER)
open_stage 8_final $corner
set ::clock_tree_built 1
read_spef $build_dir/8_final.spef

# CONSTRAINTS
# The model must not count the clock port's driving cell into every arc, so the views read a copy of the
# constraints whose driving cell leaves out the clock. The hand-off SDC is the final stage's.
set views $build_dir/views
file mkdir $views
set handle [open constraints/he_acq_func.sdc]
set text [read $handle]
close $handle
set count [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} { error "views: no driving cell line in the constraints" }
set handle [open $views/he_acq_views_$corner.sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $views/he_acq_views_$corner.sdc

# TIMING MODEL
write_timing_model -library_name he_acq_$corner -cell_name he_acq $views/he_acq_$corner.lib

# CLOCK ARRIVAL
# The port budgets count from the mean arrival at the registers, which the timing model does not carry.
set handle [open $views/he_acq_$corner.arrival w]
foreach clock {clk aclk} {
    puts $handle [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $handle

# ABSTRACT
# The top may route M1 to M7 nowhere over the block and M8 nowhere on the block's own straps; M9 is left to
# the top's grid, which lands on the supply pins. The tool's own obstructions (every layer over the core,
# M8 and M9 included) are replaced by these.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/he_acq_raw.lef
    set handle [open $views/he_acq_raw.lef]
    set text [read $handle]
    close $handle

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstructions "    LAYER M8 ;\n"
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$box xMin] / 1e3}] \
                    [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
            }
        }
    }
    append obstructions "  END\n"
    set count [regsub {  OBS\n.*?\n  END\n} $text $obstructions text]
    if {$count != 1} { error "views: no obstruction section in the abstract" }
    set handle [open $views/he_acq.lef w]
    puts -nonewline $handle $text
    close $handle
    file delete $views/he_acq_raw.lef
}
puts "views: $corner written"
