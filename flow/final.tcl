source flow/common.tcl
open_stage 7_eco_skew SS
set ::clock_tree_built 1
read_sdc constraints/he_acq_func.sdc
set_parasitics

# FILL
# Plain fill only: decap cells placed after routing can break spacing to the wires. The filler takes the
# threshold flavour of its neighbours, so both flavours are offered.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
lap fill

# NAMES
# The tree's delay buffers share their names with their nets, which a Verilog netlist can't hold.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their instances"

# FINAL DATABASE
save_stage 8_final
write_def $build_dir/8_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/8_final.v
write_sdc -no_timestamp $build_dir/8_final.sdc

# PARASITICS
# Extraction drops the router's patches, so it runs after the database and the DEF are written. The kit
# has one RC set, so both corners read the same SPEF, each in the session of its view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_spef $build_dir/8_final.spef
lap extraction

# REPORTS
set base $build_dir/reports/8_final
report_units $base.units.txt
report_vt $base.vt.txt
report_worst_slack -max > $base.slack.txt
report_tns >> $base.slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $base.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.txt
report_clock_skew > $base.skew.txt
puts [exec cat $base.slack.txt]
puts [exec cat $base.vt.txt]
report_design_area
