# M1 to M7 over the column and channels, M6 and M7 over the partitions. The clock nets that drive no
# register, the H-tree and the upper levels of the top's own tree, use M6 and M7 only.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
# The router already halves M6 wherever M5 below is obstructed (its transition layer under a fat via),
# which is all of the partitions, so over a strip it counts 4.5 of the 8.9 tracks in a 0.57 um cell.
# M6 keeps no further reserve.
set_global_routing_layer_adjustment M6 0
# M7 keeps no reserve: over the partitions it holds the buffer interface's straight runs, the jogs of the
# station and egress rows and no cell pins.
set_global_routing_layer_adjustment M7 0

# In the channels and the margin, the router counted M2 for the egress and station wires, and then
# assigned them to M6, which overflowed there by 49,000 while M2 at the channels' east ends stayed nearly
# empty. M2 there is kept for the cells' own wiring, east of the first 20 um where the station wires
# leave the column.
set block [ord::get_db_block]
set die [$block getDieArea]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend strips [$inst getBBox]
  }
}
set strips [lsort -integer -index 0 [lmap box $strips {list [$box yMin] [$box yMax] [$box xMin]}]]
for {set i 0} {$i < [llength $strips]} {incr i} {
  lassign [lindex $strips $i] - channel_bottom left
  set channel_top [expr {$i + 1 < [llength $strips] ? [lindex $strips [expr {$i + 1}] 0] : [$die yMax]}]
  set_global_routing_region_adjustment [list [expr {[ord::dbu_to_microns $left] + 20.0}] \
    [ord::dbu_to_microns $channel_bottom] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $channel_top]] \
    -layer M2 -adjustment 0.9
}
