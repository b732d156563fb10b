# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries signals only, so the M5 straps reach M8 through stacked vias; M6 and M8 run parallel and are
# not joined directly. The cut pitches keep V5 to V8 at the spacing of the rule deck, which pdngen's default
# arrays break.
# A stack leaves an M6 and an M7 landing as tall as its cut array, and the deck allows M6 640 nm across
# (M6.W.2), so each stack is held to eight cuts (600 nm of M6). The M6 pitch is half the M8 pitch and puts
# one M6 pair in each gap between M8 straps, because an M6 strap of the other rail under an M8 strap blocks
# or cuts the stacks there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.0 -offset 4.608
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps cross each SRAM to pick up its M4 rails. Their pitch is half the core's, since an SRAM draws its
# whole current at one place and the shorter stacks have fewer cuts each.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen
