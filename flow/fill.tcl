# Fill

source flow/$::env(LEVEL)/setup.tcl
read_db $::build/9_route.odb

# Plain fill cells only: the kit's decap cells break rule M1.b
filler_placement $::fill_cells
global_connect
check_placement

save_stage 10_fill
