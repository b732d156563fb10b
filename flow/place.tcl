source flow/common.tcl
open_stage 2_floorplan
read_constraints
protect_cells
set_parasitics

# SLICES
source flow/he_acq/slice.tcl
save_stage 3_1_slice
lap slice

# PORT BUFFERS
buffer_ports -inputs -outputs
global_connect

# GLOBAL PLACEMENT
# Not timing driven: the timing-driven mode took 14 minutes here and ended no better after repair than
# this one does in 5.
global_placement -routability_driven -density $place_density
save_stage 3_2_global
lap global_placement
