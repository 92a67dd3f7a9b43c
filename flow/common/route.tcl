source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl
set stage $::env(STAGE)

read_db $build/cts.odb
set block [ord::get_db_block]
load_corners {ss ff}
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5

# global route: both partitions are short of horizontal tracks on M2 and M4, so the platform's quarter
# of reserve is cut to 0.05 and the detailed router takes the overflow; a graded reserve (0.5 on M2 down to
# 0.1 on M4 and M5) doubled the overflow of cta_elig and gave its detailed router 40% more violations
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.05
global_route -congestion_report_file $build/reports/route.congestion -congestion_iterations 3 -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_stage global_route

# the technology LEF has no antenna rules, so the check finds nothing to repair
check_antennas -report_file $build/reports/route.antenna

detailed_route -output_drc $build/reports/route.drc -verbose 1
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
