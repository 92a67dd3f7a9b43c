source $::env(TOP_FLOW)/load.tcl
read_db $build/2_floorplan.odb
read_timing
read_sdc $::env(TOP_SDC)
set_top_rc
elapsed "loaded"
set_dont_use [get_lib_cells $dont_use]

# synthesis buffers go, repair places its own
remove_buffers

# The column's logic stays in the column. Global placement had spread station selects and FIFO head
# multiplexers into the channels and the north margin east of it, up to 130 um along a channel, and the
# station wires ran there and back. Soft blockages over the channels and the margin keep global placement
# out, and leave them to the cells that are put there on purpose and legalised (port buffers, repeaters
# of the buffer returns, hold buffers).
set block [ord::get_db_block]
set column_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_right [expr {min($column_right, [ord::dbu_to_microns [$box xMin]])}]
    lappend edges [list [$box yMin] [$box yMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set gaps {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  lappend gaps [lindex $edges [expr {$i - 1}] 1] [lindex $edges $i 0]
}
lappend gaps [lindex $edges end 1] [[$block getDieArea] yMax]
foreach {bottom top} $gaps {
  if {$top <= $bottom} continue
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $column_right] $bottom [[$block getDieArea] xMax] $top]
  $blockage setSoft
}
puts "global placement: [expr {[llength $gaps] / 2 - 1}] channels and the margin east of x [format %.3f $column_right] um held soft"

# each broadcast station's grant logic held beside its slice while the placer works (bands.tcl)
source $::env(TOP_FLOW)/bands.tcl
station_bands $block
set seeded [seed_stations $block]

# global placement
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
elapsed "global placement"
free_stations $seeded

write_db $build/3_1_global_place.odb
