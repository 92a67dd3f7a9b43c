source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl
set stage $::env(STAGE)

read_db $build/cts.odb
set block [ord::get_db_block]
pad_cells
load_corners {ss ff}
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists route_adjustments]} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set congestion $build/reports/global_route.congestion
file delete $congestion
# 40 passes of rip-up: after 10, cta_elig with its terms formed at the candidate kept 6 overflows (3 spots
# of one track, among the port state and the north pins), and 40 cleared them in 99 s
global_route -congestion_report_file $congestion -congestion_iterations 40 -verbose -allow_congestion

# detailed routing starts only from global routes without overflow
proc require_no_overflow {report} {
  global build
  set overflow 0
  if {[file exists $report]} {
    set source [open $report]
    foreach {- amount} [regexp -all -inline {overflow:(\d+)} [read $source]] {
      incr overflow $amount
    }
    close $source
  }
  puts "route: global overflow $overflow"
  if {$overflow > 0} {
    write_db $build/global_route_overflow.odb
    error "route: $overflow overflows after global routing, see $report"
  }
}
require_no_overflow $congestion
estimate_parasitics -global_routing
report_stage global_route_first

# repair on the routes' parasitics: detours cost the tree's slack. Incremental global routing under the
# repair stopped cta_elig with GRT-0229 (an edge usage of 65535), so the whole design is routed again after it.
# Extracted slews read up to a quarter above these estimates on long scan links (repair_slew_margin in the
# level's settings).
set design_margins {}
if {[info exists repair_slew_margin]} {
  lappend design_margins -slew_margin $repair_slew_margin
}
repair_design {*}$design_margins
repair_timing -setup -repair_tns 100 -max_utilization 85
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -max_utilization 85
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_buffer_removal
detailed_placement
file delete $congestion.repaired
global_route -congestion_report_file $congestion.repaired -congestion_iterations 40 -verbose -allow_congestion
require_no_overflow $congestion.repaired
estimate_parasitics -global_routing

# The repair above reads the first routes. Detailed placement and the second route move its buffers'
# wires, which cost the slice 37 ps (run cta_slice_backend_18) and 78 ps (run 19) of setup at SS, long
# detours on the cell lists' address fan-out among them. Up to two more rounds repair setup on the
# second routes and route again.
for {set round 1} {$round <= 2} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  puts [format "route: setup %.1f ps at SS after the second route, round %d" $worst $round]
  if {$worst > -5.0} {
    break
  }
  repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_buffer_removal
  detailed_placement
  file delete $congestion.repaired
  global_route -congestion_report_file $congestion.repaired -congestion_iterations 40 -verbose -allow_congestion
  require_no_overflow $congestion.repaired
  estimate_parasitics -global_routing
}
global_connect
if {[info exists buffer_inputs] && $buffer_inputs} {
  require_input_buffers $block $unbuffered_inputs
}
report_stage global_route

# the technology LEF has no antenna rules, so the check finds nothing to repair
check_antennas -report_file $build/reports/global_route.antenna
write_stage global_route
