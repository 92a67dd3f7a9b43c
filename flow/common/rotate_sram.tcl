# a layout that the floorplan check must refuse: the first SRAM turned by 90 degrees
read_db $::env(LAYOUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "rotated [$inst getName]"
    break
  }
}
write_def $::env(BAD_DEF)
