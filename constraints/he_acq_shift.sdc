# Times in ps, capacitances in fF.

# CLOCKS
# In shift every clock gate is held open by scan_en, so the AXI4-Lite registers run on clk as well.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds scan_en high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate.
foreach ram {fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$ram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$ram]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
