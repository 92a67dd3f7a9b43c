source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "global_place"}]

# global route of a placed database as the route step runs it, to judge a floorplan or a placement
read_db $build/$source_stage.odb
load_corners {ss}
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
file mkdir $build/reports
global_route -congestion_report_file $build/reports/$source_stage.congestion -congestion_iterations 3 \
  -allow_congestion -verbose
