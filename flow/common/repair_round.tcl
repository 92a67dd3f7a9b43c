source $::env(PROJECT_ROOT)/flow/common/setup.tcl

# one round of the repair stage (repair.tcl): the nets named in the router's markers, and those of the cells
# within REPAIR_REACH um of a marker, lose their wires and get a new global route; the detailed route runs
# in a session of its own
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5
source $root/flow/common/markers.tcl
set reach [um $block $::env(REPAIR_REACH)]

set markers [read_markers $::env(REPAIR_REPORT)]
set nets [dict create]
proc take_net {net} {
  upvar nets nets
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
set boxes {}
foreach marker $markers {
  lassign $marker type names layer xlo ylo xhi yhi
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # the report escapes brackets; the database does not
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      if {$name in {VDD VSS}} continue
      error "repair: net $name of a marker is not in the database"
    }
    take_net $net
  }
  lappend boxes [list [expr {[um $block $xlo] - $reach}] [expr {[um $block $ylo] - $reach}] \
    [expr {[um $block $xhi] + $reach}] [expr {[um $block $yhi] + $reach}]]
}
set near 0
if {$reach > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach marker_box $boxes {
      lassign $marker_box xlo ylo xhi yhi
      if {[$box xMax] >= $xlo && [$box xMin] <= $xhi && [$box yMax] >= $ylo && [$box yMin] <= $yhi} {
        incr near
        foreach iterm [$inst getITerms] {
          take_net [$iterm getNet]
        }
        break
      }
    }
  }
}

global_route -start_incremental
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "repair: [llength $markers] markers, [dict size $nets] nets routed again ($near cells within\
  $::env(REPAIR_REACH) um)"
global_route -end_incremental
write_db $::env(REPAIR_OUTPUT)
