source $::env(TOP_FLOW)/load.tcl
read_db $build/3_place.odb
read_timing ss
set_top_rc
set_dont_use [get_lib_cells $dont_use]
elapsed "loaded"

source $::env(TOP_FLOW)/htree.tcl
elapsed "h-tree"

# the top's own trees
# The builder grows the core tree from the output of clock_top_root, balancing the gated branches of the
# cell FIFOs and the register file as a stock tree does. For this session alone the core clock is defined
# there, so the builder leaves the H-tree above it as it was drawn.
create_clock -name clk -period 1066.666 [get_pins clock_top_root/Y]
create_clock -name hclk -period 2000.0 [get_ports hclk]
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load -balance_levels
detailed_placement
check_placement -verbose
elapsed "own trees"

connect_supplies
write_db $build/4_1_cts.odb
