source $::env(TOP_FLOW)/load.tcl
read_db $build/5_1_grt.odb
read_guides $build/5_1_route.guide
read_timing ss
elapsed "loaded"

# the thread count is the session's own (-threads); the layers come from set_routing_layers
set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir $build/reports
# TOP_DROUTE_END_ITER bounds the passes (16 unless set): a bounded first route of a database whose global
# route still overflows gives its layout and markers, and shows which of the overflow is real
set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 16}]
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $end_iter -verbose 1
elapsed "detailed route"
write_db $build/5_2_route.odb
source $::env(TOP_FLOW)/fill.tcl
