source $::env(TOP_FLOW)/load.tcl
read_db $build/2_floorplan.odb
read_timing
read_sdc $::env(TOP_SDC)
set_top_rc
elapsed "loaded"
set_dont_use [get_lib_cells $dont_use]

# synthesis buffers go, repair places its own
remove_buffers

# global placement
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
elapsed "global placement"

write_db $build/3_1_global_place.odb
