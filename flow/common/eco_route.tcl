source $::env(PROJECT_ROOT)/flow/common/setup.tcl

# the ECO's detailed route of the nets that it touched, with fill, in a session of its own (eco.tcl), so
# that a stop of the router's pin access leaves the placed database for another attempt
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5
# the report's path: the ECO's by default, the repair stage's where it sets one
set report $build/reports/eco.drc
if {[info exists ::env(ECO_ROUTE_DRC)]} {
  set report $::env(ECO_ROUTE_DRC)
}
file delete $report
detailed_route -output_drc $report -verbose 1 -droute_end_iter 8
set fillers {}
foreach vt $vts {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
require_power_grid
write_db $::env(ECO_ROUTE_OUTPUT).part
file rename -force $::env(ECO_ROUTE_OUTPUT).part $::env(ECO_ROUTE_OUTPUT)
