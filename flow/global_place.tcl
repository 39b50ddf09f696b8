source [file join [file dirname [info script]] setup.tcl]
read_db $results/5_grid.odb
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count $place_threads

# FIRST PLACEMENT
# Only to give the flops places for stitching; the chains are then placed with everything else.
global_placement -density $place_density

write_db $results/6_global_place.odb
