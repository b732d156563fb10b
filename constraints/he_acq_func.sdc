# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 893 [get_ports clk]

# The AXI4-Lite clock is the output of the gate beside the root, enabled every other core cycle.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins u_aclk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# MODE
# Functional mode holds scan_en low; the shift mode times the scan paths at its own period.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# samples
set_input_delay {*}$core -max 360 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data[*]}]

# FFT tones and format decision
set tone_inputs [get_ports {tone_tvalid tone_tdata[*] tone_tuser[*] tone_tlast}]
set tone_outputs [get_ports {tone_tready tone_fmt_valid tone_fmt[*]}]
set_input_delay {*}$core -max 400 $tone_inputs
set_input_delay {*}$core -min 0 $tone_inputs
set_output_delay {*}$core -max 400 $tone_outputs
set_output_delay {*}$core -min 0 $tone_outputs

# estimate port
set_input_delay {*}$core -max 445 [get_ports {est_req est_addr[*]}]
set_input_delay {*}$core -min 0 [get_ports {est_req est_addr[*]}]
set_output_delay {*}$core -max 445 [get_ports {est_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {est_data[*]}]

# events
set_input_delay {*}$core -max 400 [get_ports evt_tready]
set_input_delay {*}$core -min 0 [get_ports evt_tready]
set_output_delay {*}$core -max 400 [get_ports {evt_tvalid evt_tdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {evt_tvalid evt_tdata[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# reset, clock enable and test
set control_inputs [get_ports {rst_n aclken scan_en scan_in[*]}]
set_input_delay {*}$core -max 446 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 446 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
