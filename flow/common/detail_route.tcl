source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl

read_db $build/global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5

# the router's later passes rework a few stubborn tiles for minutes each; what they leave goes to the ECO.
# DROUTE_END_ITER bounds the passes (12 unless set) for a first layout of a level whose later passes
# take half an hour each
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 12}]
detailed_route -output_drc $build/reports/route.drc -verbose 1 -droute_end_iter $end_iter
set markers 0
if {[file exists $build/reports/route.drc]} {
  set source [open $build/reports/route.drc]
  set markers [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
puts "route: $markers router violations"

write_db $build/route_unfilled.odb

# fill cells in every gap, of each flavour, since a gap takes the implant of its neighbours; decaps would
# meet the wires already drawn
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

write_stage route
