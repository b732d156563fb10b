# DESIGN
set design he_acq
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 20}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set thread_count 4
set clock_period_ps 893

# UNITS
# Top-level instances whose cells are counted and kept apart through synthesis
set units {u_smp_front u_stf_acorr u_ltf_xcorr u_fmt_detect u_ltf_est u_ctrl}

# FLOORPLAN
set target_utilization 0.56
set core_aspect 1.5
set core_margin 1.08                  ;# die edge to core, four rows
set macro_channel 12.0                ;# pin channel between facing estimate macros
set macro_halo 1.08                   ;# rows kept clear around every macro

# PLACEMENT
set place_density 0.62
set slice_channel_rows 1              ;# fewest free rows between lane row groups
set outline_file [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "flow/he_acq/outline.tcl"}]

# West column, as fractions of the core height
set slice_band {0.02 0.37}            ;# correlator slices, both chains
set lag_sram_bottom 0.41
set tone_sram_bottom 0.68
