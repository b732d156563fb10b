source flow/common.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/he_acq_func.sdc
report_units $build_dir/reports/1_synth.units.txt
report_design_area
save_stage 1_synth
