source $::env(TOP_FLOW)/load.tcl
read_db $build/3_place.odb

# global route as the flow will run it
source $::env(TOP_FLOW)/route_layers.tcl
file mkdir $build/reports
global_route -guide_file $build/3_place.guide -congestion_iterations 3 -allow_congestion -verbose \
  -congestion_report_file $build/reports/3_congestion_markers.rpt
elapsed "global route"

# the column's cuts and the picture
exec klayout -zz -r $::env(TOP_FLOW)/picture.py \
  -rd def=$build/3_place.def -rd guide=$build/3_place.guide -rd lefs=[join $lefs ,] \
  -rd column=54.96 -rd report=$build/3_congestion.rpt -rd image=$build/3_place.png >@ stdout 2>@ stderr
