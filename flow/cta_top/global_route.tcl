source $::env(TOP_FLOW)/load.tcl
read_db $build/4_cts.odb
read_timing {ss ff}
set_top_rc
set_dont_use [get_lib_cells $dont_use]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
elapsed "loaded"

connect_supplies

# M1 to M7 over the column and channels, M6 and M7 over the partitions. The clock nets that drive no
# register, the H-tree and the upper levels of the top's own tree, use M6 and M7 only.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $build/reports
global_route -guide_file $build/5_1_route.guide -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/5_1_congestion_markers.rpt
elapsed "global route"

estimate_parasitics -global_routing
report_summary $build/reports/5_1_grt_before_repair.rpt

# repair on the routed estimate
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -allow_setup_violations
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt
elapsed "repair"

write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_summary $build/reports/5_1_grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/5_1_grt_hold.rpt
report_design_area > $build/reports/5_1_grt_area.rpt

# the column's cuts and a picture of the globally routed top
write_def $build/5_1_grt.def
exec klayout -zz -r $::env(TOP_FLOW)/picture.py \
  -rd def=$build/5_1_grt.def -rd guide=$build/5_1_route.guide -rd lefs=[join $lefs ,] \
  -rd column=54.96 -rd report=$build/5_1_grt_congestion.rpt -rd image=$build/5_1_grt.png >@ stdout 2>@ stderr
