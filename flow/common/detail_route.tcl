source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl

read_db $build/global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5

# the router's later passes rework a few stubborn tiles for minutes each; what they leave goes to the ECO
detailed_route -output_drc $build/reports/route.drc -verbose 1 -droute_end_iter 12
set markers 0
if {[file exists $build/reports/route.drc]} {
  set source [open $build/reports/route.drc]
  set markers [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
puts "route: $markers router violations"

# fill cells in every gap; decaps would meet the wires already drawn
set fillers {}
foreach name {FILLER FILLERxp5} {
  lappend fillers ${name}_ASAP7_75t_[lindex $vts 0]
}
filler_placement $fillers
global_connect
check_placement -verbose
require_power_grid

write_stage route
