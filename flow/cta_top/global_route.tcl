source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/overflow.tcl
source $::env(TOP_FLOW)/returns.tcl
read_db $build/4_cts.odb
read_timing {ss ff}
set_top_rc
set_dont_use [get_lib_cells $dont_use]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
elapsed "loaded"

connect_supplies

# After ten passes the router relaxed the tree builder's double-spacing rule on the slot gates' clock
# nets itself and started ten more, so the rule comes off the own tree's nets before routing. Only the
# H-tree keeps its rule.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "htree"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "global route: the tree builder's rule taken off $relaxed nets"

source $::env(TOP_FLOW)/route_layers.tcl
file mkdir $build/reports

# The router's extra passes are capped, so that a congested top ends with its overflow reported instead of
# running on. The markers are the two-dimensional overflow before layer assignment, which can leave a
# marker where the layer table shows none. The layer table decides (see top.mk): a database whose last
# table shows overflow is set aside, and detailed routing never starts from it.
set markers $build/reports/5_1_congestion_markers.rpt
file delete $markers
global_route -guide_file $build/5_1_route.guide -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $markers
elapsed "global route"
report_overflow $markers $build/reports/5_1_overflow.rpt

estimate_parasitics -global_routing
report_summary $build/reports/5_1_grt_before_repair.rpt

# Repair on the routed estimate, unless TOP_GRT_REPAIR is 0: the repair and the second route that
# follows it take as long again, and without them the first route goes on to detailed routing.
if {$::env(TOP_GRT_REPAIR)} {
  write_db $build/5_1_grt_unrepaired.odb
  # Slew and capacitance with a margin on the routed estimate: sign-off run 2 of run cta_top_19 found 758
  # slews over Liberty's 320 ps on wires that this repair had passed, most of them under 500 ps, on two-pin
  # nets that cross the channels (place18886 to _44128_, 165 um, 1.0 ns).
  set held_nets [hold_nets_into_held_cells [ord::get_db_block]]
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 20
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  # 10 ps, as at the tree step: the extracted route read the input path bf_state[30] 5.4 ps worse than
  # this estimate, and it missed hold by 0.4 ps at FF with a margin of 5 (run cta_top_22)
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10
  release_nets $held_nets
  align_slice_returns [ord::get_db_block]
  detailed_placement
  connect_supplies
  elapsed "repair"

  # The repair and the alignment move a few thousand cells. An incremental route of them had not ended
  # after 35 minutes, so the whole design is routed again with the same cap on passes.
  set markers $build/reports/5_1_congestion_repaired.rpt
  file delete $markers
  global_route -guide_file $build/5_1_route.guide -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $markers
  elapsed "global route after repair"
  report_overflow $markers $build/reports/5_1_overflow_repaired.rpt
}

write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_summary $build/reports/5_1_grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/5_1_grt_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end \
  > $build/reports/5_1_grt_setup_endpoints.rpt
report_checks -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end \
  > $build/reports/5_1_grt_hold_endpoints.rpt
report_design_area > $build/reports/5_1_grt_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_grt_electrical.rpt

# the column's cuts and a picture of the globally routed top
write_def $build/5_1_grt.def
exec klayout -zz -r $::env(TOP_FLOW)/picture.py \
  -rd def=$build/5_1_grt.def -rd guide=$build/5_1_route.guide -rd lefs=[join $lefs ,] \
  -rd column=54.96 -rd report=$build/5_1_grt_congestion.rpt -rd image=$build/5_1_grt.png >@ stdout 2>@ stderr
