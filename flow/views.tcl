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

# VIEWS
write_timing_model -library_name he_acq_$corner -cell_name he_acq $views/he_acq_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/he_acq.lef
}
puts "views: $corner written"
