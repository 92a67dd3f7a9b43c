source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl

# the last misses, repaired on the routed database against its extracted parasitics
read_db $build/route.odb
set block [ord::get_db_block]
load_corners {ss ff}
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/reports/eco_routed.spef
}
report_stage eco_routed

# what each net joins before the repair, so that only the nets it touches lose their wires
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 40 -max_utilization 90
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization 90 -skip_buffer_removal

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
puts "eco: $touched nets changed"

# the nets of the markers that the detailed router left are routed again with the changed ones
set marked {}
if {[file exists $build/reports/route.drc]} {
  set source [open $build/reports/route.drc]
  foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $source]] {
    lappend marked $name
  }
  close $source
}
set rerouted 0
foreach name [lsort -unique $marked] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets of the router's markers routed again"
if {$touched + $rerouted > 0} {
  detailed_route -output_drc $build/reports/eco.drc -verbose 1 -droute_end_iter 6
}
set fillers {}
foreach vt $vts {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
require_power_grid
write_stage eco
