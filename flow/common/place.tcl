source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/scan.tcl
source $root/flow/common/reports.tcl
set stage $::env(STAGE)

read_db $build/floorplan.odb
set block [ord::get_db_block]
pad_cells
load_corners {ss ff}
read_mode func
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# one tie cell per constant pin, placed beside it
foreach tie {TIEHIx1 TIELOx1} {
  foreach pin [get_lib_pins */${tie}_ASAP7_75t_[lindex $vts 0]/*] {
    if {[get_property $pin direction] eq "output"} {
      repair_tie_fanout -separation 0 $pin
    }
  }
}

# global placement, then chains by location so that they cost little wire
set routability {}
if {[info exists place_routability] && $place_routability} {
  set routability -routability_driven
}
global_placement -density $place_density -timing_driven {*}$routability -pad_left 1 -pad_right 1
stitch_scan_chains $block $scan_chains

require_constrained func

# CI stops here, legalized so that the keep-outs can be judged
if {$stage eq "global_place"} {
  detailed_placement
  require_power_grid
  estimate_parasitics -placement
  report_stage $stage
  write_stage global_place
  exit
}

# a buffer at each input (buffer_inputs in the level's settings); without it only the ports that hold
# repair happened to buffer on every branch had one, and the rest met logic straight from the pin. Like
# the repair's buffers they come after the floorplan check's stop above.
if {[info exists buffer_inputs] && $buffer_inputs} {
  buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_[lindex $vts 0]
}

# slew, capacitance and fanout, then legal rows; the case analysis would keep the resizer off scan_en,
# which reaches every scan flop
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage repaired

# setup repair against both corners
repair_timing -setup -repair_tns 100 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose
require_power_grid
if {[info exists buffer_inputs] && $buffer_inputs} {
  require_input_buffers $block $unbuffered_inputs
}

estimate_parasitics -placement
report_stage $stage
write_stage place
